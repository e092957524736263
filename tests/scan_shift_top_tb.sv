// Scan shift bench of zcal_top

`timescale 1ns/1ps

module scan_shift_top_tb;

  // Both clocks shift at 10 ns. They run in phase, so that one checker can serve the pclk chain too.
  logic clk = 1'b1;
  logic pclk;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic [2:0] tone_select;
  logic tone_enable;
  logic [239:0] trim0_value;
  logic [239:0] trim1_value;
  logic [239:0] trim2_value;
  logic [239:0] trim3_value;
  logic trim0_update;
  logic trim1_update;
  logic trim2_update;
  logic trim3_update;

  always #5 clk = ~clk;
  assign pclk = clk;

  zcal_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'h0),
    .apb_wdata    (32'h0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .irq          (irq),
    .tone_select  (tone_select),
    .tone_enable  (tone_enable),
    .obs0_data    (64'h0),
    .obs0_valid   (1'b0),
    .obs0_start   (1'b0),
    .obs1_data    (64'h0),
    .obs1_valid   (1'b0),
    .obs1_start   (1'b0),
    .obs2_data    (64'h0),
    .obs2_valid   (1'b0),
    .obs2_start   (1'b0),
    .obs3_data    (64'h0),
    .obs3_valid   (1'b0),
    .obs3_start   (1'b0),
    .trim0_value  (trim0_value),
    .trim0_update (trim0_update),
    .trim1_value  (trim1_value),
    .trim1_update (trim1_update),
    .trim2_value  (trim2_value),
    .trim2_update (trim2_update),
    .trim3_value  (trim3_value),
    .trim3_update (trim3_update),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(.CHAINS(19)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
