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
  localparam real DRIVE_NS = 0.25;
  localparam real CFG_DRIVE_NS = 1.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LEVEL_RATE = 8'h10;

  string fault = "";
  int seed = 1;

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
  endtask

  // The run stops at the twentieth error, since an unknown state spreads from there.
  function automatic void fail(input string what);
    failures++;
    $display("XCHECK ERROR %0t ps, %s: %s", $time, phase, what);
    if (failures >= MAX_ERRORS) begin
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
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));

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
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    force dut.u_seq.state = 'x;
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    release dut.u_seq.state;
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    if (fault != "" && fault != "no_reset" && fault != "unknown_state") begin
      $display("XCHECK FAIL unknown fault %s", fault);
      $finish;
    end
    if (fault == "no_reset")
      rst_n = 1'b1;

    // Core reset alone from power-up, configuration side still unknown
    enter("core reset alone from power-up");
    core_reset();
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
    idle(20);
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

    $display("XCHECK control outputs sampled on %0d clk and %0d cfg_clk edges, %0d level beats, %0d decisions",
             core_samples, cfg_samples, level_beats, decisions);
    $display("XCHECK data outputs unknown outside valid: lvl_data %0d of %0d, dec_split/dec_cost %0d of %0d, cfg_rdata %0d of %0d",
             lvl_data_idle_x, lvl_data_idle_samples, dec_data_idle_x, dec_data_idle_samples,
             cfg_rdata_idle_x, cfg_rdata_idle_samples);
    if (failures == 0 && core_samples > 0 && cfg_samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", failures);
    $finish;
  end

endmodule
