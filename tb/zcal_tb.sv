// Zojila-CAL top-level testbench
`timescale 1ns / 1ps

module zcal_tb;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CONFIG = 12'h010;
  localparam logic [11:0] ITER_LIMIT = 12'h014;
  localparam logic [11:0] THRESHOLD = 12'h018;
  localparam logic [11:0] PASS_INFO = 12'h01C;
  localparam logic [11:0] TONE_BIN = 12'h020;
  localparam logic [11:0] RESIDUAL = 12'h040;
  localparam logic [11:0] CLAMP = 12'h050;
  localparam logic [11:0] SINGULAR = 12'h060;
  localparam logic [11:0] TEST = 12'h064;
  localparam logic [11:0] MEAS_ADDR = 12'h068;
  localparam logic [11:0] MEAS_DATA_LO = 12'h06C;
  localparam logic [11:0] MEAS_DATA_HI = 12'h070;
  localparam logic [11:0] LIMITS = 12'h074;
  localparam logic [11:0] TRIM = 12'h100;

  // CONTROL commands
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] MEASURE = 32'h02;
  localparam logic [31:0] COMMIT_TRIMS = 32'h04;
  localparam logic [31:0] LOAD_TWIDDLE = 32'h08;
  localparam logic [31:0] CLEAR_ERRORS = 32'h10;

  // STATUS fields
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int CONVERGED = 2;
  localparam int LIMIT = 3;
  localparam int SINGULAR_BIT = 4;
  localparam int CLAMPED = 5;
  localparam int ABORTED = 6;

  localparam logic [31:0] CONFIG_RESET = 32'h0800_3102;
  localparam logic [31:0] CONFIG_MASK = 32'h0F0F_7F1F;
  localparam logic [31:0] LIMITS_RESET = 32'h0003_FFFF;

  // DAC sources
  localparam int SILENT = 0;
  localparam int ANALOG = 1;
  localparam int MEASURE_PLAYBACK = 2;
  localparam int SOLVE_PLAYBACK = 3;

  // Clocks and resets
  real  period_ns = 0.909;
  real  clk_high_ns;
  real  clk_low_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // APB
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;

  // Transmit path and observation
  logic [2:0]   tone_select;
  logic         tone_enable;
  logic [63:0]  obs_data [4];
  logic         obs_valid [4];
  logic         obs_start [4];
  logic [239:0] trim_value [4];
  logic         trim_update [4];

  // Test
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  zcal_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .irq          (irq),
    .tone_select  (tone_select),
    .tone_enable  (tone_enable),
    .obs0_data    (obs_data[0]),
    .obs0_valid   (obs_valid[0]),
    .obs0_start   (obs_start[0]),
    .trim0_value  (trim_value[0]),
    .trim0_update (trim_update[0]),
    .obs1_data    (obs_data[1]),
    .obs1_valid   (obs_valid[1]),
    .obs1_start   (obs_start[1]),
    .trim1_value  (trim_value[1]),
    .trim1_update (trim_update[1]),
    .obs2_data    (obs_data[2]),
    .obs2_valid   (obs_valid[2]),
    .obs2_start   (obs_start[2]),
    .trim2_value  (trim_value[2]),
    .trim2_update (trim_update[2]),
    .obs3_data    (obs_data[3]),
    .obs3_valid   (obs_valid[3]),
    .obs3_start   (obs_start[3]),
    .trim3_value  (trim_value[3]),
    .trim3_update (trim_update[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // DAC settings
  int           source [4] = '{default: SILENT};
  int           latency [4] = '{default: 0};
  int           idle_period [4] = '{default: 0};
  int           record_cycles [4] = '{default: 128};
  int           drop_count [4] = '{default: 0};
  int           drop_length [4] = '{default: 0};
  int           slip_count [4] = '{default: 0};
  int           slip_record [4] = '{default: 0};
  int           tone_bin [8] = '{17, 49, 81, 113, 145, 177, 209, 241};
  real          offset_error [4][8];
  real          gain_error [4][8];
  real          skew_error [4][8];
  logic [7:0]   dead [4] = '{default: '0};
  int           perturb_step = 8;
  int           inject_count [4] = '{default: 0};
  int           inject_length [4] = '{default: 128};
  int           dither_period [4] = '{default: 0};
  logic [239:0] trims_loaded [4];
  int           sessions [4];
  int           model_errors [4];

  for (genvar d = 0; d < 4; d++) begin : dac
    dac_model #(.INDEX(d)) model (
      .clk           (clk),
      .tone_select   (tone_select),
      .tone_enable   (tone_enable),
      .trim_value    (trim_value[d]),
      .trim_update   (trim_update[d]),
      .source        (source[d]),
      .latency       (latency[d]),
      .idle_period   (idle_period[d]),
      .record_cycles (record_cycles[d]),
      .drop_count    (drop_count[d]),
      .drop_length   (drop_length[d]),
      .slip_count    (slip_count[d]),
      .slip_record   (slip_record[d]),
      .tone_bin      (tone_bin),
      .offset_error  (offset_error[d]),
      .gain_error    (gain_error[d]),
      .skew_error    (skew_error[d]),
      .dead          (dead[d]),
      .perturb_step  (perturb_step),
      .inject_count  (inject_count[d]),
      .inject_length (inject_length[d]),
      .dither_period (dither_period[d]),
      .obs_data      (obs_data[d]),
      .obs_valid     (obs_valid[d]),
      .obs_start     (obs_start[d]),
      .trims         (trims_loaded[d]),
      .sessions      (sessions[d]),
      .errors        (model_errors[d])
    );
  end

  // Case data
  string       cases = "tests/cases";
  logic [31:0] params [16];
  logic [63:0] measure_expect [256];
  logic [9:0]  solve_trims_in [96];
  logic [9:0]  solve_expect_trims [96];
  logic [63:0] solve_expect_store [1024];
  logic [31:0] solve_expect_status [9];
  logic [63:0] expected_words [256];

  // Bookkeeping
  string   test = "";
  int      errors = 0;
  longint  cycle = 0;
  longint  pclk_edges = 0;
  int      tone_sessions = 0;
  int      session_tone [256];
  logic    tone_enable_seen = 0;
  longint  tone_off_cycle = -1;
  logic [2:0] tone_previous = '0;
  longint  valid_count [4] = '{default: 0};
  int      update_count [4] = '{default: 0};
  logic [239:0] update_value [4];
  logic [239:0] trim_previous [4];
  logic    rst_n_sampled = 0;
  int      core_reset_edges = 0;
  int      lanes = 2;
  logic [9:0] trim_plan [96];
  logic [9:0] trim_final [96];
  int      session_base = 0;
  int      run_updates [4] = '{default: 0};
  logic [31:0] refused_bins [13] = '{0, 32, 64, 96, 128, 160, 192, 224, 256, 257, 32'h111, 32'hFFFF, 32'h8000_0011};
  logic [11:0] unmapped [7] = '{12'h078, 12'h07C, 12'h0FC, 12'h280, 12'h400, 12'h7FC, 12'hFFC};
  int unsigned random_state = 32'h1234_5678;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (int d = 0; d < 4; d++) begin
      for (int p = 0; p < 8; p++) begin
        offset_error[d][p] = 0.0;
        gain_error[d][p] = 0.0;
        skew_error[d][p] = 0.0;
      end
      update_value[d] = '0;
      trim_previous[d] = '0;
    end
    for (int t = 0; t < 96; t++) begin
      trim_plan[t] = '0;
      trim_final[t] = '0;
    end
  end

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Count cycles, sessions and samples
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_sampled <= rst_n;
    if (tone_enable && !tone_enable_seen) begin
      session_tone[tone_sessions % 256] <= tone_select;
      tone_sessions <= tone_sessions + 1;
    end
    if (tone_enable && tone_enable_seen && tone_select !== tone_previous)
      fail("tone_select changed during a tone session");
    if (!tone_enable && tone_enable_seen) tone_off_cycle <= cycle;
    tone_enable_seen <= tone_enable;
    tone_previous <= tone_select;
    for (int d = 0; d < 4; d++) if (obs_valid[d]) valid_count[d] <= valid_count[d] + 1;
  end

  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Watch trim strobes and values
  for (genvar d = 0; d < 4; d++) begin : trim_monitor
    always @(posedge clk) begin
      if (trim_update[d]) begin
        update_count[d] <= update_count[d] + 1;
        update_value[d] <= trim_value[d];
      end
      if (rst_n && rst_n_sampled && trim_value[d] !== trim_previous[d] && !trim_update[d])
        fail($sformatf("trim%0d_value changed without trim%0d_update", d, d));
      trim_previous[d] <= trim_value[d];
    end
  end

  // Follow the trims of each tone session
  // The first strobe of a session carries the run's current trims. With check_perturbation set, the next six
  // must move exactly one kind by +d s_p and then -d s_p, with no saturation or wrap.
  bit           check_perturbation = 0;
  int           session_strobes [4] = '{default: 0};
  logic [239:0] session_nominal [4];
  longint       strobe_cycle [4] = '{default: -1};
  longint       pass_commit_cycle [4][7];

  function automatic void check_perturbed(int d, int pass, logic [239:0] value);
    int kind = (pass - 1) / 2;
    int sign = pass % 2 == 1 ? 1 : -1;
    int wrong = 0;
    for (int t = 0; t < 24; t++) begin
      int expected = trim_of(session_nominal[d], t);
      if (t / 8 == kind) expected += sign * ((t % 2 == 0) ? 1 : -1) * perturb_step;
      if (trim_of(value, t) != expected) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("DAC %0d pass %0d: trim %0d is %0d on the port, expected %0d (current %0d, d = %0d)", d, pass, t,
                         trim_of(value, t), expected, trim_of(session_nominal[d], t), perturb_step));
      end
    end
  endfunction

  for (genvar d = 0; d < 4; d++) begin : session_monitor
    always @(posedge clk) begin
      if (tone_enable && !tone_enable_seen) session_strobes[d] = 0;
      if (trim_update[d]) begin
        strobe_cycle[d] = cycle;
        if (tone_enable) begin
          if (session_strobes[d] < 7) pass_commit_cycle[d][session_strobes[d]] = cycle;
          if (session_strobes[d] == 0) session_nominal[d] = trim_value[d];
          else if (check_perturbation && session_strobes[d] <= 6) check_perturbed(d, session_strobes[d], trim_value[d]);
          session_strobes[d]++;
        end
      end
    end
  end

  // Check the APB handshake, and irq low late in a core reset
  always @(posedge pclk) begin
    if (presetn && apb_ready && !(apb_sel && apb_enable))
      fail("apb_ready outside an access phase");
    if (!rst_n && core_reset_edges >= 5 && irq)
      fail("irq still high 4 pclk cycles into the core reset");
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  // APB master
  // Drive 1 ns after the pclk edge and sample at the edge, so that bench and design never race.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr);
    int waited = 0;
    #(1.0);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    @(posedge pclk);
    #(1.0);
    apb_enable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 100);
    rdata = apb_rdata;
    slverr = apb_slverr;
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
      slverr = 1;
      rdata = '0;
    end
    #(1.0);
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1, address, data, rdata, slverr);
    check(!slverr, $sformatf("write of 0x%08h to 0x%03h ended with apb_slverr", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_transfer(0, address, 0, data, slverr);
    check(!slverr, $sformatf("read of 0x%03h ended with apb_slverr", address));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_reg(address, data);
    check(data == expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic expect_refused(bit write, logic [11:0] address, logic [31:0] data, string name);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(write, address, data, rdata, slverr);
    check(slverr, $sformatf("%s of 0x%03h (%s) was not refused", write ? "write" : "read", address, name));
    if (!write) check(rdata == 0, $sformatf("refused read of 0x%03h returned 0x%08h", address, rdata));
  endtask

  function automatic logic [31:0] config_word(int shift, int settle, int perturb, int gain, int tones);
    return 32'(shift) | 32'(settle) << 8 | 32'(perturb) << 12 | 32'(gain) << 16 | 32'(tones) << 24;
  endfunction

  function automatic int trim_of(logic [239:0] word, int t);
    return int'($signed(word[10*t +: 10]));
  endfunction

  function automatic real uniform(real low, real high);
    random_state = random_state * 1664525 + 1013904223;
    return low + (high - low) * real'(random_state >> 8) / 16777216.0;
  endfunction

  // Wait for the end of a run
  task automatic wait_irq(int limit_us);
    realtime deadline = $realtime + real'(limit_us) * 1000.0;
    while (!irq && $realtime < deadline) @(posedge pclk);
    check(irq, $sformatf("irq not raised within %0d us", limit_us));
  endtask

  // Read the trim registers until the run ends
  // With check_values set, every read must give the start trims (trim_plan) or the final ones (trim_final).
  task automatic poll_trims(int limit_us, bit check_values);
    logic [31:0] data;
    realtime deadline = $realtime + real'(limit_us) * 1000.0;
    int i = 0;
    int reads = 0;
    int stray = 0;
    while (!irq && $realtime < deadline) begin
      read_reg(TRIM + 12'(4 * i), data);
      if (data[9:0] !== trim_plan[i] && data[9:0] !== trim_final[i]) stray++;
      i = (i + 1) % 96;
      reads++;
    end
    check(irq, $sformatf("irq not raised within %0d us", limit_us));
    $display("%t %0d trim reads during the run", $realtime, reads);
    if (check_values)
      check(stray == 0, $sformatf("%0d trim reads during the run matched neither the start nor the final trims", stray));
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_us);
    logic [31:0] data;
    realtime deadline = $realtime + real'(limit_us) * 1000.0;
    do begin
      repeat (20) @(posedge pclk);
      read_reg(STATUS, data);
    end while (data[bit_index] !== value && $realtime < deadline);
    check(data[bit_index] == value, $sformatf("STATUS bit %0d not %0d within %0d us", bit_index, value, limit_us));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for a tone session of the current run to begin
  task automatic wait_session(int number);
    while (tone_sessions < session_base + number) @(posedge clk);
  endtask

  // Tones of the sessions of a run without repeats
  task automatic check_session_order(int tones, int iterations);
    int count = tone_sessions - session_base;
    check(count == tones * iterations, $sformatf("%0d tone sessions, expected %0d", count, tones * iterations));
    for (int i = 0; i < count && i < 256; i++)
      check(session_tone[(session_base + i) % 256] == i % tones,
            $sformatf("session %0d used tone %0d, expected %0d", i, session_tone[(session_base + i) % 256], i % tones));
  endtask

  // A RUN also commits the clamped trims once before its first tone session
  task automatic check_commits(int expected);
    for (int d = 0; d < 4; d++)
      check(update_count[d] - run_updates[d] == expected,
            $sformatf("trim%0d_update pulsed %0d times in the run, expected %0d", d, update_count[d] - run_updates[d], expected));
  endtask

  // Clear DONE and start a run
  task automatic start_run(logic [31:0] command);
    write_reg(STATUS, 32'h2);
    session_base = tone_sessions;
    for (int d = 0; d < 4; d++) run_updates[d] = update_count[d];
    write_reg(CONTROL, command);
  endtask

  // Check every strobe after a core reset
  task automatic check_reset_strobe();
    int strobes_before [4];
    for (int d = 0; d < 4; d++) strobes_before[d] = update_count[d];
    wait_cycles(9);
    @(negedge clk);
    for (int d = 0; d < 4; d++) begin
      check(update_count[d] - strobes_before[d] == 1,
            $sformatf("trim%0d_update pulsed %0d times in 8 cycles after the reset", d, update_count[d] - strobes_before[d]));
      check(update_value[d] == 0, $sformatf("trim%0d_value not zero with the reset strobe", d));
    end
    wait_cycles(60);
    for (int d = 0; d < 4; d++)
      check(update_count[d] - strobes_before[d] <= 1, $sformatf("trim%0d_update pulsed again after the reset", d));
  endtask

  // Reset both domains
  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    repeat (8) @(posedge pclk);
    #(3.1);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    check_reset_strobe();
    repeat (8) @(posedge pclk);
  endtask

  // Case files
  function automatic bit case_exists(string name);
    int fd = $fopen({cases, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s/%s not found", cases, name));
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_params(string name);
    for (int i = 0; i < 16; i++) params[i] = '0;
    if (case_exists(name)) $readmemh({cases, "/", name}, params);
    for (int t = 0; t < 8; t++) tone_bin[t] = int'(params[t]);
    perturb_step = 1 << params[10];
    $display("%t params %s: S %0d settle %0d D %0d G %0d tones %0d limit %0d threshold %0d", $realtime, name,
             params[8], params[9], params[10], params[11], params[12], params[13], params[14]);
  endtask

  task automatic program_params(int shift, int settle);
    for (int t = 0; t < 8; t++) write_reg(TONE_BIN + 12'(4 * t), params[t]);
    write_reg(CONFIG, config_word(shift, settle, params[10], params[11], params[12]));
    write_reg(ITER_LIMIT, params[13]);
    write_reg(THRESHOLD, params[14]);
  endtask

  task automatic set_source(int kind);
    for (int d = 0; d < 4; d++) source[d] = kind;
  endtask

  // Trim registers
  task automatic write_trim_plan();
    for (int i = 0; i < 96; i++) write_reg(TRIM + 12'(4 * i), 32'(trim_plan[i]));
  endtask

  task automatic commit_trims();
    write_reg(CONTROL, COMMIT_TRIMS);
    wait_status(BUSY, 0, 5);
  endtask

  task automatic check_trim_ports(string when);
    for (int d = 0; d < 4; d++)
      for (int t = 0; t < 24; t++)
        check(trim_value[d][10*t +: 10] == trim_plan[24 * d + t] && trims_loaded[d][10*t +: 10] == trim_plan[24 * d + t],
              $sformatf("%s: trim %0d of DAC %0d is %0d on the port, expected %0d", when, t, d,
                        trim_of(trim_value[d], t), $signed(trim_plan[24 * d + t])));
  endtask

  // Compare store words with expected_words, tones below the given count
  // A group of eight words at address skip (a multiple of 8) is left out, or none for -1.
  task automatic check_store(int store, int tones, int skip, output int bad [4]);
    logic [31:0] low;
    logic [31:0] high;
    int compared = 0;
    for (int d = 0; d < 4; d++) bad[d] = 0;
    for (int d = 0; d < 4; d++)
      for (int t = 0; t < tones; t++)
        for (int p = 0; p < 8; p++) begin
          int address = 64 * d + 8 * t + p;
          if (address - p == skip) continue;
          write_reg(MEAS_ADDR, 32'(store * 256 + address));
          read_reg(MEAS_DATA_LO, low);
          read_reg(MEAS_DATA_HI, high);
          compared++;
          if ({high, low} !== expected_words[address]) begin
            bad[d]++;
            fail($sformatf("store %0d word {%0d,%0d,%0d} is %016h, expected %016h", store, d, t, p,
                           {high, low}, expected_words[address]));
          end
        end
    $display("%t store %0d: %0d words compared, %0d wrong", $realtime, store, compared,
             bad[0] + bad[1] + bad[2] + bad[3]);
  endtask

  task automatic check_measure_store(int tones, output int bad [4]);
    for (int i = 0; i < 256; i++) expected_words[i] = measure_expect[i];
    check_store(0, tones, -1, bad);
  endtask

  // Expected values differ at four lanes, where lanes 2 and 3 use rotated twiddles
  function automatic string expect_file(string name);
    return lanes == 4 ? {name, "_lanes4.hex"} : {name, ".hex"};
  endfunction

  task automatic load_measure_case();
    load_params("measure_params.hex");
    for (int i = 0; i < 256; i++) measure_expect[i] = '0;
    if (case_exists(expect_file("measure_expect"))) $readmemh({cases, "/", expect_file("measure_expect")}, measure_expect);
  endtask

  // Run status after a run that ended
  task automatic check_run_end(string name, output logic [31:0] status);
    read_reg(STATUS, status);
    check(!status[BUSY] && status[DONE], $sformatf("%s: STATUS 0x%08h after irq, expected DONE and not BUSY", name, status));
    check(!status[ABORTED] && status[15:12] == 0, $sformatf("%s: STATUS 0x%08h shows an abort", name, status));
  endtask

  // Remaining mismatch of one DAC, in trim steps from its mean
  task automatic check_mismatch(int d, bit [2:0] kinds, real bound);
    real worst [3];
    for (int kind = 0; kind < 3; kind++) begin
      real residue [8];
      real mean = 0.0;
      worst[kind] = 0.0;
      for (int p = 0; p < 8; p++) begin
        real error = kind == 0 ? offset_error[d][p] : kind == 1 ? gain_error[d][p] : skew_error[d][p];
        residue[p] = error + real'(trim_of(trims_loaded[d], 8 * kind + p));
        mean += residue[p] / 8.0;
      end
      for (int p = 0; p < 8; p++) begin
        real distance = residue[p] > mean ? residue[p] - mean : mean - residue[p];
        if (distance > worst[kind]) worst[kind] = distance;
      end
      if (kinds[kind])
        check(worst[kind] <= bound, $sformatf("DAC %0d kind %0d mismatch %.2f steps, bound %.2f", d, kind, worst[kind], bound));
    end
    $display("%t DAC %0d mismatch left: offset %.2f gain %.2f skew %.2f steps", $realtime, d, worst[0], worst[1], worst[2]);
  endtask

  task automatic check_trim_registers(string name);
    logic [31:0] data;
    for (int d = 0; d < 4; d++)
      for (int t = 0; t < 24; t++) begin
        read_reg(TRIM + 12'(4 * (24 * d + t)), data);
        check(data[9:0] == trims_loaded[d][10*t +: 10] && data[31:10] == 0,
              $sformatf("%s: TRIM_%0d_%0d reads 0x%08h, DAC holds %0d", name, d, t, data, trim_of(trims_loaded[d], t)));
      end
  endtask

  // Closed-loop DAC with mismatch in every kind
  task automatic set_analog(int seed);
    random_state = seed;
    for (int d = 0; d < 4; d++) begin
      source[d] = ANALOG;
      latency[d] = 300 + 8 * d;
      for (int p = 0; p < 8; p++) begin
        offset_error[d][p] = uniform(-30.0, 30.0);
        gain_error[d][p] = uniform(-30.0, 30.0);
        skew_error[d][p] = uniform(-30.0, 30.0);
      end
    end
    tone_bin = '{17, 49, 81, 113, 145, 177, 209, 241};
  endtask

  // Program the closed loop
  task automatic program_loop(int iterations, int perturb);
    perturb_step = 1 << perturb;
    // Let three records go by after a commit, because the receiver returns a trim change about 300 cycles late.
    write_reg(CONFIG, config_word(0, 3, perturb, 0, 2));
    write_reg(ITER_LIMIT, iterations);
    // Half a step of error in every trim gives a residual near 4,100 with these sensitivities, so stop below 8,000.
    write_reg(THRESHOLD, 8000);
  endtask

  // Sustained MEASURE at full rate on all four DACs
  task automatic test_workload();
    logic [31:0] data;
    int     bad [4];
    longint first_cycle;
    longint last_cycle;
    longint first_valid [4];
    real    lowest = 4.0;

    load_measure_case();
    set_source(MEASURE_PLAYBACK);
    program_params(params[8], params[9]);
    write_reg(IRQ_ENABLE, 1);
    read_reg(ID, data);
    lanes = data[2:0];
    check(lanes == 1 || lanes == 2 || lanes == 4, $sformatf("ID.LANES is %0d", lanes));

    $display("%t workload: MEASURE of %0d tones, valid every cycle on four DACs", $realtime, params[12]);
    $display("FIGURE stream_start_ns %0d", longint'($realtime));
    start_run(MEASURE);
    first_cycle = cycle;
    for (int d = 0; d < 4; d++) first_valid[d] = valid_count[d];
    wait_irq(200);
    last_cycle = cycle;
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    $display("%t workload: run ended after %0d cycles", $realtime, last_cycle - first_cycle);

    check_run_end("workload", data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR is 0x%0h", data[11:8]));
    read_reg(PASS_INFO, data);
    check(data[9:0] == 512 / lanes, $sformatf("PASS_CYCLES %0d, expected %0d", data[9:0], 512 / lanes));
    check(data[23:16] == 0, $sformatf("REPEATS %0d", data[23:16]));
    check_session_order(params[12], 1);
    check_commits(params[12]);

    check_measure_store(params[12], bad);
    for (int d = 0; d < 4; d++) begin
      real rate = 4.0 * real'(valid_count[d] - first_valid[d]) / real'(last_cycle - first_cycle);
      if (bad[d] != 0 || params[12] == 0) rate = 0.0;
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE fold_samples_per_cycle %.3f", lowest);
    $display("FIGURE dft_pass_cycles %0d", data[9:0]);
    $display("FIGURE correlator_lanes %0d", lanes);
  endtask

  // Closed-loop calibration of all four DACs
  task automatic test_calibrate();
    logic [31:0] data;
    set_analog(32'h2468_ace1);
    program_loop(4, 2);
    write_reg(IRQ_ENABLE, 1);

    $display("%t calibrate: RUN with mismatch in all kinds, receiver latency 300 cycles", $realtime);
    start_run(RUN);
    poll_trims(300, 0);
    check_run_end("calibrate", data);
    $display("%t calibrate: STATUS 0x%08h, %0d iterations, %0d tone sessions", $realtime, data, data[23:16], sessions[0]);
    check(data[CONVERGED] && !data[LIMIT], "run did not end CONVERGED");
    check(data[23:16] >= 1 && data[23:16] <= 4, $sformatf("ITERATIONS %0d", data[23:16]));
    check(!data[SINGULAR_BIT] && !data[CLAMPED] && data[11:8] == 0, $sformatf("STATUS flags 0x%08h", data));
    check_session_order(2, data[23:16]);
    check_commits(data[23:16] * (7 * 2 + 1) + 1);
    read_reg(PASS_INFO, data);
    check(data[23:16] == 0, $sformatf("REPEATS %0d", data[23:16]));
    check(data[9:0] == 512 / lanes, $sformatf("PASS_CYCLES %0d at S = 0", data[9:0]));
    for (int d = 0; d < 4; d++) begin
      read_reg(RESIDUAL + 12'(4 * d), data);
      $display("%t RESIDUAL_%0d %0d", $realtime, d, data);
      check(data < 8000, $sformatf("RESIDUAL_%0d %0d not below the threshold", d, data));
      expect_reg(CLAMP + 12'(4 * d), 0, $sformatf("CLAMP_%0d", d));
    end
    expect_reg(SINGULAR, 0, "SINGULAR");
    check_trim_registers("calibrate");

    // Accept 1.5 steps: half a step of rounding, half for the fraction of the mean, half for measurement.
    for (int d = 0; d < 4; d++) check_mismatch(d, 3'b111, 1.5);
  endtask

  // Closed loop against the rails and with a dead sub-DAC
  task automatic test_clamp();
    logic [31:0] data;
    logic [31:0] residuals [4];
    logic [239:0] start_trims [4];
    set_analog(32'h1357_9bdf);
    offset_error[0][3] = 800.0;
    dead[3] = 8'b0010_0000;
    for (int i = 0; i < 96; i++) trim_plan[i] = '0;
    trim_plan[72 + 5] = 10'sd7;
    trim_plan[72 + 13] = -10'sd9;
    trim_plan[72 + 21] = 10'sd5;
    write_trim_plan();
    program_loop(3, 3);
    write_reg(IRQ_ENABLE, 1);
    check_perturbation = 1;

    $display("%t clamp: RUN with an offset beyond the trim range on DAC 0 and a dead sub-DAC on DAC 3", $realtime);
    start_run(RUN);
    poll_trims(400, 0);
    check_run_end("clamp", data);
    $display("%t clamp: STATUS 0x%08h", $realtime, data);
    check(data[LIMIT] && !data[CONVERGED] && data[23:16] == 3, $sformatf("expected LIMIT after 3 iterations, STATUS 0x%08h", data));
    check(data[SINGULAR_BIT] && data[CLAMPED], $sformatf("expected SINGULAR and CLAMPED, STATUS 0x%08h", data));
    check_session_order(2, 3);
    check_commits(3 * (7 * 2 + 1) + 1);
    expect_reg(CLAMP, 32'h8, "CLAMP_0");
    expect_reg(CLAMP + 4, 0, "CLAMP_1");
    expect_reg(CLAMP + 8, 0, "CLAMP_2");
    read_reg(CLAMP + 12, data);
    check((data & 32'h0020_2020) == 0, $sformatf("CLAMP_3 0x%08h flags the singular sub-DAC", data));
    expect_reg(SINGULAR, 32'h2000_0000, "SINGULAR");
    check(trim_of(trims_loaded[0], 3) == -(511 - perturb_step), $sformatf("DAC 0 offset trim 3 is %0d", trim_of(trims_loaded[0], 3)));
    check(trim_of(trims_loaded[3], 5) == 7 && trim_of(trims_loaded[3], 13) == -9 && trim_of(trims_loaded[3], 21) == 5,
          "singular sub-DAC 5 of DAC 3 changed its trims");
    check_trim_registers("clamp");
    check_mismatch(0, 3'b110, 1.5);
    check_mismatch(1, 3'b111, 1.5);
    check_mismatch(2, 3'b111, 1.5);

    $display("%t clamp: MEASURE keeps the solve results", $realtime);
    for (int d = 0; d < 4; d++) read_reg(RESIDUAL + 12'(4 * d), residuals[d]);
    start_run(MEASURE);
    wait_irq(100);
    check_run_end("clamp MEASURE", data);
    check(data[23:16] == 0, $sformatf("ITERATIONS %0d after MEASURE", data[23:16]));
    check_session_order(2, 1);
    check_commits(2);
    read_reg(PASS_INFO, data);
    check(data[23:16] == 0, $sformatf("REPEATS %0d after MEASURE", data[23:16]));
    for (int d = 0; d < 4; d++) expect_reg(RESIDUAL + 12'(4 * d), residuals[d], $sformatf("RESIDUAL_%0d after MEASURE", d));
    expect_reg(CLAMP, 32'h8, "CLAMP_0 after MEASURE");
    expect_reg(SINGULAR, 32'h2000_0000, "SINGULAR after MEASURE");

    // Case 6: a larger perturbation step than the clamped trims allow
    $display("%t clamp: gain trim 10 of DAC 1 at 507, then a RUN with d = 32", $realtime);
    write_reg(TRIM + 12'(4 * (24 + 10)), 32'd507);
    commit_trims();
    for (int d = 0; d < 4; d++) start_trims[d] = trims_loaded[d];
    check(trim_of(start_trims[1], 10) == 507 && trim_of(start_trims[0], 3) == -503,
          $sformatf("clamp: start trims %0d and %0d, expected 507 and -503", trim_of(start_trims[1], 10), trim_of(start_trims[0], 3)));
    program_loop(3, 5);
    start_run(RUN);
    begin
      realtime deadline = $realtime + 20000.0;
      while (update_count[1] == run_updates[1] && $realtime < deadline) @(posedge clk);
    end
    @(negedge clk);
    check(update_count[1] > run_updates[1], "clamp: no trim strobe within 20 us of RUN");
    $display("%t clamp: first strobe of the run, trim 10 of DAC 1 is %0d, trim 3 of DAC 0 is %0d", $realtime,
             trim_of(update_value[1], 10), trim_of(update_value[0], 3));
    for (int d = 0; d < 4; d++)
      for (int t = 0; t < 24; t++) begin
        int expected = trim_of(start_trims[d], t);
        if (d == 1 && t == 10) expected = 479;
        if (d == 0 && t == 3) expected = -479;
        check(trim_of(update_value[d], t) == expected,
              $sformatf("clamp: first strobe of the run carries trim %0d of DAC %0d = %0d, expected %0d", t, d,
                        trim_of(update_value[d], t), expected));
      end
    expect_reg(TRIM + 12'(4 * (24 + 10)), 32'h1DF, "TRIM_1_10 at the start of the run");
    expect_reg(TRIM + 12'(4 * 3), 32'h221, "TRIM_0_3 at the start of the run");
    expect_reg(CLAMP, 32'h8, "CLAMP_0 at the start of the run");
    expect_reg(CLAMP + 4, 32'h400, "CLAMP_1 at the start of the run");
    expect_reg(CLAMP + 8, 0, "CLAMP_2 at the start of the run");
    expect_reg(CLAMP + 12, 0, "CLAMP_3 at the start of the run");
    wait_irq(400);
    check_run_end("clamp d = 32", data);
    $display("%t clamp: STATUS 0x%08h, trim 10 of DAC 1 ends at %0d", $realtime, data, trim_of(trims_loaded[1], 10));
    check(data[LIMIT] && data[23:16] == 3, $sformatf("clamp d = 32: expected LIMIT after 3 iterations, STATUS 0x%08h", data));
    check_commits(3 * (7 * 2 + 1) + 1);
    check(trim_of(trims_loaded[1], 10) < 479 - 200, "clamp: gain trim 10 of DAC 1 did not move down from its clamp");
    check(trim_of(trims_loaded[0], 3) == -479, $sformatf("DAC 0 offset trim 3 is %0d, expected -479", trim_of(trims_loaded[0], 3)));
    expect_reg(CLAMP, 32'h8, "CLAMP_0 after the run with d = 32");
    check_trim_registers("clamp d = 32");
    check_mismatch(0, 3'b110, 1.5);
    check_mismatch(1, 3'b111, 1.5);
    check_mismatch(2, 3'b111, 1.5);
    check_perturbation = 0;
  endtask

  // Solve case by playback
  // At settle 0 each pass averages the first record after its START, and the next pass writes the other half while
  // the correlator still reads this one. The playback DAC answers a commit from its next record, so no record mixes
  // two trim settings.
  task automatic test_solve(int shift, int settle);
    logic [31:0] data;
    logic [31:0] status;
    int bad [4];
    int tones;
    bit all_below = 1;

    load_params("solve_params.hex");
    tones = params[12];
    for (int i = 0; i < 96; i++) begin
      solve_trims_in[i] = '0;
      solve_expect_trims[i] = '0;
    end
    for (int i = 0; i < 1024; i++) solve_expect_store[i] = '0;
    for (int i = 0; i < 9; i++) solve_expect_status[i] = '0;
    if (case_exists("solve_trims_in.hex")) $readmemh({cases, "/solve_trims_in.hex"}, solve_trims_in);
    if (case_exists(expect_file("solve_expect_trims")))
      $readmemh({cases, "/", expect_file("solve_expect_trims")}, solve_expect_trims);
    if (case_exists(expect_file("solve_expect_store")))
      $readmemh({cases, "/", expect_file("solve_expect_store")}, solve_expect_store);
    if (case_exists(expect_file("solve_expect_status")))
      $readmemh({cases, "/", expect_file("solve_expect_status")}, solve_expect_status);

    set_source(SOLVE_PLAYBACK);
    program_params(shift, settle);
    for (int i = 0; i < 96; i++) trim_plan[i] = solve_trims_in[i];
    write_trim_plan();
    write_reg(IRQ_ENABLE, 1);

    $display("%t solve: RUN by playback at S = %0d with %0d settle records, reading trims throughout", $realtime, shift, settle);
    for (int i = 0; i < 96; i++) trim_final[i] = solve_expect_trims[i];
    start_run(RUN);
    poll_trims(400, 1);
    check_run_end("solve", status);
    $display("%t solve: STATUS 0x%08h", $realtime, status);
    check(status[11:8] == 0, $sformatf("DAC_ERROR 0x%0h", status[11:8]));
    check(status[23:16] == params[13], $sformatf("ITERATIONS %0d, expected %0d", status[23:16], params[13]));
    check_session_order(tones, params[13]);
    check_commits(params[13] * (7 * tones + 1) + 1);
    read_reg(PASS_INFO, data);
    check(data[23:16] == 0, $sformatf("REPEATS %0d", data[23:16]));
    check(data[9:0] == 512 / lanes, $sformatf("PASS_CYCLES %0d", data[9:0]));

    for (int d = 0; d < 4; d++) begin
      read_reg(RESIDUAL + 12'(4 * d), data);
      check(data == solve_expect_status[d], $sformatf("RESIDUAL_%0d %0d, expected %0d", d, data, solve_expect_status[d]));
      if (solve_expect_status[d] >= params[14]) all_below = 0;
      expect_reg(CLAMP + 12'(4 * d), solve_expect_status[4 + d], $sformatf("CLAMP_%0d", d));
    end
    expect_reg(SINGULAR, solve_expect_status[8], "SINGULAR");
    check(status[SINGULAR_BIT] == (solve_expect_status[8] != 0), "STATUS.SINGULAR disagrees with SINGULAR");
    check(status[CLAMPED] == ((solve_expect_status[4] | solve_expect_status[5] | solve_expect_status[6] | solve_expect_status[7]) != 0),
          "STATUS.CLAMPED disagrees with CLAMP_N");
    check(status[CONVERGED] == all_below && status[LIMIT] == !all_below,
          $sformatf("STATUS 0x%08h disagrees with the residuals and THRESHOLD", status));

    for (int i = 0; i < 96; i++) begin
      read_reg(TRIM + 12'(4 * i), data);
      check(data == 32'(solve_expect_trims[i]), $sformatf("TRIM_%0d_%0d 0x%03h, expected 0x%03h", i / 24, i % 24, data, solve_expect_trims[i]));
      check(trims_loaded[i / 24][10 * (i % 24) +: 10] == solve_expect_trims[i],
            $sformatf("DAC %0d holds trim %0d = 0x%03h, expected 0x%03h", i / 24, i % 24,
                      trims_loaded[i / 24][10 * (i % 24) +: 10], solve_expect_trims[i]));
    end

    for (int store = 0; store < 4; store++) begin
      for (int i = 0; i < 256; i++) expected_words[i] = solve_expect_store[256 * store + i];
      check_store(store, tones, -1, bad);
    end
  endtask

  // Register map behaviour
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit slverr;

    $display("%t registers: reset values", $realtime);
    read_reg(ID, data);
    lanes = data[2:0];
    check((lanes == 1 || lanes == 2 || lanes == 4) && data[7:4] == 4 && data[15:8] == 2 && data[31:16] == 0 && data[3] == 0,
          $sformatf("ID reads 0x%08h", data));
    expect_reg(CONTROL, 0, "CONTROL");
    expect_reg(STATUS, 0, "STATUS");
    expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE");
    expect_reg(CONFIG, CONFIG_RESET, "CONFIG");
    expect_reg(ITER_LIMIT, 16, "ITER_LIMIT");
    expect_reg(THRESHOLD, 32'h1000, "THRESHOLD");
    expect_reg(PASS_INFO, 0, "PASS_INFO");
    expect_reg(LIMITS, LIMITS_RESET, "LIMITS");
    for (int t = 0; t < 8; t++) expect_reg(TONE_BIN + 12'(4 * t), 32 * t + 17, $sformatf("TONE_BIN_%0d", t));
    for (int d = 0; d < 4; d++) begin
      expect_reg(RESIDUAL + 12'(4 * d), 0, $sformatf("RESIDUAL_%0d", d));
      expect_reg(CLAMP + 12'(4 * d), 0, $sformatf("CLAMP_%0d", d));
    end
    expect_reg(SINGULAR, 0, "SINGULAR");
    expect_reg(TEST, 0, "TEST");
    expect_reg(MEAS_ADDR, 0, "MEAS_ADDR");
    for (int i = 0; i < 96; i++) expect_reg(TRIM + 12'(4 * i), 0, $sformatf("TRIM_%0d_%0d", i / 24, i % 24));
    check(irq == 0, "irq high after reset");

    $display("%t registers: read and write", $realtime);
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE");
    value = config_word(10, 9, 4, 9, 5) | 32'hF0F0_80E0;
    write_reg(CONFIG, value);
    expect_reg(CONFIG, value & CONFIG_MASK, "CONFIG");
    expect_reg(CONFIG | 12'h003, value & CONFIG_MASK, "CONFIG at byte offset 3");
    write_reg(ITER_LIMIT, 32'hFFFF_FF07);
    expect_reg(ITER_LIMIT, 7, "ITER_LIMIT");
    write_reg(THRESHOLD, 32'hA5A5_5A5A);
    expect_reg(THRESHOLD, 32'hA5A5_5A5A, "THRESHOLD");
    write_reg(TEST, 32'hFFFF_FFFD);
    expect_reg(TEST, 5, "TEST");
    write_reg(MEAS_ADDR, 32'hFFFF_FEDC);
    expect_reg(MEAS_ADDR, 32'h2DC, "MEAS_ADDR");
    write_reg(LIMITS, 32'hFFF5_1234);
    expect_reg(LIMITS, 32'h0005_1234, "LIMITS");
    write_reg(LIMITS, 32'h0000_0001);
    expect_reg(LIMITS, 32'h0000_0001, "LIMITS with REPEAT_LIMIT 0");
    write_reg(TRIM + 12'(4 * 65), 32'hFFFF_FE01);
    expect_reg(TRIM + 12'(4 * 65), 32'h201, "TRIM_2_17");
    for (int t = 0; t < 8; t++) begin
      int bin = t == 0 ? 1 : t == 1 ? 31 : t == 2 ? 33 : t == 3 ? 255 : 32 * t + 3;
      write_reg(TONE_BIN + 12'(4 * t), bin);
      expect_reg(TONE_BIN + 12'(4 * t), bin, $sformatf("TONE_BIN_%0d", t));
    end

    $display("%t registers: refused writes", $realtime);
    foreach (refused_bins[i]) begin
      expect_refused(1, TONE_BIN + 12'h4, refused_bins[i], $sformatf("bin %0d", refused_bins[i]));
      expect_reg(TONE_BIN + 12'h4, 31, "TONE_BIN_1 after a refused write");
    end
    write_reg(CONFIG, config_word(16, 0, 0, 0, 8));
    expect_reg(CONFIG, config_word(16, 0, 0, 0, 8), "CONFIG with AVG_SHIFT 16");
    write_reg(CONFIG, config_word(0, 15, 7, 15, 1));
    expect_reg(CONFIG, config_word(0, 15, 7, 15, 1), "CONFIG with NUM_TONES 1");
    expect_refused(1, CONFIG, config_word(17, 1, 3, 0, 8), "AVG_SHIFT 17");
    expect_refused(1, CONFIG, config_word(31, 1, 3, 0, 8), "AVG_SHIFT 31");
    expect_refused(1, CONFIG, config_word(2, 1, 3, 0, 0), "NUM_TONES 0");
    expect_refused(1, CONFIG, config_word(2, 1, 3, 0, 9), "NUM_TONES 9");
    expect_refused(1, CONFIG, config_word(2, 1, 3, 0, 15), "NUM_TONES 15");
    expect_reg(CONFIG, config_word(0, 15, 7, 15, 1), "CONFIG after refused writes");
    expect_refused(1, ITER_LIMIT, 0, "ITER_LIMIT 0");
    expect_reg(ITER_LIMIT, 7, "ITER_LIMIT after a refused write");
    expect_refused(1, LIMITS, 32'h0007_0000, "PASS_TIME 0");
    expect_reg(LIMITS, 32'h0000_0001, "LIMITS after a refused write");
    write_reg(LIMITS, LIMITS_RESET);
    write_reg(ITER_LIMIT, 255);
    expect_reg(ITER_LIMIT, 255, "ITER_LIMIT");
    write_reg(ITER_LIMIT, 1);
    expect_reg(ITER_LIMIT, 1, "ITER_LIMIT");

    $display("%t registers: read-only and unmapped addresses", $realtime);
    read_reg(ID, value);
    expect_refused(1, ID, 32'hFFFF_FFFF, "ID");
    expect_reg(ID, value, "ID after a write");
    expect_refused(1, PASS_INFO, 32'hFFFF_FFFF, "PASS_INFO");
    expect_refused(1, RESIDUAL, 32'hFFFF_FFFF, "RESIDUAL_0");
    expect_refused(1, CLAMP + 12'hC, 32'hFFFF_FFFF, "CLAMP_3");
    expect_refused(1, SINGULAR, 32'hFFFF_FFFF, "SINGULAR");
    expect_refused(1, MEAS_DATA_LO, 32'hFFFF_FFFF, "MEAS_DATA_LO");
    expect_refused(1, MEAS_DATA_HI, 32'hFFFF_FFFF, "MEAS_DATA_HI");
    expect_reg(PASS_INFO, 0, "PASS_INFO after a write");
    expect_reg(RESIDUAL, 0, "RESIDUAL_0 after a write");
    expect_reg(CLAMP + 12'hC, 0, "CLAMP_3 after a write");
    expect_reg(SINGULAR, 0, "SINGULAR after a write");
    foreach (unmapped[i]) begin
      expect_refused(0, unmapped[i], 0, "unmapped");
      expect_refused(1, unmapped[i], 32'h1, "unmapped");
    end
    expect_refused(1, CONTROL, RUN | MEASURE, "two commands");
    expect_refused(1, CONTROL, COMMIT_TRIMS | LOAD_TWIDDLE, "two commands");
    expect_refused(1, CONTROL, LOAD_TWIDDLE | CLEAR_ERRORS, "two commands");
    expect_reg(STATUS, 0, "STATUS after refused commands");

    $display("%t registers: trims and COMMIT_TRIMS", $realtime);
    for (int i = 0; i < 96; i++) trim_plan[i] = 10'((i * 37 + 5) * 13);
    write_trim_plan();
    for (int i = 0; i < 96; i += 7) expect_reg(TRIM + 12'(4 * i), 32'(trim_plan[i]), $sformatf("TRIM_%0d_%0d", i / 24, i % 24));
    for (int d = 0; d < 4; d++) check(trim_value[d] == 0, "trims left the partition before COMMIT_TRIMS");
    begin
      int strobes_before [4];
      for (int d = 0; d < 4; d++) strobes_before[d] = update_count[d];
      commit_trims();
      check_trim_ports("COMMIT_TRIMS");
      for (int d = 0; d < 4; d++)
        check(update_count[d] - strobes_before[d] == 1, $sformatf("trim%0d_update pulsed %0d times for one commit", d, update_count[d] - strobes_before[d]));
      write_reg(TRIM + 12'(4 * 29), 32'h3FF);
      wait_cycles(200);
      check(trim_of(trim_value[1], 5) == $signed(trim_plan[29]), "a trim write reached the port without a commit");
      trim_plan[29] = 10'h3FF;
      commit_trims();
      check_trim_ports("second COMMIT_TRIMS");
      for (int d = 0; d < 4; d++)
        check(update_count[d] - strobes_before[d] == 2, $sformatf("trim%0d_update pulsed %0d times for two commits", d, update_count[d] - strobes_before[d]));
    end

    $display("%t registers: accesses during a MEASURE run", $realtime);
    load_measure_case();
    set_source(MEASURE_PLAYBACK);
    program_params(params[8], params[9]);
    start_run(MEASURE);
    read_reg(STATUS, data);
    check(data[BUSY] && !data[DONE], $sformatf("STATUS 0x%08h just after MEASURE", data));
    expect_refused(1, CONTROL, RUN, "RUN while busy");
    expect_refused(1, CONTROL, MEASURE, "MEASURE while busy");
    expect_refused(1, CONTROL, COMMIT_TRIMS, "COMMIT_TRIMS while busy");
    expect_refused(1, CONTROL, LOAD_TWIDDLE, "LOAD_TWIDDLE while busy");
    expect_refused(1, CONFIG, CONFIG_RESET, "CONFIG during a run");
    expect_refused(1, ITER_LIMIT, 3, "ITER_LIMIT during a run");
    expect_refused(1, THRESHOLD, 5, "THRESHOLD during a run");
    expect_refused(1, TONE_BIN + 12'h8, 19, "TONE_BIN_2 during a run");
    expect_refused(1, TRIM, 9, "TRIM_0_0 during a run");
    expect_refused(1, LIMITS, 32'h0002_0010, "LIMITS during a run");
    expect_refused(0, MEAS_DATA_LO, 0, "MEAS_DATA_LO during a run");
    expect_refused(0, MEAS_DATA_HI, 0, "MEAS_DATA_HI during a run");
    expect_reg(TRIM, 32'(trim_plan[0]), "TRIM_0_0 during a run");
    expect_reg(CONFIG, config_word(params[8], params[9], params[10], params[11], params[12]), "CONFIG during a run");
    write_reg(IRQ_ENABLE, 0);
    write_reg(TEST, 2);
    write_reg(MEAS_ADDR, 32'h155);
    write_reg(CONTROL, CLEAR_ERRORS);
    wait_status(DONE, 1, 200);
    check(irq == 0, "irq raised with IRQ_ENABLE clear");
    read_reg(STATUS, data);
    check(!data[BUSY] && data[11:8] == 0, $sformatf("STATUS 0x%08h after MEASURE", data));
    read_reg(PASS_INFO, data);
    check(data[9:0] == 512 / lanes, $sformatf("PASS_CYCLES %0d", data[9:0]));
    expect_reg(ITER_LIMIT, params[13], "ITER_LIMIT after the run");
    expect_reg(THRESHOLD, params[14], "THRESHOLD after the run");
    expect_reg(LIMITS, LIMITS_RESET, "LIMITS after the run");
    expect_reg(TONE_BIN + 12'h8, params[2], "TONE_BIN_2 after the run");
    expect_reg(TRIM, 32'(trim_plan[0]), "TRIM_0_0 after the run");
    expect_reg(TEST, 2, "TEST");
    expect_reg(MEAS_ADDR, 32'h155, "MEAS_ADDR");
    check_trim_ports("MEASURE");

    $display("%t registers: DONE and irq", $realtime);
    write_reg(IRQ_ENABLE, 1);
    repeat (8) @(posedge pclk);
    check(irq == 1, "irq not raised within 8 pclk cycles of IRQ_ENABLE");
    write_reg(STATUS, 32'h0);
    read_reg(STATUS, data);
    check(data[DONE], "writing 0 to STATUS cleared DONE");
    write_reg(IRQ_ENABLE, 0);
    repeat (8) @(posedge pclk);
    check(irq == 0, "irq still high 8 pclk cycles after IRQ_ENABLE was cleared");
    write_reg(IRQ_ENABLE, 1);
    repeat (8) @(posedge pclk);
    check(irq == 1, "irq not raised again");
    write_reg(STATUS, 32'h2);
    read_reg(STATUS, data);
    check(!data[DONE], "writing 1 to STATUS.DONE did not clear it");
    repeat (8) @(posedge pclk);
    check(irq == 0, "irq still high 8 pclk cycles after DONE was cleared");
  endtask

  // Core reset alone with traffic on every interface
  task automatic core_reset_pulse(string name);
    logic [31:0] data;
    bit slverr;
    realtime fall;
    realtime done;
    longint release_edges;

    $display("%t %s: rst_n low with an APB read in flight, irq %0d", $realtime, name, irq);
    @(posedge pclk);
    fork
      apb_transfer(0, STATUS, 0, data, slverr);
      begin
        @(posedge pclk);
        #(2.0);
        rst_n = 0;
        fall = $realtime;
      end
    join
    done = $realtime;
    check(slverr && data == 0, $sformatf("access in flight at the core reset: slverr %0d rdata 0x%08h", slverr, data));
    check(done - fall <= 80.0, $sformatf("access in flight ended %.1f ns after the core reset", done - fall));

    expect_refused(1, IRQ_ENABLE, 0, "write during the core reset");
    expect_refused(0, ID, 0, "read during the core reset");
    expect_refused(1, CONTROL, RUN, "RUN during the core reset");
    wait_cycles(20);
    for (int d = 0; d < 4; d++) check(trim_value[d] == 0, $sformatf("trim%0d_value not zero during the core reset", d));
    check(tone_enable == 0 && tone_select == 0, "tone_enable or tone_select not zero during the core reset");

    // Release, with an access in the first pclk cycle and one in the first that must succeed
    @(negedge clk);
    #(0.1);
    rst_n = 1;
    release_edges = pclk_edges;
    $display("%t %s: rst_n released", $realtime, name);
    fork
      check_reset_strobe();
      begin
        @(posedge pclk);
        apb_transfer(0, ID, 0, data, slverr);
        check(slverr || data[15:0] == {8'h1, 8'h40 | 8'(lanes)}, $sformatf("first read after the reset: ID 0x%08h", data));
        while (pclk_edges < release_edges + 9) @(posedge pclk);
        apb_transfer(1, TEST, 6, data, slverr);
        check(!slverr, "write 8 pclk cycles after the core reset ended with apb_slverr");
        expect_reg(TEST, 6, "TEST after the core reset");
      end
    join
    check(irq == 0, "irq high after the core reset");
    expect_reg(STATUS, 0, "STATUS after the core reset");
    expect_reg(CONFIG, CONFIG_RESET, "CONFIG after the core reset");
    expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after the core reset");
    expect_reg(TRIM + 12'(4 * 50), 0, "TRIM_2_2 after the core reset");
    expect_reg(TONE_BIN, 17, "TONE_BIN_0 after the core reset");
    expect_reg(PASS_INFO, 0, "PASS_INFO after the core reset");
    expect_reg(LIMITS, LIMITS_RESET, "LIMITS after the core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int bad [4];
    real pulse_ns [2] = '{15.0, 4.0};

    load_measure_case();
    set_source(MEASURE_PLAYBACK);
    program_params(params[8], params[9]);
    write_reg(IRQ_ENABLE, 1);
    for (int i = 0; i < 96; i++) trim_plan[i] = 10'(i * 11 + 1);
    write_trim_plan();
    commit_trims();
    check_trim_ports("before the core reset");

    // Idle with irq high
    $display("%t core_reset: MEASURE, then reset with irq high", $realtime);
    start_run(MEASURE);
    wait_irq(200);
    core_reset_pulse("core_reset idle");

    // In the middle of a run
    program_params(params[8], params[9]);
    write_reg(IRQ_ENABLE, 1);
    write_trim_plan();
    commit_trims();
    check_trim_ports("before the second core reset");
    start_run(MEASURE);
    wait_session(params[12] > 1 ? 2 : 1);
    wait_cycles(150);
    core_reset_pulse("core_reset mid-run");

    // A full MEASURE after the reset
    $display("%t core_reset: MEASURE after the reset", $realtime);
    program_params(params[8], params[9]);
    write_reg(IRQ_ENABLE, 1);
    start_run(MEASURE);
    wait_irq(200);
    check_run_end("core_reset", data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h after the core reset", data[11:8]));
    check_measure_store(params[12], bad);

    // Case 7: a RUN write in flight at a short core reset
    // Step the reset over two pclk periods in 1.25 ns, so that it falls at every phase of pclk before and after
    // the bridge raises its request, and repeat with a pulse shorter than one pclk period.
    foreach (pulse_ns[i]) begin
      bit completed;
      bit open_at_release;
      bit started;
      int open_count = 0;
      $display("%t core_reset: CONTROL.RUN in flight at a %.0f ns core reset", $realtime, pulse_ns[i]);
      for (int step = 0; step < 20; step++) begin
        real delay = 0.25 + 1.25 * step;
        reset_under_write($sformatf("%.0f ns reset %.2f ns after the setup edge", pulse_ns[i], delay), delay, pulse_ns[i],
                          completed, open_at_release, started);
        if (open_at_release) open_count++;
        if (completed || started) break;
      end
      check(open_count > 0, $sformatf("core_reset: no RUN write was still open when the core left a %.0f ns reset", pulse_ns[i]));
      $display("%t core_reset: %0d accesses still open when the core left a %.0f ns reset", $realtime, open_count, pulse_ns[i]);
    end

    $display("%t core_reset: CONTROL.RUN in flight at a 300 ns core reset", $realtime);
    begin
      bit completed;
      bit open_at_release;
      bit started;
      reset_under_write("300 ns reset", 0.5, 300.0, completed, open_at_release, started);
    end
  endtask

  // Write CONTROL.RUN and pulse rst_n low during the access
  // The pulse starts delay_ns after the pclk edge that samples the setup phase.
  task automatic reset_under_write(input string name, input real delay_ns, input real low_ns,
                                   output bit completed, output bit open_at_release, output bit started);
    logic [31:0] data;
    bit slverr;
    realtime fall;
    realtime rise;
    realtime ready;
    int strobes_before [4];
    int sessions_before = tone_sessions;

    for (int d = 0; d < 4; d++) strobes_before[d] = update_count[d];
    @(posedge pclk);
    #(0.5);
    fork
      begin
        apb_transfer(1, CONTROL, RUN, data, slverr);
        ready = $realtime - 1.0;
      end
      begin
        @(posedge pclk);
        #(delay_ns);
        rst_n = 0;
        fall = $realtime;
        #(low_ns);
        rst_n = 1;
        rise = $realtime;
      end
    join
    completed = ready < fall;
    open_at_release = ready > rise + 2.0 * period_ns + 0.5;

    // Watch for any sign of a run
    repeat (1200) @(posedge clk);
    started = tone_sessions != sessions_before;
    for (int d = 0; d < 4; d++) begin
      if (update_count[d] - strobes_before[d] != 1) started = 1;
      check(update_count[d] - strobes_before[d] == 1,
            $sformatf("%s: trim%0d_update pulsed %0d times after the reset", name, d, update_count[d] - strobes_before[d]));
    end
    check(tone_sessions == sessions_before, $sformatf("%s: tone_enable rose after the reset", name));
    read_reg(STATUS, data);
    if (data[BUSY]) started = 1;
    check(!data[BUSY] && !data[DONE], $sformatf("%s: STATUS 0x%08h after the reset, a run started", name, data));
    if (!completed)
      check(slverr, $sformatf("%s: write in flight at the core reset ended without apb_slverr", name));
    if (!completed && low_ns > 100.0)
      check(ready - fall <= 80.0, $sformatf("%s: access ended %.1f ns after the core reset", name, ready - fall));
    $display("%t %s: apb_ready %.1f ns after rst_n rose, slverr %0d, run started %0d", $realtime, name, ready - rise,
             slverr, started);
    if (started) begin
      rst_n = 0;
      repeat (4) @(posedge pclk);
      rst_n = 1;
      repeat (10) @(posedge pclk);
    end
  endtask

  // APB reset alone in mid-run
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] config_value;
    bit slverr;
    int bad [4];

    load_measure_case();
    set_source(MEASURE_PLAYBACK);
    program_params(params[8], params[9]);
    config_value = config_word(params[8], params[9], params[10], params[11], params[12]);
    write_reg(IRQ_ENABLE, 1);
    write_reg(TEST, 1);
    start_run(MEASURE);
    wait_session(params[12] > 1 ? 2 : 1);
    wait_cycles(100);

    $display("%t apb_reset: presetn low with a write in flight", $realtime);
    @(posedge pclk);
    #(1.0);
    apb_sel = 1;
    apb_write = 1;
    apb_addr = TEST;
    apb_wdata = 3;
    @(posedge pclk);
    #(1.0);
    apb_enable = 1;
    #(1.0);
    presetn = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    repeat (2) @(posedge pclk);
    repeat (6) begin
      @(posedge pclk);
      check(!apb_ready && !apb_slverr && !irq, "apb_ready, apb_slverr or irq high during the APB reset");
    end
    #(4.2);
    presetn = 1;
    $display("%t apb_reset: presetn released", $realtime);
    @(posedge pclk);
    read_reg(TEST, data);
    check(data == 1 || data == 3, $sformatf("TEST reads %0d after the abandoned write", data));
    expect_reg(CONFIG, config_value, "CONFIG after the APB reset");
    expect_reg(IRQ_ENABLE, 1, "IRQ_ENABLE after the APB reset");
    read_reg(STATUS, data);
    check(data[BUSY], "the run stopped at the APB reset");

    wait_irq(200);
    check_run_end("apb_reset", data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h", data[11:8]));
    check_measure_store(params[12], bad);

    $display("%t apb_reset: presetn low with irq high", $realtime);
    @(posedge pclk);
    #(2.5);
    presetn = 0;
    repeat (2) @(posedge pclk);
    repeat (4) begin
      @(posedge pclk);
      check(!irq, "irq high during the APB reset");
    end
    #(6.0);
    presetn = 1;
    begin
      longint released = pclk_edges;
      @(posedge pclk);
      read_reg(ID, data);
      check(data[7:0] == (8'h40 | 8'(lanes)), $sformatf("first read after the APB reset: ID 0x%08h", data));
      while (!irq && pclk_edges < released + 9) @(posedge pclk);
      check(irq, "irq not raised within 8 pclk cycles of the APB reset ending");
    end
    read_reg(STATUS, data);
    check(data[DONE], "DONE lost at the APB reset");
  endtask

  // Short and long records during a run
  task automatic test_records();
    logic [31:0] data;
    int bad [4];

    load_measure_case();
    set_source(MEASURE_PLAYBACK);
    // Leave one idle record slot, with a stray start in it, after every fifth record of DAC 3
    idle_period[3] = 5;
    program_params(params[8], params[9]);
    write_reg(IRQ_ENABLE, 1);

    check(params[12] >= 2, "the records test needs at least two tones");

    // Spoil tone 0 twice on DAC 1, so that its third session is clean
    $display("%t records: MEASURE with short records on DAC 1, a long one on DAC 2 and idle slots on DAC 3", $realtime);
    start_run(MEASURE);
    for (int session = 1; session <= 2; session++) begin
      wait_session(session);
      wait_cycles(200);
      inject_length[1] = 64;
      inject_count[1]++;
      if (session == 1) begin
        wait_status(9, 1, 5);
        read_reg(STATUS, data);
        check(data[11:8] == 4'b0010, $sformatf("DAC_ERROR 0x%0h after a short record on DAC 1", data[11:8]));
      end
    end

    // Spoil tone 1 once on DAC 2
    wait_session(4);
    check(session_tone[(session_base + 3) % 256] == 1, "tone 0 was repeated more than twice");
    wait_cycles(200);
    inject_length[2] = 168;
    inject_count[2]++;
    wait_status(10, 1, 5);
    wait_irq(300);

    check_run_end("records", data);
    check(data[11:8] == 4'b0110, $sformatf("DAC_ERROR 0x%0h after the run, expected 0x6", data[11:8]));
    read_reg(PASS_INFO, data);
    check(data[23:16] == 3, $sformatf("REPEATS %0d, expected 3", data[23:16]));
    check(tone_sessions - session_base == params[12] + 3,
          $sformatf("%0d tone sessions, expected %0d", tone_sessions - session_base, params[12] + 3));
    for (int i = 0; i < tone_sessions - session_base; i++) begin
      int expected = i < 3 ? 0 : i < 5 ? 1 : i - 3;
      check(session_tone[(session_base + i) % 256] == expected,
            $sformatf("session %0d used tone %0d, expected %0d", i, session_tone[(session_base + i) % 256], expected));
    end
    write_reg(CONTROL, CLEAR_ERRORS);
    wait_status(BUSY, 0, 5);
    read_reg(STATUS, data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h after CLEAR_ERRORS", data[11:8]));

    // The last session of every tone was clean
    for (int i = 0; i < 256; i++) expected_words[i] = measure_expect[i];
    check_store(0, params[12], -1, bad);

    // Flag records outside a run on the other two DACs
    $display("%t records: short record on DAC 0 and long record on DAC 3 while idle", $realtime);
    inject_length[0] = 100;
    inject_count[0]++;
    wait_status(8, 1, 5);
    read_reg(STATUS, data);
    check(data[11:8] == 4'b0001, $sformatf("DAC_ERROR 0x%0h after a short record on DAC 0", data[11:8]));
    write_reg(CONTROL, CLEAR_ERRORS);
    inject_length[3] = 130;
    inject_count[3]++;
    wait_status(11, 1, 5);
    read_reg(STATUS, data);
    check(data[11:8] == 4'b1000, $sformatf("DAC_ERROR 0x%0h after a long record on DAC 3", data[11:8]));
    write_reg(CONTROL, CLEAR_ERRORS);
    read_reg(STATUS, data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h after CLEAR_ERRORS", data[11:8]));
  endtask

  // Twiddle loads while a run is busy and while idle
  task automatic test_twiddle_drop();
    logic [31:0] data;
    int bad [4];

    load_measure_case();
    set_source(MEASURE_PLAYBACK);
    program_params(params[8], params[9]);
    write_reg(IRQ_ENABLE, 1);
    write_reg(TEST, 2);

    $display("%t twiddle_drop: LOAD_TWIDDLE during a MEASURE run", $realtime);
    start_run(MEASURE);
    expect_refused(1, CONTROL, LOAD_TWIDDLE, "LOAD_TWIDDLE just after MEASURE");
    wait_session(1);
    wait_cycles(100);
    expect_refused(1, CONTROL, LOAD_TWIDDLE, "LOAD_TWIDDLE during a pass");
    write_reg(CONTROL, CLEAR_ERRORS);
    read_reg(STATUS, data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h after a refused load", data[11:8]));
    wait_irq(200);
    check_run_end("twiddle_drop", data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h", data[11:8]));
    check_measure_store(params[12], bad);

    $display("%t twiddle_drop: LOAD_TWIDDLE while idle", $realtime);
    write_reg(STATUS, 32'h2);
    write_reg(CONTROL, LOAD_TWIDDLE);
    expect_refused(1, CONFIG, config_word(4, 2, 1, 1, 3), "CONFIG while the twiddles load");
    expect_refused(1, CONTROL, LOAD_TWIDDLE, "LOAD_TWIDDLE while the twiddles load");
    read_reg(STATUS, data);
    check(data[BUSY], "the twiddle load ended within three APB accesses");
    wait_status(BUSY, 0, 5);
    expect_reg(CONFIG, config_word(params[8], params[9], params[10], params[11], params[12]), "CONFIG after the twiddle load");
    read_reg(STATUS, data);
    check(data[11:8] == 0 && !data[DONE], $sformatf("STATUS 0x%08h after an idle load", data));

    // Average eight records with no settle, with two samples of sub-DAC 1 raised by 1 in every fourth record
    // Any eight records then sum to 8 times the playback plus 2 in each of those samples, so every sub-DAC 1
    // accumulator gains exactly 2 in DC and nothing in I and Q, and its stored DC rounds up by 1.
    $display("%t twiddle_drop: MEASURE at S = 3 with sub-DAC 1 dithered in every fourth record", $realtime);
    write_reg(CONFIG, config_word(3, 0, params[10], params[11], params[12]));
    for (int d = 0; d < 4; d++) dither_period[d] = 4;
    start_run(MEASURE);
    wait_irq(200);
    for (int d = 0; d < 4; d++) dither_period[d] = 0;
    check_run_end("twiddle_drop", data);
    check(data[11:8] == 0, $sformatf("DAC_ERROR 0x%0h", data[11:8]));
    for (int i = 0; i < 256; i++) begin
      expected_words[i] = measure_expect[i];
      if (i % 8 == 1) expected_words[i][63:48] = expected_words[i][63:48] + 16'd1;
    end
    check_store(0, params[12], -1, bad);
  endtask


  // Tones of the sessions of a run, in order
  task automatic check_session_tones(string name, int expected [$]);
    int count = tone_sessions - session_base;
    check(count == expected.size(), $sformatf("%s: %0d tone sessions, expected %0d", name, count, expected.size()));
    for (int i = 0; i < count && i < expected.size() && i < 256; i++)
      check(session_tone[(session_base + i) % 256] == expected[i],
            $sformatf("%s: session %0d used tone %0d, expected %0d", name, i, session_tone[(session_base + i) % 256], expected[i]));
  endtask

  // Case 4: two cycles lost between two records in mid-session
  task automatic test_slip();
    logic [31:0] data;
    int iterations;
    int tones [$];

    set_analog(32'h2468_ace1);
    program_loop(4, 2);
    write_reg(IRQ_ENABLE, 1);
    check_perturbation = 1;

    $display("%t slip: RUN, DAC 2 loses two cycles between records in the first tone session", $realtime);
    start_run(RUN);
    wait_session(1);
    wait_cycles(1500);
    check(tone_enable && tone_sessions == session_base + 1, "slip: first tone session over before the lost cycles");
    drop_length[2] = 2;
    drop_count[2]++;

    // Slip DAC 0 as pass 3 of the third session begins to correlate
    // Three settle records and one averaged record put that record start fifth after the pass's commit.
    fork
      poll_trims(300, 0);
      begin
        wait_session(3);
        while (session_strobes[0] < 3 && tone_enable) @(posedge clk);
        check(tone_enable && session_strobes[0] == 3, "slip: pass 3 of the third session not reached");
        $display("%t slip: DAC 0 slips as pass 3 of the third session starts to correlate", $realtime);
        slip_record[0] = 3 + 1 + 1;
        slip_count[0]++;
      end
    join
    check_run_end("slip", data);
    iterations = data[23:16];
    $display("%t slip: STATUS 0x%08h, %0d iterations", $realtime, data, iterations);
    check(data[CONVERGED] && !data[LIMIT], "slip: run did not end CONVERGED");
    check(data[11:8] == 4'b0101, $sformatf("slip: DAC_ERROR 0x%0h, expected 0x5", data[11:8]));
    read_reg(PASS_INFO, data);
    check(data[23:16] == 2, $sformatf("slip: REPEATS %0d, expected 2", data[23:16]));
    tones = '{0, 0, 1, 1};
    for (int i = 1; i < iterations; i++) tones = {tones, 0, 1};
    check_session_tones("slip", tones);
    check_commits(iterations * (7 * 2 + 1) + 2 * 7 + 1);
    for (int d = 0; d < 4; d++) begin
      read_reg(RESIDUAL + 12'(4 * d), data);
      check(data < 8000, $sformatf("slip: RESIDUAL_%0d %0d not below the threshold", d, data));
    end
    check_trim_registers("slip");
    for (int d = 0; d < 4; d++) check_mismatch(d, 3'b111, 1.5);
    write_reg(CONTROL, CLEAR_ERRORS);
    wait_status(BUSY, 0, 5);
    check_perturbation = 0;
  endtask

  // Run status after an abort
  task automatic check_abort(string name, int iterations, int repeats, logic [239:0] trims [4]);
    logic [31:0] data;
    logic [31:0] status;
    longint entry = cycle;
    int strobes [4];
    for (int d = 0; d < 4; d++) strobes[d] = update_count[d];
    check(tone_enable == 0, $sformatf("%s: tone_enable high after the abort", name));
    read_reg(STATUS, data);
    status = data;
    $display("%t %s: STATUS 0x%08h", $realtime, name, data);
    check(!data[BUSY] && data[DONE] && data[ABORTED] && !data[CONVERGED] && !data[LIMIT],
          $sformatf("%s: STATUS 0x%08h, expected DONE and ABORTED only", name, data));
    check(data[15:12] == 4'b1000, $sformatf("%s: ABORT_DAC 0x%0h, expected 0x8", name, data[15:12]));
    check(data[23:16] == iterations, $sformatf("%s: ITERATIONS %0d, expected %0d", name, data[23:16], iterations));
    read_reg(PASS_INFO, data);
    check(data[23:16] == repeats, $sformatf("%s: REPEATS %0d, expected %0d", name, data[23:16], repeats));
    for (int d = 0; d < 4; d++)
      for (int t = 0; t < 24; t++)
        check(trim_value[d][10*t +: 10] == trims[d][10*t +: 10] && trims_loaded[d][10*t +: 10] == trims[d][10*t +: 10],
              $sformatf("%s: trim %0d of DAC %0d is %0d on the port, expected the current %0d", name, t, d,
                        trim_of(trim_value[d], t), trim_of(trims[d], t)));
    check_trim_registers(name);

    // Wait out PASS_TIME idle, with no commit and no change of STATUS
    read_reg(LIMITS, data);
    while (cycle < entry + 1024 * (longint'(data[15:0]) + 1)) @(posedge clk);
    for (int d = 0; d < 4; d++)
      check(update_count[d] == strobes[d], $sformatf("%s: trim%0d_update pulsed while idle after the abort", name, d));
    read_reg(STATUS, data);
    check(data == status, $sformatf("%s: STATUS 0x%08h while idle after the abort, was 0x%08h", name, data, status));
  endtask

  // Case 5: a stopped stream and a stream of short records on DAC 3
  task automatic test_abort();
    logic [31:0] data;
    logic [239:0] current [4];
    longint stop_cycle;
    longint abort_delay;
    int tones [$];

    set_analog(32'h0bad_cafe);
    program_loop(4, 2);
    write_reg(THRESHOLD, 0);
    write_reg(LIMITS, 32'h0003_0003);
    expect_reg(LIMITS, 32'h0003_0003, "LIMITS");
    write_reg(IRQ_ENABLE, 1);
    check_perturbation = 1;

    // Stop DAC 3 during the gain + pass of the first session of iteration 2
    $display("%t abort: RUN with PASS_TIME 3, DAC 3 stops in iteration 2", $realtime);
    start_run(RUN);
    wait_session(3);
    while (session_strobes[0] < 4 && tone_enable) @(posedge clk);
    wait_cycles(300);
    check(tone_enable && session_strobes[0] == 4, "abort: gain + pass of iteration 2 not reached");
    for (int d = 0; d < 4; d++) current[d] = session_nominal[d];
    check(trim_value[0] != current[0], "abort: DAC 0 not on perturbed trims when the stream stops");
    source[3] = SILENT;
    stop_cycle = cycle;
    wait_irq(60);
    $display("%t abort: irq %0d cycles after DAC 3 stopped", $realtime, cycle - stop_cycle);
    // Time the abort from the commit of the gain + pass, whose averaging DAC 3 never ends
    // Its START follows that commit, and the strobe and tone_enable each lag the sequencer by a few cycles of
    // pipeline, so allow 16 cycles either side of the 8 cycles in which the abort may begin.
    abort_delay = tone_off_cycle - pass_commit_cycle[0][3];
    $display("%t abort: tone_enable fell %0d cycles after the commit of the gain + pass", $realtime, abort_delay);
    check(abort_delay >= 3 * 1024 - 16 && abort_delay <= 3 * 1024 + 8 + 16,
          $sformatf("abort: tone_enable fell %0d cycles after the commit of the gain + pass, PASS_TIME is 3,072", abort_delay));
    check(cycle - stop_cycle <= 3 * 1024 + 2500, $sformatf("abort: %0d cycles from the stop to irq, PASS_TIME is 3,072", cycle - stop_cycle));
    for (int d = 0; d < 4; d++)
      check(strobe_cycle[d] > stop_cycle, $sformatf("abort: no commit on DAC %0d after the stream stopped", d));
    check_abort("stopped stream", 1, 0, current);

    // Spoil every record of DAC 3 and let two repeats go by
    $display("%t abort: RUN with REPEAT_LIMIT 2, every record of DAC 3 is 127 valid cycles", $realtime);
    source[3] = ANALOG;
    record_cycles[3] = 127;
    write_reg(CONTROL, CLEAR_ERRORS);
    wait_status(BUSY, 0, 5);
    write_reg(LIMITS, 32'h0002_0003);
    start_run(RUN);
    wait_irq(60);
    read_reg(STATUS, data);
    check(data[11] == 1, $sformatf("abort: DAC_ERROR 0x%0h, expected bit 3", data[11:8]));
    tones = '{0, 0, 0};
    check_session_tones("short records", tones);
    check_commits(3 * 7 + 1 + 1);
    check_abort("short records", 0, 2, current);

    // A measurement after the aborts clears ABORTED
    $display("%t abort: MEASURE with clean streams and LIMITS at reset", $realtime);
    record_cycles[3] = 128;
    write_reg(LIMITS, LIMITS_RESET);
    wait_cycles(1000);
    write_reg(CONTROL, CLEAR_ERRORS);
    wait_status(BUSY, 0, 5);
    start_run(MEASURE);
    wait_irq(60);
    check_run_end("abort MEASURE", data);
    check(data[11:8] == 0 && data[23:16] == 0, $sformatf("abort: STATUS 0x%08h after MEASURE", data));
    check_perturbation = 0;
  endtask

  // Watchdog
  task automatic watchdog(int limit_us);
    #(real'(limit_us) * 1000.0);
    $display("%t ERROR watchdog: %s still running after %0d us", $realtime, test, limit_us);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int limit_us;
    logic [31:0] id_value;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    $display("%t test %s, clk period %.3f ns, pclk period 10 ns", $realtime, test, period_ns);

    case (test)
      "workload": limit_us = 400;
      "calibrate": limit_us = 300;
      "solve", "solve_s1": limit_us = 800;
      "clamp": limit_us = 500;
      "slip": limit_us = 300;
      "abort": limit_us = 200;
      default: limit_us = 600;
    endcase

    fork
      watchdog(limit_us);
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(3.3);
        forever begin
          #(5.0) pclk = 1;
          #(5.0) pclk = 0;
        end
      end
    join_none

    power_on_reset();
    read_reg(ID, id_value);
    lanes = id_value[2:0];
    case (test)
      "workload": test_workload();
      "calibrate": test_calibrate();
      "solve": test_solve(0, 1);
      "solve_s1": test_solve(1, 0);
      "registers": test_registers();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "records": test_records();
      "twiddle_drop": test_twiddle_drop();
      "clamp": test_clamp();
      "slip": test_slip();
      "abort": test_abort();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    for (int d = 0; d < 4; d++) errors += model_errors[d];
    $display("%t %s finished after %0d cycles with %0d errors", $realtime, test, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
