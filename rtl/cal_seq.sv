// Calibration sequencer

module cal_seq
  import zcal_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // commands from the registers
  input  logic             start_run,
  input  logic             start_measure,
  input  logic             start_commit,
  input  logic             start_twiddle,
  input  logic             clear_errors,
  input  logic             clear_done,

  // configuration
  input  logic [4:0]       avg_shift,
  input  logic [3:0]       settle,
  input  logic [2:0]       perturb,
  input  logic [3:0]       num_tones,
  input  logic [7:0]       iter_limit,
  input  logic [7:0][7:0]  tone_bin,
  input  logic [2:0]       test_tone,
  input  logic [15:0]      pass_time,
  input  logic [3:0]       repeat_limit,

  // status
  output logic             busy,
  output logic             done,
  output logic             converged,
  output logic             limit,
  output logic             aborted,
  output logic [3:0]       abort_dac,
  output logic [7:0]       iterations,
  output logic [7:0]       repeats,
  output logic [9:0]       pass_cycles,

  // training tone
  output logic [2:0]       tone_select,
  output logic             tone_enable,

  // partition commands and status
  output logic [3:0]       cmd_valid,
  output logic [3:0]       cmd_op,
  output logic [3:0][15:0] cmd_arg,
  input  logic [3:0]       sts_busy,
  input  logic [3:0]       sts_done,

  // twiddle generator
  output logic             twiddle_start,
  output logic [7:0]       twiddle_bin,
  input  logic             twiddle_done,

  // gather
  output logic             gather_start,
  output logic [1:0]       gather_dac,
  output logic [2:0]       gather_tone,
  output logic [2:0]       gather_pass,
  output logic             gather_cancel,
  input  logic             gather_done,
  input  logic             gather_bad,
  input  logic             gather_pass_cycles_valid,
  input  logic [9:0]       gather_pass_cycles,

  // solver
  output logic             solver_start,
  output logic             solver_prepare,
  input  logic             solver_done,
  input  logic             solver_converged,

  // trim registers
  output logic [4:0]       trim_group_index,
  output logic             trim_group_busy,
  input  logic [3:0][9:0]  trim_group_value
);

  localparam logic [3:0] OP_CANCEL = 4'd6;

  typedef enum logic [3:0] {
    IDLE,
    CLAMP,
    WAIT_IDLE,
    TWIDDLE,
    TONE_ON,
    TRIMS,
    COMMIT,
    START,
    READ_ISSUE,
    READ_WAIT,
    WAIT_AVERAGE,
    TONE_OFF,
    SOLVE,
    ITERATION_END,
    ABORT
  } state_t;

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_MEASURE,
    MODE_COMMIT,
    MODE_TWIDDLE
  } mode_t;

  // Sequencer state
  state_t     state;
  mode_t      mode;
  logic       in_session;
  logic       opening;
  logic       aborting;
  logic [2:0] tone;
  logic [2:0] pass;
  logic [2:0] last_pass;
  logic [2:0] read_pass;
  logic       reading_last;
  logic [1:0] read_dac;
  logic [4:0] trim_count;
  logic [3:0] tone_repeats;
  logic [3:0] session_bad_dac;
  logic       session_bad;
  logic [4:0] guard;
  logic       clear_request;
  logic       slot_free;
  logic       last_session_ends;
  logic       run_ends;
  logic       abort_ends;

  // Pass timers, one for each of the two passes that can be in flight
  logic        pass_started;
  logic        pass_gathered;
  logic [1:0]  timer_running;
  logic [9:0]  timer_prescale [2];
  logic [15:0] timer_count [2];
  logic [1:0]  timer_expired;
  logic        time_out;
  logic [3:0]  late_dac;

  // Command intent of this cycle
  logic       intent_valid;
  logic [3:0] intent_mask;
  logic [3:0] intent_op;
  logic [2:0] intent_kind;

  // Command pipeline toward the partitions
  logic [3:0]  stage_mask;
  logic [3:0]  stage_op;
  logic [4:0]  stage_index;
  logic        stage_perturb;
  logic        stage_increase;
  logic [15:0] stage_arg;
  logic [3:0]  form_mask;
  logic [3:0]  form_op;
  logic [4:0]  form_index;
  logic        form_perturb;
  logic        form_increase;
  logic [15:0] form_arg;
  logic [9:0]  form_trim [4];
  logic [10:0] moved [4];
  logic [9:0]  perturbed [4];

  assign slot_free = !clear_request;
  assign last_pass = mode == MODE_MEASURE ? 3'd0 : 3'd6;
  assign intent_kind = 3'((pass - 3'd1) >> 1);

  // Give a clear request the next command slot, and hold the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= clear_errors;
    end
  end

  // Run the tone sessions, the solve and the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mode <= MODE_RUN;
      in_session <= 1'b0;
      opening <= 1'b0;
      aborting <= 1'b0;
      tone <= '0;
      pass <= '0;
      read_pass <= '0;
      reading_last <= 1'b0;
      read_dac <= '0;
      trim_count <= '0;
      tone_repeats <= '0;
      guard <= '0;
    end else begin
      // Ignore the partition status until a command has made its way out and
      // the status has come back through the bus pipelines
      if (guard != '0) begin
        guard <= guard - 5'd1;
      end
      if (time_out && !aborting) begin
        in_session <= 1'b0;
        aborting <= 1'b1;
        trim_count <= '0;
        state <= ABORT;
      end else case (state)
        IDLE: begin
          tone <= '0;
          pass <= '0;
          tone_repeats <= '0;
          trim_count <= '0;
          opening <= 1'b0;
          aborting <= 1'b0;
          if (start_run) begin
            mode <= MODE_RUN;
            state <= CLAMP;
          end else if (start_measure) begin
            mode <= MODE_MEASURE;
            state <= WAIT_IDLE;
            guard <= '1;
          end else if (start_commit) begin
            mode <= MODE_COMMIT;
            in_session <= 1'b0;
            state <= TRIMS;
          end else if (start_twiddle) begin
            mode <= MODE_TWIDDLE;
            state <= TWIDDLE;
          end
        end
        CLAMP: begin
          if (solver_done) begin
            in_session <= 1'b0;
            opening <= 1'b1;
            state <= TRIMS;
          end
        end
        WAIT_IDLE: begin
          if (guard == '0 && sts_busy == '0) begin
            state <= TWIDDLE;
          end
        end
        TWIDDLE: begin
          if (twiddle_done && mode == MODE_TWIDDLE) begin
            state <= IDLE;
          end else if (twiddle_done) begin
            state <= TONE_ON;
          end
        end
        TONE_ON: begin
          pass <= '0;
          in_session <= 1'b1;
          state <= TRIMS;
        end
        TRIMS: begin
          if (slot_free) begin
            trim_count <= trim_count + 5'd1;
            if (trim_count == 5'd23) begin
              trim_count <= '0;
              state <= COMMIT;
            end
          end
        end
        COMMIT: begin
          if (slot_free) begin
            if (in_session) begin
              state <= START;
            end else if (aborting || mode != MODE_RUN) begin
              state <= IDLE;
            end else if (opening) begin
              opening <= 1'b0;
              guard <= '1;
              state <= WAIT_IDLE;
            end else begin
              state <= ITERATION_END;
            end
          end
        end
        START: begin
          if (slot_free) begin
            guard <= '1;
            read_dac <= '0;
            if (pass != '0) begin
              read_pass <= pass - 3'd1;
              reading_last <= 1'b0;
              state <= READ_ISSUE;
            end else begin
              state <= WAIT_AVERAGE;
            end
          end
        end
        READ_ISSUE: begin
          if (slot_free) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (gather_done) begin
            read_dac <= read_dac + 2'd1;
            if (read_dac != 2'd3) begin
              state <= READ_ISSUE;
            end else if (reading_last) begin
              state <= TONE_OFF;
            end else begin
              state <= WAIT_AVERAGE;
            end
          end
        end
        WAIT_AVERAGE: begin
          if (guard == '0 && sts_done == '1) begin
            if (pass == last_pass) begin
              read_pass <= pass;
              reading_last <= 1'b1;
              read_dac <= '0;
              state <= READ_ISSUE;
            end else begin
              pass <= pass + 3'd1;
              state <= TRIMS;
            end
          end
        end
        TONE_OFF: begin
          in_session <= 1'b0;
          guard <= '1;
          if (session_bad && tone_repeats != repeat_limit) begin
            tone_repeats <= tone_repeats + 4'd1;
            state <= WAIT_IDLE;
          end else if (session_bad) begin
            aborting <= 1'b1;
            trim_count <= '0;
            state <= ABORT;
          end else begin
            tone_repeats <= '0;
            tone <= tone + 3'd1;
            if ({1'b0, tone} != num_tones - 4'd1) begin
              state <= WAIT_IDLE;
            end else if (mode == MODE_MEASURE) begin
              state <= IDLE;
            end else begin
              state <= SOLVE;
            end
          end
        end
        SOLVE: begin
          if (solver_done) begin
            pass <= '0;
            state <= TRIMS;
          end
        end
        ITERATION_END: begin
          tone <= '0;
          if (run_ends) begin
            state <= IDLE;
          end else begin
            guard <= '1;
            state <= WAIT_IDLE;
          end
        end
        ABORT: begin
          if (slot_free) begin
            state <= TRIMS;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Start the twiddle load, the answers, the run-start clamp and the solve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_start <= 1'b0;
      gather_start <= 1'b0;
      gather_cancel <= 1'b0;
      solver_start <= 1'b0;
      solver_prepare <= 1'b0;
    end else begin
      twiddle_start <= (state == IDLE && start_twiddle) || (state == WAIT_IDLE && guard == '0 && sts_busy == '0);
      gather_start <= state == READ_ISSUE && slot_free;
      gather_cancel <= state == ABORT;
      solver_start <= (last_session_ends && mode == MODE_RUN) || (state == IDLE && start_run);
      solver_prepare <= state == IDLE && start_run;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_bin <= state == IDLE ? tone_bin[test_tone] : tone_bin[tone];
    gather_dac <= read_dac;
    gather_tone <= tone;
    gather_pass <= read_pass;
  end

  // Drive the training tone for the session
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_select <= '0;
      tone_enable <= 1'b0;
    end else if (state == TONE_ON) begin
      tone_select <= tone;
      tone_enable <= 1'b1;
    end else if (state == TONE_OFF || state == ABORT) begin
      tone_enable <= 1'b0;
    end
  end

  // Note the partitions that reported a bad pass in the session
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_bad_dac <= '0;
    end else if (state == TONE_ON) begin
      session_bad_dac <= '0;
    end else if (state == READ_WAIT && gather_done && gather_bad) begin
      session_bad_dac[read_dac] <= 1'b1;
    end
  end

  assign session_bad = session_bad_dac != '0;

  // Time each pass from its START to the last answer of the four partitions.
  // The two passes in flight alternate between the timers by pass parity.
  assign pass_started = state == START && slot_free;
  assign pass_gathered = state == READ_WAIT && gather_done && read_dac == 2'd3;

  for (genvar i = 0; i < 2; i++) begin : g_timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_running[i] <= 1'b0;
        timer_expired[i] <= 1'b0;
      end else begin
        if (state == IDLE || state == ABORT) begin
          timer_running[i] <= 1'b0;
        end else if (pass_started && pass[0] == 1'(i)) begin
          timer_running[i] <= 1'b1;
        end else if (pass_gathered && read_pass[0] == 1'(i)) begin
          timer_running[i] <= 1'b0;
        end
        timer_expired[i] <= timer_running[i] && timer_count[i] == pass_time;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_started && pass[0] == 1'(i)) begin
        timer_prescale[i] <= '0;
        timer_count[i] <= '0;
      end else if (timer_running[i]) begin
        timer_prescale[i] <= timer_prescale[i] + 10'd1;
        if (timer_prescale[i] == '1) begin
          timer_count[i] <= timer_count[i] + 16'd1;
        end
      end
    end
  end

  assign time_out = timer_expired != '0;

  // Name the partitions that hold up a late pass: those still averaging it,
  // the one being read, or all four when none is awaited
  always_comb begin
    if (state == WAIT_AVERAGE) begin
      late_dac = ~sts_done;
    end else if (state == READ_ISSUE || state == READ_WAIT) begin
      late_dac = 4'b0001 << read_dac;
    end else begin
      late_dac = 4'b1111;
    end
  end

  // Form the command of this cycle
  always_comb begin
    intent_valid = 1'b0;
    intent_mask = 4'b1111;
    intent_op = OP_NOP;
    if (clear_request) begin
      intent_valid = 1'b1;
      intent_op = OP_CLEAR;
    end else begin
      case (state)
        ABORT: begin
          intent_valid = 1'b1;
          intent_op = OP_CANCEL;
        end
        TRIMS: begin
          intent_valid = 1'b1;
          intent_op = OP_WRITE_TRIM;
        end
        COMMIT: begin
          intent_valid = 1'b1;
          intent_op = OP_COMMIT;
        end
        START: begin
          intent_valid = 1'b1;
          intent_op = OP_START;
        end
        READ_ISSUE: begin
          intent_valid = 1'b1;
          intent_op = OP_READ;
          intent_mask = 4'b0001 << read_dac;
        end
        default: intent_valid = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_mask <= '0;
    end else begin
      stage_mask <= intent_valid ? intent_mask : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    stage_op <= intent_op;
    stage_index <= trim_count;
    stage_perturb <= in_session && pass != '0 && {1'b0, trim_count[4:3]} == intent_kind;
    stage_increase <= pass[0] ^ trim_count[0];
    stage_arg <= {3'd0, state == START && pass == '0, settle, 3'd0, avg_shift};
  end

  // Read the trims of the command
  assign trim_group_index = stage_index;
  assign trim_group_busy = stage_mask != '0 && stage_op == OP_WRITE_TRIM;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_mask <= '0;
    end else begin
      form_mask <= stage_mask;
    end
  end

  always_ff @(posedge clk) begin
    form_op <= stage_op;
    form_index <= stage_index;
    form_perturb <= stage_perturb;
    form_increase <= stage_increase;
    form_arg <= stage_arg;
    for (int d = 0; d < 4; d++) begin
      form_trim[d] <= trim_group_value[d];
    end
  end

  // Move the trims of the perturbed kind by d, saturated to 10 bits
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      if (form_increase) begin
        moved[d] = 11'($signed(form_trim[d])) + (11'd1 << perturb);
      end else begin
        moved[d] = 11'($signed(form_trim[d])) - (11'd1 << perturb);
      end
      if (!form_perturb) begin
        perturbed[d] = form_trim[d];
      end else if (moved[d][10:9] == 2'b01) begin
        perturbed[d] = 10'h1ff;
      end else if (moved[d][10:9] == 2'b10) begin
        perturbed[d] = 10'h200;
      end else begin
        perturbed[d] = moved[d][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= form_mask;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= form_op;
    for (int d = 0; d < 4; d++) begin
      if (form_op == OP_WRITE_TRIM) begin
        cmd_arg[d] <= {1'b0, form_index, perturbed[d]};
      end else begin
        cmd_arg[d] <= form_arg;
      end
    end
  end

  // Keep the status of the run
  assign last_session_ends = state == TONE_OFF && !session_bad && {1'b0, tone} == num_tones - 4'd1;
  assign run_ends = state == ITERATION_END && (solver_converged || iterations == iter_limit - 8'd1);
  assign abort_ends = state == COMMIT && slot_free && !in_session && aborting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (state == IDLE && (start_run || start_measure || start_commit || start_twiddle)) begin
      busy <= 1'b1;
    end else if ((last_session_ends && mode == MODE_MEASURE) || run_ends) begin
      busy <= 1'b0;
    end else if ((state == COMMIT && slot_free && mode == MODE_COMMIT) || abort_ends
                 || (state == TWIDDLE && twiddle_done && mode == MODE_TWIDDLE)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      converged <= 1'b0;
      limit <= 1'b0;
      aborted <= 1'b0;
    end else if (state == IDLE && (start_run || start_measure)) begin
      done <= 1'b0;
      converged <= 1'b0;
      limit <= 1'b0;
      aborted <= 1'b0;
    end else if (last_session_ends && mode == MODE_MEASURE) begin
      done <= 1'b1;
    end else if (abort_ends) begin
      done <= 1'b1;
      aborted <= 1'b1;
    end else if (run_ends) begin
      done <= 1'b1;
      converged <= solver_converged;
      limit <= !solver_converged;
    end else if (clear_done) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations <= '0;
      repeats <= '0;
    end else if (state == IDLE && (start_run || start_measure)) begin
      iterations <= '0;
      repeats <= '0;
    end else begin
      if (state == ITERATION_END) begin
        iterations <= iterations + 8'd1;
      end
      if (state == TONE_OFF && session_bad && tone_repeats != repeat_limit && repeats != 8'hff) begin
        repeats <= repeats + 8'd1;
      end
    end
  end

  // Keep the partitions behind an abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_dac <= '0;
    end else if (state == IDLE && (start_run || start_measure)) begin
      abort_dac <= '0;
    end else if (time_out && !aborting) begin
      abort_dac <= late_dac;
    end else if (state == TONE_OFF && session_bad && tone_repeats == repeat_limit) begin
      abort_dac <= session_bad_dac;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else if (gather_pass_cycles_valid) begin
      pass_cycles <= gather_pass_cycles;
    end
  end

endmodule
