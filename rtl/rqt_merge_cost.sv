// TU cost sat48((D << (2L - 1)) + lambda * R) in three stages
module rqt_merge_cost (
  input  logic        clk,
  input  logic [63:0] entry,
  input  logic [1:0]  size,
  input  logic [23:0] lambda,
  output logic [47:0] cost
);

  logic [48:0] shifted_1;
  logic [31:0] low_1;
  logic [31:0] middle_1;
  logic [31:0] high_1;
  logic [48:0] shifted_2;
  logic [47:0] product_2;
  logic [49:0] total;
  logic [39:0] distortion;
  logic [23:0] rate;

  assign distortion = entry[39:0];
  assign rate = entry[63:40];
  assign total = 50'(shifted_2) + 50'(product_2);

  always_ff @(posedge clk) begin
    // Stage 1, shift and partial products
    shifted_1 <= 49'(distortion) << (4'd3 + 4'({size, 1'b0}));
    low_1 <= 32'(lambda) * 32'(rate[7:0]);
    middle_1 <= 32'(lambda) * 32'(rate[15:8]);
    high_1 <= 32'(lambda) * 32'(rate[23:16]);

    // Stage 2, product
    shifted_2 <= shifted_1;
    product_2 <= 48'(low_1) + (48'(middle_1) << 8) + (48'(high_1) << 16);

    // Stage 3, saturating sum
    cost <= (total[49:48] != 2'd0) ? {48{1'b1}} : total[47:0];
  end

endmodule
