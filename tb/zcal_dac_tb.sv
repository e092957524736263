// zcal_dac partition testbench
`timescale 1ns / 1ps

module zcal_dac_tb;

  localparam int LANES = zcal_pkg::LANES;
  localparam int PASS_RECORDS = 4 / LANES;
  localparam int PASS_CYCLES = 512 / LANES;

  // Commands
  localparam logic [3:0] NOP = 4'd0;
  localparam logic [3:0] WRITE_TRIM = 4'd1;
  localparam logic [3:0] COMMIT = 4'd2;
  localparam logic [3:0] START = 4'd3;
  localparam logic [3:0] READ = 4'd4;
  localparam logic [3:0] CLEAR = 4'd5;
  localparam logic [3:0] CANCEL = 4'd6;

  // Pass status flags, with SLIP standing for status bit 20
  localparam logic [4:0] GOOD = 5'b00000;
  localparam logic [4:0] SHORT = 5'b00001;
  localparam logic [4:0] LONG = 5'b00010;
  localparam logic [4:0] COMMITTED = 5'b00100;
  localparam logic [4:0] DROPPED = 5'b01000;
  localparam logic [4:0] SLIP = 5'b10000;
  localparam int ANY_CYCLES = -1;

  // Clock and reset
  real  period_ns = 0.909;
  real  high_ns;
  real  low_ns;
  logic clk = 0;
  logic rst_n = 0;

  // Partition ports
  logic [63:0]  obs_data = '0;
  logic         obs_valid = 0;
  logic         obs_start = 0;
  logic [239:0] trim_value;
  logic         trim_update;
  logic         twd_wr = 0;
  logic [7:0]   twd_addr = '0;
  logic [63:0]  twd_data = '0;
  logic         cmd_valid = 0;
  logic [3:0]   cmd_op = '0;
  logic [15:0]  cmd_arg = '0;
  logic         rsp_valid;
  logic [39:0]  rsp_data;
  logic         sts_busy;
  logic         sts_done;
  logic         sts_error;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  zcal_dac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .obs_data    (obs_data),
    .obs_valid   (obs_valid),
    .obs_start   (obs_start),
    .trim_value  (trim_value),
    .trim_update (trim_update),
    .twd_wr      (twd_wr),
    .twd_addr    (twd_addr),
    .twd_data    (twd_data),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_arg     (cmd_arg),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .sts_busy    (sts_busy),
    .sts_done    (sts_done),
    .sts_error   (sts_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bookkeeping
  string  test = "";
  int     errors = 0;
  longint edge_count = 0;
  logic   reset_at_edge = 1;
  logic   reset_before = 1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reset_at_edge <= !rst_n;
    reset_before <= reset_at_edge;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Output monitor
  // Outputs are sampled at the falling edge, so a value seen there was set by the rising edge edge_count.
  logic         busy_last = 0;
  logic         done_last = 0;
  logic         error_last = 0;
  longint       busy_rise = -1;
  longint       busy_fall = -1;
  int           busy_falls = 0;
  longint       done_rise = -1;
  longint       done_fall = -1;
  longint       error_rise = -1;
  longint       error_fall = -1;
  int           strobes = 0;
  longint       strobe_edge = -1;
  logic [239:0] strobe_value = '0;
  logic [239:0] trims_last = '0;
  logic [39:0]  beats [$];
  longint       response_edge [$];
  int           responses = 0;
  int           beat_count = 0;
  int           reads_pending = 0;

  event sampled;

  always @(negedge clk) begin
    if (!reset_at_edge) begin
      if (sts_busy && !busy_last) busy_rise = edge_count;
      if (!sts_busy && busy_last) begin
        busy_fall = edge_count;
        busy_falls++;
      end
      if (sts_done && !done_last) done_rise = edge_count;
      if (!sts_done && done_last) done_fall = edge_count;
      if (sts_error && !error_last) error_rise = edge_count;
      if (!sts_error && error_last) error_fall = edge_count;
    end
    busy_last = sts_busy;
    done_last = sts_done;
    error_last = sts_error;

    // Trim strobe and stability
    if (trim_update) begin
      strobes++;
      strobe_edge = edge_count;
      strobe_value = trim_value;
    end
    if (!reset_at_edge && !reset_before && trim_value != trims_last && !trim_update)
      fail("trim_value changed without trim_update");
    trims_last = trim_value;

    // Result beats
    if (reset_at_edge) begin
      beat_count = 0;
    end else if (rsp_valid) begin
      if (beat_count == 0) begin
        if (reads_pending == 0) fail("rsp_valid without an unanswered READ");
        response_edge.push_back(edge_count);
      end
      beats.push_back(rsp_data);
      beat_count++;
      if (beat_count == 25) begin
        beat_count = 0;
        responses++;
        reads_pending--;
      end
    end else if (beat_count != 0) begin
      fail($sformatf("rsp_valid fell after %0d beats", beat_count));
      while (beat_count < 25) begin
        beats.push_back('0);
        beat_count++;
      end
      beat_count = 0;
      responses++;
      reads_pending--;
    end
    -> sampled;
  end

  // Every other process steps after the monitor
  task automatic tick();
    @(sampled);
  endtask

  // Sample data
  // Every record differs, and the full-scale values appear in some of them.
  int unsigned data_seed = 32'h5EED_0001;

  function automatic logic [15:0] hash16(int unsigned a, int unsigned b, int unsigned seed);
    logic [31:0] h;
    h = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA6B) ^ seed;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h[15:0];
  endfunction

  function automatic logic [15:0] sample(int record, int n);
    if ((n + 5 * record) % 97 == 0) return 16'h8000;
    if ((n + 3 * record) % 89 == 0) return 16'h7FFF;
    return hash16(record, n, data_seed);
  endfunction

  // Twiddle tables
  logic [63:0] tables [2][256];

  initial begin
    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < 256; a++) begin
        tables[t][a] = {hash16(a, 4 * t + 3, 32'h7A11), hash16(a, 4 * t + 2, 32'h7A11),
                        hash16(a, 4 * t + 1, 32'h7A11), hash16(a, 4 * t, 32'h7A11)};
      end
      tables[t][3 + t] = {16'h8000, 16'h8000, 16'h7FFF, 16'h8000};
      tables[t][90 + t] = {16'h7FFF, 16'h7FFF, 16'h8000, 16'h7FFF};
    end
  end

  // Observation stream
  // Every cycle carries the next four samples, valid or not, so record starts stay 128 cycles apart
  // unless a test breaks that on purpose. record_gap and gap_once add idle cycles before records.
  bit     stream_on = 0;
  int     record_gap = 0;
  int     gap_once = 0;
  int     length_override = 0;
  bit     pad_override = 0;
  int     orphans = 0;
  int     record_number = -1;
  int     record_index = 0;
  bit     in_record = 0;
  longint record_first [2048];
  longint record_last [2048];
  longint record_overrun [2048];
  int     clear_record = -1;
  int     clear_index = -1;

  task automatic drive_idle();
    obs_valid = 0;
    obs_start = 1'($urandom);
    obs_data = {$urandom, $urandom};
    tick();
  endtask

  task automatic send_orphans();
    for (int i = 0; i < orphans; i++) begin
      if (i % 7 == 3) drive_idle();
      obs_valid = 1;
      obs_start = 0;
      obs_data = {$urandom, $urandom};
      tick();
    end
    orphans = 0;
  endtask

  task automatic send_record();
    int length = 128;
    bit pad = 0;
    repeat (record_gap + gap_once) drive_idle();
    gap_once = 0;
    if (length_override != 0) begin
      length = length_override;
      pad = pad_override;
      length_override = 0;
      pad_override = 0;
    end
    record_number++;
    in_record = 1;
    for (int k = 0; k < length; k++) begin
      record_index = k;
      obs_valid = 1;
      obs_start = (k == 0);
      for (int j = 0; j < 4; j++) obs_data[16 * j +: 16] = sample(record_number, 4 * k + j);
      if (k == 0) record_first[record_number] = edge_count + 1;
      if (k == 127) record_last[record_number] = edge_count + 1;
      if (k == 128) record_overrun[record_number] = edge_count + 1;

      // Issue CLEAR in the cycle of a record event when asked
      if (record_number == clear_record && k == clear_index) begin
        cmd_valid = 1;
        cmd_op = CLEAR;
        clear_record = -1;
        tick();
        cmd_valid = 0;
      end else begin
        tick();
      end
    end
    in_record = 0;
    if (length < 128) record_last[record_number] = edge_count;

    // Pad an odd-length record to the next record slot, so that only its length is wrong
    if (pad) repeat ((128 - length % 128) % 128) drive_idle();
  endtask

  initial begin
    tick();
    forever begin
      if (!stream_on) drive_idle();
      else if (orphans != 0) send_orphans();
      else send_record();
    end
  end

  // Wait until the stream sends index k of a record
  task automatic wait_record(int record, int k);
    int waited = 0;
    do begin
      tick();
      waited++;
    end while (!(in_record && record_number == record && record_index >= k) && waited < 20000);
    check(waited < 20000, $sformatf("record %0d index %0d never sent", record, k));
  endtask

  task automatic wait_index(int k);
    do tick(); while (!(in_record && record_index == k));
  endtask

  // Command and twiddle drivers, called at a falling edge
  task automatic issue(logic [3:0] op, logic [15:0] arg, output longint captured);
    cmd_valid = 1;
    cmd_op = op;
    cmd_arg = arg;
    captured = edge_count + 1;
    if (op == READ) reads_pending++;
    tick();
    cmd_valid = 0;
    cmd_op = 4'($urandom);
    cmd_arg = 16'($urandom);
  endtask

  task automatic command(logic [3:0] op, logic [15:0] arg);
    longint captured;
    issue(op, arg, captured);
  endtask

  // Issue a command that must be refused, leaving the READ count alone
  task automatic refused(logic [3:0] op, logic [15:0] arg, output longint captured);
    issue(op, arg, captured);
    if (op == READ) reads_pending--;
  endtask

  // A new tone session (bit 12) takes the next record start as the phase reference
  function automatic logic [15:0] start_arg(int shift, int settle, bit session = 0);
    return {3'd0, session, 4'(settle), 3'd0, 5'(shift)};
  endfunction

  function automatic logic [15:0] trim_arg(int index, int value);
    return {1'b0, 5'(index), 10'(value)};
  endfunction

  task automatic write_twiddle(int address, logic [63:0] word);
    twd_wr = 1;
    twd_addr = 8'(address);
    twd_data = word;
    tick();
    twd_wr = 0;
    twd_addr = 8'($urandom);
    twd_data = {$urandom, $urandom};
  endtask

  task automatic load_table(int index);
    for (int a = 0; a < 256; a++) write_twiddle(a, tables[index][a]);
    $display("%t twiddle table %0d loaded", $realtime, index);
  endtask

  // Reference correlator
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint part(logic [63:0] word, int index);
    return longint'($signed(word[16 * index +: 16]));
  endfunction

  // Divide by 2^shift, rounding half up
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  task automatic reference(input int first_record, input int shift, input int table_index, output logic [39:0] result [24]);
    longint accumulator [24];
    longint sum;
    longint operand;
    longint real_part;
    longint imaginary_part;
    longint rotation_real = part(tables[table_index][1], 0);
    longint rotation_imaginary = part(tables[table_index][1], 1);
    logic [63:0] word;
    logic signed [31:0] folded;
    int p;

    for (int i = 0; i < 24; i++) accumulator[i] = 0;
    for (int n = 0; n < 512; n++) begin
      folded = 0;
      for (int r = 0; r < (1 << shift); r++) folded += 32'(signed'(sample(first_record + r, n)));
      sum = longint'(folded);
      if (shift <= 2) operand = sum * (longint'(1) << (2 - shift));
      else operand = round_shift(sum, shift - 2);
      operand = saturate(operand, 18);

      // Lanes 2 and 3 of a four-lane correlator rotate the twiddles of lanes 0 and 1 by W[2]
      if (LANES == 4 && n % 4 >= 2) begin
        word = tables[table_index][(n - 2) / 2];
        real_part = part(word, 2 * (n % 2));
        imaginary_part = part(word, 2 * (n % 2) + 1);
        sum = real_part * rotation_real - imaginary_part * rotation_imaginary;
        imaginary_part = saturate(round_shift(real_part * rotation_imaginary + imaginary_part * rotation_real, 15), 16);
        real_part = saturate(round_shift(sum, 15), 16);
      end else begin
        word = tables[table_index][n / 2];
        real_part = part(word, 2 * (n % 2));
        imaginary_part = part(word, 2 * (n % 2) + 1);
      end

      p = n % 8;
      accumulator[3 * p] += operand * real_part;
      accumulator[3 * p + 1] += operand * imaginary_part;
      accumulator[3 * p + 2] += operand;
    end
    for (int i = 0; i < 24; i++) result[i] = accumulator[i][39:0];
  endtask

  // Response checks
  task automatic wait_response(int index, int limit);
    int waited = 0;
    while (responses <= index && waited < limit) begin
      tick();
      waited++;
    end
    check(responses > index, $sformatf("response %0d not complete within %0d cycles", index, limit));
  endtask

  task automatic check_response(int index, string name, int first_record, int shift, int table_index,
                                logic [4:0] flags, int cycles, bit data);
    logic [39:0] expected [24];
    logic [39:0] status;
    logic [39:0] mask;
    int mismatches = 0;
    if (beats.size() < 25 * (index + 1)) begin
      fail($sformatf("%s: response %0d missing", name, index));
      return;
    end
    status = {19'd0, flags[4], 10'(cycles), 5'(shift), |flags, flags[3:0]};
    mask = cycles < 0 ? ~(40'h3FF << 10) : '1;
    check((beats[25 * index] & mask) == (status & mask),
          $sformatf("%s: status beat 0x%06h, expected 0x%06h", name, beats[25 * index], status & mask));
    if (data) begin
      reference(first_record, shift, table_index, expected);
      for (int i = 0; i < 24; i++) begin
        if (beats[25 * index + 1 + i] != expected[i]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: beat %0d is 0x%010h, expected 0x%010h", name, i + 1, beats[25 * index + 1 + i], expected[i]));
        end
      end
      check(mismatches == 0, $sformatf("%s: %0d of 24 accumulators wrong", name, mismatches));
    end
    $display("%t %s: response %0d checked, status 0x%06h%s", $realtime, name, index, beats[25 * index],
             data ? $sformatf(", records %0d to %0d", first_record, first_record + (1 << shift) - 1) : "");
  endtask

  // Status flag checks
  task automatic expect_error(string name, longint event_edge, int limit = 4);
    int waited = 0;
    while (!sts_error && waited < limit + 2) begin
      tick();
      waited++;
    end
    check(sts_error, $sformatf("%s: sts_error not raised", name));
    check(error_rise > event_edge && error_rise <= event_edge + limit,
          $sformatf("%s: sts_error rose at edge %0d, event at %0d", name, error_rise, event_edge));
  endtask

  task automatic expect_no_error(string name, int cycles);
    repeat (cycles) begin
      tick();
      check(!sts_error, $sformatf("%s: sts_error raised", name));
    end
  endtask

  task automatic clear_errors(string name);
    longint captured;
    issue(CLEAR, 16'($urandom), captured);
    repeat (4) tick();
    check(!sts_error, $sformatf("%s: sts_error still high after CLEAR", name));
  endtask

  // Reset
  task automatic assert_reset(int cycles);
    rst_n = 0;
    reads_pending = 0;
    repeat (cycles) tick();
  endtask

  // Release the reset and check the strobe
  // With a trim index given, a WRITE_TRIM goes in the first cycle after the reset ends, the cycle of the strobe, and a COMMIT follows.
  task automatic release_reset(int trim_index, int value);
    longint released = edge_count;
    int strobes_before = strobes;
    int waited = 0;
    longint captured;
    rst_n = 1;
    while (!trim_update && waited < 8) begin
      tick();
      waited++;
    end
    check(trim_update, "no trim_update after the reset");
    check(strobe_edge >= released + 2 && strobe_edge <= released + 3,
          $sformatf("reset strobe at edge %0d, rst_n released after edge %0d", strobe_edge, released));
    check(trim_value == '0, "trim_value not zero with the reset strobe");
    check(!sts_busy && sts_done && !sts_error, $sformatf("status after reset busy %b done %b error %b",
                                                         sts_busy, sts_done, sts_error));
    if (trim_index >= 0) begin
      command(WRITE_TRIM, trim_arg(trim_index, value));
      issue(COMMIT, 0, captured);
      tick();
      check(trim_update && strobe_edge == captured + 1, "COMMIT after the reset gave no strobe at e + 1");
      for (int t = 0; t < 24; t++)
        check(trim_value[10 * t +: 10] == (t == trim_index ? 10'(value) : 10'd0),
              $sformatf("trim %0d is 0x%03h after the first commands", t, trim_value[10 * t +: 10]));
    end
    repeat (6) tick();
    check(strobes - strobes_before == (trim_index >= 0 ? 2 : 1),
          $sformatf("%0d trim strobes after the reset", strobes - strobes_before));
  endtask

  // One pass on its own, from START to its results
  task automatic isolated_pass(string name, int shift, int settle, int table_index, bit read_early, bit mid_record);
    longint captured;
    longint read_edge;
    int first;
    int last;
    int index = responses;
    int waited = 0;

    if (mid_record) wait_index(40);
    first = record_number + 1 + settle;
    $display("%t %s: START S = %0d, settle %0d, first averaged record %0d", $realtime, name, shift, settle, first);
    check(!sts_busy && sts_done, $sformatf("%s: partition not idle before START", name));
    issue(START, start_arg(shift, settle), captured);
    if (read_early) issue(READ, 0, read_edge);
    if (!read_early) tick();
    check(busy_rise == captured + 1, $sformatf("%s: sts_busy rose at edge %0d, START at %0d", name, busy_rise, captured));
    check(done_fall == captured + 1, $sformatf("%s: sts_done fell at edge %0d, START at %0d", name, done_fall, captured));

    // Averaging ends at the write-back of the last valid cycle
    last = first + (1 << shift) - 1;
    while (!sts_done && waited < 40000) begin
      tick();
      waited++;
    end
    check(sts_done && done_rise == record_last[last] + 4,
          $sformatf("%s: sts_done rose at edge %0d, last averaged cycle at %0d", name, done_rise, record_last[last]));

    // Correlation takes the records after averaging
    last += PASS_RECORDS;
    waited = 0;
    while (sts_busy && waited < 20000) begin
      tick();
      waited++;
    end
    check(busy_fall > record_last[last] && busy_fall <= record_last[last] + 24,
          $sformatf("%s: sts_busy fell at edge %0d, last correlated cycle at %0d", name, busy_fall, record_last[last]));

    if (read_early) begin
      wait_response(index, 40);
      check(response_edge[index] >= busy_fall - 2 && response_edge[index] <= busy_fall + 3,
            $sformatf("%s: first beat at edge %0d, sts_busy fell at %0d", name, response_edge[index], busy_fall));
    end else begin
      repeat (40) tick();
      check(responses == index, $sformatf("%s: results sent without READ", name));
      issue(READ, 0, read_edge);
      wait_response(index, 40);
      check(response_edge[index] <= read_edge + 4,
            $sformatf("%s: first beat at edge %0d, READ at %0d", name, response_edge[index], read_edge));
    end
    check_response(index, name, first, shift, table_index, GOOD, PASS_CYCLES, 1);
  endtask

  // Start a pass in the middle of the current record and read it at once
  task automatic start_and_read(int shift, int settle, output int first, output longint captured);
    wait_index(40);
    first = record_number + 1 + settle;
    issue(START, start_arg(shift, settle), captured);
    command(READ, 0);
  endtask

  // Tests

  task automatic test_results();
    $display("%t results: valid cycles before the first record start", $realtime);
    orphans = 150;
    stream_on = 1;
    repeat (60) tick();
    isolated_pass("S0 settle0", 0, 0, 0, 1, 0);
    check(error_rise < 0, "results: sts_error raised by valid cycles outside a record");

    $display("%t results: records one and two slots apart", $realtime);
    record_gap = 128;
    isolated_pass("S1 settle2", 1, 2, 0, 1, 1);
    record_gap = 0;
    isolated_pass("S3 settle2", 3, 2, 0, 0, 1);
    isolated_pass("S2 settle1", 2, 1, 0, 1, 1);
    record_gap = 256;
    isolated_pass("S3 settle0", 3, 0, 0, 1, 1);
    record_gap = 0;

    $display("%t results: new twiddle table while idle", $realtime);
    load_table(1);
    isolated_pass("S0 table1", 0, 0, 1, 1, 1);
    isolated_pass("S4 table1", 4, 1, 1, 0, 1);
    check(error_rise < 0, "results: sts_error raised");
  endtask

  // Passes that wait for the result buffer and for the half it holds
  task automatic test_back_to_back();
    int r;
    longint captured;
    longint edge_a;
    int falls;
    int firsts [3];

    // Leave an idle slot between records, so that every half is released before the next record starts
    record_gap = 128;
    stream_on = 1;
    wait_index(40);
    r = record_number;
    $display("%t back_to_back: pass A averages record %0d", $realtime, r + 1);
    issue(START, start_arg(0, 0), edge_a);
    falls = busy_falls;

    wait_record(r + 2, 30);
    check(sts_done, "back_to_back: A still averaging in its first correlated record");
    $display("%t back_to_back: pass B into the other half", $realtime);
    issue(START, start_arg(0, 0), captured);

    wait_record(r + 4, 30);
    $display("%t back_to_back: pass C waits for A's half", $realtime);
    issue(START, start_arg(0, 0), captured);

    wait_record(r + 7, 30);
    check(sts_done && done_rise == record_last[r + 6] + 4,
          $sformatf("back_to_back: C finished averaging at edge %0d, record %0d ends at %0d", done_rise, r + 6, record_last[r + 6]));
    $display("%t back_to_back: pass D waits for B's half, which waits for the buffer", $realtime);
    issue(START, start_arg(0, 0), captured);

    wait_record(r + 8, 30);
    check(!sts_done, "back_to_back: sts_done high while D waits for its half");
    refused(START, start_arg(1, 0), captured);
    expect_error("START while D waits", captured);
    wait_record(r + 9, 30);
    clear_errors("back_to_back");

    wait_record(r + 10, 40);
    $display("%t back_to_back: first READ", $realtime);
    issue(READ, 0, captured);
    wait_response(0, 40);
    check(response_edge[0] <= captured + 4, $sformatf("back_to_back: A's results at edge %0d, READ at %0d", response_edge[0], captured));
    check_response(0, "pass A", r + 1, 0, 0, GOOD, PASS_CYCLES, 1);

    wait_record(r + 12, 10);
    check(sts_done && done_rise == record_last[r + 11] + 4,
          $sformatf("back_to_back: D finished averaging at edge %0d, record %0d ends at %0d", done_rise, r + 11, record_last[r + 11]));

    wait_record(r + 16, 40);
    issue(READ, 0, captured);
    wait_response(1, 40);
    check(response_edge[1] <= captured + 4, "back_to_back: B's results late");
    check_response(1, "pass B", r + 3, 0, 0, GOOD, PASS_CYCLES, 1);

    wait_record(r + 22, 40);
    check(sts_busy && busy_falls == falls, "back_to_back: sts_busy fell while passes were waiting for the buffer");
    issue(READ, 0, captured);
    wait_response(2, 40);
    check_response(2, "pass C", r + 6, 0, 0, GOOD, PASS_CYCLES, 1);
    repeat (12) tick();
    check(!sts_busy && busy_falls == falls + 1 && busy_fall >= response_edge[2] + 24 && busy_fall <= response_edge[2] + 34,
          $sformatf("back_to_back: sts_busy fell at edge %0d, C's last beat at %0d", busy_fall, response_edge[2] + 24));

    wait_record(r + 24, 40);
    issue(READ, 0, captured);
    wait_response(3, 40);
    check(response_edge[3] <= captured + 4, "back_to_back: D's results late");
    check_response(3, "pass D", r + 11, 0, 0, GOOD, PASS_CYCLES, 1);
    check(!sts_error, "back_to_back: sts_error raised");

    $display("%t back_to_back: S = 1 chain, each START once the previous pass has averaged", $realtime);
    for (int i = 0; i < 3; i++) begin
      if (i == 0) wait_index(40);
      else wait_record(firsts[i - 1] + 2, 40);
      firsts[i] = record_number + 1;
      issue(START, start_arg(1, 0), captured);
    end
    for (int i = 0; i < 3; i++) begin
      command(READ, 0);
      wait_response(4 + i, 3000);
      check_response(4 + i, $sformatf("chain %0d", i), firsts[i], 1, 0, GOOD, PASS_CYCLES, 1);
    end
  endtask

  task automatic test_errors();
    int first;
    int r;
    longint captured;
    logic [63:0] word;

    stream_on = 1;
    repeat (100) tick();

    $display("%t errors: refused opcodes", $realtime);
    for (int op = 7; op < 16; op++) begin
      issue(4'(op), 16'($urandom), captured);
      expect_error($sformatf("opcode %0d", op), captured);
      clear_errors($sformatf("opcode %0d", op));
    end
    command(NOP, 16'($urandom));
    cmd_op = START;
    repeat (3) tick();
    expect_no_error("NOP", 4);
    check(!sts_busy && strobes == 1, "errors: refused opcodes had an effect");

    $display("%t errors: START with S above 16", $realtime);
    issue(START, start_arg(17, 0), captured);
    expect_error("S = 17", captured);
    issue(START, start_arg(31, 3), captured);
    tick();
    check(!sts_busy && sts_done && busy_rise < 0, "errors: START with S above 16 accepted");
    clear_errors("S above 16");

    $display("%t errors: WRITE_TRIM above index 23", $realtime);
    for (int t = 24; t < 32; t++) issue(WRITE_TRIM, trim_arg(t, 10'h155 + t), captured);
    expect_error("WRITE_TRIM index 24", captured - 7);
    command(COMMIT, 0);
    tick();
    check(trim_update && trim_value == '0, "errors: a refused WRITE_TRIM reached trim_value");
    clear_errors("WRITE_TRIM above 23");

    $display("%t errors: START while averaging", $realtime);
    start_and_read(2, 0, first, captured);
    wait_record(first + 1, 50);
    issue(START, start_arg(0, 0), captured);
    expect_error("START while averaging", captured);
    clear_errors("START while averaging");
    wait_response(0, 3000);
    check_response(0, "averaging", first, 2, 0, GOOD, PASS_CYCLES, 1);

    $display("%t errors: READ while one is unanswered", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0), captured);
    command(READ, 0);
    refused(READ, 0, captured);
    expect_error("second READ", captured);
    clear_errors("second READ");
    wait_response(1, 3000);
    check_response(1, "one READ", first, 0, 0, GOOD, PASS_CYCLES, 1);

    $display("%t errors: pass without READ, then READ", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0), captured);
    tick();
    while (sts_busy) tick();
    repeat (200) tick();
    check(responses == 2, "errors: results sent without READ");
    command(READ, 0);
    wait_response(2, 40);
    check_response(2, "late READ", first, 0, 0, GOOD, PASS_CYCLES, 1);

    $display("%t errors: READ while no results are pending", $realtime);
    command(READ, 0);
    repeat (300) tick();
    check(responses == 3, "errors: READ answered without a pass");
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0), captured);
    wait_response(3, 3000);
    check_response(3, "READ before START", first, 0, 0, GOOD, PASS_CYCLES, 1);
    check(error_fall > 0 && !sts_error, "errors: flags left over");

    $display("%t errors: short record while settling", $realtime);
    start_and_read(0, 2, first, captured);
    length_override = 100;
    pad_override = 1;
    wait_record(first - 1, 2);
    expect_error("short record", record_first[first - 1]);
    wait_response(4, 3000);
    check_response(4, "short in settle", 0, 0, 0, SHORT, PASS_CYCLES, 0);
    clear_errors("short record");

    $display("%t errors: long record while averaging", $realtime);
    start_and_read(1, 0, first, captured);
    length_override = 131;
    pad_override = 1;
    wait_record(first, 129);
    expect_error("long record", record_overrun[first]);
    wait_response(5, 3000);
    check_response(5, "long in averaging", 0, 1, 0, LONG, PASS_CYCLES, 0);
    clear_errors("long record");

    $display("%t errors: short record in one pass's correlation and the next pass's settle", $realtime);
    start_and_read(0, 0, first, captured);
    wait_record(first + 1, 40);
    issue(START, start_arg(0, 1), captured);
    length_override = 90;
    pad_override = 1;
    wait_record(first + 3, 2);
    expect_error("short record in two passes", record_first[first + 3]);
    wait_response(6, 3000);
    check_response(6, "short in correlation", 0, 0, 0, SHORT, ANY_CYCLES, 0);
    command(READ, 0);
    wait_response(7, 3000);
    check_response(7, "short in settle of the next", 0, 0, 0, SHORT, PASS_CYCLES, 0);
    clear_errors("short record in two passes");

    $display("%t errors: COMMIT while settling", $realtime);
    start_and_read(0, 2, first, captured);
    wait_record(first - 2, 40);
    command(WRITE_TRIM, trim_arg(5, 10'h123));
    issue(COMMIT, 0, captured);
    tick();
    check(trim_update && strobe_edge == captured + 1 && trim_value[59:50] == 10'h123, "errors: COMMIT while settling had no effect");
    expect_error("COMMIT while settling", captured);
    wait_response(8, 3000);
    check_response(8, "commit in settle", first, 0, 0, COMMITTED, PASS_CYCLES, 1);
    clear_errors("COMMIT while settling");

    $display("%t errors: COMMIT while averaging", $realtime);
    start_and_read(1, 0, first, captured);
    wait_record(first + 1, 40);
    issue(COMMIT, 0, captured);
    expect_error("COMMIT while averaging", captured);
    wait_response(9, 3000);
    check_response(9, "commit in averaging", first, 1, 0, COMMITTED, PASS_CYCLES, 1);
    clear_errors("COMMIT while averaging");

    $display("%t errors: COMMIT while correlating only", $realtime);
    start_and_read(0, 0, first, captured);
    wait_record(first + 2, 40);
    issue(COMMIT, 0, captured);
    expect_no_error("COMMIT while correlating", 6);
    wait_response(10, 3000);
    check_response(10, "commit in correlation", first, 0, 0, GOOD, PASS_CYCLES, 1);

    $display("%t errors: twiddle write while settling", $realtime);
    start_and_read(0, 1, first, captured);
    wait_record(first - 1, 40);
    captured = edge_count + 1;
    write_twiddle(7, ~tables[0][7]);
    expect_error("twiddle write while settling", captured);
    wait_response(11, 3000);
    check_response(11, "twiddle in settle", first, 0, 0, DROPPED, PASS_CYCLES, 1);
    clear_errors("twiddle write while settling");

    $display("%t errors: twiddle write while correlating", $realtime);
    start_and_read(0, 0, first, captured);
    wait_record(first + 2, 40);
    captured = edge_count + 1;
    write_twiddle(200, ~tables[0][200]);
    expect_error("twiddle write while correlating", captured);
    wait_response(12, 3000);
    check_response(12, "twiddle in correlation", first, 0, 0, DROPPED, PASS_CYCLES, 1);
    clear_errors("twiddle write while correlating");

    $display("%t errors: CLEAR with a dropped twiddle write", $realtime);
    start_and_read(0, 0, first, captured);
    wait_record(first + 1, 40);
    cmd_valid = 1;
    cmd_op = CLEAR;
    captured = edge_count + 1;
    write_twiddle(11, ~tables[0][11]);
    cmd_valid = 0;
    expect_error("CLEAR with a twiddle drop", captured);
    repeat (6) tick();
    check(sts_error, "errors: CLEAR in the cycle of a twiddle drop cleared its flag");
    wait_response(13, 3000);
    check_response(13, "twiddle with CLEAR", first, 0, 0, DROPPED, PASS_CYCLES, 1);
    clear_errors("CLEAR with a twiddle drop");

    $display("%t errors: CLEAR with a short record", $realtime);
    wait_index(40);
    r = record_number;
    length_override = 70;
    pad_override = 1;
    clear_record = r + 2;
    clear_index = 0;
    wait_record(r + 2, 8);
    check(sts_error && error_rise > record_first[r + 2] && error_rise <= record_first[r + 2] + 4,
          "errors: CLEAR in the cycle of a short record cleared its flag");
    clear_errors("CLEAR with a short record");

    $display("%t errors: CLEAR with a long record", $realtime);
    wait_index(40);
    r = record_number;
    length_override = 130;
    pad_override = 1;
    clear_record = r + 1;
    clear_index = 128;
    wait_record(r + 2, 8);
    check(sts_error && error_rise > record_overrun[r + 1] && error_rise <= record_overrun[r + 1] + 4,
          "errors: CLEAR in the cycle of a long record cleared its flag");
    clear_errors("CLEAR with a long record");

    $display("%t errors: clean pass with the unchanged table", $realtime);
    isolated_pass("after errors", 1, 0, 0, 1, 1);
  endtask

  task automatic test_trims();
    logic [9:0] values [24];
    logic [239:0] expected;
    logic [239:0] committed = trim_value;
    longint captured;
    int first;

    $display("%t trims: all 24 written, COMMIT in the next cycle", $realtime);
    for (int t = 0; t < 24; t++) values[t] = 10'($urandom);
    values[3] = 10'h200;
    values[17] = 10'h1FF;
    for (int t = 0; t < 24; t++) begin
      command(WRITE_TRIM, trim_arg(t, values[t]));
      expected[10 * t +: 10] = values[t];
    end
    issue(COMMIT, 0, captured);
    check(!trim_update && trim_value == committed, "trims: trim_value moved before e + 1");
    tick();
    check(trim_update && strobe_edge == captured + 1 && trim_value == expected, "trims: commit not seen at e + 1");
    tick();
    check(!trim_update, "trims: trim_update high for more than one cycle");

    $display("%t trims: WRITE_TRIM after COMMIT", $realtime);
    command(COMMIT, 0);
    command(WRITE_TRIM, trim_arg(12, 10'h2AA));
    command(WRITE_TRIM, trim_arg(12, 10'h0F0));
    tick();
    check(trim_value == expected, "trims: a write after the COMMIT was committed");
    repeat (5) tick();
    issue(COMMIT, 0, captured);
    command(COMMIT, 0);
    expected[129:120] = 10'h0F0;
    check(trim_update && strobe_edge == captured + 1 && trim_value == expected, "trims: second write of a trim not committed");
    tick();
    check(trim_update, "trims: second of two COMMITs gave no strobe");
    tick();
    check(!trim_update && !sts_error, "trims: trim_update stuck or error raised");

    $display("%t trims: reset while averaging", $realtime);
    stream_on = 1;
    start_and_read(1, 1, first, captured);
    wait_record(first, 60);
    assert_reset(3);
    command(WRITE_TRIM, trim_arg(2, 10'h155));
    command(COMMIT, 0);
    command(START, start_arg(0, 0));
    command(READ, 0);
    reads_pending = 0;
    write_twiddle(0, ~tables[0][0]);
    write_twiddle(255, ~tables[0][255]);
    release_reset(9, 10'h321);
    repeat (800) tick();
    check(responses == 0 && !sts_busy, "trims: commands during reset or before it had an effect");

    $display("%t trims: pass after the reset", $realtime);
    isolated_pass("after reset", 0, 0, 0, 1, 1);

    $display("%t trims: reset while correlating, START in the first cycle after it", $realtime);
    start_and_read(0, 0, first, captured);
    wait_record(first + 2, 40);
    assert_reset(4);
    begin
      longint released = edge_count;
      int waited = 0;
      rst_n = 1;
      while (!trim_update && waited < 8) begin
        tick();
        waited++;
      end
      check(trim_update && trim_value == '0, "trims: no strobe after the second reset");
      check(in_record && record_index < 120, "trims: reset released too near a record start");
      first = record_number + 1;
      issue(START, start_arg(1, 0), captured);
      command(READ, 0);
      tick();
      check(busy_rise == captured + 1, "trims: START in the first cycle after reset not accepted");
    end
    wait_response(1, 4000);
    check_response(1, "START after reset", first, 1, 0, GOOD, PASS_CYCLES, 1);
    check(!sts_error, "trims: sts_error raised");
  endtask

  // Record starts off the 128-cycle grid
  // The slip flag is given 8 edges, because the specification sets no latency for it.
  task automatic test_slip();
    int first;
    int r;
    longint captured;

    stream_on = 1;
    repeat (100) tick();

    // Case 1: lost cycles in mid-pass, and the session's slip bit
    $display("%t slip: two lost cycles between records while a pass averages", $realtime);
    wait_index(40);
    first = record_number + 2;
    issue(START, start_arg(1, 1, 1), captured);
    command(READ, 0);
    wait_record(first, 20);
    gap_once = 2;
    wait_record(first + 1, 2);
    expect_error("slip in averaging", record_first[first + 1], 8);
    wait_response(0, 3000);
    check_response(0, "slip in averaging", 0, 1, 0, SLIP, ANY_CYCLES, 0);
    clear_errors("slip in averaging");

    $display("%t slip: a pass of the same session is marked without a new slip", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 0), captured);
    command(READ, 0);
    wait_response(1, 3000);
    check(!sts_error && error_rise < captured, "slip: sts_error raised without a new slip");
    check_response(1, "same session", first, 0, 0, SLIP, PASS_CYCLES, 1);

    $display("%t slip: a new session clears the slip bit", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 1), captured);
    command(READ, 0);
    wait_response(2, 3000);
    check_response(2, "new session", first, 0, 0, GOOD, PASS_CYCLES, 1);

    $display("%t slip: two lost cycles before the first record of a pass in the same session", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 0), captured);
    command(READ, 0);
    gap_once = 2;
    wait_record(first, 2);
    expect_error("slip before the first record", record_first[first], 8);
    wait_response(3, 3000);
    check_response(3, "slip before the first record", first, 0, 0, SLIP, PASS_CYCLES, 1);
    clear_errors("slip before the first record");

    $display("%t slip: the same gap before the first record of a new session", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 1), captured);
    command(READ, 0);
    gap_once = 2;
    wait_record(first, 2);
    expect_no_error("gap before a new session", 10);
    wait_response(4, 3000);
    check_response(4, "gap before a new session", first, 0, 0, GOOD, PASS_CYCLES, 1);

    $display("%t slip: one and two idle slots between records in a pass", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(2, 0, 0), captured);
    command(READ, 0);
    gap_once = 128;
    wait_record(first, 2);
    gap_once = 256;
    wait_record(first + 1, 2);
    gap_once = 128;
    wait_response(5, 6000);
    check(!sts_error && error_rise < captured, "slip: idle slots raised sts_error");
    check_response(5, "idle slots", first, 2, 0, GOOD, PASS_CYCLES, 1);

    $display("%t slip: a short record off the grid is also a slip", $realtime);
    wait_index(40);
    first = record_number + 2;
    issue(START, start_arg(0, 1, 1), captured);
    command(READ, 0);
    length_override = 100;
    wait_record(first, 2);
    expect_error("short record off the grid", record_first[first], 8);
    wait_response(6, 3000);
    check_response(6, "short and slip", 0, 0, 0, SHORT | SLIP, PASS_CYCLES, 0);
    clear_errors("short record off the grid");
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 1), captured);
    command(READ, 0);
    wait_response(7, 3000);
    check_response(7, "new session after the short record", first, 0, 0, GOOD, PASS_CYCLES, 1);

    $display("%t slip: a slip between passes marks the next pass of the session", $realtime);
    wait_index(40);
    r = record_number;
    gap_once = 2;
    wait_record(r + 1, 2);
    expect_error("slip while idle", record_first[r + 1], 8);
    check(!sts_busy, "slip: partition busy after a slip while idle");
    clear_errors("slip while idle");
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 0), captured);
    command(READ, 0);
    wait_response(8, 3000);
    check_response(8, "after an idle slip", first, 0, 0, SLIP, PASS_CYCLES, 1);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 1), captured);
    command(READ, 0);
    wait_response(9, 3000);
    check_response(9, "new session after an idle slip", first, 0, 0, GOOD, PASS_CYCLES, 1);
    check(!sts_error, "slip: sts_error left set");
  endtask

  // Case 2: a short record while a pass only correlates and the next one settles
  // The short record is padded to its slot, so that only SHORT can mark the passes.
  task automatic test_correlating();
    int first;
    int target;
    int index;
    longint captured;

    stream_on = 1;
    repeat (100) tick();

    for (int sweep = 0; sweep < 2; sweep++) begin
      index = responses;
      wait_index(40);
      first = record_number + 1;
      target = sweep == 0 ? first + 1 : first + PASS_RECORDS;
      $display("%t correlating: pass A averages record %0d, record %0d in its correlation is short", $realtime, first, target);
      issue(START, start_arg(0, 0, 1), captured);
      command(READ, 0);
      if (target == first + 1) begin
        wait_record(first, 10);
        length_override = 100;
        pad_override = 1;
      end

      // Start B once A has averaged; B settles through all of A's correlation
      wait_record(first + 1, 10);
      check(sts_done && done_rise == record_last[first] + 4 && !sts_error,
            $sformatf("correlating: A did not finish averaging cleanly (sts_done rose at edge %0d)", done_rise));
      issue(START, start_arg(0, PASS_RECORDS + 1), captured);
      if (target != first + 1) begin
        wait_record(target - 1, 10);
        length_override = 100;
        pad_override = 1;
      end

      wait_record(target + 1, 2);
      expect_error("short record in A's correlation", record_first[target + 1]);
      wait_response(index, 3000);
      check_response(index, "A, short record while correlating", 0, 0, 0, SHORT, ANY_CYCLES, 0);
      command(READ, 0);
      wait_response(index + 1, 4000);
      check_response(index + 1, "B, settling", 0, 0, 0, SHORT, PASS_CYCLES, 0);
      clear_errors("short record in A's correlation");
    end

    isolated_pass("after the short records", 0, 0, 0, 1, 1);
  endtask

  // Case 3: CANCEL while idle, settling, averaging, correlating and waiting for the result buffer
  task automatic cancel_check(string name, longint captured, bit error_before, int strobes_before);
    while (edge_count < captured + 8) tick();
    check(!sts_busy && sts_done, $sformatf("%s: sts_busy %b sts_done %b 8 cycles after CANCEL", name, sts_busy, sts_done));
    check(busy_fall < 0 || busy_fall <= captured + 8, $sformatf("%s: sts_busy fell at edge %0d, CANCEL at %0d", name, busy_fall, captured));
    check(sts_error == error_before, $sformatf("%s: CANCEL changed sts_error to %b", name, sts_error));
    check(strobes == strobes_before, $sformatf("%s: CANCEL pulsed trim_update", name));
  endtask

  task automatic cancel_pass(string name);
    longint captured;
    bit error_before = sts_error;
    int strobes_before = strobes;
    logic [239:0] trims_before = trim_value;
    issue(CANCEL, 16'($urandom), captured);
    reads_pending = 0;
    cancel_check(name, captured, error_before, strobes_before);
    check(trim_value == trims_before, $sformatf("%s: CANCEL moved trim_value", name));
  endtask

  task automatic test_cancel();
    int first;
    int r;
    int b_end;
    int waited;
    longint captured;
    logic [239:0] expected;

    stream_on = 1;
    repeat (100) tick();

    $display("%t cancel: while idle", $realtime);
    cancel_pass("idle");
    repeat (8) tick();
    check(busy_rise < 0 && !sts_error, "cancel: CANCEL while idle had an effect");

    $display("%t cancel: while averaging, with a READ waiting and an error flag set", $realtime);
    command(WRITE_TRIM, trim_arg(4, 10'h0AB));
    command(COMMIT, 0);
    command(WRITE_TRIM, trim_arg(7, 10'h155));
    refused(4'd9, 16'($urandom), captured);
    expect_error("opcode 9 before CANCEL", captured);
    expected = trim_value;
    wait_index(40);
    first = record_number + 2;
    issue(START, start_arg(2, 1, 1), captured);
    command(READ, 0);
    wait_record(first + 1, 60);
    check(sts_busy && !sts_done, "cancel: pass not averaging");
    cancel_pass("averaging");
    repeat (1200) tick();
    check(responses == 0 && !sts_busy, "cancel: the cancelled pass or its READ was answered");
    check(sts_error, "cancel: error flag lost after CANCEL");
    clear_errors("cancel while averaging");
    isolated_pass("after CANCEL while averaging", 0, 0, 0, 1, 1);
    check(!sts_error, "cancel: READ after an abandoned READ refused");
    issue(COMMIT, 0, captured);
    tick();
    expected[79:70] = 10'h155;
    check(trim_update && trim_value == expected && trim_value[49:40] == 10'h0AB,
          "cancel: shadow or active trims lost at CANCEL");

    $display("%t cancel: while settling, WRITE_TRIM and COMMIT in the next cycles", $realtime);
    wait_index(40);
    issue(START, start_arg(0, 2, 1), captured);
    command(READ, 0);
    wait_index(60);
    begin
      int strobes_before = strobes;
      check(sts_busy && !sts_done, "cancel: pass not settling");
      issue(CANCEL, 16'($urandom), captured);
      reads_pending = 0;
      command(WRITE_TRIM, trim_arg(2, 10'h2F0));
      command(COMMIT, 0);
      tick();
      check(trim_update && trim_value[29:20] == 10'h2F0, "cancel: COMMIT after CANCEL not seen");
      cancel_check("settling", captured, 0, strobes_before + 1);
      expect_no_error("COMMIT after CANCEL", 4);
    end
    repeat (1000) tick();
    check(responses == 1, "cancel: the cancelled pass was answered");

    $display("%t cancel: while correlating, with a READ waiting", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 1), captured);
    command(READ, 0);
    wait_record(first + 1, 20);
    check(sts_busy && sts_done, "cancel: pass not correlating");
    cancel_pass("correlating");
    repeat (800) tick();
    check(responses == 1 && !sts_error, "cancel: the cancelled pass was answered");

    $display("%t cancel: two passes done, one waiting for the result buffer", $realtime);
    wait_index(40);
    r = record_number;
    issue(START, start_arg(0, 0, 1), captured);
    wait_record(r + 2, 30);
    issue(START, start_arg(0, 0), captured);
    b_end = (r + 4 > r + 2 + PASS_RECORDS ? r + 4 : r + 2 + PASS_RECORDS) + PASS_RECORDS - 1;
    wait_record(b_end + 6, 30);
    check(sts_busy && responses == 1, "cancel: B not waiting for the result buffer");
    cancel_pass("waiting for the buffer");
    command(READ, 0);
    repeat (600) tick();
    check(responses == 1 && !sts_error, "cancel: READ after CANCEL answered from the abandoned buffer, or refused");

    $display("%t cancel: next pass starts as after reset", $realtime);
    wait_index(40);
    first = record_number + 1;
    issue(START, start_arg(0, 0, 1), captured);
    waited = 0;
    tick();
    while (!sts_done && waited < 400) begin
      tick();
      waited++;
    end
    check(done_rise == record_last[first] + 4,
          $sformatf("cancel: averaging ended at edge %0d, record %0d ends at %0d", done_rise, first, record_last[first]));
    wait_response(1, 3000);
    check_response(1, "READ before START after CANCEL", first, 0, 0, GOOD, PASS_CYCLES, 1);
    isolated_pass("after CANCEL", 1, 0, 0, 0, 1);
    check(!sts_error, "cancel: sts_error raised");
  endtask

  // Watchdog
  task automatic watchdog(int limit_us);
    #(real'(limit_us) * 1000.0);
    $display("%t ERROR watchdog: %s still running after %0d us", $realtime, test, limit_us);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    $display("%t test %s, clk period %.3f ns, %0d correlator lanes", $realtime, test, period_ns, LANES);

    fork
      watchdog(150);
      forever begin
        #(low_ns) clk = 1;
        #(high_ns) clk = 0;
      end
    join_none

    // Power-on reset
    repeat (8) tick();
    release_reset(test == "trims" ? 20 : -1, 10'h2C5);
    if (test == "trims") command(WRITE_TRIM, trim_arg(0, 1));
    load_table(0);
    check(!sts_error && !sts_busy, "twiddle load while idle raised sts_error or sts_busy");

    case (test)
      "results": test_results();
      "back_to_back": test_back_to_back();
      "errors": test_errors();
      "trims": test_trims();
      "slip": test_slip();
      "correlating": test_correlating();
      "cancel": test_cancel();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    $display("%t %s finished after %0d cycles with %0d errors", $realtime, test, edge_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
