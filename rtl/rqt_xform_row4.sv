// 4-point row transform of a residual word, with constant coefficients
module rqt_xform_row4 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [35:0]      word,
  output logic [3:0][15:0] row
);

  logic              row_clk;
  logic signed [9:0] even0;
  logic signed [9:0] even1;
  logic signed [9:0] odd0;
  logic signed [9:0] odd1;
  logic signed [8:0] x0;
  logic signed [8:0] x1;
  logic signed [8:0] x2;
  logic signed [8:0] x3;
  logic signed [17:0] sum1;
  logic signed [17:0] sum3;

  rqt_icg u_icg (
    .clk     (clk),
    .en      (enable),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  assign x0 = word[8:0];
  assign x1 = word[17:9];
  assign x2 = word[26:18];
  assign x3 = word[35:27];

  // Butterfly
  always_ff @(posedge row_clk) begin
    even0 <= 10'(x0 + x3);
    even1 <= 10'(x1 + x2);
    odd0 <= 10'(x0 - x3);
    odd1 <= 10'(x1 - x2);
  end

  // 83 and 36 as shifts and adds; the 64 terms need no rounding after the shift by one
  assign sum1 = 18'((18'(odd0) <<< 6) + (18'(odd0) <<< 4) + (18'(odd0) <<< 1) + 18'(odd0)
              + (18'(odd1) <<< 5) + (18'(odd1) <<< 2) + 18'sd1);
  assign sum3 = 18'((18'(odd0) <<< 5) + (18'(odd0) <<< 2)
              - (18'(odd1) <<< 6) - (18'(odd1) <<< 4) - (18'(odd1) <<< 1) - 18'(odd1) + 18'sd1);

  always_ff @(posedge row_clk) begin
    row[0] <= 16'((16'(even0) + 16'(even1)) <<< 5);
    row[1] <= 16'(sum1 >>> 1);
    row[2] <= 16'((16'(even0) - 16'(even1)) <<< 5);
    row[3] <= 16'(sum3 >>> 1);
  end

endmodule
