// Constants and coefficient table of the transform core
package rqt_xform_pkg;

  // First job cycle of a slot, counted from the cycle after slot_go
  localparam int JOB_START = 39;

  // First read of each pass, placed so that its first block is in the bank at JOB_START
  localparam int READ_START_32 = JOB_START - 38;
  localparam int READ_START_16 = JOB_START - 36;
  localparam int READ_START_8 = JOB_START - 12;
  localparam int READ_START_4 = JOB_START - 13;

  // HEVC core transform, T32[k][n]
  localparam logic [263:0] COSINE = {
    8'd0, 8'd4, 8'd9, 8'd13, 8'd18, 8'd22, 8'd25, 8'd31, 8'd36, 8'd38, 8'd43, 8'd46, 8'd50,
    8'd54, 8'd57, 8'd61, 8'd64, 8'd67, 8'd70, 8'd73, 8'd75, 8'd78, 8'd80, 8'd82, 8'd83,
    8'd85, 8'd87, 8'd88, 8'd89, 8'd90, 8'd90, 8'd90, 8'd64};

  function automatic logic signed [7:0] coefficient(input int k, input int n);
    int j;
    if (k == 0)
      return 8'sd64;
    j = (k * (2 * n + 1)) % 128;
    if (j <= 32)
      return COSINE[8 * j +: 8];
    if (j <= 64)
      return -COSINE[8 * (64 - j) +: 8];
    if (j <= 96)
      return -COSINE[8 * (j - 64) +: 8];
    return COSINE[8 * (128 - j) +: 8];
  endfunction

  // Eight coefficients of row k starting at column n0, packed with column n0 in the low byte
  function automatic logic [63:0] coefficient_row(input int k, input int n0);
    logic [63:0] row;
    for (int p = 0; p < 8; p++)
      row[8 * p +: 8] = coefficient(k, n0 + p);
    return row;
  endfunction

  // Rows of the table, row k in bits 64k+63:64k
  function automatic logic [2047:0] coefficient_table(input int n0);
    logic [2047:0] table_rows;
    for (int k = 0; k < 32; k++)
      table_rows[64 * k +: 64] = coefficient_row(k, n0);
    return table_rows;
  endfunction

  localparam logic [2047:0] T32_LOW = coefficient_table(0);
  localparam logic [2047:0] T32_HIGH = coefficient_table(8);

endpackage
