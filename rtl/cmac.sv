// Normal-equation multiply-accumulate

module cmac (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // one sub-DAC over all tones
  input  logic             start,
  input  logic [1:0]       dac,
  input  logic [2:0]       subdac,
  input  logic [3:0]       num_tones,
  input  logic             scale,
  output logic             done,

  // measurement store, read only
  output logic [3:0]       store_enable,
  output logic [7:0]       store_addr,
  input  logic [3:0][63:0] store_rdata,

  // multiplier, used in turn with the solver
  output logic             multiply_issue,
  output logic [17:0]      multiply_a,
  output logic [18:0]      multiply_b,
  input  logic [36:0]      product,

  // sums A00, A01, A02, A11, A12, A22 and b0 to b2, halved on scale
  output logic [5:0][39:0] matrix,
  output logic [2:0][39:0] target,
  output logic [39:0]      energy
);

  typedef enum logic [2:0] {
    IDLE,
    MEAN,
    LOAD,
    WAIT_LOAD,
    RESIDUAL,
    MULTIPLY,
    DRAIN
  } state_t;

  // Saturate a signed value to 18 bits
  function automatic logic [17:0] sat18(input logic [24:0] value);
    if (value[24:17] == '0 || value[24:17] == '1) begin
      sat18 = value[17:0];
    end else if (value[24]) begin
      sat18 = 18'h20000;
    end else begin
      sat18 = 18'h1ffff;
    end
  endfunction

  // Select the operand pair of each product. Operands 0 to 2 are the
  // sensitivities and 3 is the residual.
  function automatic logic [1:0] first_operand(input logic [3:0] pair);
    case (pair)
      4'd0, 4'd1, 4'd2, 4'd6: first_operand = 2'd0;
      4'd3, 4'd4, 4'd7: first_operand = 2'd1;
      4'd5, 4'd8: first_operand = 2'd2;
      default: first_operand = 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] second_operand(input logic [3:0] pair);
    case (pair)
      4'd0: second_operand = 2'd0;
      4'd1, 4'd3: second_operand = 2'd1;
      4'd2, 4'd4, 4'd5: second_operand = 2'd2;
      default: second_operand = 2'd3;
    endcase
  endfunction

  state_t      state;
  logic [1:0]  job_dac;
  logic [2:0]  job_subdac;
  logic [3:0]  job_tones;
  logic [2:0]  tone;
  logic [2:0]  read_count;
  logic [1:0]  mean_pending;
  logic [1:0]  load_pending;
  logic [3:0]  pair;
  logic [1:0]  part;
  logic [1:0]  drain_count;
  logic        active;
  logic        gated_clk;

  logic [26:0] sum_i;
  logic [26:0] sum_q;
  logic [18:0] sum_dc;
  logic [23:0] mean_i;
  logic [23:0] mean_q;
  logic [15:0] mean_dc;
  logic [17:0] operand [4][3];
  logic [17:0] residual [3];

  logic        issue;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage1_rotate;
  logic        stage2_rotate;
  logic        stage3_rotate;
  logic [39:0] accumulator [10];
  logic [39:0] sum;

  // Sequence the reads and products of one tone after another
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MEAN;
          end
        end
        MEAN: begin
          if (read_count == 3'd7) begin
            state <= LOAD;
          end
        end
        LOAD: state <= WAIT_LOAD;
        WAIT_LOAD: begin
          if (load_pending[1]) begin
            state <= RESIDUAL;
          end
        end
        RESIDUAL: state <= MULTIPLY;
        MULTIPLY: begin
          if (pair == 4'd9 && part == 2'd2) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 2'd3) begin
            if ({1'b0, tone} == job_tones - 4'd1) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= MEAN;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_dac <= dac;
      job_subdac <= subdac;
      job_tones <= num_tones;
      tone <= '0;
    end else if (state == DRAIN && drain_count == 2'd3) begin
      tone <= tone + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEAN) begin
      read_count <= read_count + 3'd1;
    end else begin
      read_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      if (part == 2'd2) begin
        part <= '0;
        pair <= pair + 4'd1;
      end else begin
        part <= part + 2'd1;
      end
    end else begin
      part <= '0;
      pair <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_pending <= '0;
      load_pending <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      mean_pending <= {mean_pending[0], state == MEAN};
      load_pending <= {load_pending[0], state == LOAD};
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Read the nominal words of all sub-DACs, then all four stores of this one
  always_comb begin
    store_enable = '0;
    store_addr = '0;
    if (state == MEAN) begin
      store_enable = 4'b0001;
      store_addr = {job_dac, tone, read_count};
    end else if (state == LOAD) begin
      store_enable = 4'b1111;
      store_addr = {job_dac, tone, job_subdac};
    end
  end

  // Gate the datapath while no sub-DAC is being processed or scaled
  assign active = start || scale || state != IDLE;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Sum the nominal words for the mean over the sub-DACs
  always_ff @(posedge gated_clk) begin
    if (start || state == RESIDUAL) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_dc <= '0;
    end else if (mean_pending[1]) begin
      sum_i <= sum_i + 27'($signed(store_rdata[0][23:0]));
      sum_q <= sum_q + 27'($signed(store_rdata[0][47:24]));
      sum_dc <= sum_dc + 19'($signed(store_rdata[0][63:48]));
    end
  end

  // Take the mean over the sub-DACs
  always_ff @(posedge gated_clk) begin
    if (state == WAIT_LOAD && load_pending[1]) begin
      mean_i <= 24'(($signed(sum_i) + 27'sd4) >>> 3);
      mean_q <= 24'(($signed(sum_q) + 27'sd4) >>> 3);
      mean_dc <= 16'(($signed(sum_dc) + 19'sd4) >>> 3);
    end
  end

  // Form the residual against the mean. The store outputs hold the words of
  // this sub-DAC until the next read, so they serve as operands directly.
  always_ff @(posedge gated_clk) begin
    if (state == RESIDUAL) begin
      residual[0] <= sat18($signed({store_rdata[0][23], store_rdata[0][23:0]}) - $signed({mean_i[23], mean_i}));
      residual[1] <= sat18($signed({store_rdata[0][47], store_rdata[0][47:24]}) - $signed({mean_q[23], mean_q}));
      residual[2] <= sat18(25'($signed({store_rdata[0][63], store_rdata[0][63:48]}) - $signed({mean_dc[15], mean_dc})));
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_operand
    assign operand[k][0] = sat18(25'($signed(store_rdata[k + 1][23:0])));
    assign operand[k][1] = sat18(25'($signed(store_rdata[k + 1][47:24])));
    assign operand[k][2] = sat18(25'($signed(store_rdata[k + 1][63:48])));
    assign operand[3][k] = residual[k];
  end

  // Select the operands of one product for the multiplier
  assign issue = state == MULTIPLY;
  assign multiply_issue = issue;
  assign multiply_a = operand[first_operand(pair)][part];
  assign multiply_b = 19'($signed(operand[second_operand(pair)][part]));

  always_ff @(posedge gated_clk) begin
    stage1_rotate <= part == 2'd2;
    stage2_rotate <= stage1_rotate;
    stage3_rotate <= stage2_rotate;
  end

  // Accumulate into the head of a ring of the ten terms, and turn the ring
  // after the last part of each pair. The ring is back in order after each
  // tone.
  assign sum = accumulator[0] + 40'($signed(product));

  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int i = 0; i < 10; i++) begin
        accumulator[i] <= '0;
      end
    end else if (scale) begin
      for (int i = 0; i < 10; i++) begin
        accumulator[i] <= {accumulator[i][39], accumulator[i][39:1]};
      end
    end else if (stage3_valid && stage3_rotate) begin
      for (int i = 0; i < 9; i++) begin
        accumulator[i] <= accumulator[i + 1];
      end
      accumulator[9] <= sum;
    end else if (stage3_valid) begin
      accumulator[0] <= sum;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_matrix
    assign matrix[i] = accumulator[i];
  end

  for (genvar i = 0; i < 3; i++) begin : g_target
    assign target[i] = accumulator[6 + i];
  end

  assign energy = accumulator[9];

endmodule
