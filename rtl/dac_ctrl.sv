// Partition control

module dac_ctrl
  import zcal_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_op,
  input  logic [15:0] cmd_arg,
  input  logic        valid,
  input  logic        record_start,
  input  logic        sample_valid,
  input  logic        record_last,
  input  logic        short_record,
  input  logic        long_record,
  input  logic        phase_slip,
  input  logic        twiddle_dropped,
  input  logic        correlator_drained,
  input  logic        buffer_full,
  input  logic        read_outstanding,
  output logic        trim_write,
  output logic [4:0]  trim_index,
  output logic [9:0]  trim_data,
  output logic        trim_commit,
  output logic        fold_enable,
  output logic        fold_first,
  output logic        fold_half,
  output logic        correlate,
  output logic        correlate_last,
  output logic [1:0]  correlate_sweep,
  output logic        pass_half,
  output logic [4:0]  pass_shift,
  output logic        new_session,
  output logic        cancel,
  output logic        result_copy,
  output logic [20:0] result_status,
  output logic        read_request,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_error
);

  localparam logic [1:0] LAST_SWEEP = 2'(4 / LANES - 1);
  localparam logic [3:0] OP_CANCEL = 4'd6;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_SETTLE,
    FRONT_AVERAGE
  } front_state_t;

  typedef enum logic [1:0] {
    CORR_IDLE,
    CORR_READ,
    CORR_DRAIN,
    CORR_HOLD
  } corr_state_t;

  // Pass flags: short record, long record, commit, twiddle write dropped, phase slip
  localparam int FLAG_SHORT = 0;
  localparam int FLAG_LONG = 1;
  localparam int FLAG_COMMIT = 2;
  localparam int FLAG_TWIDDLE = 3;
  localparam int FLAG_SLIP = 4;

  logic         cmd_valid_q;
  logic [3:0]   cmd_op_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]  cmd_arg_q;
  // verilator lint_on UNUSEDSIGNAL
  logic         is_write_trim;
  logic         is_commit;
  logic         is_start;
  logic         is_read;
  logic         is_clear;
  logic         is_cancel;
  logic         is_unknown;
  logic [4:0]   start_shift;
  logic [3:0]   start_settle;
  logic         write_accepted;
  logic         start_accepted;
  logic         start_new_session;
  logic         read_accepted;
  logic         refused;
  logic         commit_in_pass;

  front_state_t front_state_q;
  front_state_t front_state_next;
  logic [3:0]   settle_left_q;
  logic [15:0]  records_left_q;
  logic         front_half_q;
  logic [4:0]   front_shift_q;
  logic [4:0]   front_flags_q;
  logic [4:0]   front_marks;
  logic         next_half_q;
  logic         folding_q;
  logic         first_record_q;
  logic         front_in_pass;
  logic         front_half_held;
  logic         begin_average;
  logic         continue_average;
  logic         averaging_end;
  logic [2:0]   done_pipe_q;

  logic         pending_q;
  logic         pending_next;
  logic         pending_half_q;
  logic [4:0]   pending_shift_q;
  logic [4:0]   pending_flags_q;
  logic [4:0]   pending_marks;

  corr_state_t  corr_state_q;
  corr_state_t  corr_state_next;
  logic [1:0]   corr_sweep_q;
  logic         corr_half_q;
  logic [4:0]   corr_shift_q;
  logic [4:0]   corr_flags_q;
  logic [4:0]   corr_marks;
  logic [9:0]   corr_cycles_q;
  logic         correlate_begin;
  logic         sweep_advance;
  logic         reads_cut;
  logic         reads_complete;
  logic         count_cycle;
  logic [4:0]   status_flags;
  logic         status_slip;
  logic [1:0]   half_held;
  logic         session_slip_q;

  logic [5:0]   error_flags_q;
  logic [5:0]   error_flags_next;

  // Capture the command pins
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_arg_q <= cmd_arg;
  end

  // Decode the command
  assign is_write_trim = cmd_valid_q & (cmd_op_q == OP_WRITE_TRIM);
  assign is_commit = cmd_valid_q & (cmd_op_q == OP_COMMIT);
  assign is_start = cmd_valid_q & (cmd_op_q == OP_START);
  assign is_read = cmd_valid_q & (cmd_op_q == OP_READ);
  assign is_clear = cmd_valid_q & (cmd_op_q == OP_CLEAR);
  assign is_cancel = cmd_valid_q & (cmd_op_q == OP_CANCEL);
  assign is_unknown = cmd_valid_q & (cmd_op_q > OP_CANCEL);

  assign start_shift = cmd_arg_q[4:0];
  assign start_settle = cmd_arg_q[11:8];

  // A START waits for the previous pass's last write-back, which sts_done marks
  assign write_accepted = is_write_trim & (cmd_arg_q[14:10] < 5'(NUM_TRIMS));
  assign start_accepted = is_start & sts_done & (start_shift <= 5'd16);
  assign start_new_session = start_accepted & cmd_arg_q[12];
  assign read_accepted = is_read & ~read_outstanding;
  assign refused = (is_write_trim & ~write_accepted) | (is_start & ~start_accepted) | (is_read & ~read_accepted) | is_unknown;
  assign commit_in_pass = is_commit & front_in_pass;

  // Drive the trims and the read request
  assign trim_write = write_accepted;
  assign trim_index = cmd_arg_q[14:10];
  assign trim_data = cmd_arg_q[9:0];
  assign trim_commit = is_commit;
  assign read_request = read_accepted;
  assign cancel = is_cancel;

  // Find the halves still needed by the correlator
  assign half_held[0] = (pending_q & ~pending_half_q) | ((corr_state_q != CORR_IDLE) & ~corr_half_q);
  assign half_held[1] = (pending_q & pending_half_q) | ((corr_state_q != CORR_IDLE) & corr_half_q);

  // Decide the averaging of each record
  assign front_in_pass = (front_state_q != FRONT_IDLE);
  assign front_half_held = half_held[front_half_q];
  assign begin_average = record_start & (front_state_q == FRONT_SETTLE) & (settle_left_q == 4'd0) & ~front_half_held;
  assign continue_average = record_start & (front_state_q == FRONT_AVERAGE) & (records_left_q != 16'd0);
  assign averaging_end = (front_state_q == FRONT_AVERAGE) & (records_left_q == 16'd0) & (record_last | record_start);

  assign fold_enable = sample_valid & (record_start ? (begin_average | continue_average) : folding_q);
  assign fold_first = record_start ? begin_average : first_record_q;
  assign fold_half = front_half_q;

  // Mark the passes that an event spoils
  assign front_marks = front_in_pass ? {phase_slip, twiddle_dropped, commit_in_pass, long_record, short_record} : 5'd0;
  assign pending_marks = {1'b0, twiddle_dropped, 3'd0};
  assign corr_marks[FLAG_SHORT] = (corr_state_q == CORR_READ) & short_record;
  assign corr_marks[FLAG_LONG] = (corr_state_q == CORR_READ) & long_record;
  assign corr_marks[FLAG_COMMIT] = 1'b0;
  assign corr_marks[FLAG_TWIDDLE] = (corr_state_q != CORR_IDLE) & twiddle_dropped;
  assign corr_marks[FLAG_SLIP] = (corr_state_q == CORR_READ) & phase_slip;

  // Step the front pass
  always_comb begin
    front_state_next = front_state_q;
    case (front_state_q)
      FRONT_IDLE: begin
        if (start_accepted) begin
          front_state_next = FRONT_SETTLE;
        end
      end
      FRONT_SETTLE: begin
        if (begin_average) begin
          front_state_next = FRONT_AVERAGE;
        end
      end
      FRONT_AVERAGE: begin
        if (averaging_end) begin
          front_state_next = FRONT_IDLE;
        end
      end
      default: begin
        front_state_next = FRONT_IDLE;
      end
    endcase

    if (is_cancel) begin
      front_state_next = FRONT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_state_q <= FRONT_IDLE;
      next_half_q <= 1'b0;
      folding_q <= 1'b0;
      first_record_q <= 1'b0;
    end else begin
      front_state_q <= front_state_next;

      if (start_accepted) begin
        next_half_q <= ~next_half_q;
      end

      if (is_cancel) begin
        folding_q <= 1'b0;
      end else if (record_start) begin
        folding_q <= begin_average | continue_average;
        first_record_q <= begin_average;
      end else if (record_last) begin
        folding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      settle_left_q <= start_settle;
      front_shift_q <= start_shift;
      front_half_q <= next_half_q;
    end else if (record_start && front_state_q == FRONT_SETTLE && settle_left_q != 4'd0) begin
      settle_left_q <= settle_left_q - 4'd1;
    end

    if (begin_average) begin
      records_left_q <= ~(16'hFFFF << front_shift_q);
    end else if (continue_average) begin
      records_left_q <= records_left_q - 16'd1;
    end

    if (start_accepted) begin
      front_flags_q <= 5'd0;
    end else begin
      front_flags_q <= front_flags_q | front_marks;
    end
  end

  // Raise sts_done with the last write-back of the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      done_pipe_q <= 3'd0;
      sts_done <= 1'b1;
    end else begin
      done_pipe_q <= is_cancel ? 3'd0 : {done_pipe_q[1:0], averaging_end};
      if (start_accepted) begin
        sts_done <= 1'b0;
      end else if (is_cancel || done_pipe_q[2]) begin
        sts_done <= 1'b1;
      end
    end
  end

  // Hand the averaged pass to the correlator
  assign correlate_begin = (corr_state_q == CORR_IDLE) & pending_q & record_start;
  assign pending_next = ~is_cancel & (averaging_end | (pending_q & ~correlate_begin));

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (averaging_end) begin
      pending_half_q <= front_half_q;
      pending_shift_q <= front_shift_q;
      pending_flags_q <= front_flags_q | front_marks;
    end else if (pending_q) begin
      pending_flags_q <= pending_flags_q | pending_marks;
    end
  end

  // Sweep the banks
  assign sweep_advance = (corr_state_q == CORR_READ) & record_start;
  assign reads_cut = sweep_advance & (corr_sweep_q == LAST_SWEEP);
  assign reads_complete = (corr_state_q == CORR_READ) & record_last & (corr_sweep_q == LAST_SWEEP);
  assign count_cycle = valid & (corr_state_q == CORR_READ) & ~reads_cut;

  assign correlate = sample_valid & (correlate_begin | ((corr_state_q == CORR_READ) & ~reads_cut));
  assign correlate_last = reads_complete | reads_cut;
  assign correlate_sweep = sweep_advance ? corr_sweep_q + 2'd1 : (correlate_begin ? 2'd0 : corr_sweep_q);
  assign pass_half = corr_half_q;
  assign pass_shift = corr_shift_q;

  always_comb begin
    corr_state_next = corr_state_q;
    case (corr_state_q)
      CORR_IDLE: begin
        if (correlate_begin) begin
          corr_state_next = CORR_READ;
        end
      end
      CORR_READ: begin
        if (correlate_last) begin
          corr_state_next = CORR_DRAIN;
        end
      end
      CORR_DRAIN: begin
        if (correlator_drained) begin
          corr_state_next = CORR_HOLD;
        end
      end
      CORR_HOLD: begin
        if (!buffer_full) begin
          corr_state_next = CORR_IDLE;
        end
      end
      default: begin
        corr_state_next = CORR_IDLE;
      end
    endcase

    if (is_cancel) begin
      corr_state_next = CORR_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_state_q <= CORR_IDLE;
    end else begin
      corr_state_q <= corr_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (correlate_begin) begin
      corr_sweep_q <= 2'd0;
      corr_half_q <= pending_half_q;
      corr_shift_q <= pending_shift_q;
      corr_flags_q <= pending_flags_q | pending_marks;
      corr_cycles_q <= 10'd1;
    end else begin
      if (sweep_advance) begin
        corr_sweep_q <= corr_sweep_q + 2'd1;
      end
      corr_flags_q <= corr_flags_q | corr_marks;
      if (count_cycle && corr_cycles_q != 10'h3FF) begin
        corr_cycles_q <= corr_cycles_q + 10'd1;
      end
    end
  end

  // Copy the results once the buffer is free
  assign result_copy = (corr_state_q == CORR_HOLD) & ~buffer_full;
  assign status_flags = corr_flags_q | corr_marks;
  assign status_slip = status_flags[FLAG_SLIP] | session_slip_q | phase_slip;
  assign result_status = {status_slip, corr_cycles_q, corr_shift_q, (|status_flags[3:0]) | status_slip, status_flags[3:0]};

  // Tell the stream capture that a tone session starts
  always_ff @(posedge clk) begin
    if (reset) begin
      new_session <= 1'b0;
    end else begin
      new_session <= start_new_session;
    end
  end

  // Remember a slip until the next session starts
  // A slip in the cycle of the START belongs to the old session, so the clear wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      session_slip_q <= 1'b0;
    end else if (start_new_session) begin
      session_slip_q <= 1'b0;
    end else if (phase_slip) begin
      session_slip_q <= 1'b1;
    end
  end

  // Keep the error flags
  assign error_flags_next = (is_clear ? 6'd0 : error_flags_q) | {phase_slip, refused, twiddle_dropped, commit_in_pass, long_record, short_record};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags_q <= 6'd0;
      sts_error <= 1'b0;
    end else begin
      error_flags_q <= error_flags_next;
      sts_error <= |error_flags_next;
    end
  end

  // Stay busy until every accepted pass has reached the result buffer or is cancelled
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= (front_state_next != FRONT_IDLE) | pending_next | (corr_state_next != CORR_IDLE);
    end
  end

endmodule
