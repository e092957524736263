// Result gather and store update

module gather (
  input  logic             clk,
  input  logic             rst_n,

  // answer to expect
  input  logic             start,
  input  logic             cancel,
  input  logic [1:0]       dac,
  input  logic [2:0]       tone,
  input  logic [2:0]       pass,

  // result beats of the partitions
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][39:0] rsp_data,

  // outcome
  output logic             done,
  output logic             bad,
  output logic             pass_cycles_valid,
  output logic [9:0]       pass_cycles,

  // measurement store
  output logic [3:0]       store_enable,
  output logic             store_write,
  output logic [7:0]       store_addr,
  output logic [63:0]      store_wdata,
  input  logic [3:0][63:0] store_rdata
);

  // Round an I or Q accumulator: sat_24(round(a / 2^15)), formed as
  // (floor(a / 2^14) + 1) / 2 so that only an increment is needed
  function automatic logic [23:0] round_phase(input logic [25:0] upper);
    logic [25:0] scaled;
    scaled = 26'(({upper[25], upper} + 27'd1) >> 1);
    if (scaled[25:23] == 3'b000 || scaled[25:23] == 3'b111) begin
      round_phase = scaled[23:0];
    end else if (scaled[25]) begin
      round_phase = 24'h800000;
    end else begin
      round_phase = 24'h7fffff;
    end
  endfunction

  // Round a DC accumulator: sat_16(round(a / 2^2))
  function automatic logic [15:0] round_dc(input logic [38:0] upper);
    logic [38:0] scaled;
    scaled = 39'(({upper[38], upper} + 40'd1) >> 1);
    if (scaled[38:15] == '0 || scaled[38:15] == '1) begin
      round_dc = scaled[15:0];
    end else if (scaled[38]) begin
      round_dc = 16'h8000;
    end else begin
      round_dc = 16'h7fff;
    end
  endfunction

  // Apply s_p to a halved difference, saturated
  function automatic logic [23:0] sense_phase(input logic [23:0] half, input logic odd);
    if (!odd) begin
      sense_phase = half;
    end else if (half == 24'h800000) begin
      sense_phase = 24'h7fffff;
    end else begin
      sense_phase = -half;
    end
  endfunction

  function automatic logic [15:0] sense_dc(input logic [15:0] half, input logic odd);
    if (!odd) begin
      sense_dc = half;
    end else if (half == 16'h8000) begin
      sense_dc = 16'h7fff;
    end else begin
      sense_dc = -half;
    end
  endfunction

  logic        armed;
  logic [1:0]  answer_dac;
  logic [2:0]  answer_tone;
  logic [1:0]  answer_store;
  logic        answer_minus;
  logic [4:0]  beat_count;
  logic [1:0]  part_count;
  logic [2:0]  subdac_count;

  logic        beat_valid;
  logic        beat_status;
  logic [1:0]  beat_part;
  logic [2:0]  beat_subdac;
  // Bit 0 of an accumulator has no effect on its rounded value
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] answer_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [39:1] beat_data;

  logic        part_valid;
  logic [1:0]  part_kind;
  logic [2:0]  part_subdac;
  logic [23:0] part_value;

  logic [23:0] word_i;
  logic [23:0] word_q;
  logic        word_valid;
  logic [2:0]  word_subdac;
  logic [63:0] word;

  logic        read_issue;
  logic [1:0]  read_pending;
  logic [63:0] plus_word;

  logic        difference_valid;
  logic [2:0]  difference_subdac;
  logic [63:0] difference_word;
  logic [23:0] half_i;
  logic [23:0] half_q;
  logic [15:0] half_dc;

  logic        out_valid;
  logic [2:0]  out_subdac;
  logic [63:0] out_word;

  // Arm for one answer of 25 beats, and drop an answer that an abort cancels
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
    end else if (armed && rsp_valid[answer_dac] && beat_count == 5'd24) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      answer_dac <= dac;
      answer_tone <= tone;
      answer_store <= 2'((pass + 3'd1) >> 1);
      answer_minus <= pass != 3'd0 && !pass[0];
      beat_count <= '0;
      part_count <= '0;
      subdac_count <= '0;
    end else if (armed && rsp_valid[answer_dac]) begin
      beat_count <= beat_count + 5'd1;
      if (beat_count != '0) begin
        if (part_count == 2'd2) begin
          part_count <= '0;
          subdac_count <= subdac_count + 3'd1;
        end else begin
          part_count <= part_count + 2'd1;
        end
      end
    end
  end

  // Capture the beats of the chosen partition
  assign answer_data = rsp_data[answer_dac];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= armed && rsp_valid[answer_dac];
    end
  end

  always_ff @(posedge clk) begin
    beat_status <= beat_count == '0;
    beat_part <= part_count;
    beat_subdac <= subdac_count;
    beat_data <= answer_data[39:1];
  end

  // Keep the pass status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad <= 1'b0;
      pass_cycles_valid <= 1'b0;
      pass_cycles <= '0;
    end else begin
      pass_cycles_valid <= 1'b0;
      if (beat_valid && beat_status) begin
        bad <= beat_data[4];
        if (answer_dac == 2'd0) begin
          pass_cycles_valid <= 1'b1;
          pass_cycles <= beat_data[19:10];
        end
      end
    end
  end

  // Round each accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= beat_valid && !beat_status;
    end
  end

  always_ff @(posedge clk) begin
    part_kind <= beat_part;
    part_subdac <= beat_subdac;
    if (beat_part == 2'd2) begin
      part_value <= 24'($signed(round_dc(beat_data[39:1])));
    end else begin
      part_value <= round_phase(beat_data[39:14]);
    end
  end

  // Assemble the store word of one sub-DAC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= part_valid && part_kind == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid && part_kind == 2'd0) begin
      word_i <= part_value;
    end
    if (part_valid && part_kind == 2'd1) begin
      word_q <= part_value;
    end
    if (part_valid && part_kind == 2'd2) begin
      word <= {part_value[15:0], word_q, word_i};
      word_subdac <= part_subdac;
    end
  end

  // Fetch the word of the + pass while the - pass arrives. The read is
  // issued on the Q beat so that it never meets a write, which falls on
  // the I beat of a later sub-DAC.
  assign read_issue = answer_minus && beat_valid && !beat_status && beat_part == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      plus_word <= store_rdata[answer_store];
    end
  end

  // Halve the difference of the + and - passes: floor((plus - minus) / 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_subdac <= word_subdac;
    difference_word <= word;
    half_i <= 24'(({plus_word[23], plus_word[23:0]} - {word[23], word[23:0]}) >> 1);
    half_q <= 24'(({plus_word[47], plus_word[47:24]} - {word[47], word[47:24]}) >> 1);
    half_dc <= 16'(({plus_word[63], plus_word[63:48]} - {word[63], word[63:48]}) >> 1);
  end

  // Form the word to store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_subdac <= difference_subdac;
    if (answer_minus) begin
      out_word[23:0] <= sense_phase(half_i, difference_subdac[0]);
      out_word[47:24] <= sense_phase(half_q, difference_subdac[0]);
      out_word[63:48] <= sense_dc(half_dc, difference_subdac[0]);
    end else begin
      out_word <= difference_word;
    end
  end

  // Drive the store port
  always_comb begin
    store_enable = '0;
    store_write = 1'b0;
    store_addr = '0;
    store_wdata = '0;
    if (out_valid) begin
      store_enable[answer_store] = 1'b1;
      store_write = 1'b1;
      store_addr = {answer_dac, answer_tone, out_subdac};
      store_wdata = out_word;
    end else if (read_issue) begin
      store_enable[answer_store] = 1'b1;
      store_addr = {answer_dac, answer_tone, beat_subdac};
    end
  end

  // Report the end of the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= out_valid && out_subdac == 3'd7;
    end
  end

endmodule
