// Trim register file

module trim_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // write port
  input  logic            write_enable,
  input  logic [6:0]      write_index,
  input  logic [9:0]      write_value,

  // trim t of every DAC
  input  logic [4:0]      group_index,
  output logic [3:0][9:0] group_value
);

  logic [9:0] trim [96];
  logic [95:0] trim_clk;

  // Gate each trim on its own write, and run every gate during reset so that
  // the synchronous clear takes effect.
  for (genvar i = 0; i < 96; i++) begin : g_trim
    logic       load;
    logic [9:0] value;

    assign load = ~rst_n | (write_enable & (write_index == 7'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (trim_clk[i])
    );

    always_ff @(posedge trim_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_value;
      end
    end

    assign trim[i] = value;
  end

  // Read trim t of every DAC
  for (genvar dac = 0; dac < 4; dac++) begin : g_group
    assign group_value[dac] = trim[24 * dac + int'(group_index)];
  end

endmodule
