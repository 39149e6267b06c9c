// Unit bench of the quantizer, rate estimator, merge and level output
`timescale 1ns/1ps
module rqt_back_tb;

  localparam int CU_COUNT = 32;
  localparam int SLOT_CYCLES = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Vectors
  logic [51:0]  cf_mem [CU_COUNT * 2048];
  logic [31:0]  hdr_mem [CU_COUNT];
  logic [68:0]  dec_mem [CU_COUNT];
  logic [63:0]  lvl_mem [CU_COUNT * 256];
  logic [728:0] tbl_mem [4];

  // Sequencer and transform side
  logic         slot_go = 1'b0;
  logic [1:0]   slot_num = 2'd0;
  logic         slot_buf = 1'b0;
  logic         cf_valid = 1'b0;
  logic [1:0]   cf_size = 2'd0;
  logic         cf_buf = 1'b0;
  logic [5:0]   cf_tu = 6'd0;
  logic [4:0]   cf_row = 5'd0;
  logic [4:0]   cf_col = 5'd0;
  logic         cf_first = 1'b0;
  logic         cf_last = 1'b0;
  logic [15:0]  cf_data0 = 16'd0;
  logic [15:0]  cf_data1 = 16'd0;
  logic [5:0]   hdr_qp_0 = 6'd0;
  logic [5:0]   hdr_qp_1 = 6'd0;
  logic [23:0]  hdr_lambda_0 = 24'd0;
  logic [23:0]  hdr_lambda_1 = 24'd0;
  logic [728:0] tables = '0;

  // Ports
  logic         lvl_valid;
  logic         lvl_ready = 1'b1;
  logic [63:0]  lvl_data;
  logic         lvl_last;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [20:0]  dec_split;
  logic [47:0]  dec_cost;
  logic         dec_full;
  logic         dec_taken;
  logic         out_busy_ls0;
  logic         out_busy_ls1;
  logic         lane_busy_out;

  // Among the units
  logic         lv_early;
  logic         lv_valid;
  logic         lv_first;
  logic         lv_last;
  logic [1:0]   lv_size;
  logic [5:0]   lv_tu;
  logic [4:0]   lv_row;
  logic [4:0]   lv_col;
  logic [15:0]  lv_mag0;
  logic [15:0]  lv_mag1;
  logic [39:0]  dist_value;
  logic         lw_early;
  logic         lw_en;
  logic [1:0]   lw_size;
  logic [7:0]   lw_addr;
  logic [63:0]  lw_data;
  logic         rate_early;
  logic         rate_valid;
  logic [1:0]   rate_size;
  logic [5:0]   rate_tu;
  logic [23:0]  rate_value;
  logic         tree_valid;
  logic [3:0]   tree_split16;
  logic [15:0]  tree_split8;
  logic         root_valid;
  logic         root_split;

  rqt_quant u_quant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_go    (slot_go),
    .cf_valid   (cf_valid),
    .cf_size    (cf_size),
    .cf_buf     (cf_buf),
    .cf_tu      (cf_tu),
    .cf_row     (cf_row),
    .cf_col     (cf_col),
    .cf_first   (cf_first),
    .cf_last    (cf_last),
    .cf_data0   (cf_data0),
    .cf_data1   (cf_data1),
    .hdr_qp_0   (hdr_qp_0),
    .hdr_qp_1   (hdr_qp_1),
    .tbl_round  (tables[8:0]),
    .lv_early   (lv_early),
    .lv_valid   (lv_valid),
    .lv_first   (lv_first),
    .lv_last    (lv_last),
    .lv_size    (lv_size),
    .lv_tu      (lv_tu),
    .lv_row     (lv_row),
    .lv_col     (lv_col),
    .lv_mag0    (lv_mag0),
    .lv_mag1    (lv_mag1),
    .dist_value (dist_value),
    .lw_early   (lw_early),
    .lw_en      (lw_en),
    .lw_size    (lw_size),
    .lw_addr    (lw_addr),
    .lw_data    (lw_data)
  );

  rqt_rate u_rate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lv_early       (lv_early),
    .lv_valid       (lv_valid),
    .lv_first       (lv_first),
    .lv_last        (lv_last),
    .lv_size        (lv_size),
    .lv_tu          (lv_tu),
    .lv_row         (lv_row),
    .lv_col         (lv_col),
    .lv_mag0        (lv_mag0),
    .lv_mag1        (lv_mag1),
    .tbl_level_rate (tables[200:9]),
    .tbl_cbf_cost   (tables[248:201]),
    .tbl_last_cost  (tables[728:249]),
    .rate_early     (rate_early),
    .rate_valid     (rate_valid),
    .rate_size      (rate_size),
    .rate_tu        (rate_tu),
    .rate_value     (rate_value)
  );

  rqt_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_go      (slot_go),
    .slot_num     (slot_num),
    .slot_buf     (slot_buf),
    .hdr_lambda_0 (hdr_lambda_0),
    .hdr_lambda_1 (hdr_lambda_1),
    .dist_value   (dist_value),
    .rate_early   (rate_early),
    .rate_valid   (rate_valid),
    .rate_size    (rate_size),
    .rate_tu      (rate_tu),
    .rate_value   (rate_value),
    .tree_valid   (tree_valid),
    .tree_split16 (tree_split16),
    .tree_split8  (tree_split8),
    .root_valid   (root_valid),
    .root_split   (root_split),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_split    (dec_split),
    .dec_cost     (dec_cost),
    .dec_full     (dec_full),
    .dec_taken    (dec_taken)
  );

  rqt_out u_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slot_go       (slot_go),
    .slot_num      (slot_num),
    .lw_early      (lw_early),
    .lw_en         (lw_en),
    .lw_size       (lw_size),
    .lw_addr       (lw_addr),
    .lw_data       (lw_data),
    .tree_valid    (tree_valid),
    .tree_split16  (tree_split16),
    .tree_split8   (tree_split8),
    .root_valid    (root_valid),
    .root_split    (root_split),
    .dec_taken     (dec_taken),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .lvl_last      (lvl_last),
    .out_busy_ls0  (out_busy_ls0),
    .out_busy_ls1  (out_busy_ls1),
    .lane_busy_out (lane_busy_out)
  );

  // Run options
  int    xform_latency = 20;
  int    lvl_duty = 100;
  int    dec_duty = 100;
  int    lvl_hold_cu = -1;
  int    dec_hold_cu = -1;
  int    hold_cycles = 3000;
  int    cu_count = CU_COUNT;
  int    reset_at = -1;
  int    s1_gap_step = 0;
  int    restart_cu = 0;
  string vectors = "build/back/vec";

  int    errors = 0;
  longint cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Sequencer model
  int  next_slot = 0;
  int  since_go = SLOT_CYCLES;
  int  table_set = -1;
  int  idle_cycles = 0;
  int  stream_wait = 0;
  int  stream_slot = 0;
  int  stream_index = -1;
  bit  stream_armed = 1'b0;
  longint last_pair_cycle [CU_COUNT];

  int  beat_count = 0;
  int  dec_count = 0;
  int  hold_count_lvl = 0;
  int  hold_count_dec = 0;
  int  wait_s2 = 0;
  int  wait_s4 = 0;
  int  rewinds = 0;
  int  root_splits = 0;
  longint copy_end = -1;
  int  copy_margin = 1 << 30;
  bit  copy_active_prev = 1'b0;

  // Idle cycles between an S4 and the next S1, 0 to 63
  function automatic int s1_gap(input int cu);
    return (s1_gap_step * cu) % 64;
  endfunction

  function automatic bit slot_allowed(input int slot);
    int cu;
    int kind;
    cu = slot / 4;
    kind = slot % 4;
    if (cu >= cu_count) return 1'b0;
    if (since_go < SLOT_CYCLES) return 1'b0;
    case (kind)
      0: begin
        if (int'(hdr_mem[cu][31:30]) != table_set) return 1'b0;
        if (since_go < SLOT_CYCLES + s1_gap(cu)) return 1'b0;
        return 1'b1;
      end
      1: return !out_busy_ls1;
      3: return !out_busy_ls0 && !dec_full;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit drained(input int cu);
    return dec_count == cu && beat_count == 256 * cu && !lane_busy_out && !cf_valid
           && stream_index < 0 && !stream_armed;
  endfunction

  // Reset in mid-traffic
  always @(posedge clk) begin
    if (reset_at > 0 && cycle == longint'(reset_at)) begin
      rst <= 1'b1;
    end
    if (reset_at > 0 && cycle == longint'(reset_at) + 16) begin
      rst <= 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_go <= 1'b0;
    if (rst) begin
      // The CUs in flight are lost, with any slot whose slot_go fell on the
      // reset edge, and the next CU starts in the first cycle after the reset
      // ends. This is done where rst is seen, so that no stream follows a
      // slot_go that the units took in reset.
      cf_valid <= 1'b0;
      next_slot = (next_slot + 3) / 4 * 4;
      restart_cu = next_slot / 4;
      stream_armed = 1'b0;
      stream_index = -1;
      since_go = SLOT_CYCLES;
    end else begin
      since_go = since_go + 1;

      // Tables change only on a drained, idle lane
      if (next_slot % 4 == 0 && next_slot / 4 < cu_count
          && int'(hdr_mem[next_slot / 4][31:30]) != table_set) begin
        if (drained(next_slot / 4)) begin
          idle_cycles = idle_cycles + 1;
        end else begin
          idle_cycles = 0;
        end
        if (idle_cycles == 40) begin
          check_idle_gates();
          table_set = int'(hdr_mem[next_slot / 4][31:30]);
          tables <= tbl_mem[table_set];
          idle_cycles = 0;
        end
      end else if (next_slot / 4 < cu_count && since_go >= SLOT_CYCLES
                   && !slot_allowed(next_slot)) begin
        if (next_slot % 4 == 1) wait_s2 = wait_s2 + 1;
        if (next_slot % 4 == 3) wait_s4 = wait_s4 + 1;
      end else if (slot_allowed(next_slot)) begin
        slot_go <= 1'b1;
        slot_num <= 2'(next_slot % 4);
        slot_buf <= 1'((next_slot / 4) % 2);
        since_go = 0;
        stream_armed = 1'b1;
        stream_wait = xform_latency;
        stream_slot = next_slot;
        // Header of this CU, and of the next at its predecessor's S4
        if (next_slot % 4 == 0) begin
          load_header(next_slot / 4);
        end
        if (next_slot % 4 == 3 && next_slot / 4 + 1 < cu_count) begin
          load_header(next_slot / 4 + 1);
        end
        next_slot = next_slot + 1;
      end

      // Coefficient stream, a fixed latency after slot_go
      cf_valid <= 1'b0;
      if (stream_armed) begin
        stream_wait = stream_wait - 1;
        if (stream_wait == 0) begin
          stream_armed = 1'b0;
          stream_index = stream_slot * 512;
        end
      end
      if (stream_index >= 0) begin
        send_pair(stream_index);
        if (stream_index % 2048 == 2047) begin
          last_pair_cycle[stream_index / 2048] = cycle;
        end
        if (stream_index % 512 == 511) begin
          stream_index = -1;
        end else begin
          stream_index = stream_index + 1;
        end
      end
    end
  end

  task automatic load_header(input int cu);
    if (cu % 2 == 0) begin
      hdr_qp_0 <= hdr_mem[cu][29:24];
      hdr_lambda_0 <= hdr_mem[cu][23:0];
    end else begin
      hdr_qp_1 <= hdr_mem[cu][29:24];
      hdr_lambda_1 <= hdr_mem[cu][23:0];
    end
  endtask

  task automatic send_pair(input int index);
    logic [51:0] word;
    word = cf_mem[index];
    cf_valid <= 1'b1;
    cf_buf <= 1'((index / 2048) % 2);
    cf_size <= word[51:50];
    cf_tu <= word[49:44];
    cf_row <= word[43:39];
    cf_col <= word[38:34];
    cf_first <= word[33];
    cf_last <= word[32];
    cf_data0 <= word[31:16];
    cf_data1 <= word[15:0];
  endtask

  task automatic check_idle_gates();
    if (u_quant.pipe_en || u_rate.rate_en || u_merge.merge_en || u_out.store_en
        || u_out.copy_en || u_out.port_en) begin
      fail($sformatf("a clock gate is open on an idle lane (quant %b rate %b merge %b store %b copy %b port %b)",
                     u_quant.pipe_en, u_rate.rate_en, u_merge.merge_en, u_out.store_en,
                     u_out.copy_en, u_out.port_en));
    end
  endtask

  // Back-pressure
  always @(posedge clk) begin
    bit hold_lvl;
    bit hold_dec;
    hold_lvl = (lvl_hold_cu >= 0) && (beat_count >= 256 * lvl_hold_cu + 17)
               && (hold_count_lvl < hold_cycles);
    hold_dec = (dec_hold_cu >= 0) && (dec_count >= dec_hold_cu)
               && (hold_count_dec < hold_cycles);
    if (hold_lvl && lvl_valid) hold_count_lvl <= hold_count_lvl + 1;
    if (hold_dec && dec_valid) hold_count_dec <= hold_count_dec + 1;
    lvl_ready <= !hold_lvl && ($urandom_range(99) < 32'(lvl_duty));
    dec_ready <= !hold_dec && ($urandom_range(99) < 32'(dec_duty));
  end

  // Port checks
  logic        lvl_valid_prev = 1'b0;
  logic        lvl_ready_prev = 1'b0;
  logic [63:0] lvl_data_prev;
  logic        lvl_last_prev;
  logic        dec_valid_prev = 1'b0;
  logic        dec_ready_prev = 1'b0;
  logic [68:0] dec_word_prev;
  logic        expect_busy0 = 1'b0;
  logic        expect_busy1 = 1'b0;
  logic        expect_dec_wait = 1'b0;
  logic        expect_lvl_wait = 1'b0;
  int          latency_max = 0;
  int          latency_min = 1 << 30;

  logic rst_prev = 1'b1;

  always @(posedge clk) begin
    rst_prev <= rst;
    if (rst) begin
      lvl_valid_prev <= 1'b0;
      dec_valid_prev <= 1'b0;
      beat_count <= 256 * restart_cu;
      dec_count <= restart_cu;
      expect_busy0 <= 1'b0;
      expect_busy1 <= 1'b0;
      expect_dec_wait <= 1'b0;
      expect_lvl_wait <= 1'b0;
      // The reset is synchronous, so it clears the ports at its first edge
      if (rst_prev && cycle > 3) begin
        if (lvl_valid !== 1'b0 || dec_valid !== 1'b0) fail("a port offers a transfer under reset");
      end
    end else begin
      // Unknown control outputs
      if ((^{lvl_valid, lvl_last, dec_valid, dec_full, dec_taken, out_busy_ls0, out_busy_ls1,
             lane_busy_out}) === 1'bx) begin
        fail($sformatf("a control output is unknown (lvl_valid, lvl_last, dec_valid, dec_full, dec_taken, busy0, busy1, lane %b)", {lvl_valid, lvl_last, dec_valid, dec_full, dec_taken, out_busy_ls0, out_busy_ls1, lane_busy_out}));
      end

      // Valid and data held while stalled
      if (lvl_valid_prev && !lvl_ready_prev) begin
        if (!lvl_valid || lvl_data !== lvl_data_prev || lvl_last !== lvl_last_prev) begin
          fail("level beat changed while stalled");
        end
      end
      if (dec_valid_prev && !dec_ready_prev) begin
        if (!dec_valid || {dec_split, dec_cost} !== dec_word_prev) begin
          fail("decision word changed while stalled");
        end
      end

      // Level beats
      if (lvl_valid && lvl_ready) begin
        if (beat_count >= 256 * cu_count) begin
          fail("level beat beyond the last CU");
        end else begin
          if (lvl_data !== lvl_mem[beat_count]) begin
            fail($sformatf("CU %0d beat %0d: %016x, expected %016x", beat_count / 256,
                           beat_count % 256, lvl_data, lvl_mem[beat_count]));
          end
          if (lvl_last !== (beat_count % 256 == 255)) begin
            fail($sformatf("CU %0d beat %0d: lvl_last %b", beat_count / 256, beat_count % 256,
                           lvl_last));
          end
        end
        beat_count <= beat_count + 1;
      end

      // Decision words
      if (dec_valid && !dec_valid_prev && dec_count < cu_count && xform_latency > 0) begin
        int latency;
        latency = int'(cycle - 1 - last_pair_cycle[dec_count]);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
      end
      if (dec_valid && dec_ready) begin
        if (dec_count >= cu_count) begin
          fail("decision word beyond the last CU");
        end else if ({dec_split, dec_cost} !== dec_mem[dec_count]) begin
          fail($sformatf("CU %0d decision %06x %012x, expected %06x %012x", dec_count,
                         dec_split, dec_cost, dec_mem[dec_count][68:48],
                         dec_mem[dec_count][47:0]));
        end
        dec_count <= dec_count + 1;
      end

      // Sequencer outputs
      if (dec_full !== dec_valid) fail("dec_full differs from a waiting decision word");
      if (dec_taken !== (dec_valid_prev && dec_ready_prev)) fail("dec_taken is not one cycle after the transfer");
      if (out_busy_ls0 !== expect_busy0) fail($sformatf("out_busy_ls0 %b, expected %b", out_busy_ls0, expect_busy0));
      if (out_busy_ls1 !== expect_busy1) fail($sformatf("out_busy_ls1 %b, expected %b", out_busy_ls1, expect_busy1));
      if (lane_busy_out !== (expect_dec_wait || expect_lvl_wait)) begin
        fail($sformatf("lane_busy_out %b, expected %b", lane_busy_out,
                       expect_dec_wait || expect_lvl_wait));
      end

      // Busy models for the next cycle
      if (dec_valid && !dec_valid_prev) begin
        if (dec_mem[dec_count][48]) expect_busy1 <= 1'b1;
        else expect_busy0 <= 1'b1;
      end else if (lvl_valid && lvl_ready && lvl_last) begin
        expect_busy0 <= 1'b0;
        expect_busy1 <= 1'b0;
      end
      if (slot_go && slot_num == 2'd3) begin
        expect_dec_wait <= 1'b1;
        expect_lvl_wait <= 1'b1;
      end else begin
        if (dec_taken) expect_dec_wait <= 1'b0;
        if (lvl_valid && lvl_ready && lvl_last) expect_lvl_wait <= 1'b0;
      end

      if (u_out.rewind) rewinds++;

      // Cycles from the last copy read to the next CU's first 4x4 write
      copy_active_prev <= u_out.copy_active;
      if (copy_active_prev && !u_out.copy_active) copy_end = cycle;
      if (u_out.write3 && copy_end >= 0) begin
        if (int'(cycle - copy_end) < copy_margin) copy_margin = int'(cycle - copy_end);
        if (cycle - copy_end < 4) fail("the next CU writes u_ls3 before the copy has read it");
        copy_end = -1;
      end
      if (dec_valid && dec_ready && dec_split[0]) root_splits++;

      // A pair must meet an open quantizer gate, whatever the gap between slots
      if (cf_valid && !u_quant.pipe_en) fail("a pair arrives with the quantizer gate shut");

      // Single-port memories have one user a cycle
      if (u_merge.rate_valid && u_merge.issue) fail("u_drs write meets an engine read");
      if (u_out.write2 && u_out.copy_issue && !u_out.copy_from4) fail("u_ls2 write meets a copy read");
      if (u_out.write3 && u_out.copy_issue && u_out.copy_from4) fail("u_ls3 write meets a copy read");
      if (u_out.write1 && (u_out.copy_valid[2] || (u_out.read_issue && u_out.out_busy_ls1))) begin
        fail("u_ls1 write meets the copy or the readout");
      end
      if (u_out.write0 && u_out.read_issue && !u_out.out_busy_ls1) fail("u_ls0 write meets the readout");

      lvl_valid_prev <= lvl_valid;
      lvl_ready_prev <= lvl_ready;
      lvl_data_prev <= lvl_data;
      lvl_last_prev <= lvl_last;
      dec_valid_prev <= dec_valid;
      dec_ready_prev <= dec_ready;
      dec_word_prev <= {dec_split, dec_cost};
    end
  end

  // Run
  initial begin
    void'($value$plusargs("vec=%s", vectors));
    void'($value$plusargs("xlat=%d", xform_latency));
    void'($value$plusargs("lvl_duty=%d", lvl_duty));
    void'($value$plusargs("dec_duty=%d", dec_duty));
    void'($value$plusargs("lvl_hold_cu=%d", lvl_hold_cu));
    void'($value$plusargs("dec_hold_cu=%d", dec_hold_cu));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("cus=%d", cu_count));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("s1_gap_step=%d", s1_gap_step));
    if (xform_latency < 1) begin
      $display("BENCH FAIL +xlat must be at least 1");
      $finish;
    end
    $readmemh({vectors, "/cf.hex"}, cf_mem);
    $readmemh({vectors, "/hdr.hex"}, hdr_mem);
    $readmemh({vectors, "/dec.hex"}, dec_mem);
    $readmemh({vectors, "/lvl.hex"}, lvl_mem);
    $readmemh({vectors, "/tables.hex"}, tbl_mem);
    if ($isunknown(cf_mem[CU_COUNT * 2048 - 1]) || $isunknown(lvl_mem[CU_COUNT * 256 - 1])
        || $isunknown(tbl_mem[3]) || $isunknown(dec_mem[CU_COUNT - 1])) begin
      $display("BENCH FAIL vectors in %s are missing or short", vectors);
      $finish;
    end

    repeat (12) @(posedge clk);
    rst <= 1'b0;

    fork
      begin
        wait (dec_count == cu_count && beat_count == 256 * cu_count);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (cu_count * 2048 * 3 + 4 * hold_cycles + 20000) @(posedge clk);
        fail("watchdog: the run did not finish");
      end
    join_any

    check_idle_gates();
    if (lvl_valid || dec_valid) fail("a port offers a transfer after the last CU");
    // Without back-pressure no slot waits, so a CU takes 2,048 cycles
    if (lvl_duty == 100 && dec_duty == 100 && lvl_hold_cu < 0 && dec_hold_cu < 0
        && (wait_s2 != 0 || wait_s4 != 0)) begin
      fail($sformatf("slots held without back-pressure: S2 %0d cycles, S4 %0d cycles", wait_s2, wait_s4));
    end
    $display("CUs %0d, beats %0d, decisions %0d, cycles %0d", cu_count, beat_count, dec_count, cycle);
    $display("latency from the last S4 pair to dec_valid: %0d to %0d cycles", latency_min, latency_max);
    $display("root splits %0d, S2 held %0d cycles, S4 held %0d cycles, readout rewinds %0d",
             root_splits, wait_s2, wait_s4, rewinds);
    $display("copy ends at least %0d cycles before the next u_ls3 write", copy_margin);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
