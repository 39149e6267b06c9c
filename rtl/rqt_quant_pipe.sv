// One quantize, dequantize and squared-error pipe, one coefficient a cycle
module rqt_quant_pipe (
  input  logic        clk,
  input  logic [15:0] coef,
  input  logic [14:0] scale_a,
  input  logic [26:0] offset_b,
  input  logic [4:0]  qbits_c,
  input  logic [6:0]  gain_d,
  input  logic [2:0]  dq_right_e,
  input  logic [2:0]  dq_left_e,
  input  logic [3:0]  dq_half_e,
  output logic [15:0] mag_d,
  output logic        neg_d,
  output logic [30:0] square_h
);

  logic [15:0] abs_a;
  logic        neg_a;
  logic [23:0] low_b;
  logic [22:0] high_b;
  logic [15:0] abs_b;
  logic        neg_b;
  logic [31:0] sum_c;
  logic [15:0] abs_c;
  logic        neg_c;
  logic [15:0] abs_d;
  logic [21:0] product_e;
  logic [15:0] abs_e;
  logic        neg_e;
  logic [15:0] dq_f;
  logic [15:0] abs_f;
  logic [15:0] error_g;

  logic [16:0] level_full;
  logic [15:0] level_limit_c;
  logic [22:0] dq_rounded;
  logic [28:0] dq_shifted;
  logic [28:0] dq_full;
  logic [15:0] dq_limit_e;
  logic [31:0] square_full;

  // Level magnitude, clipped so that the signed level fits 16 bits
  assign level_full = 17'(sum_c >> qbits_c);
  assign level_limit_c = neg_c ? 16'd32768 : 16'd32767;

  // Dequantized magnitude, rounded as the signed value would be
  assign dq_rounded = (23'(product_e) + 23'(dq_half_e) - 23'(neg_e)) >> dq_right_e;
  assign dq_shifted = 29'(product_e) << dq_left_e;
  assign dq_full = (dq_right_e != 3'd0) ? 29'(dq_rounded) : dq_shifted;
  assign dq_limit_e = neg_e ? 16'd32768 : 16'd32767;

  assign square_full = 32'(error_g) * 32'(error_g);

  always_ff @(posedge clk) begin
    // Stage a, magnitude and sign
    abs_a <= coef[15] ? 16'(-coef) : coef;
    neg_a <= coef[15];

    // Stage b, scale in two partial products
    low_b <= 24'(abs_a) * 24'(scale_a[7:0]);
    high_b <= 23'(abs_a) * 23'(scale_a[14:8]);
    abs_b <= abs_a;
    neg_b <= neg_a;

    // Stage c, product and rounding offset
    sum_c <= 32'(low_b) + (32'(high_b) << 8) + 32'(offset_b);
    abs_c <= abs_b;
    neg_c <= neg_b;

    // Stage d, level
    mag_d <= (level_full > 17'(level_limit_c)) ? level_limit_c : level_full[15:0];
    neg_d <= neg_c;
    abs_d <= abs_c;

    // Stage e, inverse scale
    product_e <= 22'(mag_d) * 22'(gain_d);
    abs_e <= abs_d;
    neg_e <= neg_d;

    // Stage f, dequantized magnitude
    dq_f <= (dq_full > 29'(dq_limit_e)) ? dq_limit_e : dq_full[15:0];
    abs_f <= abs_e;

    // Stage g, error magnitude. The dequantized value has the sign of the
    // coefficient or is zero, so magnitudes give the same squared error.
    error_g <= (abs_f > dq_f) ? abs_f - dq_f : dq_f - abs_f;

    // Stage h, squared error
    square_h <= square_full[30:0];
  end

endmodule
