`timescale 1ns/1ps
// Scan shift through every chain of the rqt_lane netlist

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD_NS = 10.0;
  localparam real CFG_OFFSET_NS = 2.5;

  int cycles = 0;
  int seed = 1;
  int length [CHAINS];
  int invert [CHAINS];

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = 8'hxx;
  logic [7:0] scan_out;

  // Functional outputs, unused
  logic res_ready;
  logic lvl_valid;
  logic [63:0] lvl_data;
  logic lvl_last;
  logic dec_valid;
  logic [20:0] dec_split;
  logic [47:0] dec_cost;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Shift mode, with the resets released and every functional input held at a known value
  rqt_lane dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .res_valid  (1'b0),
    .res_ready  (res_ready),
    .res_data   (36'h0),
    .res_first  (1'b0),
    .res_qp     (6'h0),
    .res_lambda (24'h0),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (1'b0),
    .lvl_data   (lvl_data),
    .lvl_last   (lvl_last),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_split  (dec_split),
    .dec_cost   (dec_cost),
    .cfg_req    (1'b0),
    .cfg_ack    (cfg_ack),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h0),
    .cfg_wdata  (32'h0),
    .cfg_rdata  (cfg_rdata)
  );

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int core_cycle = 0;
  int cfg_cycle = 0;
  bit running = 1'b0;

  // Clocks
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(CFG_OFFSET_NS);
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // Shift
  // Each chain is sampled and driven at the falling edge of its own clock, half a period from
  // the edge that shifts it.
  always @(negedge clk) begin
    logic [CHAINS-1:0] word;

    if (running && core_cycle < cycles) begin
      word = observed[core_cycle];
      word[CORE_CHAINS-1:0] = scan_out[CORE_CHAINS-1:0];
      observed[core_cycle] = word;
      word = pattern[core_cycle];
      scan_in[CORE_CHAINS-1:0] = word[CORE_CHAINS-1:0];
      core_cycle++;
    end
  end

  always @(negedge cfg_clk) begin
    logic [CHAINS-1:0] word;

    if (running && cfg_cycle < cycles) begin
      word = observed[cfg_cycle];
      word[CHAINS-1] = scan_out[CHAINS-1];
      observed[cfg_cycle] = word;
      word = pattern[cfg_cycle];
      scan_in[CHAINS-1] = word[CHAINS-1];
      cfg_cycle++;
    end
  end

  // Judge one chain
  // The flip-flops start unknown, and so does scan_in before the pattern, so the first known
  // bit at scan_out marks the chain's length.
  function automatic bit judge(input int chain);
    int first_known;
    int compared;
    int mismatches;
    int unknown;
    int first_bad;
    logic expected;
    logic [CHAINS-1:0] word;
    logic seen;
    bit passed;
    string polarity;
    string where;
    string verdict;

    first_known = -1;
    for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
      word = observed[cycle];
      if (!$isunknown(word[chain]))
        first_known = cycle;
    end

    compared = 0;
    mismatches = 0;
    unknown = 0;
    first_bad = -1;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      word = pattern[cycle - length[chain]];
      expected = word[chain] ^ invert[chain][0];
      word = observed[cycle];
      seen = word[chain];
      compared++;
      if ($isunknown(seen))
        unknown++;
      else if (seen !== expected)
        mismatches++;
      if (seen !== expected && first_bad < 0)
        first_bad = cycle;
    end

    passed = compared > 0 && mismatches == 0 && unknown == 0 && first_known == length[chain];
    polarity = invert[chain] ? "inverting" : "not inverting";
    where = first_bad < 0 ? "" : $sformatf(", first at cycle %0d", first_bad);
    verdict = passed ? "pass" : "FAIL";
    $display("SCAN chain %0d %s: length %0d, %s, first known bit at cycle %0d, %0d bits compared, %0d mismatches, %0d unknown%s",
             chain, verdict, length[chain], polarity, first_known, compared, mismatches, unknown, where);
    return passed;
  endfunction

  initial begin
    bit passed;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;

      value = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
    end
    passed = cycles > 0 && cycles <= MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      passed &= length[chain] > 0 && length[chain] < cycles;
    if (!passed) begin
      $display("SCAN FAIL bad arguments: cycles %0d (at most %0d) and every length below it", cycles, MAX_CYCLES);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++)
      pattern[cycle] = CHAINS'($random(seed));

    running = 1'b1;
    wait (core_cycle == cycles && cfg_cycle == cycles);

    for (int chain = 0; chain < CHAINS; chain++)
      passed &= judge(chain);
    if (passed)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
