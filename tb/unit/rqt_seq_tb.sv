// Unit testbench of rqt_seq with stand-ins for the input, merge and output units
`timescale 1ns/1ps
module rqt_seq_tb;

  localparam int W = 447;
  localparam int SLOT = 512;
  localparam int DEC_LATENCY = 25;
  localparam int MAX_EVENTS = 4096;
  localparam logic [31:0] BLOCK_ID = 32'h5251_5401;

  // Clocks, cfg_clk on an unrelated phase. One test slows clk below cfg_clk.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real clk_half = 0.5;
  always #(clk_half) clk = ~clk;
  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         slot_go;
  logic [1:0]   slot_num;
  logic         slot_buf;
  logic         admit;
  logic         in_cu_done = 1'b0;
  logic         in_cu_buf = 1'b0;
  logic         in_cu_open = 1'b0;
  logic         out_busy_ls0 = 1'b0;
  logic         out_busy_ls1 = 1'b0;
  logic         dec_full = 1'b0;
  logic         dec_taken;
  logic         lane_busy_out = 1'b0;
  logic [8:0]   tbl_round;
  logic [191:0] tbl_level_rate;
  logic [47:0]  tbl_cbf_cost;
  logic [479:0] tbl_last_cost;

  rqt_seq #(
    .ADMIT_WINDOW (W)
  ) dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .rst            (rst),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .slot_go        (slot_go),
    .slot_num       (slot_num),
    .slot_buf       (slot_buf),
    .admit          (admit),
    .in_cu_done     (in_cu_done),
    .in_cu_buf      (in_cu_buf),
    .in_cu_open     (in_cu_open),
    .out_busy_ls0   (out_busy_ls0),
    .out_busy_ls1   (out_busy_ls1),
    .dec_full       (dec_full),
    .dec_taken      (dec_taken),
    .lane_busy_out  (lane_busy_out),
    .tbl_round      (tbl_round),
    .tbl_level_rate (tbl_level_rate),
    .tbl_cbf_cost   (tbl_cbf_cost),
    .tbl_last_cost  (tbl_last_cost)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    errors++;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Input unit stand-in: takes a CU when admitted, beat_gap idle cycles
  // between beats, and alternates residual buffers from 0 after reset.
  int cus_to_send = 0;
  int beat_gap = 0;
  int beats = 0;
  int gap_count = 0;
  logic next_buf = 1'b0;
  int first_beat_cycle [MAX_EVENTS];
  int done_cycle [MAX_EVENTS];
  logic done_buf [MAX_EVENTS];
  int cus_started = 0;
  int cus_done = 0;

  always @(posedge clk) begin
    in_cu_done <= 1'b0;
    if (rst) begin
      in_cu_open <= 1'b0;
      next_buf <= 1'b0;
      beats = 0;
    end else if (beats == 0) begin
      if (admit && cus_to_send > 0) begin
        in_cu_open <= 1'b1;
        beats = 1;
        gap_count = 0;
        first_beat_cycle[cus_started] = cycle + 1;
        cus_started++;
        cus_to_send--;
      end
    end else if (gap_count < beat_gap) begin
      gap_count++;
    end else begin
      gap_count = 0;
      beats++;
      if (beats == 256) begin
        beats = 0;
        in_cu_open <= 1'b0;
        in_cu_done <= 1'b1;
        in_cu_buf <= next_buf;
        done_buf[cus_done] = next_buf;
        done_cycle[cus_done] = cycle + 1;
        cus_done++;
        next_buf <= ~next_buf;
      end
    end
  end

  // Merge and output stand-in. The decision comes DEC_LATENCY cycles after S4
  // ends, and then the word and 256 level beats wait on their ready signals.
  logic dec_ready = 1'b1;
  logic lvl_ready = 1'b1;
  logic root_split = 1'b0;
  logic decision_pending = 1'b0;
  int decision_cycle = 0;
  int level_beats = 0;
  int decisions = 0;
  int taken = 0;

  assign dec_taken = dec_full & dec_ready;

  always @(posedge clk) begin : stand_in_out
    logic full;
    logic busy_ls0;
    logic busy_ls1;
    logic busy;
    full = dec_full;
    busy_ls0 = out_busy_ls0;
    busy_ls1 = out_busy_ls1;
    busy = lane_busy_out;
    if (rst) begin
      decision_pending = 1'b0;
      full = 1'b0;
      busy_ls0 = 1'b0;
      busy_ls1 = 1'b0;
      busy = 1'b0;
      level_beats = 0;
      taken = decisions;
    end else begin
      if (slot_go && slot_num == 2'd3 && (dec_full || out_busy_ls0))
        fail("S4 started while the previous decision or 32-point levels were still held");
      if (slot_go && slot_num == 2'd1 && out_busy_ls1)
        fail("S2 started while the 16-point store still held levels");

      if (dec_taken) begin
        full = 1'b0;
        taken++;
      end

      if (level_beats > 0 && lvl_ready) begin
        level_beats--;
        if (level_beats == 0) begin
          busy_ls0 = 1'b0;
          busy_ls1 = 1'b0;
        end
      end

      if (slot_go && slot_num == 2'd3) begin
        decision_pending = 1'b1;
        decision_cycle = cycle + SLOT + DEC_LATENCY;
        busy = 1'b1;
      end

      if (decision_pending && cycle == decision_cycle) begin
        decision_pending = 1'b0;
        full = 1'b1;
        decisions++;
        level_beats = 256;
        busy_ls0 = !root_split;
        busy_ls1 = root_split;
      end

      if (busy && !decision_pending && !full && level_beats == 0)
        busy = 1'b0;
    end
    dec_full <= full;
    out_busy_ls0 <= busy_ls0;
    out_busy_ls1 <= busy_ls1;
    lane_busy_out <= busy;
  end

  // Slot and admission reference, in terms of cycle times. Each value seen at
  // an edge is the one of the cycle that ends there.
  int go_count = 0;
  int go_cycle [MAX_EVENTS];
  int go_num [MAX_EVENTS];
  int go_buf [MAX_EVENTS];
  int admit_rise [MAX_EVENTS];
  int admit_rises = 0;
  int ref_num = -1;
  int last_go_num = -1;
  int ref_time = 0;
  logic ref_buf = 1'b0;
  int ref_received = 0;
  int ref_started = 0;
  logic ref_queue_buf [MAX_EVENTS];
  int ref_queue_cycle [MAX_EVENTS];
  logic busy_ls0_prev = 1'b0;
  logic busy_ls1_prev = 1'b0;
  logic dec_full_prev = 1'b0;
  logic open_prev = 1'b0;
  logic hold_prev = 1'b0;
  logic admit_prev = 1'b0;
  logic rst_prev = 1'b1;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin : reference
    logic expect_go;
    int expect_num;
    logic expect_buf;
    logic expect_admit;
    logic lane_empty;
    logic in_window;

    if (rst)
      reset_seen = 1'b1;

    if (!reset_seen) begin
    end else if (rst) begin
      ref_num = -1;
      last_go_num = -1;
      ref_received = 0;
      ref_started = 0;
      if (rst_prev && (slot_go || admit))
        fail("slot_go or admit high during reset");
    end else begin
      expect_go = 1'b0;
      expect_num = 0;
      expect_buf = ref_buf;
      case (ref_num)
        -1, 3: begin
          if ((ref_num == -1 || cycle >= ref_time + SLOT) && ref_received > ref_started
              && ref_queue_cycle[ref_started] <= cycle - 1) begin
            expect_go = 1'b1;
            expect_num = 0;
            expect_buf = ref_queue_buf[ref_started];
          end
        end
        0: begin
          expect_go = (cycle >= ref_time + SLOT) && !busy_ls1_prev;
          expect_num = 1;
        end
        1: begin
          expect_go = (cycle == ref_time + SLOT);
          expect_num = 2;
        end
        default: begin
          expect_go = (cycle >= ref_time + SLOT) && !(busy_ls0_prev || dec_full_prev);
          expect_num = 3;
        end
      endcase

      if (slot_go !== expect_go)
        fail($sformatf("slot_go is %b, expected %b (last slot S%0d at cycle %0d)", slot_go, expect_go, ref_num + 1, ref_time));
      if (slot_go && expect_go && (slot_num != expect_num || slot_buf != expect_buf))
        fail($sformatf("slot S%0d buffer %0d, expected S%0d buffer %0d", slot_num + 1, slot_buf, expect_num + 1, expect_buf));

      if (slot_go) begin
        if (go_count < MAX_EVENTS) begin
          go_cycle[go_count] = cycle;
          go_num[go_count] = slot_num;
          go_buf[go_count] = slot_buf;
          go_count++;
        end
        ref_num = slot_num;
        last_go_num = slot_num;
        ref_time = cycle;
        if (slot_num == 2'd0) begin
          ref_buf = slot_buf;
          ref_started++;
        end
      end

      lane_empty = (ref_num == -1 || (ref_num == 3 && cycle >= ref_time + SLOT));
      in_window = (ref_num == 3 && cycle < ref_time + SLOT && cycle - ref_time >= SLOT - W);
      expect_admit = !hold_prev && !open_prev && ref_received == ref_started && (lane_empty || in_window);
      if (!rst_prev && admit !== expect_admit)
        fail($sformatf("admit is %b, expected %b", admit, expect_admit));
      if (admit && !admit_prev && admit_rises < MAX_EVENTS) begin
        admit_rise[admit_rises] = cycle;
        admit_rises++;
      end
    end

    if (in_cu_done && !rst) begin
      ref_queue_buf[ref_received] = in_cu_buf;
      ref_queue_cycle[ref_received] = cycle;
      ref_received++;
    end

    busy_ls0_prev = out_busy_ls0;
    busy_ls1_prev = out_busy_ls1;
    dec_full_prev = dec_full;
    open_prev = in_cu_open;
    hold_prev = dut.u_regs.ctrl_hold;
    admit_prev = admit;
    rst_prev = rst;
  end

  // Register port monitor on cfg_clk
  int ack_rises = 0;
  logic ack_prev = 1'b0;
  logic req_prev = 1'b0;
  logic cfg_rst_prev = 1'b1;

  always @(posedge cfg_clk) begin
    if (reset_seen && dut.cfg_rst && cfg_rst_prev && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0))
      fail("cfg_ack or cfg_rdata not cleared during the configuration reset");
    if (cfg_ack && !ack_prev) begin
      ack_rises++;
      if (!req_prev)
        fail("cfg_ack rose without a request");
    end
    if (!cfg_ack && ack_prev && req_prev && !cfg_rst_prev)
      fail("cfg_ack fell while cfg_req was high");
    if (cfg_ack && ack_prev && !req_prev)
      fail("cfg_ack still high a cycle after cfg_req fell");
    ack_prev = cfg_ack;
    req_prev = cfg_req;
    cfg_rst_prev = dut.cfg_rst;
  end

  // Register accesses. While measuring, the latency is the number of cfg_clk
  // cycles from the edge that first samples cfg_req to the edge that raises cfg_ack.
  int access_timeout = 400;
  logic measure_latency = 1'b0;
  int latency_min = 1000;
  int latency_max = 0;

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int rises;
    int waited;
    rises = ack_rises;
    @(posedge cfg_clk);
    #1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < access_timeout);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for the access to 0x%02h", address));
    if (measure_latency) begin
      latency_min = waited - 2 < latency_min ? waited - 2 : latency_min;
      latency_max = waited - 2 > latency_max ? waited - 2 : latency_max;
    end
    result = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < access_timeout);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stuck after the access to 0x%02h", address));
    if (ack_rises - rises != 1)
      fail($sformatf("%0d acknowledges for one access to 0x%02h", ack_rises - rises, address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  function automatic logic [11:0] level_rate_default(input int m);
    case (m)
      0: return 12'd24;
      1: return 12'd80;
      2: return 12'd144;
      3: return 12'd192;
      4: return 12'd232;
      5: return 12'd264;
      6: return 12'd296;
      7: return 12'd328;
      8: return 12'd352;
      9: return 12'd376;
      10: return 12'd400;
      11: return 12'd424;
      12: return 12'd448;
      13: return 12'd472;
      14: return 12'd496;
      default: return 12'd544;
    endcase
  endfunction

  function automatic logic is_table(input int address);
    return address == 8'h03 || (address >= 8'h10 && address <= 8'h1F) || (address >= 8'h20 && address <= 8'h23)
           || (address >= 8'h30 && address <= 8'h33) || (address >= 8'h40 && address <= 8'h45)
           || (address >= 8'h50 && address <= 8'h57) || (address >= 8'h60 && address <= 8'h69);
  endfunction

  // Expected register image, kept by the tests
  logic [31:0] image [256];

  task automatic image_reset();
    for (int a = 0; a < 256; a++)
      image[a] = 32'd0;
    image[8'h00] = BLOCK_ID;
    image[8'h02] = 32'h1;
    image[8'h03] = 32'd171;
    for (int m = 0; m < 16; m++)
      image[8'h10 + m] = {20'd0, level_rate_default(m)};
    for (int s = 0; s < 4; s++)
      image[8'h20 + s] = 32'd32;
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 4 + 2 * s; g++)
        image[8'h30 + 16 * s + g] = 32'(48 + 32 * g);
  endtask

  task automatic check_image();
    for (int a = 0; a < 256; a++)
      expect_reg(8'(a), image[a]);
  endtask

  task automatic check_tables();
    if (tbl_round !== image[8'h03][8:0])
      fail("tbl_round differs from ROUND");
    for (int m = 0; m < 16; m++)
      if (tbl_level_rate[12 * m +: 12] !== image[8'h10 + m][11:0])
        fail($sformatf("tbl_level_rate entry %0d differs", m));
    for (int s = 0; s < 4; s++)
      if (tbl_cbf_cost[12 * s +: 12] !== image[8'h20 + s][11:0])
        fail($sformatf("tbl_cbf_cost entry %0d differs", s));
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 10; g++)
        if (tbl_last_cost[12 * (10 * s + g) +: 12] !== (g < 4 + 2 * s ? image[8'h30 + 16 * s + g][11:0] : 12'd0))
          fail($sformatf("tbl_last_cost size %0d group %0d differs", s, g));
  endtask

  // Resets, asserted off the clock edges
  task automatic core_reset(input int cycles);
    #0.3;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    #0.7;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
  endtask

  task automatic fresh_start();
    fork
      core_reset(16);
      cfg_reset(4);
    join
    repeat (4) @(posedge clk);
    if ($isunknown({rst, cfg_ack, cfg_rdata, slot_go, slot_num, slot_buf, admit,
                    tbl_round, tbl_level_rate, tbl_cbf_cost, tbl_last_cost}))
      fail("an output is unknown after reset");
    dec_ready = 1'b1;
    lvl_ready = 1'b1;
    root_split = 1'b0;
    beat_gap = 0;
    cus_to_send = 0;
    image_reset();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits for the next slot_go of slot number, returns its cycle
  task automatic next_go(input int number, output int when);
    int seen;
    seen = go_count;
    forever begin
      @(posedge clk);
      #0.1;
      if (go_count > seen) begin
        seen = go_count;
        if (go_num[go_count - 1] == number) begin
          when = go_cycle[go_count - 1];
          return;
        end
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(8'h02, status);
      polls++;
    end while (!status[0] && polls < 2000);
    if (!status[0])
      fail("lane never became idle");
  endtask

  // Tests

  task automatic test_back_to_back();
    int first;
    int cus;
    int taken_before;
    $display("test: back-to-back CUs");
    fresh_start();
    first = go_count;
    taken_before = taken;
    cus = 6;
    cus_to_send = cus;
    wait (taken == decisions && cus_to_send == 0 && go_count >= first + 4 * cus);
    wait_idle();
    for (int i = first; i < first + 4 * cus; i++) begin
      if (go_num[i] != (i - first) % 4)
        fail($sformatf("slot %0d of the stream is S%0d", i - first, go_num[i] + 1));
      if (go_buf[i] != ((i - first) / 4) % 2)
        fail($sformatf("slot %0d of the stream uses buffer %0d", i - first, go_buf[i]));
      if (i > first && go_cycle[i] - go_cycle[i - 1] != SLOT)
        fail($sformatf("slots %0d and %0d are %0d cycles apart", i - first - 1, i - first, go_cycle[i] - go_cycle[i - 1]));
    end
    // CU k is admitted W cycles before the S4 of CU k-1 ends
    for (int k = 1; k < cus; k++) begin
      int s4;
      s4 = go_cycle[first + 4 * k - 1];
      if (first_beat_cycle[cus_started - cus + k] != s4 + SLOT - W + 1)
        fail($sformatf("CU %0d first beat at %0d, S4 before it at %0d", k, first_beat_cycle[cus_started - cus + k], s4));
      if (go_cycle[first + 4 * k] - first_beat_cycle[cus_started - cus + k] + 2048 + DEC_LATENCY > 2560)
        fail($sformatf("CU %0d decision latency above 2,560 cycles", k));
    end
    expect_reg(8'h04, 32'(taken - taken_before));
    if (taken - taken_before != cus)
      fail($sformatf("%0d decisions taken for %0d CUs", taken - taken_before, cus));
  endtask

  task automatic test_slow_arrival();
    int s4;
    int s1;
    $display("test: slow arrival");
    fresh_start();
    beat_gap = 2;
    cus_to_send = 2;
    next_go(3, s4);
    next_go(0, s1);
    if (s1 != done_cycle[cus_done - 1] + 1)
      fail($sformatf("S1 at %0d, CU complete at %0d", s1, done_cycle[cus_done - 1]));
    wait (taken == decisions && last_go_num == 3);
    wait_idle();
  endtask

  task automatic test_hold_s2();
    int s1;
    int s2;
    int s4;
    int fall;
    $display("test: S2 held by the 16-point store");
    fresh_start();
    root_split = 1'b1;
    cus_to_send = 2;
    next_go(3, s4);
    next_go(0, s1);
    lvl_ready = 1'b0;
    wait_cycles(SLOT + 300);
    #0.2;
    lvl_ready = 1'b1;
    wait (!out_busy_ls1);
    #0.1;
    fall = cycle;
    next_go(1, s2);
    if (s2 != fall + 1 || s2 <= s1 + SLOT)
      fail($sformatf("S2 at %0d, S1 at %0d, 16-point store free from %0d", s2, s1, fall));
    wait (taken == decisions && last_go_num == 3);
    wait_idle();
  endtask

  task automatic test_hold_s4(input logic on_decision);
    int s3;
    int s4;
    int fall;
    if (on_decision)
      $display("test: S4 held by the decision word");
    else
      $display("test: S4 held by the 32-point store");
    fresh_start();
    cus_to_send = 2;
    next_go(3, s4);
    if (on_decision)
      dec_ready = 1'b0;
    else
      lvl_ready = 1'b0;
    next_go(2, s3);
    wait_cycles(SLOT + 150);
    #0.2;
    dec_ready = 1'b1;
    lvl_ready = 1'b1;
    if (on_decision)
      wait (!dec_full);
    else
      wait (!out_busy_ls0);
    #0.1;
    fall = cycle;
    next_go(3, s4);
    if (s4 != fall + 1 || s4 <= s3 + SLOT)
      fail($sformatf("S4 at %0d, S3 at %0d, hold released from %0d", s4, s3, fall));
    wait (taken == decisions && last_go_num == 3);
    wait_idle();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    $display("test: registers");
    fresh_start();
    check_image();
    check_tables();

    // Tables closed while HOLD is 0
    reg_write(8'h03, 32'd5);
    image[8'h02] = 32'h3;
    check_image();
    reg_write(8'h02, 32'h1);
    expect_reg(8'h02, 32'h3);
    reg_write(8'h02, 32'hFFFF_FFFD);
    expect_reg(8'h02, 32'h3);
    reg_write(8'h02, 32'h2);
    image[8'h02] = 32'h1;
    expect_reg(8'h02, 32'h1);

    // Every table entry with HOLD set on an idle lane
    reg_write(8'h01, 32'hFFFF_FFFF);
    image[8'h01] = 32'h1;
    for (int a = 0; a < 256; a++)
      if (is_table(a)) begin
        value = $urandom;
        reg_write(8'(a), value);
        image[a] = a == 8'h03 ? {23'd0, value[8:0]} : {20'd0, value[11:0]};
      end
    check_image();
    check_tables();

    // Read-only and unlisted addresses ignore writes and set nothing
    for (int a = 0; a < 256; a++)
      if (!is_table(a) && a != 8'h01 && a != 8'h02)
        reg_write(8'(a), 32'hFFFF_FFFF);
    check_image();

    // A write while the lane is busy is dropped even with HOLD set
    reg_write(8'h01, 32'h0);
    image[8'h01] = 32'h0;
    cus_to_send = 1;
    wait (in_cu_open);
    reg_write(8'h01, 32'h1);
    image[8'h01] = 32'h1;
    expect_reg(8'h02, 32'h0);
    reg_write(8'h20, 32'h123);
    expect_reg(8'h20, image[8'h20]);
    expect_reg(8'h02, 32'h2);
    wait_idle();
    image[8'h02] = 32'h3;
    image[8'h04] = 32'h1;
    reg_write(8'h20, 32'h123);
    image[8'h20] = 32'h123;
    check_image();
    check_tables();

    // A core reset restores every default
    core_reset(16);
    image_reset();
    check_image();
    check_tables();
  endtask

  task automatic test_hold_traffic();
    $display("test: HOLD during traffic");
    fresh_start();
    cus_to_send = 4;
    wait (last_go_num == 1);
    reg_write(8'h01, 32'h1);
    wait_cycles(6000);
    if (cus_to_send == 0)
      fail("HOLD did not stop admission");
    wait_idle();
    reg_write(8'h10, 32'h7);
    expect_reg(8'h10, 32'h7);
    reg_write(8'h01, 32'h0);
    wait (cus_to_send == 0 && taken == decisions && last_go_num == 3);
    wait_idle();
  endtask

  // Core reset at each clk offset of a read, and of a write, on the register port
  task automatic test_core_reset_port();
    logic [31:0] value;
    $display("test: core reset during register accesses");
    fresh_start();
    for (int offset = 0; offset < 50; offset++) begin
      reg_write(8'h01, 32'h1);
      reg_write(8'h03, 32'd300);
      fork
        reg_read(8'h03, value);
        begin
          wait_cycles(offset);
          core_reset(16);
        end
      join
      if (value !== 32'd300 && value !== 32'd171)
        fail($sformatf("read during core reset returned %0d", value));
      expect_reg(8'h00, BLOCK_ID);
      expect_reg(8'h03, 32'd171);
      reg_write(8'h02, 32'h2);

      reg_write(8'h01, 32'h1);
      fork
        reg_write(8'h03, 32'd85);
        begin
          wait_cycles(offset);
          core_reset(16);
        end
      join
      reg_read(8'h03, value);
      if (value !== 32'd85 && value !== 32'd171)
        fail($sformatf("write during core reset left ROUND at %0d", value));
      reg_write(8'h02, 32'h2);
    end
  endtask

  // Core reset while cfg_req is still high after the acknowledge, at each offset.
  // The old access must not be performed again, nor answer the next one.
  task automatic test_late_ack();
    int waited;
    int rises;
    logic [31:0] value;
    $display("test: core reset after an acknowledge with cfg_req held");
    fresh_start();
    for (int offset = 0; offset < 40; offset++) begin
      rises = ack_rises;
      @(posedge cfg_clk);
      #1;
      cfg_we = 1'b0;
      cfg_addr = 8'h00;
      cfg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < access_timeout);
      if (cfg_rdata !== BLOCK_ID)
        fail("ID read wrong before the late-acknowledge case");
      wait_cycles(offset);
      core_reset(16);
      wait_cycles(60);
      if (cfg_ack !== 1'b1)
        fail("cfg_ack dropped while cfg_req was still high");
      #1;
      cfg_req = 1'b0;
      @(posedge cfg_clk);
      @(posedge cfg_clk);
      if (ack_rises - rises != 1)
        fail("the held access was acknowledged twice");
      expect_reg(8'h03, 32'd171);
      expect_reg(8'h00, BLOCK_ID);
    end
  endtask

  // Configuration reset at each clk offset of an access. The core keeps its
  // registers, and an access still requested is performed again.
  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] hold_value;
    $display("test: configuration reset during register accesses");
    fresh_start();
    cus_to_send = 3;
    reg_write(8'h03, 32'd9);
    reg_write(8'h02, 32'h2);
    for (int offset = 0; offset < 40; offset++) begin
      fork
        reg_read(8'h00, value);
        begin
          wait_cycles(offset);
          cfg_reset(4);
        end
      join
      if (value !== BLOCK_ID)
        fail($sformatf("read across a configuration reset returned 0x%08h", value));
      hold_value = offset % 2;
      fork
        reg_write(8'h01, hold_value);
        begin
          wait_cycles(offset);
          cfg_reset(4);
        end
      join
      expect_reg(8'h01, hold_value);
      expect_reg(8'h03, 32'd171);
    end
    reg_write(8'h01, 32'h0);
    wait (cus_to_send == 0 && taken == decisions && last_go_num == 3);
    wait_idle();
  endtask

  // An access in the first cycle after each reset ends, and both resets at once
  task automatic test_reset_edges();
    logic [31:0] value;
    $display("test: accesses right after resets");
    fresh_start();
    core_reset(16);
    expect_reg(8'h03, 32'd171);
    cfg_reset(4);
    expect_reg(8'h00, BLOCK_ID);
    for (int order = 0; order < 2; order++) begin
      reg_write(8'h01, 32'h1);
      fork
        core_reset(order == 0 ? 16 : 40);
        cfg_reset(order == 0 ? 12 : 4);
      join
      expect_reg(8'h01, 32'h0);
      expect_reg(8'h00, BLOCK_ID);
    end
  endtask

  // Core reset in mid-traffic: the lane empties and admit rises by the third edge
  task automatic test_core_reset_traffic();
    int edges;
    $display("test: core reset in mid-traffic");
    for (int point = 0; point < 4; point++) begin
      fresh_start();
      cus_to_send = 3;
      wait (last_go_num == point);
      wait_cycles(100 + 37 * point);
      core_reset(16);
      edges = 0;
      while (!admit && edges < 10) begin
        @(posedge clk);
        #0.1;
        edges++;
      end
      if (edges > 3)
        fail($sformatf("admit rose %0d edges after the core reset", edges));
      expect_reg(8'h04, 32'd0);
      cus_to_send = 2;
      wait (cus_to_send == 0 && taken == decisions && last_go_num == 3);
      wait_idle();
    end
  endtask

  // Back-to-back accesses to different registers, so a stale acknowledge or
  // read value shows up, first at speed and then with clk at 12 ns.
  task automatic test_port_sequence();
    $display("test: back-to-back register accesses");
    fresh_start();
    measure_latency = clk_half == 0.5;
    for (int i = 0; i < 20; i++) begin
      expect_reg(8'h00, BLOCK_ID);
      expect_reg(8'h03, 32'd171);
      expect_reg(8'h23, 32'd32);
    end
    measure_latency = 1'b0;
  endtask

  task automatic test_slow_core();
    $display("test: register port with a slow core clock");
    clk_half = 6.0;
    test_port_sequence();
    test_core_reset_port();
    test_late_ack();
    clk_half = 0.5;
  endtask

  initial begin
    test_back_to_back();
    test_slow_arrival();
    test_hold_s2();
    test_hold_s4(1'b1);
    test_hold_s4(1'b0);
    test_registers();
    test_hold_traffic();
    test_core_reset_port();
    test_late_ack();
    test_cfg_reset();
    test_reset_edges();
    test_core_reset_traffic();
    test_port_sequence();
    test_slow_core();
    $display("checked %0d slot starts, %0d admissions, %0d decisions, %0d register acknowledges",
             go_count, admit_rises, decisions, ack_rises);
    $display("register access latency %0d to %0d cfg_clk cycles",
             latency_min, latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
