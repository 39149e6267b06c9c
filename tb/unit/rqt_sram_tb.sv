// Unit bench of the SRAM wrappers and the clock gate model
`timescale 1ns/1ps
module rqt_sram_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b0;
  logic        scan_en = 1'b0;
  logic        ce_next = 1'b0;
  logic        we_next = 1'b0;
  logic [7:0]  addr_next = '0;
  logic [63:0] wdata_next = '0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata_256;
  logic [63:0] rdata_128;
  logic [63:0] captured_256;
  logic [63:0] captured_128;
  int          errors = 0;
  int          gated_edges = 0;

  always #0.5 clk = ~clk;

  // Macro inputs straight from flip-flops, as in the units
  always_ff @(posedge clk) begin
    ce <= ce_next;
    we <= we_next;
    addr <= addr_next;
    wdata <= wdata_next;
    captured_256 <= rdata_256;
    captured_128 <= rdata_128;
  end

  rqt_sram_256x64 u_ram_256 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_256)
  );

  rqt_sram_128x64 u_ram_128 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr[6:0]),
    .wdata   (wdata),
    .rdata   (rdata_128)
  );

  int gated_edges_128 = 0;

  always @(posedge u_ram_256.macro_clk)
    gated_edges++;

  always @(posedge u_ram_128.macro_clk)
    gated_edges_128++;

  // Stimulus changes on the falling edge
  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
    ce_next = 1'b1;
    we_next = write;
    addr_next = address;
    wdata_next = data;
    @(negedge clk);
    ce_next = 1'b0;
    we_next = 1'b0;
  endtask

  task automatic check_word(input string what, input logic [63:0] value, input logic [63:0] expected);
    if (value !== expected) begin
      $display("BENCH FAIL %s reads %h, expected %h", what, value, expected);
      errors++;
    end
  endtask

  task automatic expect_edges(input int expected, input string what);
    if (gated_edges != expected) begin
      $display("BENCH FAIL %s: %0d macro clock edges, expected %0d", what, gated_edges, expected);
      errors++;
    end
    gated_edges = 0;
  endtask

  initial begin
    // The kit's 256x64 model ORs a write into the old word, so its array
    // starts at zero here and each of its words is written once only.
    for (int i = 0; i < 256; i++)
      u_ram_256.u_macro.mem[i] = '0;

    repeat (3) @(negedge clk);
    gated_edges = 0;
    repeat (3) @(negedge clk);
    expect_edges(0, "idle after start");

    // Writes, the 128x64 one twice to one word
    access(1'b1, 8'd5, 64'hF0F0_0000_1234_5678);
    access(1'b1, 8'd5, 64'h0F0F_0000_8765_4321);
    access(1'b1, 8'd6, 64'hDEAD_BEEF_0000_0001);

    // Read data two edges after the request
    access(1'b0, 8'd6, 64'h0);
    @(negedge clk);
    @(negedge clk);
    check_word("256x64 word 6", captured_256, 64'hDEAD_BEEF_0000_0001);
    check_word("128x64 word 6", captured_128, 64'hDEAD_BEEF_0000_0001);
    access(1'b0, 8'd5, 64'h0);
    @(negedge clk);
    @(negedge clk);
    check_word("128x64 word 5", captured_128, 64'h0F0F_0000_8765_4321);
    expect_edges(5, "five accesses");

    // Gated macros hold their output
    repeat (5) @(negedge clk);
    expect_edges(0, "idle");
    check_word("held 128x64 output", rdata_128, 64'h0F0F_0000_8765_4321);

    // Test enable opens the gate
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    expect_edges(4, "scan_en high");

    // No macro clock while the reset is high, whatever ce holds, and the first access after it
    // is served. A write to word 6 in the reset would show in either model's read of it.
    gated_edges_128 = 0;
    rst = 1'b1;
    @(negedge clk);
    access(1'b1, 8'd6, 64'h0000_0000_FFFF_0000);
    access(1'b0, 8'd6, 64'h0);
    ce_next = 1'b1;
    repeat (4) @(negedge clk);
    ce_next = 1'b0;
    @(negedge clk);
    expect_edges(0, "reset high with ce high");
    if (gated_edges_128 != 0) begin
      $display("BENCH FAIL reset high with ce high: %0d clock edges at the 128x64 macro, expected 0", gated_edges_128);
      errors++;
    end
    rst = 1'b0;
    access(1'b0, 8'd6, 64'h0);
    @(negedge clk);
    @(negedge clk);
    check_word("256x64 word 6 after the reset", captured_256, 64'hDEAD_BEEF_0000_0001);
    check_word("128x64 word 6 after the reset", captured_128, 64'hDEAD_BEEF_0000_0001);
    expect_edges(1, "first access after the reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
