// Self-checking top-level testbench of rqt_lane, run once per +test=NAME

module rqt_lane_tb #(
  parameter int N_MULT = 32
);

  localparam int CUS = 32;
  localparam int BEATS = 256;
  localparam int MAX_SETS = 16;
  localparam int SET_WORDS = 64;
  localparam int QUIET_SETTLE = 64;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;

  // An access takes up to four cfg_clk cycles to cfg_ack and about as long again until the
  // core's acknowledge has fallen, so ten cycles cover a whole transfer between the clocks.
  localparam int TRANSFER_CFG_CYCLES = 10;
  localparam int TRANSFER_CORE_CYCLES = 5 * TRANSFER_CFG_CYCLES;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ROUND = 8'h03;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5251_5402;

  localparam int KIND_NONE = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_CTRL = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_ROUND = 4;
  localparam int KIND_COUNT = 5;
  localparam int KIND_TABLE = 6;

  localparam int LEVEL_RATE_RESET [16] = '{24, 80, 144, 192, 232, 264, 296, 328,
                                           352, 376, 400, 424, 448, 472, 496, 544};

  localparam int STREAM_SOURCE = 0;
  localparam int STREAM_SINK = 1;
  localparam int STREAM_CFG = 2;
  localparam int STREAM_TEST = 3;

  // Run options
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real drive_ns = 0.25;
  real cfg_period_ns = 5.0;
  real cfg_phase_ns = 0.0;
  real cfg_drive_ns = 1.0;
  longint watchdog_cycles = 100000;
  int unsigned random_state [4] = '{1, 2, 3, 4};

  // Schedule figures of each size
  // Only S3 depends on the size. At 24 it takes 741 cycles instead of 512, which adds 229
  // cycles to a CU and to T_dec, and raises the admission window to its floor of 258.
  // +figures_of=N holds a run to another size's figures, to see the checks fail.
  int figures_of = N_MULT;
  int cu_cycles_figure;
  int decision_cycles;
  int latency_bound;

  function automatic void take_figures(input int size);
    cu_cycles_figure = size == 24 ? 2277 : 2048;
    decision_cycles = size == 24 ? 2342 : 2113;
    latency_bound = size == 24 ? 2600 : 2520;
  endfunction

  // Clocks and pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real clk_rise_time = -1.0;
  real cfg_rise_time = -1.0;

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic res_valid = 1'b0;
  logic res_ready;
  logic [35:0] res_data = 36'h0;
  logic res_first = 1'b0;
  logic [5:0] res_qp = 6'h00;
  logic [23:0] res_lambda = 24'h0;

  logic lvl_valid;
  logic lvl_ready = 1'b0;
  logic [63:0] lvl_data;
  logic lvl_last;

  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [20:0] dec_split;
  logic [47:0] dec_cost;

  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic [31:0] cfg_rdata;

  // Sign-off builds this bench without RQT_SIZED, because its bench may not override the
  // design's parameters. tb/sizes.sh builds the other sizes with it.
