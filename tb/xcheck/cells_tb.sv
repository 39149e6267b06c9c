`timescale 1ns/1ps
// Unknown values through the netlist models of the four-state check: clock gate, scan flip-flop, kit cells

module rqt_xcheck_cells_tb;

  // The clock starts unknown and falls at time 0, as a clock tree's output does
  logic clk;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic data = 1'b0;
  logic scan_data = 1'b0;
  logic other = 1'b0;

  wire gated;
  wire gated_qn;
  wire free_qn;
  wire nand_y;
  wire ao_y;
  wire inv_y;

  int errors = 0;
  int gated_edges = 0;
  logic gated_high;

  // A clock that is low from before time 0, as the bench's own clock is, behind one gate
  logic early_clk = 1'b0;
  logic early_data = 1'b1;
  wire early_gated;
  wire early_qn;
  wire early_gated_qn;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated), .ENA(enable), .SE(test_enable), .CLK(clk));
  ICGx1_ASAP7_75t_R u_early_gate (.GCLK(early_gated), .ENA(1'b1), .SE(1'b0), .CLK(early_clk));
  SDFHx1_ASAP7_75t_R u_early (.QN(early_qn), .D(early_data), .SE(1'b0), .SI(1'b0), .CLK(early_clk));
  SDFHx1_ASAP7_75t_R u_early_gated (.QN(early_gated_qn), .D(early_data), .SE(1'b0), .SI(1'b0), .CLK(early_gated));
  SDFHx1_ASAP7_75t_R u_gated (.QN(gated_qn), .D(data), .SE(1'b0), .SI(scan_data), .CLK(gated));
  SDFHx4_ASAP7_75t_R u_free (.QN(free_qn), .D(data), .SE(test_enable), .SI(scan_data), .CLK(clk));
  NAND2x1_ASAP7_75t_R u_nand (.Y(nand_y), .A(data), .B(other));
  AO21x1_ASAP7_75t_R u_ao (.Y(ao_y), .A1(data), .A2(other), .B(scan_data));
  INVx1_ASAP7_75t_R u_inv (.Y(inv_y), .A(data));

  always @(posedge gated) gated_edges++;

  task automatic check(input string what, input logic value, input logic wanted);
    if (value !== wanted) begin
      $display("CELLS FAIL %s is %b, expected %b", what, value, wanted);
      errors++;
    end
  endtask

  // One clk cycle, with the gate's output sampled while clk is high
  task automatic cycle();
    #0.5 clk = 1'b1;
    #0.25 gated_high = gated;
    #0.25 clk = 1'b0;
    #0.5;
  endtask

  // Its first edge is a clean one, as in the RTL
  initial begin
    #0.5 early_clk = 1'b1;
    #0.25 check("flip-flop at the first edge of a clock low from the start", early_qn, 1'b0);
    check("gated flip-flop at the first edge of a clock low from the start", early_gated_qn, 1'b0);
  end

  initial begin
    clk = 1'b0;
    #1;

    // Known enable and data
    enable = 1'b1;
    data = 1'b1;
    cycle();
    check("open gate", gated_high, 1'b1);
    check("gated flip-flop", gated_qn, 1'b0);
    check("free flip-flop", free_qn, 1'b0);

    // An unknown enable passes an unknown edge, which leaves the gated flip-flop unknown
    enable = 1'bx;
    data = 1'b0;
    cycle();
    check("gate with an unknown enable", gated_high, 1'bx);
    check("flip-flop after an unknown edge", gated_qn, 1'bx);
    check("free flip-flop", free_qn, 1'b1);
    if (gated_edges != 2) begin
      $display("CELLS FAIL %0d gated edges, expected 2 with the unknown one", gated_edges);
      errors++;
    end

    // An unknown edge changes nothing when the flip-flop already holds its next value
    enable = 1'b1;
    cycle();
    enable = 1'bx;
    cycle();
    check("flip-flop holding its next value", gated_qn, 1'b1);

    // Unknown data through a clean edge, and a closed gate holds it
    enable = 1'b1;
    data = 1'bx;
    cycle();
    check("gated flip-flop with unknown data", gated_qn, 1'bx);
    check("free flip-flop with unknown data", free_qn, 1'bx);
    enable = 1'b0;
    data = 1'b1;
    cycle();
    check("closed gate", gated_high, 1'b0);
    check("flip-flop behind a closed gate", gated_qn, 1'bx);

    // The test enable opens the gate whatever the enable
    test_enable = 1'b1;
    enable = 1'bx;
    scan_data = 1'b0;
    cycle();
    check("gate in test mode", gated_high, 1'b1);
    check("free flip-flop shifting", free_qn, 1'b1);
    test_enable = 1'b0;

    // Kit cells give an unknown unless another input decides
    data = 1'bx;
    other = 1'b1;
    scan_data = 1'b0;
    #0.1;
    check("NAND2 with one input unknown", nand_y, 1'bx);
    check("AO21 with an unknown product", ao_y, 1'bx);
    check("INV of an unknown", inv_y, 1'bx);
    other = 1'b0;
    scan_data = 1'b1;
    #0.1;
    check("NAND2 with a 0 input", nand_y, 1'b1);
    check("AO21 with B high", ao_y, 1'b1);

    if (errors == 0)
      $display("CELLS PASS");
    else
      $display("CELLS FAIL %0d errors", errors);
    $finish;
  end

endmodule
