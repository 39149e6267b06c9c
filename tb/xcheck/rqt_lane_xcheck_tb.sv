`timescale 1ns/1ps
// Four-state reset check of rqt_lane: no control output is unknown after a reset

module rqt_lane_xcheck_tb;

  // Reset lengths from the interface specification, section Resets. The core reset takes
  // effect within three clk cycles, and the configuration reset by the end of its minimum length.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CORE_EFFECT_CYCLES = 3;

  localparam int IDLE_CYCLES = 300;
  localparam int BEATS = 256;
  localparam int CU_TIMEOUT = 6000;
  localparam int CFG_TIMEOUT = 40;
  localparam int MAX_ERRORS = 20;
  localparam int RUN_CYCLES = 40000;
  localparam real DRIVE_NS = 0.25;
  localparam real CFG_DRIVE_NS = 1.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LEVEL_RATE = 8'h10;

  string fault = "";
  int seed = 1;
  int max_errors = MAX_ERRORS;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  // The core reset is held from power-up, the configuration reset is applied later.
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic res_valid = 1'b0;
  logic res_ready;
  logic [35:0] res_data = 36'h0;
  logic res_first = 1'b0;
  logic [5:0] res_qp = 6'd30;
  logic [23:0] res_lambda = 24'h00_0a00;

  logic lvl_valid;
  logic lvl_ready = 1'b1;
  logic [63:0] lvl_data;
  logic lvl_last;

  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [20:0] dec_split;
  logic [47:0] dec_cost;

  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic [31:0] cfg_rdata;

  rqt_lane dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_qp     (res_qp),
    .res_lambda (res_lambda),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_data   (lvl_data),
    .lvl_last   (lvl_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_split  (dec_split),
    .dec_cost   (dec_cost),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  // Clocks
  // The configuration clock starts 1.3 ns late so that its edges never meet the core clock's.
  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Monitors
  string phase = "power-up";
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;
  int failures = 0;
  longint core_samples = 0;
  longint cfg_samples = 0;
  longint lvl_data_idle_x = 0;
  longint dec_data_idle_x = 0;
  longint cfg_rdata_idle_x = 0;
  longint lvl_data_idle_samples = 0;
  longint dec_data_idle_samples = 0;
  longint cfg_rdata_idle_samples = 0;
  int level_beats = 0;
  int decisions = 0;

  task automatic enter(input string name);
    phase = name;
    $display("XCHECK %0t ps: %s", $time, name);
    $fflush();
  endtask

  // The run stops at the twentieth error, since an unknown state spreads from there. A netlist run
  // goes on (+max_errors), so that every reset reaches the SRAM check, and shows the first twenty.
  function automatic void fail(input string what);
    failures++;
    if (failures <= MAX_ERRORS)
      $display("XCHECK ERROR %0t ps, %s: %s", $time, phase, what);
    if (failures == MAX_ERRORS && max_errors > MAX_ERRORS)
      $display("XCHECK further errors are counted, not shown");
    if (failures >= max_errors) begin
      $display("XCHECK FAIL %0d errors, stopped", failures);
      $finish;
    end
  endfunction

  // Outputs come straight from flip-flops, so the middle of a cycle is a stable sample point.
  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      if ($isunknown(res_ready))
        fail($sformatf("res_ready is %b", res_ready));
      if ($isunknown(lvl_valid))
        fail($sformatf("lvl_valid is %b", lvl_valid));
      if ($isunknown(lvl_last))
        fail($sformatf("lvl_last is %b", lvl_last));
      if ($isunknown(dec_valid))
        fail($sformatf("dec_valid is %b", dec_valid));
`ifndef XCHECK_NETLIST
      // In a netlist each scan_out bit is the last flip-flop of its chain, which in functional
      // mode may hold data that no reset clears
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
`endif

      if (lvl_valid === 1'b1) begin
        if ($isunknown(lvl_data))
          fail($sformatf("lvl_data is %h while lvl_valid is high", lvl_data));
      end else begin
        lvl_data_idle_samples++;
        if ($isunknown(lvl_data))
          lvl_data_idle_x++;
      end

      if (dec_valid === 1'b1) begin
        if ($isunknown(dec_split) || $isunknown(dec_cost))
          fail($sformatf("dec_split %h, dec_cost %h while dec_valid is high", dec_split, dec_cost));
      end else begin
        dec_data_idle_samples++;
        if ($isunknown(dec_split) || $isunknown(dec_cost))
          dec_data_idle_x++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judged) begin
      cfg_samples++;
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_ack === 1'b1) begin
        if ($isunknown(cfg_rdata))
          fail($sformatf("cfg_rdata is %h while cfg_ack is high", cfg_rdata));
      end else begin
        cfg_rdata_idle_samples++;
        if ($isunknown(cfg_rdata))
          cfg_rdata_idle_x++;
      end
    end
  end

  // Level and decision sinks, always ready
  always @(posedge clk) begin
    if (lvl_valid === 1'b1 && lvl_ready)
      level_beats++;
    if (dec_valid === 1'b1 && dec_ready)
      decisions++;
  end

  // SRAM clocks in the core reset
  // No macro may see a rising clock edge (0 to X and X to 1 included) with ce_in or we_in high or
  // unknown at a clk edge at which the core reset is in effect. That is from the third edge with
  // rst_n low through the second edge after it rises, as the two-flop synchronizer gives it, and
  // it is worked out here from the bench's own rst_n.
  //
  // Nor may it see one with ce_in high or unknown at the first edge at which the reset is no
  // longer in effect, the third edge after rst_n rises, where the level stores and u_drs still
  // hold the enables that they reset to. Each reset is classed as power-up (the first of the run),
  // both resets (cfg_rst_n low at a clk edge at which rst_n is low or the core reset is in effect)
  // or core reset alone. That edge is judged once for every reset, and an unknown macro clock
  // around it, or an unknown rst_n in the reset, leaves it unjudged, which fails too.
  localparam int SRAMS = 9;
  localparam int CASES = 3;

  wire [SRAMS-1:0] sram_clk;
  wire [SRAMS-1:0] sram_ce;
  wire [SRAMS-1:0] sram_we;

`ifdef XCHECK_NETLIST
  assign sram_clk = {dut.\u_merge.u_drs.u_macro .clk, dut.\u_out.u_ls3.u_macro .clk, dut.\u_out.u_ls2.u_macro .clk,
                     dut.\u_out.u_ls1.u_macro .clk, dut.\u_out.u_ls0.u_macro .clk, dut.\u_xform.u_tb1.u_macro .clk,
                     dut.\u_xform.u_tb0.u_macro .clk, dut.\u_in.u_rb1.u_macro .clk, dut.\u_in.u_rb0.u_macro .clk};
  assign sram_ce = {dut.\u_merge.u_drs.u_macro .ce_in, dut.\u_out.u_ls3.u_macro .ce_in, dut.\u_out.u_ls2.u_macro .ce_in,
                    dut.\u_out.u_ls1.u_macro .ce_in, dut.\u_out.u_ls0.u_macro .ce_in, dut.\u_xform.u_tb1.u_macro .ce_in,
                    dut.\u_xform.u_tb0.u_macro .ce_in, dut.\u_in.u_rb1.u_macro .ce_in, dut.\u_in.u_rb0.u_macro .ce_in};
  assign sram_we = {dut.\u_merge.u_drs.u_macro .we_in, dut.\u_out.u_ls3.u_macro .we_in, dut.\u_out.u_ls2.u_macro .we_in,
                    dut.\u_out.u_ls1.u_macro .we_in, dut.\u_out.u_ls0.u_macro .we_in, dut.\u_xform.u_tb1.u_macro .we_in,
                    dut.\u_xform.u_tb0.u_macro .we_in, dut.\u_in.u_rb1.u_macro .we_in, dut.\u_in.u_rb0.u_macro .we_in};
