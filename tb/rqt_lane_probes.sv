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
//
// Nor may it see one with ce_in high or unknown at the first edge at which the reset is no longer
// in effect, the third edge after rst_n rises, where the level stores and u_drs still hold the
// enables that they reset to. Each reset is classed as power-up (the first of the run), both
// resets (cfg_rst_n low at a clk edge at which rst_n is low or the core reset is in effect) or
// core reset alone. That edge is judged once for every reset, and an unknown macro clock around
// it, or an unknown rst_n in the reset, leaves it unjudged, which fails too.
module rqt_sram_reset_check (
  input logic clk,
  input logic ce,
  input logic we
);

  string name;
  int index = -1;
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

  // First edge after the reset, counted from the start of the run
  longint clk_edges = 0;
  longint release_edge = -1;
  bit release_open = 1'b0;
  int release_case = 0;
  int releases = 0;
  bit cfg_reset_with_core = 1'b0;
  real rise_ns = 0.0;
  real release_ns = 0.0;
  bit clock_unknown = 1'b0;
  bit release_unknown = 1'b0;
  bit release_broken = 1'b0;
  int release_clocked = 0;
  logic release_ce = 1'b0;
  bit rst_n_unknown = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // The instance path names the SRAM, in the RTL and in a netlist alike
  function automatic int sram_index(input string path);
    string srams [9] = '{"u_rb0", "u_rb1", "u_tb0", "u_tb1", "u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_drs"};
    for (int i = 0; i < 9; i++)
      if (contains(path, srams[i])) return i;
    return -1;
  endfunction

  function automatic string sram_name(input int i);
    string units [9] = '{"u_in.", "u_in.", "u_xform.", "u_xform.", "u_out.", "u_out.", "u_out.", "u_out.", "u_merge."};
    string srams [9] = '{"u_rb0", "u_rb1", "u_tb0", "u_tb1", "u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_drs"};
    return {units[i], srams[i]};
  endfunction

  function automatic string counted_from();
    if (reset_fall_ns == 0.0) return "from power-up";
    return $sformatf("after rst_n fell at %0.3f ns", reset_fall_ns);
  endfunction

  initial begin
    index = sram_index($sformatf("%m"));
    name = index >= 0 ? sram_name(index) : $sformatf("%m");
    rqt_lane_tb.sram_checkers++;
    if (index >= 0) rqt_lane_tb.sram_names[index] = name;
    else rqt_lane_tb.fail($sformatf("SRAM checker %s is bound into no known SRAM", name));
  end

  always @(negedge rqt_lane_tb.rst_n) begin
    reset_edge = 0;
    reset_fall_ns = $realtime / 1ns;
  end

  always @(posedge rqt_lane_tb.rst_n) rise_ns = $realtime / 1ns;

  always @(posedge rqt_lane_tb.clk) begin
    reset_edge_before = reset_edge;
    reset_effect_before = reset_effect;
    reset_edge++;
    clk_edges++;
    edge_ns = $realtime / 1ns;
    reset_effect = rst_n_low_2;
    rst_n_low_2 = rst_n_low_1;
    rst_n_low_1 = rqt_lane_tb.rst_n !== 1'b1;
    if ($isunknown(rqt_lane_tb.rst_n)) rst_n_unknown = 1'b1;
    if ((rst_n_low_1 || reset_effect) && rqt_lane_tb.cfg_rst_n !== 1'b1) cfg_reset_with_core = 1'b1;
    if (reset_effect_before && !reset_effect) open_release();
  end

  always @(clk) begin
    if ($isunknown(clk)) begin
      clock_unknown = 1'b1;
      if (release_open) release_unknown = 1'b1;
    end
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

  function automatic void open_release();
    release_open = 1'b1;
    release_edge = clk_edges;
    release_ns = edge_ns;
    if (releases == 0) release_case = 0;
    else if (cfg_reset_with_core) release_case = 2;
    else release_case = 1;
    releases++;
    cfg_reset_with_core = 1'b0;
    release_unknown = clock_unknown || rst_n_unknown;
    rst_n_unknown = 1'b0;
    release_broken = 1'b0;
    release_clocked = 0;
    release_ce = 1'b0;
  endfunction

  function automatic void judge_release(input longint edge_number, input logic ce_pin);
    if (!release_open || edge_number != release_edge) return;
    release_clocked++;
    if (ce_pin !== 1'b0 && !release_broken) begin
      release_broken = 1'b1;
      release_ce = ce_pin;
    end
  endfunction

  // Every reset adds one judged or unjudged edge for each SRAM. The run fails on the first broken
  // or unjudged edge, and each SRAM shows its first in each case.
  function automatic void close_release();
    string where;
    release_open = 1'b0;
    if (index < 0) return;
    where = $sformatf("(%s) at %0.3f ns, rst_n rose at %0.3f ns", rqt_lane_tb.release_case_name(release_case), release_ns,
                      rise_ns);
    rqt_lane_tb.release_clocked[release_case][index] += release_clocked;
    if (release_broken) begin
      if (rqt_lane_tb.release_broken[release_case][index] == 0)
        $display("SRAM CHECK %s clocked with ce_in %b at the first clk edge after the core reset %s",
                 name, release_ce, where);
      if (rqt_lane_tb.release_failures == 0)
        rqt_lane_tb.fail($sformatf("SRAM %s clocked with ce_in %b at the first clk edge after the core reset %s",
                                   name, release_ce, where));
      rqt_lane_tb.release_failures++;
      rqt_lane_tb.release_broken[release_case][index]++;
      rqt_lane_tb.release_judged[release_case][index]++;
    end else if (release_unknown) begin
      if (rqt_lane_tb.release_unjudged[release_case][index] == 0)
        $display("SRAM CHECK %s: the first clk edge after the core reset %s is not judged, its clock or rst_n was unknown",
                 name, where);
      if (rqt_lane_tb.release_failures == 0)
        rqt_lane_tb.fail($sformatf("SRAM %s: the first clk edge after the core reset %s is not judged, its clock or rst_n was unknown",
                                   name, where));
      rqt_lane_tb.release_failures++;
      rqt_lane_tb.release_unjudged[release_case][index]++;
    end else begin
      rqt_lane_tb.release_judged[release_case][index]++;
    end
  endfunction

  // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
  // followed, so that the order of events inside a time step cannot move it to another edge.
  // Each reset gets one line for each SRAM clocked in it.
  always @(negedge rqt_lane_tb.clk) begin
    for (int k = 0; k < pending && k < 2; k++) begin
      if (pending_ns[k] >= edge_ns) begin
        judge(reset_edge, reset_effect, pending_pins[k]);
        judge_release(clk_edges, pending_pins[k][1]);
      end else begin
        judge(reset_edge_before, reset_effect_before, pending_pins[k]);
        judge_release(clk_edges - 1, pending_pins[k][1]);
      end
    end
    if (pending > 2) rqt_lane_tb.fail($sformatf("SRAM %s saw %0d clock edges in one clk cycle", name, pending));
    pending = 0;
    if (reset_effect_before && !reset_effect && bad > 0) begin
      $display("SRAM CHECK %s clocked at %0d clk edges in the core reset, edges %0d to %0d %s, ce_in/we_in %s",
               name, bad, first_bad, last_bad, counted_from(), pins_seen);
      bad = 0;
    end

    // A late macro edge of the first edge after the reset arrives before the next falling edge
    if ($isunknown(clk)) clock_unknown = 1'b1;
    if (release_open && clock_unknown) release_unknown = 1'b1;
    if (release_open && clk_edges > release_edge) close_release();
    clock_unknown = $isunknown(clk);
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
