// Depth sequencer of the lane. Each CU runs through slots S1 to S4 of 512 cycles, S3 of
// S3_CYCLES, and a slot starts only when the CU, its level store and the decision port are
// free. It also contains the admission window, reset synchronizers and register port.
module rqt_seq #(parameter int ADMIT_WINDOW = 407, parameter int S3_CYCLES = 512) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  output logic         rst,
  output logic         store_rst,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         slot_go,
  output logic [1:0]   slot_num,
  output logic         slot_buf,
  output logic         admit,
  input  logic         in_cu_done,
  input  logic         in_cu_buf,
  input  logic         in_cu_open,
  input  logic         out_busy_ls0,
  input  logic         out_busy_ls1,
  input  logic         dec_full,
  input  logic         dec_taken,
  input  logic         lane_busy_out,
  output logic [8:0]   tbl_round,
  output logic [191:0] tbl_level_rate,
  output logic [47:0]  tbl_cbf_cost,
  output logic [479:0] tbl_last_cost
);

  localparam int SLOT_CYCLES = 512;
  localparam int COUNT_BITS = $clog2(S3_CYCLES);
  localparam logic [COUNT_BITS-1:0] SLOT_LAST = COUNT_BITS'(SLOT_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] ADMIT_START = COUNT_BITS'(SLOT_CYCLES - ADMIT_WINDOW);

  // One-hot states
  localparam int IDLE = 0;
  localparam int S1 = 1;
  localparam int WAIT2 = 2;
  localparam int S2 = 3;
  localparam int S3 = 4;
  localparam int WAIT4 = 5;
  localparam int S4 = 6;

  logic        cfg_rst;
  logic [6:0]  state;
  logic [6:0]  state_next;
  logic [COUNT_BITS-1:0] slot_count;
  logic [COUNT_BITS-1:0] count_next;
  logic        in_slot;
  logic        slot_end;
  logic        waiting;
  logic        waiting_buf;
  logic        waiting_next;
  logic        cu_ready;
  logic        ready_buf;
  logic        go_s1;
  logic        go_s2;
  logic        go_s3;
  logic        go_s4;
  logic        go_any;
  logic        admit_next;
  logic        lane_idle;
  logic        ctrl_hold;
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [11:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        always_clk;
  logic        rst_last;

  rqt_icg u_icg_always (
    .clk     (clk),
    .en      (~scan_en),
    .scan_en (scan_en),
    .gclk    (always_clk)
  );

  // Resets
  rqt_reset_sync u_rst_core (
    .clk   (always_clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Store reset, the core reset and one cycle more. The level stores and u_drs leave the reset
  // with their enables set, and without the extra cycle each would read at the first edge after it.
  always_ff @(posedge always_clk) begin
    rst_last <= rst;
  end

  assign store_rst = rst | rst_last;

  rqt_reset_sync u_rst_cfg (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // CU tracking
  assign cu_ready = waiting | in_cu_done;
  assign ready_buf = waiting ? waiting_buf : in_cu_buf;

  // Slot transitions
  assign in_slot = state[S1] | state[S2] | state[S3] | state[S4];
  if (S3_CYCLES == SLOT_CYCLES) begin : g_even_slots
    assign slot_end = (slot_count == SLOT_LAST);
  end else begin : g_long_s3
    assign slot_end = (slot_count == (state[S3] ? COUNT_BITS'(S3_CYCLES - 1) : SLOT_LAST));
  end

  assign go_s1 = cu_ready & (state[IDLE] | (state[S4] & slot_end));
  assign go_s2 = ((state[S1] & slot_end) | state[WAIT2]) & ~out_busy_ls1;
  assign go_s3 = state[S2] & slot_end;
  assign go_s4 = ((state[S3] & slot_end) | state[WAIT4]) & ~(out_busy_ls0 | dec_full);
  assign go_any = go_s1 | go_s2 | go_s3 | go_s4;

  assign state_next[IDLE] = (state[IDLE] | (state[S4] & slot_end)) & ~cu_ready;
  assign state_next[S1] = go_s1 | (state[S1] & ~slot_end);
  assign state_next[WAIT2] = ((state[S1] & slot_end) | state[WAIT2]) & out_busy_ls1;
  assign state_next[S2] = go_s2 | (state[S2] & ~slot_end);
  assign state_next[S3] = go_s3 | (state[S3] & ~slot_end);
  assign state_next[WAIT4] = ((state[S3] & slot_end) | state[WAIT4]) & (out_busy_ls0 | dec_full);
  assign state_next[S4] = go_s4 | (state[S4] & ~slot_end);

  always_comb begin
    count_next = slot_count;
    if (go_any)
      count_next = '0;
    else if (in_slot & ~slot_end)
      count_next = slot_count + 9'd1;
  end

  assign waiting_next = ~go_s1 & (waiting | in_cu_done);

  // Admission, from the state of the next cycle
  assign admit_next = ~ctrl_hold & ~in_cu_open & ~waiting_next
                    & (state_next[IDLE] | (state_next[S4] & (count_next >= ADMIT_START)));

  assign lane_idle = state[IDLE] & ~waiting & ~in_cu_open & ~in_cu_done & ~lane_busy_out;

  always_ff @(posedge always_clk) begin
    if (rst) begin
      state <= 7'(1 << IDLE);
      slot_count <= '0;
      waiting <= 1'b0;
      waiting_buf <= 1'b0;
      slot_go <= 1'b0;
      slot_num <= '0;
      slot_buf <= 1'b0;
      admit <= 1'b0;
    end else begin
      state <= state_next;
      slot_count <= count_next;
      waiting <= waiting_next;
      admit <= admit_next;
      slot_go <= go_any;

      if (in_cu_done)
        waiting_buf <= in_cu_buf;

      if (go_s1)
        slot_buf <= ready_buf;

      if (go_s1)
        slot_num <= 2'd0;
      else if (go_s2)
        slot_num <= 2'd1;
      else if (go_s3)
        slot_num <= 2'd2;
      else if (go_s4)
        slot_num <= 2'd3;
    end
  end

  // Register port
  rqt_seq_cfg u_cfg (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_ack   (port_ack),
    .port_rdata (port_rdata)
  );

  rqt_seq_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_req       (port_req),
    .port_we        (port_we),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_ack       (port_ack),
    .port_rdata     (port_rdata),
    .lane_idle      (lane_idle),
    .dec_full       (dec_full),
    .dec_taken      (dec_taken),
    .ctrl_hold      (ctrl_hold),
    .tbl_round      (tbl_round),
    .tbl_level_rate (tbl_level_rate),
    .tbl_cbf_cost   (tbl_cbf_cost),
    .tbl_last_cost  (tbl_last_cost)
  );

endmodule
