// Signed multiplier of the solve

module multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // operands of the multiply-accumulate and of the solver, never together
  input  logic               cmac_issue,
  input  logic [17:0]        cmac_a,
  input  logic [18:0]        cmac_b,
  input  logic               solver_issue,
  input  logic [17:0]        solver_a,
  input  logic [18:0]        solver_b,

  // product, three cycles after the issue
  output logic signed [36:0] product
);

  logic [1:0]         history;
  logic               gated_clk;
  logic signed [17:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [25:0] partial_low;
  logic signed [25:0] partial_middle;
  logic signed [24:0] partial_high;

  // Run the clock for the three stages of each product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[0], cmac_issue | solver_issue};
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (cmac_issue | solver_issue | history[0] | history[1]),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Take the operands of the unit that issues
  always_ff @(posedge gated_clk) begin
    if (solver_issue) begin
      operand_a <= solver_a;
      operand_b <= solver_b;
    end else begin
      operand_a <= cmac_a;
      operand_b <= cmac_b;
    end
  end

  // Multiply by three 6-bit slices of operand a, then join them
  always_ff @(posedge gated_clk) begin
    partial_low <= $signed({1'b0, operand_a[5:0]}) * operand_b;
    partial_middle <= $signed({1'b0, operand_a[11:6]}) * operand_b;
    partial_high <= $signed(operand_a[17:12]) * operand_b;
  end

  always_ff @(posedge gated_clk) begin
    product <= ($signed(37'(partial_high)) <<< 12) + ($signed(37'(partial_middle)) <<< 6) + 37'(partial_low);
  end

endmodule
