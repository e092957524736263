// DAC trim registers

module trim_regs
  import zcal_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         write_enable,
  input  logic [4:0]   write_index,
  input  logic [9:0]   write_value,
  input  logic         commit,
  output logic [239:0] trim_value,
  output logic         trim_update
);

  logic [TRIM_BITS-1:0] shadow_q [NUM_TRIMS];
  logic                 shadow_clk;
  logic                 active_clk;
  logic                 after_reset_q;

  // Gate the shadow and active registers
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (reset | write_enable),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reset | commit),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  // Write one shadow trim
  always_ff @(posedge shadow_clk) begin
    for (int t = 0; t < NUM_TRIMS; t++) begin
      if (reset) begin
        shadow_q[t] <= '0;
      end else if (write_index == 5'(t)) begin
        shadow_q[t] <= write_value;
      end
    end
  end

  // Copy all trims on commit
  always_ff @(posedge active_clk) begin
    for (int t = 0; t < NUM_TRIMS; t++) begin
      if (reset) begin
        trim_value[TRIM_BITS*t +: TRIM_BITS] <= '0;
      end else begin
        trim_value[TRIM_BITS*t +: TRIM_BITS] <= shadow_q[t];
      end
    end
  end

  // Strobe after each commit and once after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      after_reset_q <= 1'b1;
      trim_update <= 1'b0;
    end else begin
      after_reset_q <= 1'b0;
      trim_update <= commit | after_reset_q;
    end
  end

endmodule
