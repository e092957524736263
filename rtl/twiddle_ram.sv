// Twiddle table

module twiddle_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        twd_wr,
  input  logic [7:0]  twd_addr,
  input  logic [63:0] twd_data,
  input  logic        busy,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        write_dropped,
  output logic        step_load,
  output logic [31:0] step_data
);

  logic        write_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        write_accepted;
  logic        chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= twd_wr;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= twd_addr;
    write_data_q <= twd_data;
  end

  // Drop writes while a pass is in flight
  assign write_accepted = write_q & ~busy;
  assign write_dropped = write_q & busy;

  // Offer word 1 for the lane rotation step W[2]
  assign step_load = write_accepted & (write_address_q == 8'd1);
  assign step_data = write_data_q[31:0];

  // Drive the macro from registers
  // Reads only come from a correlator pass, which keeps busy high, so a write never meets a read.
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= write_accepted | read_enable;
      write_enable_q <= write_accepted;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_accepted ? write_address_q : read_address;
    data_q <= write_data_q;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