`else
  assign sram_clk = {dut.u_merge.u_drs.u_macro.clk, dut.u_out.u_ls3.u_macro.clk, dut.u_out.u_ls2.u_macro.clk,
                     dut.u_out.u_ls1.u_macro.clk, dut.u_out.u_ls0.u_macro.clk, dut.u_xform.u_tb1.u_macro.clk,
                     dut.u_xform.u_tb0.u_macro.clk, dut.u_in.u_rb1.u_macro.clk, dut.u_in.u_rb0.u_macro.clk};
  assign sram_ce = {dut.u_merge.u_drs.u_macro.ce_in, dut.u_out.u_ls3.u_macro.ce_in, dut.u_out.u_ls2.u_macro.ce_in,
                    dut.u_out.u_ls1.u_macro.ce_in, dut.u_out.u_ls0.u_macro.ce_in, dut.u_xform.u_tb1.u_macro.ce_in,
                    dut.u_xform.u_tb0.u_macro.ce_in, dut.u_in.u_rb1.u_macro.ce_in, dut.u_in.u_rb0.u_macro.ce_in};
  assign sram_we = {dut.u_merge.u_drs.u_macro.we_in, dut.u_out.u_ls3.u_macro.we_in, dut.u_out.u_ls2.u_macro.we_in,
                    dut.u_out.u_ls1.u_macro.we_in, dut.u_out.u_ls0.u_macro.we_in, dut.u_xform.u_tb1.u_macro.we_in,
                    dut.u_xform.u_tb0.u_macro.we_in, dut.u_in.u_rb1.u_macro.we_in, dut.u_in.u_rb0.u_macro.we_in};
`endif

  function automatic string sram_name(input int index);
    case (index)
      0: return "u_in.u_rb0";
      1: return "u_in.u_rb1";
      2: return "u_xform.u_tb0";
      3: return "u_xform.u_tb1";
      4: return "u_out.u_ls0";
      5: return "u_out.u_ls1";
      6: return "u_out.u_ls2";
      7: return "u_out.u_ls3";
      default: return "u_merge.u_drs";
    endcase
  endfunction

  // Edges are counted from rst_n falling, or from time 0 for the power-up reset
  int reset_edge = 0;
  real reset_fall_ns = 0.0;
  bit rst_n_low_1 = 1'b0;
  bit rst_n_low_2 = 1'b0;
  bit reset_effect = 1'b0;
  bit reset_effect_before = 1'b0;
  int reset_edge_before = 0;
  real edge_ns = -1.0;
  string reset_phase = "";

  always @(negedge rst_n) begin
    reset_edge = 0;
    reset_fall_ns = $realtime / 1ns;
    reset_phase = phase;
  end

  // The mid-traffic reset must see residual beats taken at the first and second edge after
  // rst_n falls, the last ones that the lane accepts
  bit [2:0] beat_at_reset_edge = 3'b000;

  // First edge after the core reset, counted from the start of the run
  longint clk_edges = 0;
  longint release_edge = -1;
  bit release_open = 1'b0;
  int release_case = 0;
  int releases = 0;
  bit cfg_reset_with_core = 1'b0;
  bit rst_n_unknown = 1'b0;
  real rise_ns = 0.0;
  real release_ns = 0.0;
  bit sram_clock_unknown [SRAMS];
  bit release_unknown [SRAMS];
  bit release_broken [SRAMS];
  int release_edges [SRAMS];
  logic release_ce [SRAMS];
  int release_resets [CASES];
  int release_judged [CASES][SRAMS];
  int release_clocked [CASES][SRAMS];
  int release_bad [CASES][SRAMS];
  int release_unjudged [CASES][SRAMS];
  int release_errors = 0;

  function automatic string case_name(input int index);
    case (index)
      0: return "power-up";
      1: return "core reset";
      default: return "both resets";
    endcase
  endfunction

  function automatic void release_start();
    release_open = 1'b1;
    release_edge = clk_edges;
    release_ns = edge_ns;
    if (releases == 0) release_case = 0;
    else if (cfg_reset_with_core) release_case = 2;
    else release_case = 1;
    releases++;
    cfg_reset_with_core = 1'b0;
    release_resets[release_case]++;
    for (int s = 0; s < SRAMS; s++) begin
      release_unknown[s] = sram_clock_unknown[s] || rst_n_unknown;
      release_broken[s] = 1'b0;
      release_edges[s] = 0;
      release_ce[s] = 1'b0;
    end
    rst_n_unknown = 1'b0;
  endfunction

  function automatic void release_judge(input int s, input longint edge_number, input logic ce_pin);
    if (!release_open || edge_number != release_edge) return;
    release_edges[s]++;
    if (ce_pin !== 1'b0 && !release_broken[s]) begin
      release_broken[s] = 1'b1;
      release_ce[s] = ce_pin;
    end
  endfunction

  function automatic void release_finish();
    release_open = 1'b0;
    for (int s = 0; s < SRAMS; s++) begin
      release_clocked[release_case][s] += release_edges[s];
      if (release_broken[s]) begin
        release_bad[release_case][s]++;
        release_judged[release_case][s]++;
        release_errors++;
        $display("XCHECK SRAM ERROR %s clocked with ce_in %b at the first clk edge after the core reset (%s), %0.3f ns, rst_n rose at %0.3f ns",
                 sram_name(s), release_ce[s], case_name(release_case), release_ns, rise_ns);
      end else if (release_unknown[s]) begin
        release_unjudged[release_case][s]++;
        release_errors++;
        $display("XCHECK SRAM ERROR %s: the first clk edge after the core reset (%s) at %0.3f ns is not judged, its clock or rst_n was unknown, rst_n rose at %0.3f ns",
                 sram_name(s), case_name(release_case), release_ns, rise_ns);
      end else begin
        release_judged[release_case][s]++;
      end
    end
    $fflush();
  endfunction

  always @(posedge rst_n) rise_ns = $realtime / 1ns;

  always @(posedge clk) begin
    reset_edge_before = reset_edge;
    reset_effect_before = reset_effect;
    reset_edge++;
    clk_edges++;
    edge_ns = $realtime / 1ns;
    reset_effect = rst_n_low_2;
    rst_n_low_2 = rst_n_low_1;
    rst_n_low_1 = rst_n !== 1'b1;
    if ($isunknown(rst_n))
      rst_n_unknown = 1'b1;
    if (rst_n === 1'b0 && reset_fall_ns > 0.0 && reset_edge <= 2 && res_valid && res_ready === 1'b1)
      beat_at_reset_edge[reset_edge] = 1'b1;
    if ((rst_n_low_1 || reset_effect) && cfg_rst_n !== 1'b1)
      cfg_reset_with_core = 1'b1;
    if (reset_effect_before && !reset_effect)
      release_start();
  end

  // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
  // followed, so that the order of events inside a time step cannot move it to another edge.
  real sram_edge_ns [SRAMS][2];
  logic [1:0] sram_edge_pins [SRAMS][2];
  int sram_pending [SRAMS];

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    always @(posedge sram_clk[s]) begin
      if (sram_pending[s] < 2) begin
        sram_edge_ns[s][sram_pending[s]] = $realtime / 1ns;
        sram_edge_pins[s][sram_pending[s]] = {sram_ce[s], sram_we[s]};
      end
      sram_pending[s]++;
    end

    always @(sram_clk[s]) begin
      if ($isunknown(sram_clk[s])) begin
        sram_clock_unknown[s] = 1'b1;
        if (release_open) release_unknown[s] = 1'b1;
      end
    end
  end

  // One line for each SRAM and reset: how many edges, the first and last, and the pin values seen
  int sram_errors = 0;
  int sram_edges_judged = 0;
  int sram_edges_cfg_reset = 0;
  int sram_bad [SRAMS];
  int sram_first [SRAMS];
  int sram_last [SRAMS];
  string sram_pins_seen [SRAMS];
  int sram_total [SRAMS];

  function automatic void sram_report();
    string counted;
    counted = "from power-up";
    if (reset_fall_ns > 0.0)
      counted = $sformatf("after rst_n fell at %0.3f ns (%s)", reset_fall_ns, reset_phase);
    for (int s = 0; s < SRAMS; s++) begin
      if (sram_bad[s] > 0) begin
        $display("XCHECK SRAM ERROR %s clocked at %0d clk edges in the core reset, edges %0d to %0d %s, ce_in/we_in %s",
                 sram_name(s), sram_bad[s], sram_first[s], sram_last[s], counted, sram_pins_seen[s]);
        sram_bad[s] = 0;
        sram_pins_seen[s] = "";
      end
    end
    $fflush();
  endfunction

  function automatic void sram_judge(input int s, input int edge_number, input bit effect, input logic [1:0] pins);
    string seen;
    if (!effect) begin
      if (cfg_rst_n !== 1'b1 && rst_n === 1'b1) sram_edges_cfg_reset++;
      return;
    end
    sram_edges_judged++;
    if (pins === 2'b00) return;
    seen = $sformatf("%b/%b", pins[1], pins[0]);
    if (sram_bad[s] == 0) begin
      sram_first[s] = edge_number;
      sram_pins_seen[s] = seen;
    end else if (sram_pins_seen[s].len() < 24 && !contains(sram_pins_seen[s], seen)) begin
      sram_pins_seen[s] = {sram_pins_seen[s], " ", seen};
    end
    sram_last[s] = edge_number;
    sram_bad[s]++;
    sram_total[s]++;
    sram_errors++;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    for (int s = 0; s < SRAMS; s++) begin
      for (int k = 0; k < sram_pending[s] && k < 2; k++) begin
        if (sram_edge_ns[s][k] >= edge_ns) begin
          sram_judge(s, reset_edge, reset_effect, sram_edge_pins[s][k]);
          release_judge(s, clk_edges, sram_edge_pins[s][k][1]);
        end else begin
          sram_judge(s, reset_edge_before, reset_effect_before, sram_edge_pins[s][k]);
          release_judge(s, clk_edges - 1, sram_edge_pins[s][k][1]);
        end
      end
      if (sram_pending[s] > 2)
        fail($sformatf("%s saw %0d clock edges in one clk cycle", sram_name(s), sram_pending[s]));
      sram_pending[s] = 0;
    end
    if (reset_effect_before && !reset_effect)
      sram_report();

    // A late macro edge of the first edge after the reset arrives before the next falling edge
    for (int s = 0; s < SRAMS; s++) begin
      if ($isunknown(sram_clk[s])) sram_clock_unknown[s] = 1'b1;
      if (release_open && sram_clock_unknown[s]) release_unknown[s] = 1'b1;
    end
    if (release_open && clk_edges > release_edge)
      release_finish();
    for (int s = 0; s < SRAMS; s++)
      sram_clock_unknown[s] = $isunknown(sram_clk[s]);
  end

  // Resets
  // Outputs are judged from the time a reset is in effect to the end of the run.
  task automatic core_reset();
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    if (fault != "no_reset")
      rst_n = 1'b0;
    repeat (CORE_EFFECT_CYCLES) @(posedge clk);
    core_judged = 1'b1;
    repeat (CORE_RESET_CYCLES - CORE_EFFECT_CYCLES) @(posedge clk);
    #(DRIVE_NS * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS * 1ns);
    if (fault != "no_reset")
      cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    cfg_judged = 1'b1;
    #(CFG_DRIVE_NS * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Waits until the lane has taken this many more residual beats
  int beats_taken = 0;

  always @(posedge clk)
    if (res_valid && res_ready === 1'b1)
      beats_taken++;

  task automatic wait_beats(input int count);
    int target;
    int waited;
    target = beats_taken + count;
    waited = 0;
    while (beats_taken < target && waited < CU_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (beats_taken < target)
      fail($sformatf("the lane took %0d of %0d residual beats in %0d cycles", count - (target - beats_taken), count,
                     CU_TIMEOUT));
  endtask

  // Register port
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;

    @(posedge cfg_clk);
    #(CFG_DRIVE_NS * 1ns);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for the access to 0x%h", address));

    @(posedge cfg_clk);
    #(CFG_DRIVE_NS * 1ns);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stays %b after the access to 0x%h", cfg_ack, address));
  endtask

  task automatic register_burst();
    cfg_access(1'b0, ADDR_ID, 32'h0);
    cfg_access(1'b1, ADDR_CTRL, 32'h0);
    cfg_access(1'b0, ADDR_STATUS, 32'h0);
    cfg_access(1'b0, ADDR_LEVEL_RATE, 32'h0);
    cfg_access(1'b0, ADDR_CU_COUNT, 32'h0);
  endtask

  // Residual port
  // A beat is taken at the rising edge after a negative edge that saw res_ready high.
  bit beats_stop = 1'b0;

  task automatic send_beats(input int count);
    bit taken;

    @(posedge clk);
    #(DRIVE_NS * 1ns);
    for (int beat = 0; beat < count && !beats_stop; beat++) begin
      res_valid = 1'b1;
      res_first = (beat == 0);
      res_data = {$random(seed), $random(seed)};
      do begin
        @(negedge clk);
        taken = (res_ready === 1'b1);
        @(posedge clk);
      end while (!taken && !beats_stop);
      #(DRIVE_NS * 1ns);
    end
    res_valid = 1'b0;
    res_first = 1'b0;
    res_data = 36'h0;
  endtask

  task automatic run_cu();
    int start_beats;
    int start_decisions;
    int waited;

    start_beats = level_beats;
    start_decisions = decisions;
    send_beats(BEATS);
    waited = 0;
    while ((level_beats - start_beats < BEATS || decisions == start_decisions) && waited < CU_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (decisions == start_decisions || level_beats - start_beats < BEATS)
      fail($sformatf("CU gave %0d decisions and %0d level beats", decisions - start_decisions,
                     level_beats - start_beats));
  endtask

  // Planted fault, an unknown sequencer state once both domains are out of reset
  task automatic unknown_state();
`ifndef XCHECK_NETLIST
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    force dut.u_seq.state = 'x;
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    release dut.u_seq.state;
`endif
  endtask

  // Summary and verdict, at the end of the run or at the watchdog
  function automatic void finish_run();
    $display("XCHECK control outputs sampled on %0d clk and %0d cfg_clk edges, %0d level beats, %0d decisions",
             core_samples, cfg_samples, level_beats, decisions);
    $display("XCHECK data outputs unknown outside valid: lvl_data %0d of %0d, dec_split/dec_cost %0d of %0d, cfg_rdata %0d of %0d",
             lvl_data_idle_x, lvl_data_idle_samples, dec_data_idle_x, dec_data_idle_samples,
             cfg_rdata_idle_x, cfg_rdata_idle_samples);

    // SRAM check, and the cases that it needs to have seen
    sram_report();
    if (fault == "") begin
      if (beat_at_reset_edge[2:1] != 2'b11)
        fail("no core reset had residual beats taken at both the first and the second edge after rst_n fell");
      if (sram_edges_cfg_reset == 0)
        fail("no SRAM was clocked during a configuration reset alone");
    end
    $display("XCHECK SRAM clock edges in the core reset: %0d, with ce_in or we_in high or unknown: %0d",
             sram_edges_judged, sram_errors);
    for (int s = 0; s < SRAMS; s++)
      if (sram_total[s] > 0)
        $display("XCHECK SRAM %s: %0d clock edges in the core reset with ce_in or we_in high or unknown",
                 sram_name(s), sram_total[s]);
    $display("XCHECK SRAM clock edges in a configuration reset alone, where the check does not apply: %0d",
             sram_edges_cfg_reset);
    if (sram_errors == 0)
      $display("XCHECK SRAM PASS");
    else
      $display("XCHECK SRAM FAIL");

    // First edge after the core reset, by case
    if (release_open)
      fail("the run ended before the first clk edge after the last core reset was judged");
    for (int c = 0; c < CASES; c++) begin
      string broken_by;
      int judged;
      int clocked;
      int unjudged;
      broken_by = "";
      judged = 0;
      clocked = 0;
      unjudged = 0;
      for (int s = 0; s < SRAMS; s++) begin
        judged += release_judged[c][s];
        clocked += release_clocked[c][s];
        unjudged += release_unjudged[c][s];
        if (release_bad[c][s] > 0)
          broken_by = {broken_by, " ", sram_name(s)};
      end
      if (broken_by.len() == 0)
        broken_by = " none";
      $display("XCHECK SRAM first edge after the core reset, %s: resets %0d, first edges judged %0d, macro clocked at %0d, not judged %0d, ce_in high or unknown at:%s",
               case_name(c), release_resets[c], judged, clocked, unjudged, broken_by);
      if (fault == "" && release_resets[c] == 0)
        fail($sformatf("no first clk edge after a core reset of the %s case was judged", case_name(c)));
    end
    if (release_errors == 0)
      $display("XCHECK SRAM RELEASE PASS");
    else
      $display("XCHECK SRAM RELEASE FAIL");

    if (failures == 0 && sram_errors == 0 && release_errors == 0 && core_samples > 0 && cfg_samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors, %0d SRAM clock edges in the core reset, %0d SRAM first edges after it",
               failures, sram_errors, release_errors);
    $finish;
  endfunction

  // A netlist whose state stays unknown can leave the bench waiting for a beat forever
  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    phase = "watchdog";
    fail($sformatf("the run did not end within %0d clk cycles", RUN_CYCLES));
    finish_run();
  end

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (fault != "" && fault != "no_reset" && fault != "unknown_state") begin
      $display("XCHECK FAIL unknown fault %s", fault);
      $finish;
    end
    if (fault == "no_reset")
      rst_n = 1'b1;

    // Core reset alone from power-up, configuration side still unknown
`ifdef XCHECK_NETLIST
    // A netlist gets the configuration reset with it. An unknown request from the configuration
    // side reaches every register that a write can change, where the RTL's if statements drop it,
    // and the lane then takes no residual beat.
    cfg_rst_n = 1'b0;
    enter("both resets from power-up");
    core_reset();
    cfg_rst_n = 1'b1;
`else
    enter("core reset alone from power-up");
    core_reset();
`endif
    idle(IDLE_CYCLES);
    $display("XCHECK cfg_ack is %b before its own reset", cfg_ack);

    // Configuration reset alone
    enter("configuration reset alone from power-up");
    cfg_reset();
    idle(IDLE_CYCLES);

    if (fault == "unknown_state")
      unknown_state();

    // Idle, registers and one CU
    enter("register accesses");
    register_burst();
    enter("one CU");
    run_cu();
    enter("idle after a CU");
    idle(IDLE_CYCLES);

    // Core reset alone while a CU is processed and the next one arrives
    enter("core reset alone in mid-traffic");
    send_beats(BEATS);
    idle(1000);
    fork
      send_beats(BEATS);
    join_none
    wait_beats(20);
    fork
      core_reset();
      begin
        idle(CORE_RESET_CYCLES / 2);
        beats_stop = 1'b1;
      end
    join
    wait fork;
    beats_stop = 1'b0;

    // A CU offered from the first cycle after the reset
    enter("CU right after the core reset");
    run_cu();
    idle(IDLE_CYCLES);

    // Configuration reset alone while a CU is in the lane and its SRAMs are in use
    enter("configuration reset alone during a CU");
    fork
      run_cu();
      begin
        idle(400);
        cfg_reset();
      end
    join
    idle(IDLE_CYCLES);

    // Configuration reset alone during an access, whose request is then taken again
    enter("configuration reset alone during an access");
    fork
      cfg_access(1'b0, ADDR_ID, 32'h0);
      begin
        @(posedge cfg_req);
        @(posedge cfg_clk);
        cfg_reset();
      end
    join
    register_burst();
    idle(IDLE_CYCLES);

    // Both resets together during a CU and an access, the shorter core reset ending first
    enter("both resets in mid-traffic");
    fork
      send_beats(BEATS);
    join_none
    idle(100);
    fork
      cfg_access(1'b0, ADDR_STATUS, 32'h0);
      begin
        @(posedge cfg_req);
        @(posedge cfg_clk);
        fork
          core_reset();
          cfg_reset();
          begin
            idle(CORE_RESET_CYCLES / 2);
            beats_stop = 1'b1;
          end
        join
      end
    join
    wait fork;
    beats_stop = 1'b0;

    enter("after both resets");
    register_burst();
    run_cu();
    idle(IDLE_CYCLES);

    finish_run();
  end

endmodule
