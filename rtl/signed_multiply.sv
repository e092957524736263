// Pipelined signed multiplier

module signed_multiply #(
  parameter int WIDTH = 18
) (
  input  logic              clk,
  input  logic [WIDTH-1:0]  multiplicand,
  input  logic [15:0]       multiplier,
  output logic [WIDTH+15:0] product
);

  localparam int NIBBLE_WIDTH = WIDTH + 5;
  localparam int BYTE_WIDTH = WIDTH + 9;

  logic signed [WIDTH-1:0]        a;
  logic signed [NIBBLE_WIDTH-1:0] nibble_q [4];
  logic signed [BYTE_WIDTH-1:0]   low_q;
  logic signed [BYTE_WIDTH-1:0]   high_q;

  assign a = multiplicand;

  // Multiply by each nibble, the top one signed
  always_ff @(posedge clk) begin
    nibble_q[0] <= NIBBLE_WIDTH'(a) * $signed({1'b0, multiplier[3:0]});
    nibble_q[1] <= NIBBLE_WIDTH'(a) * $signed({1'b0, multiplier[7:4]});
    nibble_q[2] <= NIBBLE_WIDTH'(a) * $signed({1'b0, multiplier[11:8]});
    nibble_q[3] <= NIBBLE_WIDTH'(a) * NIBBLE_WIDTH'($signed(multiplier[15:12]));
  end

  // Combine the nibbles of each byte
  always_ff @(posedge clk) begin
    low_q <= $signed({nibble_q[1], 4'd0}) + BYTE_WIDTH'(nibble_q[0]);
    high_q <= $signed({nibble_q[3], 4'd0}) + BYTE_WIDTH'(nibble_q[2]);
  end

  // Combine the bytes
  always_ff @(posedge clk) begin
    product <= (WIDTH+16)'({high_q, 8'd0}) + (WIDTH+16)'(low_q);
  end

endmodule
