// Sequenced 3x3 least-squares solver

module solver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // one solve of all DACs, or with prepare the run-start clamp alone
  input  logic             start,
  input  logic             prepare,
  input  logic [2:0]       perturb,
  input  logic [3:0]       loop_gain,
  input  logic [31:0]      threshold,
  output logic             done,
  output logic             converged,

  // normal equations of one sub-DAC
  output logic             cmac_start,
  output logic             cmac_scale,
  output logic [1:0]       cmac_dac,
  output logic [2:0]       cmac_subdac,
  input  logic             cmac_done,
  input  logic [5:0][39:0] matrix,
  input  logic [2:0][39:0] target,
  input  logic [39:0]      energy,

  // multiplier, used in turn with the multiply-accumulate
  output logic             multiply_issue,
  output logic [17:0]      multiply_a,
  output logic [18:0]      multiply_b,
  input  logic [36:0]      product,

  // trim registers
  output logic [4:0]       trim_group_index,
  output logic             trim_group_busy,
  input  logic [3:0][9:0]  trim_group_value,
  output logic             trim_write,
  output logic [6:0]       trim_write_index,
  output logic [9:0]       trim_write_value,

  // results of the last solve
  output logic [3:0][31:0] residual,
  output logic [3:0][23:0] clamp,
  output logic [31:0]      singular
);

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    WAIT_CMAC,
    SCALE,
    PRODUCT,
    WAIT_PRODUCT,
    CHECK,
    DIVIDE_SETUP,
    DIVIDE,
    DIVIDE_END,
    MEAN,
    TRIM_DELTA,
    TRIM_APPLY,
    RESIDUAL,
    FINISH
  } state_t;

  // Product program. Operand a: 0 to 5 are A00, A01, A02, A11, A12, A22 and
  // 6 to 8 are b0 to b2. Operand b: kind 0 is an A entry, kind 1 the low 18
  // bits of a cofactor and kind 2 its upper bits, which weigh 2^18.
  // Destinations 0 to 5 are C00, C01, C02, C11, C12, C22, 6 is det and
  // 7 to 9 are N0 to N2.
  typedef struct packed {
    logic [3:0] a_index;
    logic [1:0] b_kind;
    logic [2:0] b_index;
    logic       negate;
    logic       first;
    logic       last;
    logic [3:0] dest;
  } step_t;

  typedef struct packed {
    logic       shift;
    logic       negate;
    logic       first;
    logic       last;
    logic [3:0] dest;
  } tag_t;

  function automatic step_t make_step(input logic [3:0] a_index, input logic [1:0] b_kind,
                                      input logic [2:0] b_index, input logic negate,
                                      input logic first, input logic last, input logic [3:0] dest);
    make_step.a_index = a_index;
    make_step.b_kind = b_kind;
    make_step.b_index = b_index;
    make_step.negate = negate;
    make_step.first = first;
    make_step.last = last;
    make_step.dest = dest;
  endfunction

  function automatic step_t program_step(input logic [5:0] step);
    case (step)
      // cofactors
      6'd0:   program_step = make_step(4'd3, 2'd0, 3'd5, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd1:   program_step = make_step(4'd4, 2'd0, 3'd4, 1'b1, 1'b0, 1'b1, 4'd0);
      6'd2:   program_step = make_step(4'd2, 2'd0, 3'd4, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd3:   program_step = make_step(4'd1, 2'd0, 3'd5, 1'b1, 1'b0, 1'b1, 4'd1);
      6'd4:   program_step = make_step(4'd1, 2'd0, 3'd4, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd5:   program_step = make_step(4'd2, 2'd0, 3'd3, 1'b1, 1'b0, 1'b1, 4'd2);
      6'd6:   program_step = make_step(4'd0, 2'd0, 3'd5, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd7:   program_step = make_step(4'd2, 2'd0, 3'd2, 1'b1, 1'b0, 1'b1, 4'd3);
      6'd8:   program_step = make_step(4'd1, 2'd0, 3'd2, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd9:   program_step = make_step(4'd0, 2'd0, 3'd4, 1'b1, 1'b0, 1'b1, 4'd4);
      6'd10:  program_step = make_step(4'd0, 2'd0, 3'd3, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd11:  program_step = make_step(4'd1, 2'd0, 3'd1, 1'b1, 1'b0, 1'b1, 4'd5);
      // determinant
      6'd12:  program_step = make_step(4'd0, 2'd1, 3'd0, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd13:  program_step = make_step(4'd0, 2'd2, 3'd0, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd14:  program_step = make_step(4'd1, 2'd1, 3'd1, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd15:  program_step = make_step(4'd1, 2'd2, 3'd1, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd16:  program_step = make_step(4'd2, 2'd1, 3'd2, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd17:  program_step = make_step(4'd2, 2'd2, 3'd2, 1'b0, 1'b0, 1'b1, 4'd6);
      // N0
      6'd18:  program_step = make_step(4'd6, 2'd1, 3'd0, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd19:  program_step = make_step(4'd6, 2'd2, 3'd0, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd20:  program_step = make_step(4'd7, 2'd1, 3'd1, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd21:  program_step = make_step(4'd7, 2'd2, 3'd1, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd22:  program_step = make_step(4'd8, 2'd1, 3'd2, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd23:  program_step = make_step(4'd8, 2'd2, 3'd2, 1'b0, 1'b0, 1'b1, 4'd7);
      // N1
      6'd24:  program_step = make_step(4'd6, 2'd1, 3'd1, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd25:  program_step = make_step(4'd6, 2'd2, 3'd1, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd26:  program_step = make_step(4'd7, 2'd1, 3'd3, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd27:  program_step = make_step(4'd7, 2'd2, 3'd3, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd28:  program_step = make_step(4'd8, 2'd1, 3'd4, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd29:  program_step = make_step(4'd8, 2'd2, 3'd4, 1'b0, 1'b0, 1'b1, 4'd8);
      // N2
      6'd30:  program_step = make_step(4'd6, 2'd1, 3'd2, 1'b0, 1'b1, 1'b0, 4'd0);
      6'd31:  program_step = make_step(4'd6, 2'd2, 3'd2, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd32:  program_step = make_step(4'd7, 2'd1, 3'd4, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd33:  program_step = make_step(4'd7, 2'd2, 3'd4, 1'b0, 1'b0, 1'b0, 4'd0);
      6'd34:  program_step = make_step(4'd8, 2'd1, 3'd5, 1'b0, 1'b0, 1'b0, 4'd0);
      default:program_step = make_step(4'd8, 2'd2, 3'd5, 1'b0, 1'b0, 1'b1, 4'd9);
    endcase
  endfunction

  state_t      state;
  logic        preparing;
  logic        active;
  logic        gated_clk;

  logic [1:0]  dac;
  logic [2:0]  subdac;
  logic [1:0]  kind;
  logic [4:0]  trim_index;
  logic [5:0]  step;
  logic [1:0]  drain_count;
  logic [4:0]  shift_count;
  logic [6:0]  divide_count;
  logic [42:0] energy_sum;

  logic [39:0] scaled [9];
  logic        halve;
  logic [2:0]  sticky;
  logic        fits;

  step_t       current;
  logic        issue;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  tag_t        stage1_tag;
  tag_t        stage2_tag;
  tag_t        stage3_tag;
  logic signed [57:0] term;
  logic signed [57:0] base;
  logic signed [57:0] accumulator;
  logic signed [57:0] sum;

  logic [36:0] cofactor [6];
  logic signed [57:0] determinant;
  logic signed [57:0] numerator [3];

  logic signed [7:0]  exponent;
  logic [56:0] dividend;
  logic [56:0] remainder;
  logic [57:0] partial_remainder;
  logic [29:0] low_difference;
  logic [28:0] low_result;
  logic        low_borrow;
  logic        divide_phase;
  logic [57:0] trial;
  logic [19:0] quotient;
  logic        overflow;
  logic [19:0] magnitude;

  logic [20:0] update [3][8];
  logic [20:0] incoming;
  logic [2:0]  enter;
  logic [2:0]  turn;
  logic [7:0]  subdac_singular;
  logic [23:0] update_sum;
  logic [20:0] update_mean [3];
  logic [1:0]  trim_kind;
  logic [2:0]  trim_subdac;
  logic signed [14:0] delta;
  logic signed [9:0]  trim_current;
  logic [95:0] clamp_bits;
  logic signed [15:0] moved;
  logic signed [15:0] clamp_high;
  logic signed [15:0] clamp_low;

  // Step through sub-DACs, the solve of each, and the trims of each DAC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start && prepare) begin
            state <= TRIM_DELTA;
          end else if (start) begin
            state <= REQUEST;
          end
        end
        REQUEST: state <= WAIT_CMAC;
        WAIT_CMAC: begin
          if (cmac_done) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (fits || shift_count == 5'd23) begin
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          if (current.last) begin
            state <= WAIT_PRODUCT;
          end
        end
        WAIT_PRODUCT: begin
          if (drain_count == 2'd2) begin
            if (step == 6'd36) begin
              state <= CHECK;
            end else begin
              state <= PRODUCT;
            end
          end
        end
        CHECK: begin
          if (determinant <= 0 && subdac == 3'd7) begin
            state <= MEAN;
          end else if (determinant <= 0) begin
            state <= REQUEST;
          end else begin
            state <= DIVIDE_SETUP;
          end
        end
        DIVIDE_SETUP: state <= DIVIDE;
        DIVIDE: begin
          if (divide_count == 7'd1 && divide_phase) begin
            state <= DIVIDE_END;
          end
        end
        DIVIDE_END: begin
          if (kind != 2'd2) begin
            state <= DIVIDE_SETUP;
          end else if (subdac == 3'd7) begin
            state <= MEAN;
          end else begin
            state <= REQUEST;
          end
        end
        MEAN: begin
          if (kind == 2'd2 && subdac == 3'd7) begin
            state <= TRIM_DELTA;
          end
        end
        TRIM_DELTA: state <= TRIM_APPLY;
        TRIM_APPLY: begin
          if (trim_index != 5'd23) begin
            state <= TRIM_DELTA;
          end else if (!preparing) begin
            state <= RESIDUAL;
          end else if (dac == 2'd3) begin
            state <= FINISH;
          end else begin
            state <= TRIM_DELTA;
          end
        end
        RESIDUAL: begin
          if (dac == 2'd3) begin
            state <= FINISH;
          end else begin
            state <= REQUEST;
          end
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Gate the datapath while idle, and run it in reset for the clear
  assign active = state != IDLE;
  assign trim_group_busy = state == TRIM_DELTA;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active || start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Note a run-start clamp, which walks the trims of each DAC with a zero
  // update and leaves SINGULAR and the residuals alone
  always_ff @(posedge gated_clk) begin
    if (state == IDLE && start) begin
      preparing <= prepare;
    end
  end

  // Walk the DACs and sub-DACs
  always_ff @(posedge gated_clk) begin
    if (start) begin
      dac <= '0;
      subdac <= '0;
      energy_sum <= '0;
    end else if (preparing && state == TRIM_APPLY && trim_index == 5'd23) begin
      dac <= dac + 2'd1;
    end else if (state == WAIT_CMAC && cmac_done) begin
      energy_sum <= energy_sum + 43'(energy);
    end else if (state == CHECK && determinant <= 0) begin
      subdac <= subdac + 3'd1;
    end else if (state == DIVIDE_END && kind == 2'd2) begin
      subdac <= subdac + 3'd1;
    end else if (state == MEAN) begin
      subdac <= subdac + 3'd1;
    end else if (state == RESIDUAL) begin
      dac <= dac + 2'd1;
      energy_sum <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cmac_start <= 1'b0;
    end else begin
      cmac_start <= state == REQUEST;
    end
  end

  assign cmac_dac = dac;
  assign cmac_subdac = subdac;

  // Halve the sums in the multiply-accumulate until the largest magnitude
  // fits in 18 bits. Track the bits shifted out of each b, because a
  // negative b of exactly -2^(17 + s) does not fit.
  for (genvar i = 0; i < 6; i++) begin : g_matrix
    assign scaled[i] = matrix[i];
  end

  for (genvar k = 0; k < 3; k++) begin : g_target
    assign scaled[6 + k] = target[k];
  end

  always_comb begin
    fits = scaled[0][39:17] == '0 && scaled[3][39:17] == '0 && scaled[5][39:17] == '0;
    for (int k = 0; k < 3; k++) begin
      if (!scaled[6 + k][39]) begin
        fits = fits && scaled[6 + k][39:17] == '0;
      end else begin
        fits = fits && scaled[6 + k][39:17] == '1 && (scaled[6 + k][16:0] != '0 || sticky[k]);
      end
    end
  end

  assign halve = state == SCALE && !fits && shift_count != 5'd23;
  assign cmac_scale = halve;

  always_ff @(posedge gated_clk) begin
    if (state == WAIT_CMAC) begin
      sticky <= '0;
      shift_count <= '0;
    end else if (halve) begin
      for (int k = 0; k < 3; k++) begin
        sticky[k] <= sticky[k] | scaled[6 + k][0];
      end
      shift_count <= shift_count + 5'd1;
    end
  end

  // Issue the products of the program
  assign current = program_step(step);
  assign issue = state == PRODUCT;

  always_ff @(posedge gated_clk) begin
    if (state == SCALE) begin
      step <= '0;
    end else if (issue) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == WAIT_PRODUCT) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= '0;
    end
  end

  assign multiply_issue = issue;
  assign multiply_a = scaled[current.a_index][17:0];

  always_comb begin
    case (current.b_kind)
      2'd0: multiply_b = {scaled[{1'b0, current.b_index}][17], scaled[{1'b0, current.b_index}][17:0]};
      2'd1: multiply_b = {1'b0, cofactor[current.b_index][17:0]};
      default: multiply_b = cofactor[current.b_index][36:18];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    stage1_tag.shift <= current.b_kind == 2'd2;
    stage1_tag.negate <= current.negate;
    stage1_tag.first <= current.first;
    stage1_tag.last <= current.last;
    stage1_tag.dest <= current.dest;
    stage2_tag <= stage1_tag;
    stage3_tag <= stage2_tag;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Accumulate and store each cofactor, the determinant and the numerators.
  // Subtract by inverting the term and adding one as carry, so that a single
  // adder stands in the path.
  always_comb begin
    if (stage3_tag.shift) begin
      term = 58'($signed(product)) <<< 18;
    end else begin
      term = 58'($signed(product));
    end
    if (stage3_tag.negate) begin
      term = ~term;
    end
    if (stage3_tag.first) begin
      base = '0;
    end else begin
      base = accumulator;
    end
    sum = base + term + 58'(stage3_tag.negate);
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      accumulator <= sum;
      if (stage3_tag.last) begin
        if (stage3_tag.dest < 4'd6) begin
          cofactor[stage3_tag.dest[2:0]] <= 37'(sum);
        end else if (stage3_tag.dest == 4'd6) begin
          determinant <= sum;
        end else begin
          numerator[2'(stage3_tag.dest - 4'd7)] <= sum;
        end
      end
    end
  end

  // Divide |N_k| 2^(8 + D - G) by det, one quotient bit every two cycles.
  // The 58-bit trial subtraction is split at bit 29: the low half and its
  // borrow are registered in the first cycle, the high half completes it in
  // the second.
  assign exponent = 8'sd8 + $signed({5'd0, perturb}) - $signed({4'd0, loop_gain});
  assign partial_remainder = {remainder, dividend[56]};
  assign low_difference = {1'b0, partial_remainder[28:0]} - {1'b0, determinant[28:0]};
  assign trial = {partial_remainder[57:29] - 29'(determinant[57:29]) - 29'(low_borrow), low_result};

  always_ff @(posedge gated_clk) begin
    if (state == DIVIDE && !divide_phase) begin
      low_result <= low_difference[28:0];
      low_borrow <= low_difference[29];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == DIVIDE_SETUP) begin
      divide_phase <= 1'b0;
    end else if (state == DIVIDE) begin
      divide_phase <= !divide_phase;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == DIVIDE_SETUP) begin
      if (numerator[kind] < 0) begin
        dividend <= 57'(-numerator[kind]);
      end else begin
        dividend <= 57'(numerator[kind]);
      end
      remainder <= '0;
      quotient <= '0;
      overflow <= 1'b0;
      divide_count <= 7'(8'sd57 + exponent);
    end else if (state == DIVIDE && divide_phase) begin
      dividend <= {dividend[55:0], 1'b0};
      if (!trial[57]) begin
        remainder <= trial[56:0];
      end else begin
        remainder <= partial_remainder[56:0];
      end
      quotient <= {quotient[18:0], !trial[57]};
      overflow <= overflow | quotient[19];
      divide_count <= divide_count - 7'd1;
    end
  end

  assign magnitude = overflow ? 20'hfffff : quotient;

  // Keep the updates of each kind in a chain in sub-DAC order. A singular
  // sub-DAC enters zero in every chain. The mean and the trim steps read the
  // head and turn the chain, so it comes back in order.
  always_comb begin
    if (numerator[kind] < 0) begin
      incoming = {1'b0, magnitude};
    end else begin
      incoming = -{1'b0, magnitude};
    end
    for (int k = 0; k < 3; k++) begin
      enter[k] = (state == CHECK && determinant <= 0) || (state == DIVIDE_END && kind == 2'(k));
      turn[k] = (state == MEAN && kind == 2'(k)) || (state == TRIM_DELTA && trim_kind == 2'(k));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (enter[k] || turn[k]) begin
        for (int i = 0; i < 7; i++) begin
          update[k][i] <= update[k][i + 1];
        end
      end
      if (enter[k]) begin
        update[k][7] <= state == CHECK ? '0 : incoming;
      end else if (turn[k]) begin
        update[k][7] <= update[k][0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == CHECK) begin
      subdac_singular <= {determinant <= 0, subdac_singular[7:1]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == CHECK || state == TRIM_APPLY) begin
      kind <= '0;
    end else if (state == DIVIDE_END) begin
      kind <= kind == 2'd2 ? 2'd0 : kind + 2'd1;
    end else if (state == MEAN && subdac == 3'd7) begin
      kind <= kind + 2'd1;
    end
  end

  // Take the mean update of each kind over the sub-DACs
  always_ff @(posedge gated_clk) begin
    if (state == MEAN) begin
      if (subdac == 3'd7) begin
        update_sum <= '0;
        update_mean[kind] <= 21'(($signed(update_sum) + 24'($signed(update[kind][0]))) >>> 3);
      end else begin
        update_sum <= update_sum + 24'($signed(update[kind][0]));
      end
    end else begin
      update_sum <= '0;
    end
  end

  // Move, round and clamp each trim of the DAC
  assign trim_kind = trim_index[4:3];
  assign trim_subdac = trim_index[2:0];
  assign trim_group_index = trim_index;
  assign clamp_high = 16'sd511 - (16'sd1 <<< perturb);
  assign clamp_low = -clamp_high;

  always_ff @(posedge gated_clk) begin
    if (start || state == REQUEST || (state == TRIM_APPLY && trim_index == 5'd23)) begin
      trim_index <= '0;
    end else if (state == TRIM_APPLY) begin
      trim_index <= trim_index + 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == TRIM_DELTA) begin
      trim_current <= trim_group_value[dac];
      if (preparing) begin
        delta <= '0;
      end else begin
        delta <= 15'((22'($signed(update[trim_kind][0]))
                      - 22'($signed(update_mean[trim_kind])) + 22'sd128) >>> 8);
      end
    end
  end

  assign moved = 16'(trim_current) + 16'(delta);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      trim_write <= 1'b0;
    end else begin
      trim_write <= state == TRIM_APPLY && (preparing || !subdac_singular[trim_subdac]);
    end
  end

  always_ff @(posedge gated_clk) begin
    trim_write_index <= 7'(24 * dac) + {2'b00, trim_index};
    if (moved > clamp_high) begin
      trim_write_value <= 10'(clamp_high);
    end else if (moved < clamp_low) begin
      trim_write_value <= 10'(clamp_low);
    end else begin
      trim_write_value <= 10'(moved);
    end
  end

  // Record singular sub-DACs, clamped trims and the residual energy
  for (genvar d = 0; d < 4; d++) begin : g_clamp
    assign clamp[d] = clamp_bits[24 * d +: 24];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      singular <= '0;
      clamp_bits <= '0;
      residual <= '0;
    end else if (state == IDLE && start) begin
      if (!prepare) begin
        singular <= '0;
      end
      clamp_bits <= '0;
    end else begin
      if (state == CHECK && determinant <= 0) begin
        singular[{dac, subdac}] <= 1'b1;
      end
      if (state == TRIM_APPLY && (preparing || !subdac_singular[trim_subdac]) && (moved > clamp_high || moved < clamp_low)) begin
        clamp_bits[7'(24 * dac) + {2'b00, trim_index}] <= 1'b1;
      end
      if (state == RESIDUAL) begin
        residual[dac] <= energy_sum[42] ? 32'hffff_ffff : energy_sum[41:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converged <= 1'b0;
    end else if (state == FINISH && !preparing) begin
      converged <= residual[0] < threshold && residual[1] < threshold
                && residual[2] < threshold && residual[3] < threshold;
    end
  end

endmodule
