// Result buffer and read-out

module result_buffer
  import zcal_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         copy,
  input  logic         cancel,
  input  logic [20:0]  status,
  input  logic [959:0] accumulators,
  input  logic         read_request,
  output logic         full,
  output logic         read_outstanding,
  output logic         rsp_valid,
  output logic [39:0]  rsp_data
);

  logic         buffer_clk;
  logic [20:0]  status_q;
  logic [959:0] results_q;
  logic [39:0]  beat_word [RESULT_BEATS];
  logic         sending_q;
  logic [4:0]   beat_q;
  logic         last_beat;

  // Load the buffer at the end of a pass
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    status_q <= status;
    results_q <= accumulators;
  end

  // Order the beats
  assign beat_word[0] = {19'd0, status_q};

  for (genvar i = 1; i < RESULT_BEATS; i++) begin : g_beat
    assign beat_word[i] = results_q[40*(i-1) +: 40];
  end

  assign last_beat = sending_q & (beat_q == 5'(RESULT_BEATS - 1));

  // Track the buffer and the request
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      full <= 1'b0;
      read_outstanding <= 1'b0;
      sending_q <= 1'b0;
      beat_q <= 5'd0;
    end else begin
      if (copy) begin
        full <= 1'b1;
      end else if (last_beat) begin
        full <= 1'b0;
      end

      if (read_request) begin
        read_outstanding <= 1'b1;
      end else if (last_beat) begin
        read_outstanding <= 1'b0;
      end

      if (last_beat) begin
        sending_q <= 1'b0;
      end else if (full && read_outstanding) begin
        sending_q <= 1'b1;
      end

      if (last_beat) begin
        beat_q <= 5'd0;
      end else if (sending_q) begin
        beat_q <= beat_q + 5'd1;
      end
    end
  end

  // Send 25 beats back to back
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_data <= 40'd0;
    end else begin
      rsp_valid <= sending_q & ~cancel;
      if (sending_q) begin
        rsp_data <= beat_word[beat_q];
      end
    end
  end

endmodule
