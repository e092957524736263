// Twiddle rotation by W[2]

module twiddle_rotate (
  input  logic        clk,
  input  logic [31:0] twiddle,
  input  logic [31:0] step,
  output logic [31:0] rotated
);

  logic signed [31:0] ac;
  logic signed [31:0] bd;
  logic signed [31:0] ad;
  logic signed [31:0] bc;
  logic signed [32:0] real_q;
  logic signed [32:0] imag_q;
  logic signed [32:0] real_rounded;
  logic signed [32:0] imag_rounded;

  // Multiply the parts of both factors
  signed_multiply #(.WIDTH(16)) u_ac (
    .clk          (clk),
    .multiplicand (twiddle[15:0]),
    .multiplier   (step[15:0]),
    .product      (ac)
  );

  signed_multiply #(.WIDTH(16)) u_bd (
    .clk          (clk),
    .multiplicand (twiddle[31:16]),
    .multiplier   (step[31:16]),
    .product      (bd)
  );

  signed_multiply #(.WIDTH(16)) u_ad (
    .clk          (clk),
    .multiplicand (twiddle[15:0]),
    .multiplier   (step[31:16]),
    .product      (ad)
  );

  signed_multiply #(.WIDTH(16)) u_bc (
    .clk          (clk),
    .multiplicand (twiddle[31:16]),
    .multiplier   (step[15:0]),
    .product      (bc)
  );

  // Form the exact complex product
  always_ff @(posedge clk) begin
    real_q <= 33'(ac) - 33'(bd);
    imag_q <= 33'(ad) + 33'(bc);
  end

  // Round to Q1.15 and saturate
  assign real_rounded = (real_q + 33'sd16384) >>> 15;
  assign imag_rounded = (imag_q + 33'sd16384) >>> 15;

  always_ff @(posedge clk) begin
    rotated[15:0] <= saturate_16(real_rounded);
    rotated[31:16] <= saturate_16(imag_rounded);
  end

  function automatic logic [15:0] saturate_16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'h7FFF;
    end else if (value < -33'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
