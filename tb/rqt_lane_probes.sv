// Checkers bound into the kit's clock gate and the SRAM models

// A gate is open for a clk edge when a pulse leaves it. Its role comes from its instance name,
// which the netlist keeps, so that gates added later are judged by the same rule.
module rqt_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated
);

  string path;
  bit always_open = 1'b0;
  bit port_capture = 1'b0;
  bit passed = 1'b0;
  bit ready_before = 1'b0;
  int edges = 0;
  int reported = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report(input string message);
    if (reported < 3) rqt_lane_tb.fail($sformatf("clock gate %s: %s", path, message));
    reported++;
  endfunction

  initial begin
    path = $sformatf("%m");
    always_open = contains(path, "u_icg_always");
    port_capture = contains(path, "u_in.") && (contains(path, "port") || contains(path, "address"));
  end

  always @(posedge gated) passed = 1'b1;

  always @(posedge clk) ready_before = rqt_lane_tb.res_ready === 1'b1;

  // Judged half a cycle after each edge, on the bench's state at that edge
  always @(negedge clk) begin
    if (edges < 1000) edges++;
    if (edges > 8 && rqt_lane_tb.core_judging && rqt_lane_tb.scan_en === 1'b0) begin
      if (always_open && !passed)
        report("an always-enabled gate was closed");
      if (port_capture && ready_before && !passed)
        report("the residual capture gate was closed while res_ready was high");
      if (!always_open && !port_capture && passed && rqt_lane_tb.quiet_cycles >= rqt_lane_tb.QUIET_SETTLE)
        report($sformatf("open with the lane idle for %0d cycles", rqt_lane_tb.quiet_cycles));
    end
    passed = 1'b0;
  end

endmodule

// After each CU, the SRAM holds the D and R of every one of its 85 TUs. The address map and
// the order of the two fields in a word are the RTL's own, so each TU's pair is looked for
// among all entries, as often as the CU has it.
module rqt_tu_store_check (
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [6:0]  addr,
  input logic [63:0] wdata
);

  localparam int TUS = 85;

  logic [63:0] entry [128];
  logic [63:0] expected [rqt_lane_tb.CUS * TUS];
  int offers_seen = 0;

  initial begin
    foreach (entry[i]) entry[i] = 64'h0;
    foreach (expected[i]) expected[i] = 64'h0;
    $readmemh("tests/cases/tu.hex", expected);
  end

  always @(posedge clk) begin
    if (ce === 1'b1 && we === 1'b1) entry[addr] = wdata;
  end

  function automatic bit holds(input logic [63:0] word, input logic [63:0] pair);
    return word === pair || word === {pair[39:0], pair[63:40]};
  endfunction

  task automatic check_cu(input int cu);
    int missing;
    int wanted;
    int found;
    logic [63:0] pair;
    missing = 0;
    for (int tu = 0; tu < TUS; tu++) begin
      pair = expected[cu * TUS + tu];
      wanted = 0;
      found = 0;
      for (int other = 0; other < TUS; other++)
        if (expected[cu * TUS + other] === pair) wanted++;
      foreach (entry[i])
        if (holds(entry[i], pair)) found++;
      if (found < wanted) begin
        if (missing == 0)
          rqt_lane_tb.fail($sformatf("u_drs after CU %0d lacks TU %0d (D %0d, R %0d): %0d of %0d copies",
                                     cu, tu, pair[39:0], pair[63:40], found, wanted));
        missing++;
      end
    end
    if (missing > 1) rqt_lane_tb.fail($sformatf("u_drs after CU %0d lacks %0d TU entries in all", cu, missing));
  endtask

  // Checked as dec_valid rises, before the next CU's first TU closes
  always @(negedge rqt_lane_tb.clk) begin
    if (rqt_lane_tb.dec_offers_seen != offers_seen) begin
      offers_seen = rqt_lane_tb.dec_offers_seen;
      if (rqt_lane_tb.offered_cu >= 0) check_cu(rqt_lane_tb.offered_cu);
    end
  end

endmodule

// No macro may see a rising clock edge with ce_in or we_in high or unknown at a clk edge at which
// the core reset is in effect. That is from the third edge with rst_n low through the second edge
// after it rises, as the two-flop synchronizer gives it, and it is worked out here from the
// bench's rst_n, not from the design's reset.
module rqt_sram_reset_check (
  input logic clk,
  input logic ce,
  input logic we
);

  string name;
  int reset_edge = 0;
  real reset_fall_ns = 0.0;
  bit rst_n_low_1 = 1'b0;
  bit rst_n_low_2 = 1'b0;
  bit reset_effect = 1'b0;
  bit reset_effect_before = 1'b0;
  int reset_edge_before = 0;
  real edge_ns = -1.0;
  real pending_ns [2];
  logic [1:0] pending_pins [2];
  int pending = 0;
  int bad = 0;
  int first_bad = 0;
  int last_bad = 0;
  string pins_seen = "";

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // The instance path names the SRAM, in the RTL and in a netlist alike
  function automatic string sram_of(input string path);
    string units [9] = '{"u_in.", "u_in.", "u_xform.", "u_xform.", "u_out.", "u_out.", "u_out.", "u_out.", "u_merge."};
    string srams [9] = '{"u_rb0", "u_rb1", "u_tb0", "u_tb1", "u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_drs"};
    for (int i = 0; i < 9; i++)
      if (contains(path, srams[i])) return {units[i], srams[i]};
    return path;
  endfunction

  function automatic string counted_from();
    if (reset_fall_ns == 0.0) return "from power-up";
    return $sformatf("after rst_n fell at %0.3f ns", reset_fall_ns);
  endfunction

  initial begin
    name = sram_of($sformatf("%m"));
    rqt_lane_tb.sram_checkers++;
  end

  always @(negedge rqt_lane_tb.rst_n) begin
    reset_edge = 0;
    reset_fall_ns = $realtime / 1ns;
  end

  always @(posedge rqt_lane_tb.clk) begin
    reset_edge_before = reset_edge;
    reset_effect_before = reset_effect;
    reset_edge++;
    edge_ns = $realtime / 1ns;
    reset_effect = rst_n_low_2;
    rst_n_low_2 = rst_n_low_1;
    rst_n_low_1 = rqt_lane_tb.rst_n !== 1'b1;
  end

  always @(posedge clk) begin
    if (pending < 2) begin
      pending_ns[pending] = $realtime / 1ns;
      pending_pins[pending] = {ce, we};
    end
    pending++;
  end

  function automatic void judge(input int edge_number, input bit effect, input logic [1:0] pins);
    string seen;
    if (!effect) begin
      if (rqt_lane_tb.cfg_rst_n !== 1'b1 && rqt_lane_tb.rst_n === 1'b1) rqt_lane_tb.sram_edges_cfg_reset++;
      return;
    end
    rqt_lane_tb.sram_edges_in_reset++;
    if (pins === 2'b00) return;
    seen = $sformatf("%b/%b", pins[1], pins[0]);
    if (rqt_lane_tb.sram_bad_edges == 0)
      rqt_lane_tb.fail($sformatf("SRAM %s clocked in the core reset at clk edge %0d %s, ce_in %b, we_in %b",
                                 name, edge_number, counted_from(), pins[1], pins[0]));
    rqt_lane_tb.sram_bad_edges++;
    if (bad == 0) begin
      first_bad = edge_number;
      pins_seen = seen;
    end else if (pins_seen.len() < 24 && !contains(pins_seen, seen)) begin
      pins_seen = {pins_seen, " ", seen};
    end
    last_bad = edge_number;
    bad++;
  endfunction

  // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
  // followed, so that the order of events inside a time step cannot move it to another edge.
  // Each reset gets one line for each SRAM clocked in it.
  always @(negedge rqt_lane_tb.clk) begin
    for (int k = 0; k < pending && k < 2; k++) begin
      if (pending_ns[k] >= edge_ns) judge(reset_edge, reset_effect, pending_pins[k]);
      else judge(reset_edge_before, reset_effect_before, pending_pins[k]);
    end
    if (pending > 2) rqt_lane_tb.fail($sformatf("SRAM %s saw %0d clock edges in one clk cycle", name, pending));
    pending = 0;
    if (reset_effect_before && !reset_effect && bad > 0) begin
      $display("SRAM CHECK %s clocked at %0d clk edges in the core reset, edges %0d to %0d %s, ce_in/we_in %s",
               name, bad, first_bad, last_bad, counted_from(), pins_seen);
      bad = 0;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L rqt_gate_check u_gate_check (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated       (GCLK)
);

bind fakeram7_128x64 rqt_tu_store_check u_tu_check (
  .clk   (clk),
  .ce    (ce_in),
  .we    (we_in),
  .addr  (addr_in),
  .wdata (wd_in)
);

bind fakeram_256x64 rqt_sram_reset_check u_reset_check (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);

bind fakeram7_128x64 rqt_sram_reset_check u_reset_check (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);
