// Folding lane of one bank

module fold_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] sample,
  input  logic        fold_enable,
  input  logic        fold_first,
  input  logic        fold_half,
  input  logic [6:0]  fold_address,
  input  logic [63:0] read_data,
  output logic [63:0] read_data_q,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic        enable_1;
  logic        first_1;
  logic        half_1;
  logic [6:0]  address_1;
  logic [15:0] sample_1;
  logic        enable_2;
  logic        first_2;
  logic        half_2;
  logic [6:0]  address_2;
  logic [15:0] sample_2;
  logic [31:0] stored;
  logic [31:0] base;
  logic [31:0] sum_q;
  logic        mask_low_q;
  logic        mask_high_q;

  // Track the write request
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_1 <= 1'b0;
      enable_2 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable_1 <= fold_enable;
      enable_2 <= enable_1;
      write_enable <= enable_2;
    end
  end

  // Hold the sample while the bank reads
  always_ff @(posedge clk) begin
    first_1 <= fold_first;
    half_1 <= fold_half;
    address_1 <= fold_address;
    sample_1 <= sample;
    first_2 <= first_1;
    half_2 <= half_1;
    address_2 <= address_1;
    sample_2 <= sample_1;
  end

  // Register the read data
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // Add the sample to the active half
  assign stored = half_2 ? read_data_q[63:32] : read_data_q[31:0];
  assign base = first_2 ? 32'd0 : stored;

  always_ff @(posedge clk) begin
    sum_q <= base + {{16{sample_2[15]}}, sample_2};
    write_address <= address_2;
    mask_low_q <= ~half_2;
    mask_high_q <= half_2;
  end

  // Write both halves and let the mask keep the finished one
  assign write_data = {sum_q, sum_q};
  assign write_mask = {{32{mask_high_q}}, {32{mask_low_q}}};

endmodule
