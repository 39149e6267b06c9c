// Four-state models of the kit's scan flip-flops and clock gate, for netlist runs on Icarus
//
// The kit's sequential models store through UDPs whose outputs change in the active region, so a
// flip-flop a few clock buffers further down the zero-delay tree takes the new value on the same
// edge. These update with nonblocking assignments instead. A clock edge that may or may not have
// happened (0 to X, or X to 1) leaves a flip-flop unknown unless its next value equals its own.
//
// Each model also reads its clock 1 ps after time 0. A clock that is low from the start gives a
// model no change to see: the bench's own clock is low before time 0, and the tree's outputs fall
// at time 0, possibly before a model's process waits on them. Without that read, the first edge
// came from an unknown clock for every flip-flop and clock gate, and a netlist run lagged the RTL
// by one edge at power-up. The bench's first clock edge is at 0.5 ns.
`timescale 1ns/1ps

`define XCHECK_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  reg clock_before; \
  wire next = SE ? SI : D; \
  initial #0.001 clock_before = CLK; \
  always @(CLK) begin \
    if (clock_before === 1'b0 && CLK === 1'b1) \
      QN <= ~next; \
    else if ((clock_before === 1'b0 && CLK !== 1'b0) || (clock_before !== 1'b0 && clock_before !== 1'b1 && CLK === 1'b1)) \
      QN <= (QN === ~next) ? QN : 1'bx; \
    clock_before = CLK; \
  end \
endmodule

`XCHECK_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`XCHECK_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`XCHECK_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`XCHECK_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// The latch is open while the clock is low, and an unknown clock leaves it unknown unless the
// enable agrees with what it holds
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  // A latch that reads its own state is run by Verilator as a clocked process, and in the
  // second testbench that process missed a falling clk edge (4243.0 ns of +test=full), so every
  // gate passed the next edge with the enable of the cycle before. The two-state simulator
  // therefore gets the plain latch of the RTL's clock gate model, which it evaluates as logic.
`ifdef VERILATOR
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
`else
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch = 1'bx;
`endif

  initial #0.001
    if (CLK === 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
