// Correlator lane multiplier

module lane_multiply (
  input  logic        clk,
  input  logic [17:0] sample,
  input  logic [31:0] twiddle,
  output logic [33:0] product_real,
  output logic [33:0] product_imag,
  output logic [17:0] sample_out
);

  logic [17:0] sample_q [2];

  // Multiply by the real and imaginary parts
  signed_multiply #(.WIDTH(18)) u_real (
    .clk          (clk),
    .multiplicand (sample),
    .multiplier   (twiddle[15:0]),
    .product      (product_real)
  );

  signed_multiply #(.WIDTH(18)) u_imag (
    .clk          (clk),
    .multiplicand (sample),
    .multiplier   (twiddle[31:16]),
    .product      (product_imag)
  );

  // Delay the sample for the DC sum
  always_ff @(posedge clk) begin
    sample_q[0] <= sample;
    sample_q[1] <= sample_q[0];
    sample_out <= sample_q[1];
  end

endmodule
