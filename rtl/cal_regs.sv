// Configuration and status registers

module cal_regs
  import zcal_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // request from the bridge
  input  logic             req,
  input  logic             req_write,
  input  logic [9:0]       req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             irq_level,
  input  logic             bridge_ready,

  // configuration
  output logic [4:0]       avg_shift,
  output logic [3:0]       settle,
  output logic [2:0]       perturb,
  output logic [3:0]       loop_gain,
  output logic [3:0]       num_tones,
  output logic [7:0]       iter_limit,
  output logic [31:0]      threshold,
  output logic [7:0][7:0]  tone_bin,
  output logic [2:0]       test_tone,
  output logic [15:0]      pass_time,
  output logic [3:0]       repeat_limit,

  // commands to the sequencer
  output logic             start_run,
  output logic             start_measure,
  output logic             start_commit,
  output logic             start_twiddle,
  output logic             clear_errors,
  output logic             clear_done,

  // status
  input  logic             busy,
  input  logic             done,
  input  logic             converged,
  input  logic             limit,
  input  logic             aborted,
  input  logic [3:0]       abort_dac,
  input  logic [7:0]       iterations,
  input  logic [7:0]       repeats,
  input  logic [9:0]       pass_cycles,
  input  logic [3:0]       dac_error,
  input  logic [3:0][31:0] residual,
  input  logic [3:0][23:0] clamp,
  input  logic [31:0]      singular,

  // trim registers
  output logic             trim_write,
  output logic [6:0]       trim_write_index,
  output logic [9:0]       trim_write_value,
  output logic [4:0]       trim_group_index,
  input  logic [3:0][9:0]  trim_group_value,
  input  logic             trim_group_free,

  // measurement store
  output logic [3:0]       store_enable,
  output logic [7:0]       store_addr,
  input  logic [3:0][63:0] store_rdata
);

  localparam logic [9:0] ADDR_ID          = 10'd0;
  localparam logic [9:0] ADDR_CONTROL     = 10'd1;
  localparam logic [9:0] ADDR_STATUS      = 10'd2;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'd3;
  localparam logic [9:0] ADDR_CONFIG      = 10'd4;
  localparam logic [9:0] ADDR_ITER_LIMIT  = 10'd5;
  localparam logic [9:0] ADDR_THRESHOLD   = 10'd6;
  localparam logic [9:0] ADDR_PASS_INFO   = 10'd7;
  localparam logic [9:0] ADDR_SINGULAR    = 10'd24;
  localparam logic [9:0] ADDR_TEST        = 10'd25;
  localparam logic [9:0] ADDR_MEAS_ADDR   = 10'd26;
  localparam logic [9:0] ADDR_MEAS_LO     = 10'd27;
  localparam logic [9:0] ADDR_MEAS_HI     = 10'd28;
  localparam logic [9:0] ADDR_LIMITS      = 10'd29;

  logic        req_sync;
  logic        bridge_ready_sync;
  logic        bridge_reset_seen;
  logic        armed;
  logic        pending;
  logic [1:0]  phase;

  logic        access_armed;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  logic        irq_enable;
  logic [9:0]  meas_addr;
  logic [63:0] meas_word;

  logic        is_tone_bin;
  logic        is_residual;
  logic        is_clamp;
  logic        is_trim;
  logic        is_meas;
  logic        is_mapped;
  logic        is_read_only;
  logic        refused_value;
  logic        refused_in_run;
  logic        error;
  logic        write_ok;
  logic        meas_read;
  logic [31:0] read_value;
  logic [6:0]  trim_offset;
  logic [1:0]  trim_dac;
  logic        stall;

  logic        response_error;
  logic        response_meas;
  logic        response_trim;
  logic [31:0] response_value;
  logic [9:0]  response_trim_value;

  // Synchronize the request
  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_cell u_bridge_ready_sync (
    .clk (clk),
    .d   (bridge_ready),
    .q   (bridge_ready_sync)
  );

  // Accept a request only once the bridge has seen this reset and the request
  // line has been low since. The bridge can still raise a request in the two
  // pclk edges before it sees a core reset, and that request must not run
  // after the reset ends. A request left over from before is answered with an
  // error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_reset_seen <= 1'b0;
      armed <= 1'b0;
      pending <= 1'b0;
      phase <= '0;
      ack <= 1'b0;
    end else begin
      if (!bridge_ready_sync) begin
        bridge_reset_seen <= 1'b1;
      end
      if (bridge_reset_seen && !req_sync) begin
        armed <= 1'b1;
      end
      if (ack && !req_sync) begin
        ack <= 1'b0;
      end
      if (req_sync && !ack && !pending) begin
        pending <= 1'b1;
        phase <= '0;
      end else if (pending && !stall) begin
        phase <= phase + 2'd1;
        if (phase == 2'd2) begin
          pending <= 1'b0;
          ack <= 1'b1;
        end
      end
    end
  end

  // Capture the held request
  always_ff @(posedge clk) begin
    if (req_sync && !ack && !pending) begin
      access_armed <= armed;
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Decode the address
  assign is_tone_bin = access_addr[9:3] == 7'd1;
  assign is_residual = access_addr[9:2] == 8'd4;
  assign is_clamp = access_addr[9:2] == 8'd5;
  assign is_trim = access_addr >= 10'd64 && access_addr < 10'd160;
  assign is_meas = access_addr == ADDR_MEAS_LO || access_addr == ADDR_MEAS_HI;
  assign trim_offset = 7'(access_addr - 10'd64);

  // Split the trim offset into DAC and trim index
  always_comb begin
    if (trim_offset >= 7'd72) begin
      trim_dac = 2'd3;
    end else if (trim_offset >= 7'd48) begin
      trim_dac = 2'd2;
    end else if (trim_offset >= 7'd24) begin
      trim_dac = 2'd1;
    end else begin
      trim_dac = 2'd0;
    end
  end

  assign trim_group_index = 5'(trim_offset - 7'(24 * trim_dac));

  // Wait while a run reads the trims, which share the read port
  assign stall = phase == 2'd0 && !access_write && is_trim && !trim_group_free;

  assign is_mapped = access_addr <= ADDR_LIMITS || is_trim;

  assign is_read_only = access_addr == ADDR_ID
                     || access_addr == ADDR_PASS_INFO
                     || is_residual
                     || is_clamp
                     || access_addr == ADDR_SINGULAR
                     || is_meas;

  // Check written values
  always_comb begin
    refused_value = 1'b0;
    if (access_addr == ADDR_CONTROL) begin
      refused_value = (access_wdata[4:0] & (access_wdata[4:0] - 5'd1)) != '0 || (busy && access_wdata[3:0] != '0);
    end else if (access_addr == ADDR_CONFIG) begin
      refused_value = access_wdata[4:0] > 5'd16 || access_wdata[27:24] == '0 || access_wdata[27:24] > 4'd8;
    end else if (access_addr == ADDR_ITER_LIMIT) begin
      refused_value = access_wdata[7:0] == '0;
    end else if (access_addr == ADDR_LIMITS) begin
      refused_value = access_wdata[15:0] == '0;
    end else if (is_tone_bin) begin
      refused_value = access_wdata[31:8] != '0 || access_wdata[4:0] == '0;
    end
  end

  always_comb begin
    refused_in_run = 1'b0;
    if (access_write) begin
      refused_in_run = access_addr == ADDR_CONFIG
                    || access_addr == ADDR_ITER_LIMIT
                    || access_addr == ADDR_THRESHOLD
                    || access_addr == ADDR_LIMITS
                    || is_tone_bin
                    || is_trim;
    end else begin
      refused_in_run = is_meas;
    end
  end

  assign error = !access_armed
              || !is_mapped
              || (access_write && is_read_only)
              || (access_write && refused_value)
              || (busy && refused_in_run);

  assign write_ok = pending && phase == 2'd0 && access_write && !error;
  assign meas_read = pending && phase == 2'd0 && !access_write && is_meas && !error;

  // Select the read value
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: begin
        read_value[2:0] = 3'(LANES);
        read_value[7:4] = 4'(NUM_DACS);
        read_value[15:8] = 8'd2;
      end
      ADDR_STATUS: begin
        read_value[0] = busy;
        read_value[1] = done;
        read_value[2] = converged;
        read_value[3] = limit;
        read_value[4] = |singular;
        read_value[5] = |clamp;
        read_value[6] = aborted;
        read_value[11:8] = dac_error;
        read_value[15:12] = abort_dac;
        read_value[23:16] = iterations;
      end
      ADDR_IRQ_ENABLE: read_value[0] = irq_enable;
      ADDR_CONFIG: begin
        read_value[4:0] = avg_shift;
        read_value[11:8] = settle;
        read_value[14:12] = perturb;
        read_value[19:16] = loop_gain;
        read_value[27:24] = num_tones;
      end
      ADDR_ITER_LIMIT: read_value[7:0] = iter_limit;
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_PASS_INFO: begin
        read_value[9:0] = pass_cycles;
        read_value[23:16] = repeats;
      end
      ADDR_SINGULAR: read_value = singular;
      ADDR_TEST: read_value[2:0] = test_tone;
      ADDR_MEAS_ADDR: read_value[9:0] = meas_addr;
      ADDR_LIMITS: begin
        read_value[15:0] = pass_time;
        read_value[19:16] = repeat_limit;
      end
      default: begin
        if (is_tone_bin) begin
          read_value[7:0] = tone_bin[access_addr[2:0]];
        end else if (is_residual) begin
          read_value = residual[access_addr[1:0]];
        end else if (is_clamp) begin
          read_value[23:0] = clamp[access_addr[1:0]];
        end
      end
    endcase
  end

  // Register the answer and send it
  assign meas_word = store_rdata[meas_addr[9:8]];

  always_ff @(posedge clk) begin
    if (pending && phase == 2'd0) begin
      response_error <= error;
      response_meas <= is_meas && !access_write && !error;
      response_trim <= is_trim && !access_write && !error;
      response_value <= (error || access_write) ? '0 : read_value;
      response_trim_value <= trim_group_value[trim_dac];
    end
  end

  always_ff @(posedge clk) begin
    if (pending && phase == 2'd2) begin
      ack_error <= response_error;
      if (response_meas) begin
        ack_rdata <= access_addr == ADDR_MEAS_HI ? meas_word[63:32] : meas_word[31:0];
      end else if (response_trim) begin
        ack_rdata <= 32'(response_trim_value);
      end else begin
        ack_rdata <= response_value;
      end
    end
  end

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      avg_shift <= 5'd2;
      settle <= 4'd1;
      perturb <= 3'd3;
      loop_gain <= 4'd0;
      num_tones <= 4'd8;
      iter_limit <= 8'd16;
      threshold <= 32'h0000_1000;
      test_tone <= '0;
      meas_addr <= '0;
      pass_time <= 16'hffff;
      repeat_limit <= 4'd3;
      for (int t = 0; t < 8; t++) begin
        tone_bin[t] <= 8'(32 * t + 17);
      end
    end else if (write_ok) begin
      case (access_addr)
        ADDR_IRQ_ENABLE: irq_enable <= access_wdata[0];
        ADDR_CONFIG: begin
          avg_shift <= access_wdata[4:0];
          settle <= access_wdata[11:8];
          perturb <= access_wdata[14:12];
          loop_gain <= access_wdata[19:16];
          num_tones <= access_wdata[27:24];
        end
        ADDR_ITER_LIMIT: iter_limit <= access_wdata[7:0];
        ADDR_THRESHOLD: threshold <= access_wdata;
        ADDR_TEST: test_tone <= access_wdata[2:0];
        ADDR_MEAS_ADDR: meas_addr <= access_wdata[9:0];
        ADDR_LIMITS: begin
          pass_time <= access_wdata[15:0];
          repeat_limit <= access_wdata[19:16];
        end
        default: begin
          if (is_tone_bin) begin
            tone_bin[access_addr[2:0]] <= access_wdata[7:0];
          end
        end
      endcase
    end
  end

  // Issue commands and trim writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_run <= 1'b0;
      start_measure <= 1'b0;
      start_commit <= 1'b0;
      start_twiddle <= 1'b0;
      clear_errors <= 1'b0;
      clear_done <= 1'b0;
      trim_write <= 1'b0;
    end else begin
      start_run <= write_ok && access_addr == ADDR_CONTROL && access_wdata[0];
      start_measure <= write_ok && access_addr == ADDR_CONTROL && access_wdata[1];
      start_commit <= write_ok && access_addr == ADDR_CONTROL && access_wdata[2];
      start_twiddle <= write_ok && access_addr == ADDR_CONTROL && access_wdata[3];
      clear_errors <= write_ok && access_addr == ADDR_CONTROL && access_wdata[4];
      clear_done <= write_ok && access_addr == ADDR_STATUS && access_wdata[1];
      trim_write <= write_ok && is_trim;
    end
  end

  always_ff @(posedge clk) begin
    trim_write_index <= trim_offset;
    trim_write_value <= access_wdata[9:0];
  end

  // Read the store while no run owns it
  assign store_enable = meas_read ? 4'b0001 << meas_addr[9:8] : 4'b0000;
  assign store_addr = meas_read ? meas_addr[7:0] : 8'd0;

  // Register the interrupt level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= done && irq_enable;
    end
  end

endmodule
