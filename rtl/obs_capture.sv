// Observation stream capture

module obs_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] obs_data,
  input  logic        obs_valid,
  input  logic        obs_start,
  input  logic        new_session,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic [63:0] samples,
  output logic        valid,
  output logic        record_start,
  output logic        sample_valid,
  output logic        record_last,
  output logic [6:0]  sample_index,
  output logic        short_record,
  output logic        long_record,
  output logic        phase_slip
);

  typedef enum logic [1:0] {
    RECORD_NONE,
    RECORD_OPEN,
    RECORD_FULL
  } record_state_t;

  logic          start_q;
  logic [6:0]    held_index_q;
  logic [6:0]    next_index;
  record_state_t record_state_q;
  logic [6:0]    phase_q;
  logic          phase_aligned_q;
  logic          phase_reference_q;

  // Capture the pins
  always_ff @(posedge clk) begin
    samples <= obs_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      start_q <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      valid <= obs_valid;
      start_q <= obs_start;
      read_enable <= obs_valid;
    end
  end

  // Predict the record index of the next valid cycle
  assign next_index = valid ? read_address + 7'd1 : held_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_index_q <= 7'd0;
    end else begin
      held_index_q <= next_index;
    end
  end

  // The bank address is taken from the pins in the same edge as the samples,
  // so that the banks read one edge after capture. Only obs_start passes a gate on the way.
  always_ff @(posedge clk) begin
    read_address <= obs_start ? 7'd0 : next_index;
  end

  // Classify the captured cycle
  assign record_start = valid & start_q;
  assign sample_valid = valid & (start_q | (record_state_q == RECORD_OPEN));
  assign sample_index = read_address;
  assign record_last = sample_valid & (read_address == 7'd127);
  assign short_record = record_start & (record_state_q == RECORD_OPEN);
  assign long_record = valid & ~start_q & (record_state_q == RECORD_FULL);

  // Track the record
  always_ff @(posedge clk) begin
    if (reset) begin
      record_state_q <= RECORD_NONE;
    end else if (record_last) begin
      record_state_q <= RECORD_FULL;
    end else if (record_start) begin
      record_state_q <= RECORD_OPEN;
    end else if (long_record) begin
      record_state_q <= RECORD_NONE;
    end
  end

  // Count every cycle from the last record start, modulo one record
  always_ff @(posedge clk) begin
    if (record_start) begin
      phase_q <= 7'd1;
    end else begin
      phase_q <= phase_q + 7'd1;
    end
    phase_aligned_q <= ~record_start & (phase_q == 7'd127);
  end

  // The first record start of a session only sets the reference.
  // new_session arrives one cycle after its START, so it also blocks the slip of that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_reference_q <= 1'b0;
    end else if (new_session) begin
      phase_reference_q <= record_start;
    end else if (record_start) begin
      phase_reference_q <= 1'b1;
    end
  end

  assign phase_slip = record_start & phase_reference_q & ~new_session & ~phase_aligned_q;

endmodule
