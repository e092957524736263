// DFT correlator

module correlator
  import zcal_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         correlate,
  input  logic         correlate_last,
  input  logic [1:0]   correlate_sweep,
  input  logic [6:0]   sample_index,
  input  logic         pass_half,
  input  logic [4:0]   pass_shift,
  input  logic [255:0] bank_data,
  output logic         twiddle_read,
  output logic [7:0]   twiddle_address,
  input  logic [63:0]  twiddle_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         step_load,
  input  logic [31:0]  step_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         drained,
  output logic [959:0] accumulators
);

  // Lanes 2 and 3 wait five stages for their rotated twiddles
  localparam int ROTATE_STAGES = (LANES == 4) ? 5 : 0;
  localparam int MULTIPLY_STAGE = 4 + ROTATE_STAGES;
  localparam int DEPTH = MULTIPLY_STAGE + 3;

  logic        read_pipe [1:DEPTH-1];
  logic        last_pipe [1:DEPTH];
  logic        load_pipe [1:DEPTH-1];
  logic [7:0]  serve_pipe [1:DEPTH];
  logic [1:0]  sweep_pipe [1:4];
  logic [6:0]  index_1;
  logic [7:0]  serve;
  logic        datapath_enable;
  logic        datapath_clk;
  logic [13:0] round_q;
  logic [63:0] twiddle_q;
  logic [17:0] sample_q [LANES];
  logic [31:0] lane_twiddle [LANES];
  logic [17:0] multiply_sample [LANES];
  logic [31:0] multiply_twiddle [LANES];
  logic [33:0] product_real [LANES];
  logic [33:0] product_imag [LANES];
  logic [17:0] product_sample [LANES];

  // Select the sub-DACs served by this sample
  for (genvar p = 0; p < NUM_SUBDACS; p++) begin : g_serve
    assign serve[p] = correlate & (correlate_sweep == 2'((p % 4) / LANES)) & (sample_index[0] == 1'(p / 4));
  end

  // Carry the pass control along the datapath
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= DEPTH; s++) begin
        last_pipe[s] <= 1'b0;
        serve_pipe[s] <= 8'd0;
      end
      for (int s = 1; s < DEPTH; s++) begin
        read_pipe[s] <= 1'b0;
      end
    end else begin
      read_pipe[1] <= correlate;
      last_pipe[1] <= correlate_last;
      serve_pipe[1] <= serve;
      for (int s = 2; s <= DEPTH; s++) begin
        last_pipe[s] <= last_pipe[s-1];
        serve_pipe[s] <= serve_pipe[s-1];
      end
      for (int s = 2; s < DEPTH; s++) begin
        read_pipe[s] <= read_pipe[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= sample_index;
    load_pipe[1] <= (sample_index[6:1] == 6'd0);
    sweep_pipe[1] <= correlate_sweep;
    for (int s = 2; s < DEPTH; s++) begin
      load_pipe[s] <= load_pipe[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      sweep_pipe[s] <= sweep_pipe[s-1];
    end
  end

  // Request the twiddle word of the sample pair
  assign twiddle_read = read_pipe[1];
  assign twiddle_address = {index_1, word_offset(sweep_pipe[1])};

  // Round at bit S-3 when the sum is scaled down
  always_ff @(posedge clk) begin
    round_q <= (pass_shift > 5'd2) ? 14'd1 << (pass_shift - 5'd3) : 14'd0;
  end

  // Gate the datapath while no sample is in flight
  always_comb begin
    datapath_enable = 1'b0;
    for (int s = 1; s < DEPTH; s++) begin
      datapath_enable = datapath_enable | read_pipe[s];
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // Scale the finished sums to 18-bit operands
  for (genvar i = 0; i < LANES; i++) begin : g_operand
    logic [63:0]        bank_word;
    logic [31:0]        half_word;
    logic [32:0]        biased_q;
    logic signed [34:0] scaled;

    assign bank_word = bank_data[64*lane_bank(sweep_pipe[2], 2'(i)) +: 64];
    assign half_word = pass_half ? bank_word[63:32] : bank_word[31:0];

    always_ff @(posedge datapath_clk) begin
      biased_q <= 33'($signed(half_word)) + 33'(round_q);
    end

    assign scaled = $signed({biased_q, 2'b00}) >>> pass_shift;

    always_ff @(posedge datapath_clk) begin
      sample_q[i] <= saturate_18(scaled);
    end
  end

  // Register the twiddle word
  always_ff @(posedge datapath_clk) begin
    twiddle_q <= twiddle_data;
  end

  if (LANES == 1) begin : g_one_lane
    assign lane_twiddle[0] = sweep_pipe[4][0] ? twiddle_q[63:32] : twiddle_q[31:0];
  end else begin : g_pair_lanes
    assign lane_twiddle[0] = twiddle_q[31:0];
    assign lane_twiddle[1] = twiddle_q[63:32];
  end

  // Derive the twiddles of lanes 2 and 3
  if (LANES == 4) begin : g_rotate
    logic [31:0] step_q;
    logic [17:0] sample_delay [ROTATE_STAGES][LANES];
    logic [31:0] twiddle_delay [ROTATE_STAGES][2];

    always_ff @(posedge clk) begin
      if (step_load) begin
        step_q <= step_data;
      end
    end

    twiddle_rotate u_rotate_2 (
      .clk     (datapath_clk),
      .twiddle (lane_twiddle[0]),
      .step    (step_q),
      .rotated (multiply_twiddle[2])
    );

    twiddle_rotate u_rotate_3 (
      .clk     (datapath_clk),
      .twiddle (lane_twiddle[1]),
      .step    (step_q),
      .rotated (multiply_twiddle[3])
    );

    always_ff @(posedge datapath_clk) begin
      sample_delay[0] <= sample_q;
      twiddle_delay[0][0] <= lane_twiddle[0];
      twiddle_delay[0][1] <= lane_twiddle[1];
      for (int s = 1; s < ROTATE_STAGES; s++) begin
        sample_delay[s] <= sample_delay[s-1];
        twiddle_delay[s] <= twiddle_delay[s-1];
      end
    end

    assign multiply_sample = sample_delay[ROTATE_STAGES-1];
    assign multiply_twiddle[0] = twiddle_delay[ROTATE_STAGES-1][0];
    assign multiply_twiddle[1] = twiddle_delay[ROTATE_STAGES-1][1];
  end else begin : g_direct
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign multiply_sample[i] = sample_q[i];
      assign multiply_twiddle[i] = lane_twiddle[i];
    end
  end

  // Multiply each lane by its twiddle
  for (genvar i = 0; i < LANES; i++) begin : g_multiply
    lane_multiply u_multiply (
      .clk          (datapath_clk),
      .sample       (multiply_sample[i]),
      .twiddle      (multiply_twiddle[i]),
      .product_real (product_real[i]),
      .product_imag (product_imag[i]),
      .sample_out   (product_sample[i])
    );
  end

  // Accumulate I, Q and DC per sub-DAC
  // A sub-DAC is always served by lane p mod LANES, so no lane select is needed.
  for (genvar p = 0; p < NUM_SUBDACS; p++) begin : g_subdac
    localparam int LANE = p % LANES;

    logic        accumulate_clk;
    logic        load_q;
    logic [39:0] real_q;
    logic [39:0] imag_q;
    logic [39:0] dc_q;

    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (serve_pipe[DEPTH][p]),
      .test_enable (test_mode),
      .gated_clk   (accumulate_clk)
    );

    // Flag the first sample of this sub-DAC, one register each to split the fanout
    always_ff @(posedge clk) begin
      load_q <= load_pipe[DEPTH-1] & serve_pipe[DEPTH-1][p];
    end

    always_ff @(posedge accumulate_clk) begin
      real_q <= (load_q ? 40'd0 : real_q) + 40'($signed(product_real[LANE]));
      imag_q <= (load_q ? 40'd0 : imag_q) + 40'($signed(product_imag[LANE]));
      dc_q <= (load_q ? 40'd0 : dc_q) + 40'($signed(product_sample[LANE]));
    end

    assign accumulators[40*(3*p) +: 40] = real_q;
    assign accumulators[40*(3*p+1) +: 40] = imag_q;
    assign accumulators[40*(3*p+2) +: 40] = dc_q;
  end

  // Report the last sample of the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= last_pipe[DEPTH];
    end
  end

  function automatic logic [1:0] lane_bank(input logic [1:0] sweep, input logic [1:0] lane);
    if (LANES == 1) begin
      return sweep;
    end else if (LANES == 2) begin
      return {sweep[0], lane[0]};
    end else begin
      return lane;
    end
  endfunction

  function automatic logic word_offset(input logic [1:0] sweep);
    if (LANES == 1) begin
      return sweep[1];
    end else if (LANES == 2) begin
      return sweep[0];
    end else begin
      return 1'b0;
    end
  endfunction

  function automatic logic [17:0] saturate_18(input logic signed [34:0] value);
    if (value > 35'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -35'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

endmodule