`ifdef RQT_SIZED
  rqt_lane #(
    .N_MULT (N_MULT)
  ) dut (
`else
  rqt_lane dut (
`endif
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

  // Core-side scoreboard
  longint cycle = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 1000;
  int last_low_run = 0;
  bit core_judging = 1'b0;
  bit core_reset_effect = 1'b0;
  int core_resets = 0;
  int cfg_resets = 0;
  int power_up_core_resets = 0;
  int power_up_cfg_resets = 0;

  bit input_open = 1'b0;
  int input_beats = 0;
  int input_cu = 0;
  longint input_first_edge = 0;
  longint input_last_edge = 0;
  bit input_full_rate = 1'b0;
  bit input_idle_start = 1'b0;
  int first_beats_taken = 0;
  int stray_beats_taken = 0;
  int received_total = 0;

  int cu_list [$];
  longint cu_first_edge [$];
  bit cu_full_rate [$];
  bit cu_idle_start [$];
  int dec_count = 0;
  int block_count = 0;
  int block_beat = 0;
  int pairs_done = 0;
  bit dec_offered = 1'b0;
  bit lane_busy = 1'b0;
  longint decisions_since_reset = 0;
  longint last_dec_edge = -1;
  longint last_backpressure_edge = -1;

  int checked_cus = 0;
  int discarded_cus = 0;
  int beats_at_reset_edge [3] = '{0, 0, 0};
  int dec_offers_seen = 0;
  int offered_cu = -1;
  int quiet_cycles = 0;
  int lvl_offers_seen = 0;
  longint level_beats_total = 0;
  longint level_beats_dec_held = 0;
  real dec_offer_ns [$];
  int latency_max = -1;
  int latency_count = 0;
  int idle_start_checks = 0;
  int cu_cycles_max = -1;
  int first_cycle_checks = 0;
  int first_cycle_state = 0;

  logic prev_lvl_valid = 1'b0;
  logic prev_lvl_ready = 1'b0;
  logic [63:0] prev_lvl_data = 64'h0;
  logic prev_lvl_last = 1'b0;
  logic prev_dec_valid = 1'b0;
  logic prev_dec_ready = 1'b0;
  logic [20:0] prev_dec_split = 21'h0;
  logic [47:0] prev_dec_cost = 48'h0;

  // Source tags, for the scoreboard only
  int source_cu_tag = -1;
  int source_beat_tag = -1;

  // Register model
  logic [31:0] shadow [256];
  logic [31:0] shadow_alt [256];
  bit shadow_either [256];
  bit dropped = 1'b0;
  bit dropped_either = 1'b0;
  bit hold_certain = 1'b0;
  int accesses_done = 0;

  bit window_active = 1'b0;
  bit window_busy_seen = 1'b0;
  bit window_idle_seen = 1'b0;
  bit window_reset_seen = 1'b0;
  longint window_count_low = 0;
  longint window_count_high = 0;
  logic [31:0] window_snapshot = 32'h0;
  logic [31:0] window_snapshot_alt = 32'h0;
  bit window_snapshot_either = 1'b0;

  // Register port monitor
  longint cfg_cycle = 0;
  int cfg_rst_low_edges = 0;
  int cfg_rst_high_edges = 1000;
  int cfg_last_low_run = 0;
  bit cfg_judging = 1'b0;
  bit cfg_prev_normal = 1'b0;
  logic prev_cfg_ack = 1'b0;
  logic [31:0] prev_cfg_rdata = 32'h0;
  int cfg_req_low_edges = 0;
  bit access_is_read = 1'b0;

  // Failures
  int failures = 0;

  // Counts of the SRAM checkers of the second bench, which bind into the SRAM models
  int sram_checkers = 0;
  longint sram_edges_in_reset = 0;
  longint sram_bad_edges = 0;
  longint sram_edges_cfg_reset = 0;

  // Their first edge after each core reset, by case (power-up, core reset alone, both resets) and SRAM
  string sram_names [9];
  int release_judged [3][9];
  int release_clocked [3][9];
  int release_broken [3][9];
  int release_unjudged [3][9];
  int release_failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime / 1.0ns, cycle, message);
    if (failures >= 5) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic string release_case_name(input int index);
    case (index)
      0: return "power-up";
      1: return "core reset";
      default: return "both resets";
    endcase
  endfunction

  // One line for each case and each SRAM. Every SRAM must have judged the first edge after every
  // reset, and the resets that the test makes must have been seen.
  function automatic void release_summary();
    int resets;
    int judged;
    int clocked;
    int unjudged;
    string broken_by;

    if (sram_checkers != 9) fail($sformatf("%0d SRAM checkers are bound, expected 9", sram_checkers));
    for (int c = 0; c < 3; c++) begin
      resets = 0;
      judged = 0;
      clocked = 0;
      unjudged = 0;
      broken_by = "";
      for (int s = 0; s < 9; s++) begin
        if (release_judged[c][s] + release_unjudged[c][s] > resets) resets = release_judged[c][s] + release_unjudged[c][s];
        judged += release_judged[c][s];
        clocked += release_clocked[c][s];
        unjudged += release_unjudged[c][s];
        if (release_broken[c][s] > 0) broken_by = {broken_by, " ", sram_names[s]};
      end
      $display("SRAM RELEASE %s: resets %0d, first edges judged %0d, macro clocked at %0d, not judged %0d, ce_in high or unknown at:%s",
               release_case_name(c), resets, judged, clocked, unjudged, broken_by == "" ? " none" : broken_by);
      for (int s = 0; s < 9; s++) begin
        $display("SRAM RELEASE %s %s: judged %0d, clocked %0d, ce_in high or unknown %0d, not judged %0d",
                 release_case_name(c), sram_names[s], release_judged[c][s], release_clocked[c][s],
                 release_broken[c][s], release_unjudged[c][s]);
        if (release_judged[c][s] + release_unjudged[c][s] != resets)
          fail($sformatf("the checker of %s saw %0d of the %0d resets of the %s case", sram_names[s],
                         release_judged[c][s] + release_unjudged[c][s], resets, release_case_name(c)));
      end
      if (resets == 0 && (c == 0 || (c == 1 && test_name == "core_reset") || (c == 2 && test_name == "both_resets")))
        fail($sformatf("the SRAM checkers judged no first edge after a reset of the %s case", release_case_name(c)));
    end
  endfunction

  function automatic int unsigned random_next(input int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(input int stream, input int unsigned limit);
    return int'(random_next(stream) % limit);
  endfunction

  function automatic real random_fraction(input int stream);
    return 0.15 + 0.7 * real'(random_below(stream, 1000)) / 1000.0;
  endfunction

  // Register map
  function automatic int register_kind(input logic [7:0] address);
    if (address == ADDR_ID) return KIND_ID;
    if (address == ADDR_CTRL) return KIND_CTRL;
    if (address == ADDR_STATUS) return KIND_STATUS;
    if (address == ADDR_ROUND) return KIND_ROUND;
    if (address == ADDR_CU_COUNT) return KIND_COUNT;
    if (address >= 8'h10 && address <= 8'h1F) return KIND_TABLE;
    if (address >= 8'h20 && address <= 8'h23) return KIND_TABLE;
    if (address >= 8'h30 && address <= 8'h33) return KIND_TABLE;
    if (address >= 8'h40 && address <= 8'h45) return KIND_TABLE;
    if (address >= 8'h50 && address <= 8'h57) return KIND_TABLE;
    if (address >= 8'h60 && address <= 8'h69) return KIND_TABLE;
    return KIND_NONE;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (register_kind(address))
      KIND_ID: return ID_VALUE;
      KIND_STATUS: return 32'h1;
      KIND_ROUND: return 32'd171;
      KIND_TABLE: begin
        if (address < 8'h20) return LEVEL_RATE_RESET[address - 8'h10];
        if (address < 8'h30) return 32'd32;
        return 32'd48 + 32'd32 * 32'(address[3:0]);
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input logic [7:0] address);
    case (register_kind(address))
      KIND_CTRL: return 32'h1;
      KIND_ROUND: return 32'h1FF;
      KIND_TABLE: return 32'hFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (register_kind(address))
      KIND_ID: return "ID";
      KIND_CTRL: return "CTRL";
      KIND_STATUS: return "STATUS";
      KIND_ROUND: return "ROUND";
      KIND_COUNT: return "CU_COUNT";
      KIND_TABLE: begin
        if (address < 8'h20) return $sformatf("LEVEL_RATE[%0d]", address - 8'h10);
        if (address < 8'h30) return $sformatf("CBF_COST[%0d]", address - 8'h20);
        return $sformatf("LAST_COST[%0d][%0d]", address[7:4] - 4'd3, address[3:0]);
      end
      default: return "unlisted";
    endcase
  endfunction

  function automatic bit is_table_register(input logic [7:0] address);
    return register_kind(address) == KIND_TABLE || register_kind(address) == KIND_ROUND;
  endfunction

  // Vectors
  logic [39:0] res_words [CUS * BEATS];
  logic [39:0] hdr_words [CUS];
  logic [75:0] dec_words [CUS];
  logic [67:0] lvl_words [CUS * BEATS];
  logic [43:0] table_words [MAX_SETS * SET_WORDS];
  logic [31:0] table_image [MAX_SETS][256];
  int table_sets = 0;

  function automatic int cu_set(input int cu);
    return int'(hdr_words[cu][35:32]);
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
      $finish;
    end
    $fclose(handle);
  endtask

  // Every word is preset with a nonzero top nibble, which no loaded word has.
  task automatic load_vectors();
    int missing;
    logic [7:0] address;
    logic [31:0] data;

    require_file("tests/cases/res.hex");
    require_file("tests/cases/hdr.hex");
    require_file("tests/cases/dec.hex");
    require_file("tests/cases/lvl.hex");
    require_file("tests/cases/tables.hex");

    foreach (res_words[i]) res_words[i] = {4'hF, 36'h0};
    foreach (lvl_words[i]) lvl_words[i] = {4'hF, 64'h0};
    foreach (hdr_words[i]) hdr_words[i] = {4'hF, 36'h0};
    foreach (dec_words[i]) dec_words[i] = {4'hF, 72'h0};
    foreach (table_words[i]) table_words[i] = {4'hF, 40'h0};

    $readmemh("tests/cases/res.hex", res_words);
    $readmemh("tests/cases/hdr.hex", hdr_words);
    $readmemh("tests/cases/dec.hex", dec_words);
    $readmemh("tests/cases/lvl.hex", lvl_words);
    $readmemh("tests/cases/tables.hex", table_words);

    missing = 0;
    foreach (res_words[i]) if (res_words[i][39:36] != 0) missing++;
    foreach (lvl_words[i]) if (lvl_words[i][67:64] != 0) missing++;
    foreach (hdr_words[i]) if (hdr_words[i][39:36] != 0 || hdr_words[i][31:30] != 0) missing++;
    foreach (dec_words[i]) if (dec_words[i][75:69] != 0) missing++;
    if (missing != 0) begin
      fail($sformatf("%0d vector words are missing or malformed", missing));
      $finish;
    end

    while (table_sets < MAX_SETS && table_words[table_sets * SET_WORDS + SET_WORDS - 1][43:40] == 0)
      table_sets++;
    for (int word = 0; word < table_sets * SET_WORDS; word++)
      if (table_words[word][43:40] != 0) missing++;
    if (table_sets < 4 || missing != 0) begin
      fail($sformatf("tables.hex holds %0d whole table sets", table_sets));
      $finish;
    end

    // Table images: reset values, then set 0, then the set itself
    for (int set = 0; set < table_sets; set++) begin
      for (int a = 0; a < 256; a++) table_image[set][a] = reset_value(8'(a));
      for (int pass = 0; pass < 2; pass++) begin
        int source_set;
        source_set = pass == 0 ? 0 : set;
        for (int i = 0; i < SET_WORDS; i++) begin
          address = table_words[source_set * SET_WORDS + i][39:32];
          data = table_words[source_set * SET_WORDS + i][31:0];
          if (address == 8'h00) continue;
          if (!is_table_register(address)) begin
            fail($sformatf("tables.hex set %0d writes 0x%02x, which is not a table register", source_set, address));
            continue;
          end
          table_image[set][address] = data & write_mask(address);
        end
      end
    end

    for (int i = 0; i < SET_WORDS; i++) begin
      address = table_words[i][39:32];
      data = table_words[i][31:0];
      if (address != 8'h00 && (data & write_mask(address)) != reset_value(address))
        fail($sformatf("tables.hex set 0 gives %s = %0d, but its reset value is %0d",
                       register_name(address), data, reset_value(address)));
    end

    for (int cu = 0; cu < CUS; cu++)
      if (cu_set(cu) >= table_sets)
        fail($sformatf("CU %0d uses table set %0d, which tables.hex does not hold", cu, cu_set(cu)));

    // CU 19 is the catalogue's exact tie, which must not split
    if (dec_words[19][68:48] != 0)
      fail("the vector of CU 19, an exact tie, splits");
  endtask

  function automatic void registers_reset();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = reset_value(8'(a));
      shadow_alt[a] = 32'h0;
      shadow_either[a] = 1'b0;
    end
    dropped = 1'b0;
    dropped_either = 1'b0;
    hold_certain = 1'b0;
  endfunction

  function automatic void flush_core();
    discarded_cus += cu_list.size() - pairs_done + (input_open ? 1 : 0);
    input_open = 1'b0;
    input_beats = 0;
    cu_list.delete();
    cu_first_edge.delete();
    cu_full_rate.delete();
    cu_idle_start.delete();
    dec_count = 0;
    block_count = 0;
    block_beat = 0;
    pairs_done = 0;
    dec_offered = 1'b0;
    decisions_since_reset = 0;
    last_dec_edge = -1;
    registers_reset();
    if (window_active) window_reset_seen = 1'b1;
  endfunction

  function automatic void take_residual_beat();
    if (!input_open) begin
      if (res_first) begin
        input_open = 1'b1;
        input_beats = 1;
        input_cu = source_cu_tag;
        input_first_edge = cycle;
        input_last_edge = cycle;
        input_full_rate = 1'b1;
        input_idle_start = cu_list.size() == pairs_done;
        first_beats_taken++;
        if (source_beat_tag != 0)
          fail("testbench fault: the residual source and the scoreboard are out of step");
        if (hold_certain)
          fail("the first beat of a CU was taken while CTRL.HOLD was set");
      end else begin
        stray_beats_taken++;
      end
      return;
    end

    if (source_cu_tag != input_cu || source_beat_tag != input_beats)
      fail("testbench fault: the residual source and the scoreboard are out of step");
    if (cycle != input_last_edge + 1) input_full_rate = 1'b0;
    input_last_edge = cycle;
    input_beats++;
    if (input_beats == BEATS) begin
      cu_list.push_back(input_cu);
      cu_first_edge.push_back(input_first_edge);
      cu_full_rate.push_back(input_full_rate);
      cu_idle_start.push_back(input_idle_start);
      input_open = 1'b0;
      received_total++;
    end
  endfunction

  function automatic void note_decision_offer();
    int latency;
    dec_offered = 1'b1;
    offered_cu = dec_count < cu_list.size() ? cu_list[dec_count] : -1;
    dec_offers_seen++;
    dec_offer_ns.push_back(clk_rise_time / 1.0ns);
    if (dec_count >= cu_list.size()) begin
      fail($sformatf("dec_valid rose for decision %0d, but only %0d CUs have been received since reset",
                     dec_count, cu_list.size()));
      return;
    end
    latency = int'(cycle - cu_first_edge[dec_count]);

    // At an idle lane, S1 starts at the edge after the last beat and dec_valid rises T_dec edges
    // later. Nothing of an earlier CU is left to hold a slot, so back-pressure does not matter.
    // The monitor sees dec_valid one edge after it rises.
    if (cu_full_rate[dec_count] && cu_idle_start[dec_count]) begin
      idle_start_checks++;
      if (latency != BEATS + decision_cycles + 1)
        fail($sformatf("decision %0d of a CU that arrived at full rate at an idle lane came %0d cycles after its first beat, expected %0d",
                       dec_count, latency - 1, BEATS + decision_cycles));
    end

    if (cu_full_rate[dec_count] && last_backpressure_edge < cu_first_edge[dec_count]) begin
      latency_count++;
      if (latency > latency_max) latency_max = latency;
    end
    if (last_dec_edge >= 0 && int'(cycle - last_dec_edge) > cu_cycles_max)
      cu_cycles_max = int'(cycle - last_dec_edge);
    last_dec_edge = cycle;
  endfunction

  function automatic void take_decision();
    int cu;
    if (dec_count >= cu_list.size()) begin
      fail($sformatf("decision %0d was taken with no matching CU", dec_count));
      return;
    end
    cu = cu_list[dec_count];
    if (dec_split !== dec_words[cu][68:48] || dec_cost !== dec_words[cu][47:0])
      fail($sformatf("decision mismatch, CU %0d (decision %0d since reset): expected split 0x%06x cost 0x%012x, got split 0x%06x cost 0x%012x",
                     cu, dec_count, dec_words[cu][68:48], dec_words[cu][47:0], dec_split, dec_cost));
    dec_count++;
    decisions_since_reset++;
    dec_offered = 1'b0;
  endfunction

  function automatic void take_level_beat();
    int cu;
    logic [63:0] expected;
    if (lvl_last !== (block_beat == BEATS - 1))
      fail($sformatf("lvl_last is %0d on beat %0d of block %0d", lvl_last, block_beat, block_count));
    if (block_count >= cu_list.size()) begin
      fail($sformatf("level beat %0d of block %0d was taken with no matching CU", block_beat, block_count));
    end else begin
      cu = cu_list[block_count];
      expected = lvl_words[cu * BEATS + block_beat][63:0];
      if (lvl_data !== expected)
        fail($sformatf("level mismatch, CU %0d (block %0d since reset), beat %0d: expected 0x%016x, got 0x%016x",
                       cu, block_count, block_beat, expected, lvl_data));
    end
    level_beats_total++;
    if (!dec_ready) level_beats_dec_held++;
    block_beat++;
    if (block_beat == BEATS) begin
      block_beat = 0;
      block_count++;
    end
  endfunction

  always @(posedge clk) begin
    bit res_transfer;
    bit lvl_transfer;
    bit dec_transfer;
    int pairs;

    cycle++;
    if (rst_n !== 1'b1) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_low_edges > 0) last_low_run = rst_low_edges;
      rst_low_edges = 0;
      if (rst_high_edges < 1000) rst_high_edges++;
    end
    if (rst_low_edges >= 4) core_judging = 1'b1;
    core_reset_effect = rst_low_edges >= 4 || (rst_low_edges == 0 && rst_high_edges <= 2 && last_low_run >= 4);

    res_transfer = res_valid && res_ready === 1'b1;
    lvl_transfer = lvl_valid === 1'b1 && lvl_ready;
    dec_transfer = dec_valid === 1'b1 && dec_ready;

    if (res_transfer && rst_low_edges >= 1 && rst_low_edges <= 2)
      beats_at_reset_edge[rst_low_edges]++;

    if (core_judging) begin
      // No transfer while the core reset is in effect
      if (core_reset_effect) begin
        assert (res_ready === 1'b0 && lvl_valid === 1'b0 && dec_valid === 1'b0)
          else fail($sformatf("core port active in reset: res_ready %b lvl_valid %b dec_valid %b",
                              res_ready, lvl_valid, dec_valid));
      end

      // Valid held until ready, data stable
      if (rst_low_edges == 0 && !core_reset_effect) begin
        if (prev_lvl_valid && !prev_lvl_ready)
          assert (lvl_valid === 1'b1 && lvl_data === prev_lvl_data && lvl_last === prev_lvl_last)
            else fail("lvl_valid, lvl_data or lvl_last changed before the beat was taken");
        if (prev_dec_valid && !prev_dec_ready)
          assert (dec_valid === 1'b1 && dec_split === prev_dec_split && dec_cost === prev_dec_cost)
            else fail("dec_valid, dec_split or dec_cost changed before the word was taken");
        if (input_open)
          assert (res_ready === 1'b1) else fail($sformatf("res_ready fell inside a CU, after beat %0d", input_beats));
        if (hold_certain && !input_open)
          assert (res_ready === 1'b0) else fail("res_ready is high between CUs while CTRL.HOLD is set");
      end

      // Transfers, up to the cycle in which the reset takes effect
      if (!core_reset_effect) begin
        if (res_transfer) take_residual_beat();
        if (dec_valid === 1'b1 && !dec_offered) note_decision_offer();
        if (dec_transfer) take_decision();
        if (lvl_valid === 1'b1 && !prev_lvl_valid) lvl_offers_seen++;
        if (lvl_transfer) take_level_beat();
        pairs = dec_count < block_count ? dec_count : block_count;
        if (pairs > pairs_done) begin
          checked_cus += pairs - pairs_done;
          pairs_done = pairs;
        end
      end

      // A beat offered in the first cycle after the reset
      if (last_low_run >= 4 && rst_high_edges >= 2 && rst_high_edges <= 5) begin
        if (rst_high_edges == 2) first_cycle_state = res_valid ? 1 : 0;
        if (first_cycle_state == 1) begin
          if (res_transfer) begin
            first_cycle_state = 0;
            first_cycle_checks++;
          end else if (!res_valid) begin
            first_cycle_state = 0;
          end else if (rst_high_edges == 5) begin
            first_cycle_state = 0;
            fail("the residual beat offered in the first cycle after the core reset was not taken within four cycles");
          end
        end
      end
    end

    if (rst_low_edges == 3) begin
      flush_core();
      core_resets++;
    end

    lane_busy = input_open || cu_list.size() > pairs_done;

    // Cycles with no CU in the lane, no residual beat and no register access
    if (core_judging && rst_n === 1'b1 && !lane_busy && !res_transfer && !cfg_req && cfg_ack !== 1'b1)
      quiet_cycles++;
    else
      quiet_cycles = 0;
    if (window_active) begin
      if (lane_busy) window_busy_seen = 1'b1;
      else window_idle_seen = 1'b1;
    end
    if (!lvl_ready || !dec_ready) last_backpressure_edge = cycle;

    prev_lvl_valid = lvl_valid === 1'b1;
    prev_lvl_ready = lvl_ready;
    prev_lvl_data = lvl_data;
    prev_lvl_last = lvl_last;
    prev_dec_valid = dec_valid === 1'b1;
    prev_dec_ready = dec_ready;
    prev_dec_split = dec_split;
    prev_dec_cost = dec_cost;
  end

  // Outputs change only at a clock edge
  always @(res_ready or lvl_valid or lvl_data or lvl_last or dec_valid or dec_split or dec_cost) begin
    if (core_judging && $realtime != clk_rise_time)
      fail("a core port output changed between clk edges");
  end

  always @(cfg_ack or cfg_rdata) begin
    if (cfg_judging && $realtime != cfg_rise_time && $realtime != clk_rise_time)
      fail("cfg_ack or cfg_rdata changed between clock edges");
  end

  always @(posedge cfg_clk) begin
    bit in_effect;
    bit normal;

    cfg_cycle++;
    if (cfg_rst_n !== 1'b1) begin
      cfg_rst_low_edges++;
      cfg_rst_high_edges = 0;
    end else begin
      if (cfg_rst_low_edges > 0) cfg_last_low_run = cfg_rst_low_edges;
      cfg_rst_low_edges = 0;
      if (cfg_rst_high_edges < 1000) cfg_rst_high_edges++;
    end
    if (cfg_rst_low_edges >= 4) cfg_judging = 1'b1;
    if (cfg_rst_low_edges == 3) cfg_resets++;
    in_effect = cfg_rst_low_edges >= 4 || (cfg_rst_low_edges == 0 && cfg_rst_high_edges <= 2 && cfg_last_low_run >= 4);
    normal = cfg_rst_low_edges == 0 && !in_effect;
    if (cfg_req) cfg_req_low_edges = 0;
    else if (cfg_req_low_edges < 1000) cfg_req_low_edges++;

    if (cfg_judging) begin
      if (in_effect)
        assert (cfg_ack === 1'b0 && cfg_rdata === 32'h0)
          else fail($sformatf("cfg_ack %b, cfg_rdata 0x%08x while the configuration reset is in effect", cfg_ack, cfg_rdata));

      if (normal && cfg_prev_normal) begin
        if (!prev_cfg_ack && cfg_ack === 1'b1)
          assert (cfg_req) else fail("cfg_ack rose with no request");
        if (prev_cfg_ack && cfg_req)
          assert (cfg_ack === 1'b1) else fail("cfg_ack fell while cfg_req was still high");
        if (cfg_req_low_edges >= 3)
          assert (cfg_ack === 1'b0) else fail("cfg_ack was still high two cfg_clk cycles after cfg_req fell");
        if (prev_cfg_ack && cfg_ack === 1'b1 && access_is_read)
          assert (cfg_rdata === prev_cfg_rdata) else fail("cfg_rdata changed while cfg_ack was high");
      end
    end

    cfg_prev_normal = normal;
    prev_cfg_ack = cfg_ack === 1'b1;
    prev_cfg_rdata = cfg_rdata;
  end

  // Register expectations
  function automatic void set_either(input logic [7:0] address, input logic [31:0] value);
    if (value != shadow[address]) begin
      shadow_alt[address] = value;
      shadow_either[address] = 1'b1;
    end
  endfunction

  function automatic void window_open(input logic [7:0] address);
    window_active = 1'b1;
    window_busy_seen = lane_busy;
    window_idle_seen = !lane_busy;
    window_reset_seen = 1'b0;
    window_count_low = decisions_since_reset;
    window_snapshot = shadow[address];
    window_snapshot_alt = shadow_alt[address];
    window_snapshot_either = shadow_either[address];
  endfunction

  function automatic void window_close();
    window_active = 1'b0;
    window_count_high = decisions_since_reset;
  endfunction

  function automatic void apply_write(input logic [7:0] address, input logic [31:0] data);
    int kind;
    kind = register_kind(address);
    if (window_reset_seen) begin
      if (kind == KIND_CTRL) set_either(address, data & 32'h1);
      if (kind == KIND_ROUND || kind == KIND_TABLE) begin
        set_either(address, data & write_mask(address));
        dropped_either = 1'b1;
      end
      hold_certain = 1'b0;
      return;
    end

    case (kind)
      KIND_CTRL: begin
        shadow[address] = data & 32'h1;
        shadow_either[address] = 1'b0;
        hold_certain = data[0];
      end
      KIND_STATUS: begin
        if (data[1]) begin
          dropped = 1'b0;
          dropped_either = 1'b0;
        end
      end
      KIND_ROUND, KIND_TABLE: begin
        if (shadow_either[ADDR_CTRL]) begin
          set_either(address, data & write_mask(address));
          dropped_either = 1'b1;
        end else if (!shadow[ADDR_CTRL][0] || !window_idle_seen) begin
          dropped = 1'b1;
          dropped_either = 1'b0;
        end else if (!window_busy_seen) begin
          shadow[address] = data & write_mask(address);
          shadow_either[address] = 1'b0;
        end else begin
          set_either(address, data & write_mask(address));
          dropped_either = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  // A write whose request was withdrawn in a configuration reset may or may not have been performed.
  function automatic void apply_write_maybe(input logic [7:0] address, input logic [31:0] data);
    case (register_kind(address))
      KIND_CTRL: set_either(address, data & 32'h1);
      KIND_ROUND, KIND_TABLE: begin
        set_either(address, data & write_mask(address));
        dropped_either = 1'b1;
      end
      KIND_STATUS: if (data[1] && dropped) dropped_either = 1'b1;
      default: ;
    endcase
    hold_certain = 1'b0;
  endfunction

  function automatic void check_read(input logic [7:0] address, input logic [31:0] value);
    bit ok;
    string expected;
    case (register_kind(address))
      KIND_ID: begin
        ok = value == ID_VALUE;
        expected = $sformatf("0x%08x", ID_VALUE);
      end
      KIND_CTRL, KIND_ROUND, KIND_TABLE: begin
        ok = value == shadow[address] || (shadow_either[address] && value == shadow_alt[address]);
        expected = shadow_either[address] ? $sformatf("0x%08x or 0x%08x", shadow[address], shadow_alt[address])
                                          : $sformatf("0x%08x", shadow[address]);
        if (window_reset_seen) begin
          ok = ok || value == window_snapshot || (window_snapshot_either && value == window_snapshot_alt);
          expected = {expected, $sformatf(", or 0x%08x from before the core reset", window_snapshot)};
        end else if (ok && shadow_either[address]) begin
          shadow[address] = value;
          shadow_either[address] = 1'b0;
          if (address == ADDR_CTRL) hold_certain = value[0];
        end
      end
      KIND_STATUS: begin
        ok = value[31:2] == 0;
        expected = "bits 31:2 zero";
        if (!window_reset_seen) begin
          if (!window_idle_seen) begin
            ok = ok && !value[0];
            expected = {expected, ", IDLE 0"};
          end
          if (!window_busy_seen) begin
            ok = ok && value[0];
            expected = {expected, ", IDLE 1"};
          end
          if (!dropped_either) begin
            ok = ok && value[1] == dropped;
            expected = {expected, $sformatf(", DROPPED %0d", dropped)};
          end else if (ok) begin
            dropped = value[1];
            dropped_either = 1'b0;
          end
        end
      end
      KIND_COUNT: begin
        ok = window_reset_seen || (value >= window_count_low && value <= window_count_high);
        expected = $sformatf("%0d to %0d", window_count_low, window_count_high);
      end
      default: begin
        ok = value == 0;
        expected = "0";
      end
    endcase
    if (!ok)
      fail($sformatf("read of %s (0x%02x) returned 0x%08x, expected %s",
                     register_name(address), address, value, expected));
  endfunction

  // Register port requester
  bit cfg_lock = 1'b0;
  int requests_in_reset = 0;
  int transfer_phase_hits [3] = '{0, 0, 0};

  // Phase of the transfer in which a reset falls: request waiting, acknowledged, or returning
  function automatic void note_transfer_phase();
    if (cfg_req && cfg_ack !== 1'b1) transfer_phase_hits[0]++;
    else if (cfg_ack === 1'b1) transfer_phase_hits[1]++;
    else transfer_phase_hits[2]++;
  endfunction

  function automatic void check_transfer_phases(input string which);
    $display("%s resets in a register transfer: %0d with the request waiting, %0d acknowledged, %0d returning",
             which, transfer_phase_hits[0], transfer_phase_hits[1], transfer_phase_hits[2]);
    foreach (transfer_phase_hits[i])
      if (transfer_phase_hits[i] == 0) fail($sformatf("no %s reset fell in phase %0d of a register transfer", which, i));
  endfunction

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged,
                            input bit keep_request = 1'b1, input bit immediate = 1'b0);
    int edges;
    bit requested_in_reset;

    while (cfg_lock) @(posedge cfg_clk);
    cfg_lock = 1'b1;
    acknowledged = 1'b0;
    read_data = 32'h0;

    if (!immediate) begin
      repeat (random_below(STREAM_CFG, 3)) @(posedge cfg_clk);
      @(posedge cfg_clk);
      edges = 0;
      while (cfg_ack !== 1'b0 || cfg_rst_n !== 1'b1) begin
        @(posedge cfg_clk);
        if (++edges > 400) begin
          fail("the register port did not return to idle");
          $finish;
        end
      end
    end else if (cfg_ack !== 1'b0) begin
      fail("cfg_ack was high before a new request");
    end

    #(cfg_drive_ns * 1ns);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    access_is_read = !write;
    requested_in_reset = core_reset_effect;
    if (requested_in_reset) requests_in_reset++;
    if (write && address == ADDR_CTRL) hold_certain = 1'b0;
    window_open(address);

    edges = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1 && !keep_request) break;
      if (cfg_ack === 1'b1) begin
        if (requested_in_reset && rst_n !== 1'b1)
          fail("cfg_ack rose for a request made in the core reset before that reset ended");
        acknowledged = 1'b1;
        read_data = cfg_rdata;
        break;
      end
      if (++edges > 400) begin
        fail($sformatf("no cfg_ack for the %s of %s", write ? "write" : "read", register_name(address)));
        $finish;
      end
    end
    window_close();

    if (acknowledged) begin
      accesses_done++;
      if (write) apply_write(address, data);
      else check_read(address, read_data);
      repeat (random_below(STREAM_CFG, 3)) @(posedge cfg_clk);
    end else if (write) begin
      apply_write_maybe(address, data);
    end

    // A request withdrawn in a configuration reset leaves the bus as it was, since the lane's own
    // request can still reach the core until that reset takes effect.
    #(cfg_drive_ns * 1ns);
    cfg_req = 1'b0;
    if (acknowledged) begin
      cfg_we = random_below(STREAM_CFG, 2) == 1;
      cfg_addr = 8'(random_next(STREAM_CFG));
      cfg_wdata = random_next(STREAM_CFG);
    end

    if (acknowledged) begin
      edges = 0;
      do begin
        @(posedge cfg_clk);
        edges++;
      end while (cfg_ack === 1'b1 && edges < 8);
      if (cfg_ack === 1'b1) fail("cfg_ack stayed high after cfg_req fell");
    end
    cfg_lock = 1'b0;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    cfg_access(1'b1, address, data, unused, acknowledged);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    cfg_access(1'b0, address, 32'h0, value, acknowledged);
  endtask

  task automatic cfg_check(input logic [7:0] address);
    logic [31:0] value;
    cfg_read(address, value);
  endtask

  task automatic wait_lane_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      if (++polls > 20000) begin
        fail("STATUS.IDLE never rose");
        $finish;
      end
    end while (!status[0]);
  endtask

  // Tables are changed only with HOLD set and the lane idle
  bit table_lock = 1'b0;

  task automatic acquire_table_lock();
    while (table_lock) @(posedge cfg_clk);
    table_lock = 1'b1;
  endtask

  function automatic bit tables_differ(input int set);
    for (int a = 0; a < 256; a++)
      if (is_table_register(8'(a)) && (shadow_either[a] || shadow[a] != table_image[set][a])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic ensure_tables(input int set);
    acquire_table_lock();
    if (!tables_differ(set)) begin
      table_lock = 1'b0;
      return;
    end
    cfg_write(ADDR_CTRL, 32'h1);
    wait_lane_idle();
    for (int a = 0; a < 256; a++)
      if (is_table_register(8'(a)) && (shadow_either[a] || shadow[a] != table_image[set][a]))
        cfg_write(8'(a), table_image[set][a]);
    cfg_write(ADDR_CTRL, 32'h0);
    if (tables_differ(set)) fail($sformatf("table set %0d could not be loaded", set));
    table_lock = 1'b0;
  endtask

  // Residual source
  bit scramble = 1'b0;
  int send_queue [$];
  longint send_at [$];
  bit source_idle = 1'b1;
  int core_epoch = 0;
  int source_gap_percent = 0;
  int source_stray_percent = 0;
  bit source_noise = 1'b0;
  int post_reset_strays = 0;
  int strays_left = 0;

  task automatic drive_idle();
    res_valid = 1'b0;
    source_cu_tag = -1;
    source_beat_tag = -1;
    if (source_noise) begin
      res_data = {4'(random_next(STREAM_SOURCE)), random_next(STREAM_SOURCE)};
      res_first = random_below(STREAM_SOURCE, 2) == 1;
      res_qp = 6'(random_next(STREAM_SOURCE));
      res_lambda = 24'(random_next(STREAM_SOURCE));
    end
  endtask

  task automatic drive_beat(input int cu, input int beat, input bit stray);
    res_valid = 1'b1;
    res_data = res_words[cu * BEATS + beat][35:0];
    source_cu_tag = cu;
    source_beat_tag = beat;
    if (beat == 0 && !stray) begin
      res_first = 1'b1;
      res_qp = hdr_words[cu][29:24];
      res_lambda = hdr_words[cu][23:0];
    end else if (source_noise || stray) begin
      res_first = !stray && random_below(STREAM_SOURCE, 8) == 0;
      res_qp = 6'(random_next(STREAM_SOURCE));
      res_lambda = 24'(random_next(STREAM_SOURCE));
    end else begin
      res_first = 1'b0;
    end
  endtask

  // Returns at a clk edge, either after the last beat or when a core reset interrupts the CU.
  // Beats go on up to the second edge after rst_n falls, since the lane takes them until its
  // reset takes effect.
  task automatic send_cu(input int cu);
    int beat;
    int gap;
    int epoch;
    int reset_edges;
    beat = 0;
    gap = 0;
    epoch = core_epoch;
    reset_edges = 0;
    while (beat < BEATS) begin
      #(drive_ns * 1ns);
      if (gap > 0) begin
        drive_idle();
        gap--;
      end else begin
        drive_beat(cu, beat, 1'b0);
      end
      @(posedge clk);
      if (epoch != core_epoch) begin
        reset_edges++;
        if (reset_edges == 2) return;
      end
      if (res_valid && res_ready === 1'b1) begin
        beat++;
        if (beat < BEATS && random_below(STREAM_SOURCE, 100) < source_gap_percent)
          gap = 1 + random_below(STREAM_SOURCE, 6);
      end
    end
  endtask

  task automatic send_stray();
    int epoch;
    epoch = core_epoch;
    drive_beat(random_below(STREAM_SOURCE, CUS), 1 + random_below(STREAM_SOURCE, BEATS - 1), 1'b1);
    do @(posedge clk); while (res_ready !== 1'b1 && epoch == core_epoch);
  endtask

  task automatic source_main();
    int cu;
    @(posedge clk);
    forever begin
      #(drive_ns * 1ns);
      if (scramble) begin
        @(posedge clk);
        continue;
      end
      if (rst_n !== 1'b1) begin
        drive_idle();
        wait (rst_n === 1'b1);
        strays_left = post_reset_strays;
        @(posedge clk);
        continue;
      end
      if (strays_left > 0) begin
        strays_left--;
        send_stray();
        continue;
      end
      if (send_queue.size() == 0 || (send_at.size() > 0 && cycle < send_at[0])) begin
        drive_idle();
        source_idle = send_queue.size() == 0;
        @(posedge clk);
        continue;
      end
      source_idle = 1'b0;
      cu = send_queue[0];
      if (tables_differ(cu_set(cu))) begin
        drive_idle();
        ensure_tables(cu_set(cu));
        @(posedge clk);
        continue;
      end
      if (random_below(STREAM_SOURCE, 100) < source_stray_percent) begin
        send_stray();
        continue;
      end
      void'(send_queue.pop_front());
      if (send_at.size() > 0) void'(send_at.pop_front());
      send_cu(cu);
    end
  endtask

  // Receivers: mode 0 always ready, 1 random bursts, 2 held low, 3 ready while fewer than
  // dec_allowed decisions have been taken (decision port only)
  int lvl_mode = 0;
  int dec_mode = 0;
  int dec_allowed = 0;

  task automatic sink_main(input bit decision_port);
    int run_left;
    bit state;
    int mode;
    bit value;
    run_left = 0;
    state = 1'b1;
    forever begin
      @(posedge clk);
      #(drive_ns * 1ns);
      mode = decision_port ? dec_mode : lvl_mode;
      if (mode == 0) begin
        value = 1'b1;
      end else if (mode == 2) begin
        value = 1'b0;
      end else if (mode == 3) begin
        value = dec_count < dec_allowed;
      end else begin
        if (run_left == 0) begin
          state = random_below(STREAM_SINK, 100) < 65;
          if (state) run_left = 1 + random_below(STREAM_SINK, 48);
          else if (random_below(STREAM_SINK, 12) == 0) run_left = 200 + random_below(STREAM_SINK, 600);
          else run_left = 1 + random_below(STREAM_SINK, 24);
        end
        run_left--;
        value = state;
      end
      if (scramble) continue;
      if (decision_port) dec_ready = value;
      else lvl_ready = value;
    end
  endtask

  // Clocks, resets and waits
  task automatic run_clk();
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
    end
  endtask

  real cfg_drift_ns = 0.0;

  // A small drift moves the cfg_clk edges across every phase of clk.
  task automatic run_cfg_clk();
    #(cfg_phase_ns * 1ns);
    forever begin
      cfg_rise_time = $realtime;
      cfg_clk = 1'b1;
      #((cfg_period_ns + cfg_drift_ns) * 0.5 * 1ns);
      cfg_clk = 1'b0;
      #((cfg_period_ns + cfg_drift_ns) * 0.5 * 1ns);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  // Each reset is held for exactly its minimum length, from a random phase of its clock
  task automatic core_reset_pulse();
    real phase;
    phase = period_ns * random_fraction(STREAM_TEST);
    @(posedge clk);
    #(phase * 1ns);
    rst_n = 1'b0;
    core_epoch++;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(phase * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    real phase;
    phase = (cfg_period_ns + cfg_drift_ns) * random_fraction(STREAM_TEST);
    @(posedge cfg_clk);
    #(phase * 1ns);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #(phase * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  // Random inputs with both resets released, until each reset falls. Register accesses are reads,
  // so that whatever the lane does with them, every register keeps its reset value.
  task automatic scramble_core();
    while (rst_n === 1'b1) begin
      res_valid = random_below(STREAM_SOURCE, 2) == 1;
      res_first = random_below(STREAM_SOURCE, 8) == 0;
      res_data = {4'(random_next(STREAM_SOURCE)), random_next(STREAM_SOURCE)};
      res_qp = 6'(random_next(STREAM_SOURCE));
      res_lambda = 24'(random_next(STREAM_SOURCE));
      lvl_ready = random_below(STREAM_SINK, 2) == 1;
      dec_ready = random_below(STREAM_SINK, 2) == 1;
      step();
    end
    drive_idle();
  endtask

  task automatic scramble_cfg();
    while (cfg_rst_n === 1'b1) begin
      cfg_req = random_below(STREAM_CFG, 3) == 0;
      cfg_we = 1'b0;
      cfg_addr = 8'(random_next(STREAM_CFG));
      cfg_wdata = random_next(STREAM_CFG);
      @(posedge cfg_clk);
      #(cfg_drive_ns * 1ns);
    end
    cfg_req = 1'b0;
  endtask

  // Both resets at their minimum length after random inputs, asserted together or one up to
  // three cfg_clk cycles after the other, so that either is released first
  task automatic scrambled_resets(input int cycles);
    int core_delay;
    int cfg_delay;
    fork
      scramble_core();
      scramble_cfg();
    join_none
    step(cycles);
    core_delay = 0;
    cfg_delay = 0;
    case (random_below(STREAM_TEST, 3))
      1: core_delay = random_below(STREAM_TEST, 15);
      2: cfg_delay = random_below(STREAM_TEST, 15);
      default: ;
    endcase
    $display("resets after %0d cycles of random inputs: core %0d cycles later, configuration %0d",
             cycles, core_delay, cfg_delay);
    fork
      begin
        step(core_delay);
        core_reset_pulse();
      end
      begin
        step(cfg_delay);
        cfg_reset_pulse();
      end
    join
  endtask

  // The first pair of resets acts on the simulator's start state, the second on whatever state
  // random traffic has left in the lane. Nothing is judged until the second.
  task automatic power_up_from_random_state();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scramble = 1'b1;
    scrambled_resets(200 + random_below(STREAM_TEST, 400));
    core_judging = 1'b0;
    cfg_judging = 1'b0;
    scrambled_resets(500 + random_below(STREAM_TEST, 3500));
    scramble = 1'b0;
    step(8);
  endtask

  task automatic wait_checked(input int count);
    longint start;
    start = cycle;
    while (checked_cus < count) begin
      step();
      if (cycle - start > 40000) begin
        fail($sformatf("only %0d of %0d CUs came out", checked_cus, count));
        $finish;
      end
    end
  endtask

  task automatic wait_received(input int count);
    while (received_total < count) step();
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (!source_idle || send_queue.size() != 0 || lane_busy || cfg_lock) begin
      step();
      if (cycle - start > 40000) begin
        fail("the lane did not drain");
        $finish;
      end
    end
    step(32);
    if (lvl_valid === 1'b1 || dec_valid === 1'b1) fail("output offered after every CU had left");
  endtask

  task automatic queue_cus(input int first, input int count);
    for (int cu = first; cu < first + count; cu++) send_queue.push_back(cu);
  endtask

  function automatic longint round_ns(input real value);
    return longint'(value + 0.5);
  endfunction

  // Figures of the other sizes get names of their own, so that none can pass for the released
  // lane's
  function automatic string figure_name(input string name);
    return N_MULT == 32 ? name : $sformatf("%s_n%0d", name, N_MULT);
  endfunction

  // The locked limits hold the released lane's figures, and its runs keep exactly the checks
  // that sign-off has passed, so the schedule is held here only at the other sizes. The latency
  // figure counts to the edge at which the monitor sees dec_valid, one after it rises.
  function automatic void check_schedule();
    if (N_MULT == 32) return;
    if (test_name == "full" && cu_cycles_max != cu_cycles_figure)
      fail($sformatf("CUs back to back came %0d cycles apart, expected %0d at N_MULT %0d",
                     cu_cycles_max, cu_cycles_figure, figures_of));
    if (latency_count > 0 && latency_max - 1 > latency_bound)
      fail($sformatf("a decision came %0d cycles after its first beat, above the bound of %0d at N_MULT %0d",
                     latency_max - 1, latency_bound, figures_of));
  endfunction

  // Tests
  task automatic test_full();
    queue_cus(0, 8);
    wait_checked(8);
    drain();
    $display("FIGURE %s %0d", figure_name("cu_cycles"), cu_cycles_max);
    if (dec_offer_ns.size() < 7) fail("too few decisions for the power window");
    else begin
      $display("FIGURE %s %0d", figure_name("power_from_ns"), round_ns(dec_offer_ns[1]));
      $display("FIGURE %s %0d", figure_name("power_to_ns"), round_ns(dec_offer_ns[6]));
    end
  endtask

  task automatic test_quarter();
    longint start;
    real from_ns;
    step();
    start = cycle + 64;
    send_queue = '{1, 7, 5};
    send_at = '{start, start + 8192, start + 2 * 8192};
    while (cycle < start + 8192) step();
    from_ns = clk_rise_time / 1.0ns;
    while (cycle < start + 3 * 8192) step();
    if (checked_cus != 3) fail($sformatf("%0d of 3 CUs came out in the quarter-load window", checked_cus));
    $display("FIGURE %s %0d", figure_name("power_from_ns"), round_ns(from_ns));
    $display("FIGURE %s %0d", figure_name("power_to_ns"), round_ns(clk_rise_time / 1.0ns));
    drain();
  endtask

  task automatic test_idle();
    real from_ns;
    ensure_tables(1);
    step(256);
    from_ns = clk_rise_time / 1.0ns;
    step(8192);
    if (received_total != 0 || lvl_valid === 1'b1 || dec_valid === 1'b1) fail("activity in the idle window");
    $display("FIGURE %s %0d", figure_name("power_from_ns"), round_ns(from_ns));
    $display("FIGURE %s %0d", figure_name("power_to_ns"), round_ns(clk_rise_time / 1.0ns));
    send_queue.push_back(9);
    wait_checked(1);
    drain();
  endtask

  task automatic test_random();
    int set;
    int cu;
    int count;
    bit done;
    logic [7:0] address;
    logic [31:0] value;

    source_noise = 1'b1;
    source_gap_percent = 12;
    source_stray_percent = 20;
    lvl_mode = 1;
    dec_mode = 1;
    cfg_drift_ns = 0.013;

    count = 8;
    set = cu_set(random_below(STREAM_TEST, CUS));
    for (int i = 0; i < count; i++) begin
      if (random_below(STREAM_TEST, 100) < 25) set = random_below(STREAM_TEST, table_sets < 4 ? table_sets : 4);
      do cu = random_below(STREAM_TEST, CUS); while (cu_set(cu) != set);
      send_queue.push_back(cu);
    end

    done = 1'b0;
    fork
      begin
        wait_checked(count);
        done = 1'b1;
      end
      begin
        while (!done) begin
          step(100 + random_below(STREAM_TEST, 900));
          case (random_below(STREAM_TEST, 4))
            0: address = ADDR_STATUS;
            1: address = ADDR_CU_COUNT;
            2: address = ADDR_CTRL;
            default: address = 8'(random_below(STREAM_TEST, 256));
          endcase
          if (!done) cfg_read(address, value);
        end
      end
    join
    lvl_mode = 0;
    dec_mode = 0;
    drain();
  endtask

  task automatic test_holds();
    longint held_from;
    longint released;
    int offers_before;

    // Decision port held while levels flow
    dec_mode = 2;
    held_from = cycle;
    send_queue = '{7, 5, 6, 4};
    while (dec_offers_seen == 0) step();
    step(2500);
    released = cycle;
    if (level_beats_dec_held < BEATS) fail("levels did not flow while dec_ready was low");
    dec_mode = 0;
    $display("dec_ready held low for %0d cycles, %0d level beats taken meanwhile", released - held_from, level_beats_dec_held);
    wait_checked(4);
    drain();

    // Level port held from a block start, then from mid-block
    offers_before = lvl_offers_seen;
    lvl_mode = 2;
    held_from = cycle;
    send_queue = '{7, 0, 1, 2};
    while (lvl_offers_seen == offers_before) step();
    step(2500);
    lvl_mode = 0;
    $display("lvl_ready held low for %0d cycles from the start of block 4", cycle - held_from);
    while (!(block_count == 5 && block_beat >= 100)) step();
    lvl_mode = 2;
    held_from = cycle;
    step(2300);
    lvl_mode = 0;
    $display("lvl_ready held low for %0d cycles from beat 100 of block 5", cycle - held_from);
    wait_checked(8);
    drain();
  endtask

  // S1 of each CU starts 8 cycles later, after the previous CU's S4, than the one before.
  task automatic test_late_start();
    longint offer;
    for (int pass = 0; pass < 2; pass++) begin
      ensure_tables(pass == 0 ? 1 : 0);
      step();
      offer = cycle + 16;
      for (int k = 0; k < 8; k++) begin
        send_queue.push_back(pass == 0 ? 8 + k : k);
        send_at.push_back(offer);
        offer += cu_cycles_figure + 8 * (k + 1) + 4 * pass;
      end
      wait_checked(checked_cus + 8);
      drain();
    end
  endtask

  // CU 24 (res_qp 63) goes twice in a row, so the header of each residual buffer limits a QP above 51.
  task automatic test_extremes();
    send_queue = '{16, 17, 18, 20, 21, 22, 23, 24, 24, 19};
    wait_checked(10);
    drain();
  endtask

  task automatic test_registers();
    logic [7:0] address;
    int first_beats_before;
    bit done;

    cfg_drift_ns = 0.011;

    // Reset values
    for (int a = 0; a < 256; a++) cfg_check(8'(a));

    // Every address written and read back
    cfg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    cfg_check(ADDR_CTRL);
    for (int a = 0; a < 256; a++) begin
      if (a == ADDR_CTRL) continue;
      cfg_write(8'(a), 32'hFFFF_FFFF);
      cfg_check(8'(a));
    end
    for (int a = 0; a < 256; a++) begin
      if (!is_table_register(8'(a))) continue;
      cfg_write(8'(a), random_next(STREAM_TEST));
      cfg_check(8'(a));
      cfg_write(8'(a), 32'h0);
      cfg_check(8'(a));
    end
    cfg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    cfg_check(ADDR_CTRL);

    // Dropped writes and W1C, lane idle
    cfg_write(ADDR_ROUND, 32'h55);
    cfg_check(ADDR_ROUND);
    cfg_check(ADDR_STATUS);
    if (!dropped) fail("testbench fault: the dropped write was not modelled");
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    cfg_check(ADDR_STATUS);
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_CU_COUNT, 32'hFFFF_FFFF);
    cfg_check(ADDR_ID);
    cfg_check(ADDR_CU_COUNT);
    cfg_write(ADDR_STATUS, 32'h2);
    cfg_check(ADDR_STATUS);
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_CU_COUNT, 32'h0);
    cfg_check(ADDR_STATUS);

    // HOLD keeps a CU out
    ensure_tables(1);
    cfg_write(ADDR_CTRL, 32'h1);
    first_beats_before = first_beats_taken;
    send_queue.push_back(8);
    step(600);
    if (first_beats_taken != first_beats_before) fail("a CU was taken while CTRL.HOLD was set");
    cfg_write(ADDR_CTRL, 32'h0);
    wait_checked(1);

    // Accesses with CUs in flight
    lvl_mode = 1;
    dec_mode = 1;
    queue_cus(9, 5);
    done = 1'b0;
    fork
      begin
        wait_checked(6);
        done = 1'b1;
      end
      begin
        while (!done) begin
          case (random_below(STREAM_TEST, 6))
            0: begin
              // Table write while a CU is in flight
              acquire_table_lock();
              if (lane_busy && !input_open && cu_list.size() > pairs_done) begin
                cfg_write(ADDR_CTRL, 32'h1);
                cfg_write(8'h13, table_image[1][8'h13] ^ 32'h5);
                cfg_check(ADDR_STATUS);
                cfg_check(8'h13);
                cfg_write(ADDR_STATUS, 32'h2);
                cfg_write(ADDR_CTRL, 32'h0);
              end
              table_lock = 1'b0;
            end
            1: begin
              acquire_table_lock();
              cfg_write(8'h61, 32'h7);
              cfg_check(ADDR_STATUS);
              cfg_check(8'h61);
              cfg_write(ADDR_STATUS, 32'h2);
              table_lock = 1'b0;
            end
            2: cfg_check(ADDR_CU_COUNT);
            3: cfg_check(ADDR_STATUS);
            default: begin
              address = 8'(random_below(STREAM_TEST, 112));
              cfg_check(address);
            end
          endcase
        end
      end
    join
    lvl_mode = 0;
    dec_mode = 0;
    drain();
    cfg_check(ADDR_CU_COUNT);
    cfg_check(ADDR_STATUS);
    if (checked_cus != 6 || decisions_since_reset != 6) fail($sformatf("%0d decisions taken, expected 6", decisions_since_reset));

    count_read_sweep();
  endtask

  // CU_COUNT reads with one decision taken at a swept clk edge after cfg_req rises, from before
  // the request reaches the core until after cfg_ack. Each read must return the count from before
  // or after that decision, and the read that follows must return the count after it. The sweep
  // runs twice, from an even and then an odd count, so that every edge also sees a carry.
  localparam int SWEEP_FIRST_EDGE = 2;
  localparam int SWEEP_EDGES = 24;

  task automatic wait_decision_offer();
    longint start;
    start = cycle;
    while (!dec_offered) begin
      step();
      if (cycle - start > 40000) begin
        fail("no decision word was offered in the CU_COUNT sweep");
        $finish;
      end
    end
  endtask

  task automatic wait_decisions(input longint count);
    longint start;
    start = cycle;
    while (decisions_since_reset < count) begin
      step();
      if (cycle - start > 100) begin
        fail("a decision released in the CU_COUNT sweep was not taken");
        $finish;
      end
    end
  endtask

  task automatic count_read_sweep();
    logic [31:0] value;
    logic [31:0] settled;
    bit acknowledged;
    longint count_before;
    int reads_before;
    int reads_after;
    string outcomes;

    dec_allowed = dec_count;
    dec_mode = 3;
    for (int k = 0; k < 2 * SWEEP_EDGES + 1; k++) send_queue.push_back(8 + k % 8);

    for (int pass = 0; pass < 2; pass++) begin
      // One decision without a read, so that the second pass starts from an odd count
      if (pass == 1) begin
        wait_decision_offer();
        dec_allowed = dec_count + 1;
        wait_decisions(decisions_since_reset + 1);
      end
      reads_before = 0;
      reads_after = 0;
      outcomes = "";

      for (int k = 0; k < SWEEP_EDGES; k++) begin
        wait_decision_offer();
        count_before = decisions_since_reset;

        // The sink sees dec_allowed a quarter cycle after the edge and the word goes at the next.
        fork
          cfg_access(1'b0, ADDR_CU_COUNT, 32'h0, value, acknowledged);
          begin
            wait (cfg_req === 1'b1);
            repeat (SWEEP_FIRST_EDGE + k - 1) @(posedge clk);
            dec_allowed = dec_count + 1;
          end
        join
        wait_decisions(count_before + 1);

        if (value == count_before) begin
          reads_before++;
          outcomes = {outcomes, "b"};
        end else if (value == count_before + 1) begin
          reads_after++;
          outcomes = {outcomes, "a"};
        end else begin
          outcomes = {outcomes, "x"};
          fail($sformatf("CU_COUNT read %0d with a decision at clk edge %0d after cfg_req, expected %0d or %0d",
                         value, SWEEP_FIRST_EDGE + k, count_before, count_before + 1));
        end

        cfg_read(ADDR_CU_COUNT, settled);
        if (settled != count_before + 1)
          fail($sformatf("CU_COUNT read %0d after the decision at clk edge %0d, expected %0d",
                         settled, SWEEP_FIRST_EDGE + k, count_before + 1));
      end

      $display("CU_COUNT reads with a decision at clk edge %0d to %0d after cfg_req, from count %0d: %s (a after, b before)",
               SWEEP_FIRST_EDGE, SWEEP_FIRST_EDGE + SWEEP_EDGES - 1, count_before + 1 - SWEEP_EDGES, outcomes);
      if (reads_before == 0 || reads_after == 0)
        fail($sformatf("the sweep gave %0d reads of the count before a decision and %0d after, expected some of each",
                       reads_before, reads_after));
    end

    dec_mode = 0;
    drain();
    cfg_check(ADDR_CU_COUNT);
    if (checked_cus != 6 + 2 * SWEEP_EDGES + 1)
      fail($sformatf("%0d CUs checked, expected %0d", checked_cus, 6 + 2 * SWEEP_EDGES + 1));
  endtask

  // Quiet stretches for the clock-gate checks: after the power-up reset, after CUs, after a
  // core reset in mid-CU and with HOLD set
  task automatic test_gates();
    step(1024);
    send_queue = '{2};
    wait_checked(1);
    drain();
    step(256);

    // The second CU waits for its S4 behind a held decision word
    dec_mode = 2;
    send_queue = '{14, 25};
    while (dec_offers_seen < 2) step();
    step(1500);
    dec_mode = 0;
    wait_checked(3);
    drain();
    step(256);

    send_queue = '{11};
    wait_received(received_total + 1);
    step(random_below(STREAM_TEST, 1500));
    core_reset_pulse();
    step(1024);

    cfg_write(ADDR_CTRL, 32'h1);
    step(512);
    cfg_write(ADDR_CTRL, 32'h0);
    send_queue = '{3};
    wait_checked(4);
    drain();
    step(256);
  endtask

  task automatic reset_with_first_access(input int next_cu);
    logic [31:0] value;
    bit acknowledged;
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        if (next_cu >= 0) send_queue.push_back(next_cu);
      end
    join
    @(posedge cfg_clk);
    cfg_access(1'b0, ADDR_ROUND, 32'h0, value, acknowledged, 1'b1, 1'b1);
  endtask

  task automatic test_core_reset();
    int offset;
    int base;
    logic [31:0] value;
    bit acknowledged;

    cfg_drift_ns = 0.017;

    // Mid-CU on the residual port
    send_queue = '{0, 1};
    wait_received(1);
    offset = 20 + random_below(STREAM_TEST, 200);
    while (!(input_open && input_beats >= offset)) step();
    reset_with_first_access(2);
    wait_checked(checked_cus + 1);
    drain();

    // Mid-readout, with table set 1 in force and stray beats first
    base = dec_count;
    send_queue = '{8, 9};
    offset = 30 + random_below(STREAM_TEST, 200);
    while (!(dec_count == base + 1 && block_count == base && block_beat >= offset)) step();
    post_reset_strays = 3;
    reset_with_first_access(4);
    post_reset_strays = 0;
    wait_checked(checked_cus + 1);
    drain();

    // Block complete, decision not taken
    base = dec_count;
    dec_mode = 2;
    send_queue = '{6};
    while (!(block_count == base + 1 && dec_offered)) step();
    step(random_below(STREAM_TEST, 50));
    reset_with_first_access(-1);
    dec_mode = 0;
    send_queue = '{3};
    wait_checked(checked_cus + 1);
    drain();

    // In each slot of a CU that arrived at an idle lane, whose S1 starts after its last beat
    for (int slot = 0; slot < 4; slot++) begin
      send_queue = '{20 + slot};
      wait_received(received_total + 1);
      step(slot * 512 + random_below(STREAM_TEST, 512));
      core_reset_pulse();
      step(64);
    end
    send_queue = '{24};
    wait_checked(checked_cus + 1);
    drain();

    // A read and a write with the reset at each cycle of the transfer
    for (int k = 0; k < 2 * TRANSFER_CORE_CYCLES; k++) begin
      cfg_write(ADDR_CTRL, 32'h1);
      cfg_write(ADDR_ROUND, 32'(100 + k));
      fork
        begin
          if (k % 2 == 0) cfg_access(1'b0, ADDR_ROUND, 32'h0, value, acknowledged);
          else cfg_access(1'b1, ADDR_CTRL, 32'h1, value, acknowledged);
        end
        begin
          wait (cfg_req === 1'b1);
          repeat (k / 2) @(posedge clk);
          note_transfer_phase();
          core_reset_pulse();
        end
      join
      wait (rst_n === 1'b1);
      step(4);
      cfg_check(ADDR_CTRL);
      cfg_check(ADDR_ROUND);
      cfg_check(ADDR_STATUS);
      if (shadow[ADDR_CTRL] != 0) cfg_write(ADDR_CTRL, 32'h0);
      if (dropped || dropped_either) cfg_write(ADDR_STATUS, 32'h2);
    end

    // Requests made while the core reset is in effect
    for (int k = 0; k < 4; k++) begin
      cfg_write(ADDR_CTRL, 32'h1);
      cfg_write(ADDR_ROUND, 32'(200 + k));
      fork
        core_reset_pulse();
        begin
          wait (core_reset_effect);
          step(2 * k);
          @(posedge cfg_clk);
          if (k % 2 == 0) cfg_access(1'b0, ADDR_ROUND, 32'h0, value, acknowledged, 1'b1, 1'b1);
          else cfg_access(1'b1, ADDR_CTRL, 32'h1, value, acknowledged, 1'b1, 1'b1);
        end
      join
      step(4);
      cfg_check(ADDR_CTRL);
      cfg_check(ADDR_ROUND);
      cfg_check(ADDR_STATUS);
      if (shadow[ADDR_CTRL] != 0) cfg_write(ADDR_CTRL, 32'h0);
      if (dropped || dropped_either) cfg_write(ADDR_STATUS, 32'h2);
    end

    send_queue = '{5};
    wait_checked(checked_cus + 1);
    drain();
    if (first_cycle_checks < 2) fail($sformatf("only %0d first-cycle residual checks ran", first_cycle_checks));
    if (beats_at_reset_edge[1] == 0 || beats_at_reset_edge[2] == 0)
      fail("no core reset fell with residual beats taken at its first and second edge");
    if (checked_cus != 5) fail($sformatf("%0d CUs came out after the resets, expected 5", checked_cus));
    if (requests_in_reset < 4) fail($sformatf("only %0d register requests were made in a core reset", requests_in_reset));
    check_transfer_phases("core");
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    bit acknowledged;
    bit keep;
    int kind;
    logic [7:0] address;

    cfg_drift_ns = 0.019;
    queue_cus(0, 4);

    for (int k = 0; k < TRANSFER_CFG_CYCLES; k++) begin
      for (int variant = 0; variant < 4; variant++) begin
        keep = variant % 2 == 1;
        kind = variant / 2;
        address = kind == 0 ? 8'(8'h10 + k) : ADDR_CTRL;
        fork
          cfg_access(kind == 1, address, 32'h1, value, acknowledged, keep);
          begin
            wait (cfg_req === 1'b1);
            repeat (k) @(posedge cfg_clk);
            note_transfer_phase();
            cfg_reset_pulse();
          end
        join
        if (!(cfg_rst_n === 1'b1)) wait (cfg_rst_n === 1'b1);
        @(posedge cfg_clk);
        // The first access after the reset must answer for itself, not for the one before.
        address = kind == 0 ? ADDR_ID : ADDR_ROUND;
        cfg_access(1'b0, address, 32'h0, value, acknowledged, 1'b1, 1'b1);
        if (kind == 1) begin
          cfg_check(ADDR_CTRL);
          cfg_write(ADDR_CTRL, 32'h0);
        end
      end
    end

    wait_checked(4);
    drain();
    cfg_check(ADDR_CU_COUNT);
    cfg_check(ADDR_STATUS);
    for (int a = 8'h10; a < 8'h18; a++) cfg_check(8'(a));
    if (checked_cus != 4 || discarded_cus != 0) fail("a configuration reset disturbed the core");
    if (sram_checkers > 0 && sram_edges_cfg_reset == 0)
      fail("no SRAM was clocked in a configuration reset, so the SRAM checkers did not see one");
    if (cfg_resets - power_up_cfg_resets < 4 * TRANSFER_CFG_CYCLES)
      fail($sformatf("only %0d configuration resets were applied", cfg_resets - power_up_cfg_resets));
    check_transfer_phases("configuration");
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    bit acknowledged;
    int start_checked;

    cfg_drift_ns = 0.023;

    for (int variant = 0; variant < 3; variant++) begin
      send_queue = '{8 + variant, 12 + variant};
      wait_received(received_total + 1);
      if (variant == 1) while (!(block_beat >= 40)) step();
      else step(random_below(STREAM_TEST, 2000));
      start_checked = checked_cus;

      fork
        cfg_access(1'b0, 8'h10, 32'h0, value, acknowledged, 1'b0);
        begin
          wait (cfg_rst_n === 1'b0);
          wait (cfg_rst_n === 1'b1);
          @(posedge cfg_clk);
          cfg_access(1'b0, 8'h10, 32'h0, value, acknowledged, 1'b1, 1'b1);
        end
        begin
          wait (cfg_req === 1'b1);
          @(posedge cfg_clk);
          case (variant)
            0: fork
              core_reset_pulse();
              cfg_reset_pulse();
            join
            1: fork
              begin
                step(5 + random_below(STREAM_TEST, 10));
                core_reset_pulse();
              end
              cfg_reset_pulse();
            join
            default: fork
              core_reset_pulse();
              begin
                step(random_below(STREAM_TEST, 12));
                cfg_reset_pulse();
              end
            join
          endcase
        end
        begin
          wait (rst_n === 1'b0);
          send_queue.delete();
          send_queue.push_back(variant);
        end
      join
      cfg_check(ADDR_CTRL);
      cfg_check(ADDR_ROUND);
      cfg_check(ADDR_CU_COUNT);
      wait_checked(start_checked + 1);
      drain();
    end

    // Both at each cycle of a transfer, the request kept or withdrawn
    for (int k = 0; k < 4 * TRANSFER_CFG_CYCLES; k++) begin
      bit keep;
      bit write;
      keep = k % 4 >= 2;
      write = k % 2 == 1;
      cfg_write(ADDR_CTRL, 32'h1);
      cfg_write(ADDR_ROUND, 32'(300 + k));
      fork
        begin
          if (write) cfg_access(1'b1, ADDR_ROUND, 32'(400 + k), value, acknowledged, keep);
          else cfg_access(1'b0, ADDR_ROUND, 32'h0, value, acknowledged, keep);
        end
        begin
          wait (cfg_req === 1'b1);
          repeat (k / 4) @(posedge cfg_clk);
          note_transfer_phase();
          fork
            core_reset_pulse();
            cfg_reset_pulse();
          join
        end
      join
      if (!(rst_n === 1'b1 && cfg_rst_n === 1'b1)) wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
      @(posedge cfg_clk);
      cfg_access(1'b0, ADDR_ROUND, 32'h0, value, acknowledged, 1'b1, 1'b1);
      cfg_check(ADDR_CTRL);
      cfg_check(ADDR_STATUS);
      cfg_check(ADDR_CU_COUNT);
      if (shadow[ADDR_CTRL] != 0 || shadow_either[ADDR_CTRL]) cfg_write(ADDR_CTRL, 32'h0);
      if (dropped || dropped_either) cfg_write(ADDR_STATUS, 32'h2);
    end

    if (checked_cus != 3) fail($sformatf("%0d CUs came out after the resets, expected 3", checked_cus));
    if (first_cycle_checks < 3) fail($sformatf("only %0d first-cycle residual checks ran", first_cycle_checks));
    check_transfer_phases("core and configuration");
  endtask

  // Main
  initial begin
    real fraction;
    int unsigned seed_value;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    void'($value$plusargs("figures_of=%d", figures_of));
    if (!(figures_of inside {24, 32, 40, 48})) begin
      $display("BENCH FAIL: no schedule figures for N_MULT %0d", figures_of);
      $finish;
    end
    take_figures(figures_of);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns given");
      $finish;
    end
    drive_ns = period_ns * 0.25;
    for (int i = 0; i < 4; i++) begin
      random_state[i] = (seed + 1) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B;
      if (random_state[i] == 0) random_state[i] = 32'h1234_5678;
      repeat (8) void'(random_next(i));
    end
    fraction = real'(seed) * 0.6180339887;
    cfg_phase_ns = 0.0371 + (fraction - $floor(fraction)) * cfg_period_ns;
    case (test_name)
      "full", "cfg_reset": watchdog_cycles = 40000;
      "quarter", "idle", "extremes": watchdog_cycles = 60000;
      "registers": watchdog_cycles = 240000;
      default: watchdog_cycles = 120000;
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.3f ns from %0.3f ns",
             test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns);

    registers_reset();
    load_vectors();

    fork
      run_clk();
      run_cfg_clk();
      source_main();
      sink_main(1'b0);
      sink_main(1'b1);
      begin
        while (cycle < watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $finish;
      end
    join_none

    // Power-up reset, from a random state in the reset tests
    if (test_name inside {"core_reset", "cfg_reset", "both_resets"}) begin
      power_up_from_random_state();
    end else begin
      repeat (32) @(posedge clk);
      #(period_ns * 0.4 * 1ns);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      step(8);
    end
    power_up_core_resets = core_resets;
    power_up_cfg_resets = cfg_resets;

    case (test_name)
      "full": test_full();
      "quarter": test_quarter();
      "idle": test_idle();
      "random": test_random();
      "holds": test_holds();
      "late_start": test_late_start();
      "extremes": test_extremes();
      "registers": test_registers();
      "gates": test_gates();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_schedule();
    if (latency_count > 0) $display("FIGURE %s %0d", figure_name("decision_latency"), latency_max);
    $display("FIGURE %s %0d", figure_name("cycles"), cycle);
    $display("checked %0d CUs (%0d level beats), %0d discarded by resets, %0d register accesses, %0d core and %0d configuration resets",
             checked_cus, level_beats_total, discarded_cus, accesses_done, core_resets - power_up_core_resets,
             cfg_resets - power_up_cfg_resets);
    $display("%0d decisions of CUs that arrived at an idle lane were timed", idle_start_checks);
    $display("residual beats taken at the first and second edge after rst_n fell: %0d and %0d",
             beats_at_reset_edge[1], beats_at_reset_edge[2]);
    if (sram_checkers > 0)
      $display("%0d SRAMs checked: %0d clock edges in the core reset, %0d of them with ce_in or we_in high or unknown, %0d in a configuration reset alone",
               sram_checkers, sram_edges_in_reset, sram_bad_edges, sram_edges_cfg_reset);
    if (sram_checkers > 0) release_summary();
    if (checked_cus == 0) fail("no CU was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
