module rqt_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;
  logic clock_enable;

  // No clock edge reaches the macro while the core reset is asserted, so that it draws no
  // read current and no store is written at an address that the reset left unknown
  assign clock_enable = ce & ~rst;

  rqt_icg u_icg (
    .clk     (clk),
    .en      (clock_enable),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
