`timescale 1ns / 1ps

// Unit testbench of rqt_in and rqt_xform. It sends the catalogue's CUs (and some
// full-scale ones) through the residual port, starts the four slots of each CU the
// way the sequencer does, and checks every coefficient pair and the stream's timing.
module rqt_xform_tb;

  parameter int N_MULT = 32;
  parameter string DATA = "build/xform";

  localparam int MAX_CU = 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        res_valid = 1'b0;
  logic        res_ready;
  logic [35:0] res_data = '0;
  logic        res_first = 1'b0;
  logic [5:0]  res_qp = '0;
  logic [23:0] res_lambda = '0;
  logic        admit = 1'b0;
  logic        in_cu_done;
  logic        in_cu_buf;
  logic        in_cu_open;
  logic [5:0]  hdr_qp_0;
  logic [5:0]  hdr_qp_1;
  logic [23:0] hdr_lambda_0;
  logic [23:0] hdr_lambda_1;
  logic        rb_rd_next;
  logic        rb_rd_en;
  logic        rb_rd_buf;
  logic [7:0]  rb_rd_addr;
  logic [35:0] rb_rd_data;
  logic        slot_go = 1'b0;
  logic [1:0]  slot_num = '0;
  logic        slot_buf = 1'b0;
  logic        cf_valid;
  logic [1:0]  cf_size;
  logic        cf_buf;
  logic [5:0]  cf_tu;
  logic [4:0]  cf_row;
  logic [4:0]  cf_col;
  logic        cf_first;
  logic        cf_last;
  logic [15:0] cf_data0;
  logic [15:0] cf_data1;

  rqt_in u_in (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_first    (res_first),
    .res_qp       (res_qp),
    .res_lambda   (res_lambda),
    .admit        (admit),
    .in_cu_done   (in_cu_done),
    .in_cu_buf    (in_cu_buf),
    .in_cu_open   (in_cu_open),
    .hdr_qp_0     (hdr_qp_0),
    .hdr_qp_1     (hdr_qp_1),
    .hdr_lambda_0 (hdr_lambda_0),
    .hdr_lambda_1 (hdr_lambda_1),
    .rb_rd_next   (rb_rd_next),
    .rb_rd_en     (rb_rd_en),
    .rb_rd_buf    (rb_rd_buf),
    .rb_rd_addr   (rb_rd_addr),
    .rb_rd_data   (rb_rd_data)
  );

  rqt_xform #(
    .N_MULT (N_MULT)
  ) u_xform (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .slot_go    (slot_go),
    .slot_num   (slot_num),
    .slot_buf   (slot_buf),
    .rb_rd_next (rb_rd_next),
    .rb_rd_en   (rb_rd_en),
    .rb_rd_buf  (rb_rd_buf),
    .rb_rd_addr (rb_rd_addr),
    .rb_rd_data (rb_rd_data),
    .cf_valid   (cf_valid),
    .cf_size    (cf_size),
    .cf_buf     (cf_buf),
    .cf_tu      (cf_tu),
    .cf_row     (cf_row),
    .cf_col     (cf_col),
    .cf_first   (cf_first),
    .cf_last    (cf_last),
    .cf_data0   (cf_data0),
    .cf_data1   (cf_data1)
  );

  always #0.5 clk = ~clk;

  // Vectors
  logic [35:0] residual [MAX_CU * 256];
  logic [29:0] header [MAX_CU];
  logic [15:0] expect_value [MAX_CU * 4096];

  int cus = 0;
  int errors = 0;
  int cycle = 0;
  int corrupt = 0;
  int slot_gap = 0;
  int s3_gap = 512;
  int port_gaps = 0;
  int seed = 1;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 400)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Progress of CUs through the port and the slots
  int received = 0;
  int first_taken = 0;
  int s4_started = 0;

  always @(posedge clk) begin
    if (!rst && in_cu_done) begin
      if (in_cu_buf !== received[0])
        fail($sformatf("CU %0d done in buffer %0d", received, in_cu_buf));
      received <= received + 1;
    end
    if (!rst && res_valid && res_ready && res_first && !in_cu_open)
      first_taken <= first_taken + 1;
  end

  // Admission as the sequencer gives it: a CU may start only when its buffer has been read for the last time
  always @(posedge clk) begin
    if (rst)
      admit <= 1'b0;
    else
      admit <= !in_cu_open && !(res_valid && res_ready && !in_cu_open)
             && (first_taken < cus) && (first_taken < 2 || s4_started >= first_taken - 1);
  end

  // Residual port driver. It works on falling edges, where res_ready is stable, so a
  // beat offered there while res_ready is high is taken at the next rising edge.
  initial begin : driver
    int beat;
    wait (!rst);
    for (int cu = 0; cu < cus; cu++) begin
      // A stray beat without res_first, which the port must drop
      if (cu % 3 == 1) begin
        do begin
          @(negedge clk);
          res_valid = 1'b1;
          res_first = 1'b0;
          res_data = 36'hFFFFFFFFF;
        end while (!res_ready);
      end
      beat = 0;
      while (beat < 256) begin
        @(negedge clk);
        if (port_gaps != 0 && $urandom_range(0, 3) == 0) begin
          res_valid = 1'b0;
          continue;
        end
        res_valid = 1'b1;
        res_first = (beat == 0);
        res_data = residual[cu * 256 + beat];
        if (corrupt != 0 && cu == 1 && beat == 77)
          res_data = residual[cu * 256 + beat] ^ 36'h1;
        res_qp = (beat == 0) ? header[cu][29:24] : 6'h2A;
        res_lambda = (beat == 0) ? header[cu][23:0] : 24'h123456;
        if (res_ready)
          beat++;
      end
      @(negedge clk);
      res_valid = 1'b0;
      res_first = 1'b0;
    end
  end

  // Slots
  typedef struct packed {
    int cu;
    int num;
    int go;
  } slot_t;

  logic [95:0] slots [$];
  slot_t current;
  int slot_cu = 0;

  // Each slot as the DUT sees it, with the cycle in which slot_go is high
  always @(posedge clk)
    if (slot_go)
      slots.push_back({slot_cu, 32'(slot_num), cycle});

  // The sequencer and the reset drive on falling edges, where no clocked process reads,
  // because Verilator runs a nonblocking assignment in an initial block as a blocking one.
  initial begin : sequencer
    int last_go;
    int gap;
    wait (!rst);
    last_go = -100000;
    for (int cu = 0; cu < cus; cu++) begin
      while (received <= cu || cycle - last_go < 512 + slot_gap)
        @(posedge clk);
      for (int num = 0; num < 4; num++) begin
        if (num > 0) begin
          gap = (num == 3) ? s3_gap : 512;
          if (slot_gap != 0)
            gap += $urandom_range(0, slot_gap);
          while (cycle - last_go < gap)
            @(posedge clk);
        end
        if (num == 0) begin
          if ((cu % 2 ? hdr_qp_1 : hdr_qp_0) !== ((header[cu][29:24] > 51) ? 6'd51 : header[cu][29:24]))
            fail($sformatf("CU %0d QP header %0d, expected %0d", cu, cu % 2 ? hdr_qp_1 : hdr_qp_0, header[cu][29:24]));
          if ((cu % 2 ? hdr_lambda_1 : hdr_lambda_0) !== header[cu][23:0])
            fail($sformatf("CU %0d lambda header %h, expected %h", cu, cu % 2 ? hdr_lambda_1 : hdr_lambda_0, header[cu][23:0]));
        end
        last_go = cycle;
        @(negedge clk);
        slot_go = 1'b1;
        slot_num = 2'(num);
        slot_buf = cu[0];
        slot_cu = cu;
        if (num == 3)
          s4_started = cu + 1;
        @(negedge clk);
        slot_go = 1'b0;
      end
    end
  end

  // Stream checks
  int latency = -1;
  int pair_count = 0;
  int tu_pairs = 0;
  int current_tu = -1;
  int slots_done = 0;
  bit in_window = 0;
  bit seen [1024];
  bit tu_seen [64];
  logic [4:0] last_row;
  logic [4:0] last_col;
  logic [5:0] last_tu;
  logic       last_valid = 1'b0;
  int         pairs_per_slot [4] = '{0, 0, 0, 0};

  function automatic int size_of(input int num);
    case (num)
      0: return 0;
      1: return 2;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  always @(posedge clk) begin
    slot_t s;
    int n;
    int size;
    int base;
    int start;

    if (!rst) begin
      // Start of a slot's window
      if (!in_window && slots.size() > 0) begin
        s = slots[0];
        if (latency < 0 && cf_valid)
          latency = cycle - s.go;
        if (latency >= 0 && cycle - s.go == latency) begin
          if (!cf_valid)
            fail($sformatf("slot %0d of CU %0d: no pair at the fixed latency %0d", s.num, s.cu, latency));
          current = slots.pop_front();
          in_window = 1;
          pair_count = 0;
          current_tu = -1;
          tu_pairs = 0;
          foreach (seen[i]) seen[i] = 0;
          foreach (tu_seen[i]) tu_seen[i] = 0;
        end else if (cf_valid) begin
          fail("pair outside a slot window");
        end
      end

      if (in_window) begin
        s = current;
        size = size_of(s.num);
        n = 4 << size;
        if (!cf_valid) begin
          fail($sformatf("gap in the stream of slot %0d of CU %0d after %0d pairs", s.num, s.cu, pair_count));
        end else begin
          if (cf_size !== 2'(size))
            fail($sformatf("size %0d in slot %0d", cf_size, s.num));
          if (cf_buf !== s.cu[0])
            fail("buffer");
          if (cf_row >= n || cf_col >= n || cf_col[0] || cf_tu >= (1024 / (n * n)))
            fail($sformatf("position tu %0d row %0d col %0d", cf_tu, cf_row, cf_col));
          // TU order
          if (cf_first) begin
            if (tu_pairs != 0)
              fail("first pair inside a TU");
            if (tu_seen[cf_tu])
              fail($sformatf("TU %0d appears twice", cf_tu));
            tu_seen[cf_tu] = 1;
            current_tu = cf_tu;
          end else if (cf_tu != current_tu) begin
            fail($sformatf("TU %0d interleaved with TU %0d", cf_tu, current_tu));
          end
          tu_pairs++;
          if (cf_last != (tu_pairs == n * n / 2))
            fail($sformatf("last flag at pair %0d of TU %0d", tu_pairs, cf_tu));
          if (cf_last)
            tu_pairs = 0;
          // Pairs of a level word
          if (cf_col[1]) begin
            if (!last_valid || last_tu != cf_tu || last_row != cf_row || last_col != cf_col - 5'd2)
              fail("pair at column 2 mod 4 does not follow its column 0 pair");
          end else if (last_valid && !last_col[1] && pair_count > 0) begin
            fail("pair at column 0 mod 4 not followed by its column 2 pair");
          end
          // Values
          base = (s.cu * 4 + size) * 1024 + cf_tu * n * n + cf_row * n + cf_col;
          if (seen[cf_tu * n * n + cf_row * n + cf_col])
            fail("coefficient sent twice");
          seen[cf_tu * n * n + cf_row * n + cf_col] = 1;
          seen[cf_tu * n * n + cf_row * n + cf_col + 1] = 1;
          if (cf_data0 !== expect_value[base] || cf_data1 !== expect_value[base + 1])
            fail($sformatf("CU %0d size %0d TU %0d row %0d col %0d: %0d %0d, expected %0d %0d",
                           s.cu, n, cf_tu, cf_row, cf_col, $signed(cf_data0), $signed(cf_data1),
                           $signed(expect_value[base]), $signed(expect_value[base + 1])));
          pair_count++;
        end
        if (pair_count == 512 || !cf_valid) begin
          foreach (seen[i])
            if (!seen[i]) begin
              fail($sformatf("slot %0d of CU %0d left coefficient %0d out", s.num, s.cu, i));
              break;
            end
          in_window = 0;
          slots_done++;
          pairs_per_slot[s.num] += pair_count;
        end
      end
      last_valid <= cf_valid;
      last_row <= cf_row;
      last_col <= cf_col;
      last_tu <= cf_tu;
    end
  end

  // Latest end of each row pass, counted from its slot_go, for the report
  int pass_end [4] = '{0, 0, 0, 0};
  int last_go_of [4] = '{0, 0, 0, 0};
  logic row_active_q = 1'b0;

  always @(posedge clk) begin
    int num;
    if (slot_go)
      last_go_of[slot_num] = cycle;
    row_active_q <= u_xform.u_rowload.active;
    if (row_active_q && !u_xform.u_rowload.active) begin
      num = (u_xform.u_rowload.pass_size == 2'd2) ? 0 : (u_xform.u_rowload.pass_size == 2'd1) ? 1 : 2;
      if (cycle - last_go_of[num] > pass_end[num])
        pass_end[num] = cycle - last_go_of[num];
    end
  end

  // Run
  initial begin
    int limit;
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("slot_gap=%d", slot_gap));
    void'($value$plusargs("s3_gap=%d", s3_gap));
    void'($value$plusargs("port_gaps=%d", port_gaps));
    void'($value$plusargs("cus=%d", cus));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh({DATA, "/xform_res.hex"}, residual);
    $readmemh({DATA, "/xform_hdr.hex"}, header);
    $readmemh({DATA, "/xform_expect.hex"}, expect_value);
    if (cus == 0)
      cus = 40;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    limit = cus * (3 * 512 + s3_gap + 4 * slot_gap + 600) + 4000;
    while (slots_done < 4 * cus && cycle < limit)
      @(posedge clk);
    repeat (100) @(posedge clk);
    if (cf_valid)
      fail("pairs after the last slot");
    if (slots_done != 4 * cus)
      fail($sformatf("only %0d of %0d slots finished", slots_done, 4 * cus));
    $display("N_MULT %0d: %0d CUs, latency from slot_go to the first pair %0d cycles", N_MULT, cus, latency);
    $display("row passes end at most %0d, %0d and %0d cycles after the slot_go of S1, S2 and S3",
             pass_end[0], pass_end[1], pass_end[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
