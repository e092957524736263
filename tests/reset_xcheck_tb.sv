// Four-state reset check of zcal_top

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic [2:0] tone_select;
  logic tone_enable;
  logic [63:0] obs_data [4];
  logic [3:0] obs_valid = '0;
  logic [3:0] obs_start = '0;
  logic [239:0] trim_value [4];
  logic [3:0] trim_update;
  logic [18:0] scan_out;

  always #0.4545 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    for (int dac = 0; dac < 4; dac++) begin
      obs_data[dac] = '0;
    end
  end

  zcal_top dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .apb_sel (apb_sel), .apb_enable (apb_enable), .apb_write (apb_write),
    .apb_addr (apb_addr), .apb_wdata (apb_wdata), .apb_rdata (apb_rdata),
    .apb_ready (apb_ready), .apb_slverr (apb_slverr), .irq (irq),
    .tone_select (tone_select), .tone_enable (tone_enable),
    .obs0_data (obs_data[0]), .obs0_valid (obs_valid[0]), .obs0_start (obs_start[0]),
    .obs1_data (obs_data[1]), .obs1_valid (obs_valid[1]), .obs1_start (obs_start[1]),
    .obs2_data (obs_data[2]), .obs2_valid (obs_valid[2]), .obs2_start (obs_start[2]),
    .obs3_data (obs_data[3]), .obs3_valid (obs_valid[3]), .obs3_start (obs_start[3]),
    .trim0_value (trim_value[0]), .trim0_update (trim_update[0]),
    .trim1_value (trim_value[1]), .trim1_update (trim_update[1]),
    .trim2_value (trim_value[2]), .trim2_update (trim_update[2]),
    .trim3_value (trim_value[3]), .trim3_update (trim_update[3]),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (19'd0), .scan_out (scan_out)
  );

  // Count unknown bits of every control output
  function automatic int unknown_bits(input logic [1023:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) count++;
    end
    return count;
  endfunction

  task automatic check_outputs(input string when);
    int errors = 0;
    errors += unknown_bits(apb_ready, 1);
    errors += unknown_bits(apb_slverr, 1);
    errors += unknown_bits(irq, 1);
    errors += unknown_bits(tone_select, 3);
    errors += unknown_bits(tone_enable, 1);
    errors += unknown_bits(trim_update, 4);
    errors += unknown_bits(scan_out, 19);
    for (int dac = 0; dac < 4; dac++) begin
      errors += unknown_bits(trim_value[dac], 240);
    end
    if (errors != 0) begin
      $display("xcheck: FAIL %0d unknown output bits %s (ready %b slverr %b irq %b tone %b/%b update %b)",
               errors, when, apb_ready, apb_slverr, irq, tone_select, tone_enable, trim_update);
      $display("1 passed, 1 failed");
      $finish;
    end
    $display("xcheck: no unknown control output %s", when);
  endtask

  initial begin
    $display("xcheck: both resets asserted from time 0");
    repeat (8) @(posedge pclk);

    // Release both resets and let the synchronizers settle
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    check_outputs("after both resets");

    // Core reset alone, held for a while
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    check_outputs("after a core reset alone");

    // APB reset alone
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    check_outputs("after an APB reset alone");

    $display("2 passed, 0 failed");
    $finish;
  end

endmodule
