// South-strip bus pipeline

module bus_pipe #(
  parameter int CMD_STAGES = 2,
  parameter int TWD_STAGES = 1,
  parameter int RSP_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // top side
  input  logic        top_cmd_valid,
  input  logic [3:0]  top_cmd_op,
  input  logic [15:0] top_cmd_arg,
  input  logic        top_twd_wr,
  input  logic [7:0]  top_twd_addr,
  input  logic [63:0] top_twd_data,
  output logic        top_rsp_valid,
  output logic [39:0] top_rsp_data,
  output logic        top_sts_busy,
  output logic        top_sts_done,
  output logic        top_sts_error,

  // partition side
  output logic        dac_cmd_valid,
  output logic [3:0]  dac_cmd_op,
  output logic [15:0] dac_cmd_arg,
  output logic        dac_twd_wr,
  output logic [7:0]  dac_twd_addr,
  output logic [63:0] dac_twd_data,
  input  logic        dac_rsp_valid,
  input  logic [39:0] dac_rsp_data,
  input  logic        dac_sts_busy,
  input  logic        dac_sts_done,
  input  logic        dac_sts_error
);

  logic        cmd_valid [CMD_STAGES];
  logic [3:0]  cmd_op [CMD_STAGES];
  logic [15:0] cmd_arg [CMD_STAGES];
  logic        twd_wr [TWD_STAGES];
  logic [7:0]  twd_addr [TWD_STAGES];
  logic [63:0] twd_data [TWD_STAGES];
  logic        rsp_valid [RSP_STAGES];
  logic [39:0] rsp_data [RSP_STAGES];
  logic        sts_busy [RSP_STAGES];
  logic        sts_done [RSP_STAGES];
  logic        sts_error [RSP_STAGES];

  // Command bus toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CMD_STAGES; i++) begin
        cmd_valid[i] <= 1'b0;
      end
    end else begin
      cmd_valid[0] <= top_cmd_valid;
      for (int i = 1; i < CMD_STAGES; i++) begin
        cmd_valid[i] <= cmd_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_op[0] <= top_cmd_op;
    cmd_arg[0] <= top_cmd_arg;
    for (int i = 1; i < CMD_STAGES; i++) begin
      cmd_op[i] <= cmd_op[i-1];
      cmd_arg[i] <= cmd_arg[i-1];
    end
  end

  // Twiddle bus toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TWD_STAGES; i++) begin
        twd_wr[i] <= 1'b0;
      end
    end else begin
      twd_wr[0] <= top_twd_wr;
      for (int i = 1; i < TWD_STAGES; i++) begin
        twd_wr[i] <= twd_wr[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    twd_addr[0] <= top_twd_addr;
    twd_data[0] <= top_twd_data;
    for (int i = 1; i < TWD_STAGES; i++) begin
      twd_addr[i] <= twd_addr[i-1];
      twd_data[i] <= twd_data[i-1];
    end
  end

  // Result and status toward the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RSP_STAGES; i++) begin
        rsp_valid[i] <= 1'b0;
        sts_busy[i] <= 1'b0;
        sts_done[i] <= 1'b1;
        sts_error[i] <= 1'b0;
      end
    end else begin
      rsp_valid[0] <= dac_rsp_valid;
      sts_busy[0] <= dac_sts_busy;
      sts_done[0] <= dac_sts_done;
      sts_error[0] <= dac_sts_error;
      for (int i = 1; i < RSP_STAGES; i++) begin
        rsp_valid[i] <= rsp_valid[i-1];
        sts_busy[i] <= sts_busy[i-1];
        sts_done[i] <= sts_done[i-1];
        sts_error[i] <= sts_error[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_data[0] <= dac_rsp_data;
    for (int i = 1; i < RSP_STAGES; i++) begin
      rsp_data[i] <= rsp_data[i-1];
    end
  end

  assign dac_cmd_valid = cmd_valid[CMD_STAGES-1];
  assign dac_cmd_op = cmd_op[CMD_STAGES-1];
  assign dac_cmd_arg = cmd_arg[CMD_STAGES-1];
  assign dac_twd_wr = twd_wr[TWD_STAGES-1];
  assign dac_twd_addr = twd_addr[TWD_STAGES-1];
  assign dac_twd_data = twd_data[TWD_STAGES-1];
  assign top_rsp_valid = rsp_valid[RSP_STAGES-1];
  assign top_rsp_data = rsp_data[RSP_STAGES-1];
  assign top_sts_busy = sts_busy[RSP_STAGES-1];
  assign top_sts_done = sts_done[RSP_STAGES-1];
  assign top_sts_error = sts_error[RSP_STAGES-1];

endmodule
