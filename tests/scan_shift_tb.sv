// Scan shift bench of zcal_dac

`timescale 1ns/1ps

// Pattern source and checker for a set of chains
module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA = 256;
  localparam int MOST = 8192;

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][MOST];

  initial scan_in = '0;

  initial begin
    int cycles;
    int failed;
    int found;
    bit value;
    bit expected;
    logic [31:0] lfsr [CHAINS];

    // Read the chain lengths from the stitching reports
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), found)) begin
        $display("shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = found;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > MOST) begin
      $display("shift: FAIL chains longer than %0d flops", MOST - EXTRA);
      $finish;
    end
    $display("shift: %0d chains, %0d cycles, the longest chain %0d flops", CHAINS, cycles, longest);

    // Shift a pseudo-random pattern into every chain. Sample scan_out and drive scan_in at the falling
    // edge, so sample k follows k rising edges and bit k enters at edge k + 1. Every flop inverts.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= length[chain]) begin
          expected = pattern[chain][k - length[chain]] ^ bit'(length[chain] % 2);
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("shift: chain %0d cycle %0d scan_out %b, expected %b", chain, k, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        value = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h8020_0003 : 32'h0);
        pattern[chain][k] = value;
        scan_in[chain] = value;
      end
      if (k % 500 == 0) $display("shift: cycle %0d", k);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || unknown[chain] || checked[chain] < EXTRA) begin
        $display("shift: FAIL chain %0d, %0d of %0d bits wrong, %0d unknown", chain, errors[chain],
                 checked[chain], unknown[chain]);
        failed++;
      end else begin
        $display("shift: PASS chain %0d, %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule

module scan_shift_tb;

  logic clk = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [39:0] rsp_data;
  logic [239:0] trim_value;
  logic rsp_valid;
  logic sts_busy;
  logic sts_done;
  logic sts_error;
  logic trim_update;

  always #5 clk = ~clk;

  zcal_dac dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .obs_data    (64'h0),
    .obs_valid   (1'b0),
    .obs_start   (1'b0),
    .trim_value  (trim_value),
    .trim_update (trim_update),
    .twd_wr      (1'b0),
    .twd_addr    (8'h0),
    .twd_data    (64'h0),
    .cmd_valid   (1'b0),
    .cmd_op      (4'h0),
    .cmd_arg     (16'h0),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .sts_busy    (sts_busy),
    .sts_done    (sts_done),
    .sts_error   (sts_error),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
