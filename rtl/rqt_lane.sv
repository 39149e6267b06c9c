// Residual-quadtree split-decision lane
module rqt_lane #(
  parameter int N_MULT = 32
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [35:0] res_data,
  input  logic        res_first,
  input  logic [5:0]  res_qp,
  input  logic [23:0] res_lambda,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,
  output logic        lvl_last,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [20:0] dec_split,
  output logic [47:0] dec_cost,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (N_MULT != 24 && N_MULT != 32 && N_MULT != 40 && N_MULT != 48) begin : g_size_check
    $error("rqt_lane: N_MULT is %0d, and must be 24, 32, 40 or 48", N_MULT);
  end

  // S3 length
  // The 32-point rows of S3 run on every multiplier group but one. At N_MULT 24 that is two
  // groups, and the last row word is written 738 cycles after S3's slot_go (509 at 32), so S3
  // is stretched to 741 cycles to keep the 3 cycles that 32 leaves before S4. From 32 up the
  // rows end inside 512 cycles and the quantize pipes set the pace.
  localparam int S3_CYCLES = (N_MULT == 24) ? 741 : 512;

  // Admission window: 2,560 cycles less T_dec, from the S1 slot_go to dec_valid, less 40
  // cycles of margin. T_dec is 2,113 with 512-cycle slots and grows with S3. The window never
  // falls below 258 cycles, the 256 beats of a CU at full rate plus the res_ready and
  // in_cu_done registers, or back-to-back CUs would leave a gap before S1.
  localparam int DECISION_CYCLES = 2113 + S3_CYCLES - 512;
  localparam int ADMIT_FORMULA = 2560 - DECISION_CYCLES - 40;
  localparam int ADMIT_WINDOW = (ADMIT_FORMULA < 258) ? 258 : ADMIT_FORMULA;

  logic         rst;
  logic         store_rst;

  // Sequencer
  logic         slot_go;
  logic [1:0]   slot_num;
  logic         slot_buf;
  logic         admit;
  logic [8:0]   tbl_round;
  logic [191:0] tbl_level_rate;
  logic [47:0]  tbl_cbf_cost;
  logic [479:0] tbl_last_cost;

  // Input unit
  logic         in_cu_done;
  logic         in_cu_buf;
  logic         in_cu_open;
  logic [5:0]   hdr_qp_0;
  logic [5:0]   hdr_qp_1;
  logic [23:0]  hdr_lambda_0;
  logic [23:0]  hdr_lambda_1;
  logic         rb_rd_next;
  logic         rb_rd_en;
  logic         rb_rd_buf;
  logic [7:0]   rb_rd_addr;
  logic [35:0]  rb_rd_data;

  // Coefficient stream
  logic         cf_valid;
  logic [1:0]   cf_size;
  logic         cf_buf;
  logic [5:0]   cf_tu;
  logic [4:0]   cf_row;
  logic [4:0]   cf_col;
  logic         cf_first;
  logic         cf_last;
  logic [15:0]  cf_data0;
  logic [15:0]  cf_data1;

  // Level stream and distortion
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

  // Level store writes
  logic         lw_early;
  logic         lw_en;
  logic [1:0]   lw_size;
  logic [7:0]   lw_addr;
  logic [63:0]  lw_data;

  // Rate
  logic         rate_early;
  logic         rate_valid;
  logic [1:0]   rate_size;
  logic [5:0]   rate_tu;
  logic [23:0]  rate_value;

  // Decisions
  logic         tree_valid;
  logic [3:0]   tree_split16;
  logic [15:0]  tree_split8;
  logic         root_valid;
  logic         root_split;
  logic         dec_full;
  logic         dec_taken;
  logic         out_busy_ls0;
  logic         out_busy_ls1;
  logic         lane_busy_out;

  // Scan chains are stitched after placement
  assign scan_out = 8'b0;

  rqt_seq #(
    .ADMIT_WINDOW (ADMIT_WINDOW),
    .S3_CYCLES    (S3_CYCLES)
  ) u_seq (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .rst            (rst),
    .store_rst      (store_rst),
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

  rqt_in u_in (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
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
    .scan_en    (scan_en),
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
    .tbl_round  (tbl_round),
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
    .tbl_level_rate (tbl_level_rate),
    .tbl_cbf_cost   (tbl_cbf_cost),
    .tbl_last_cost  (tbl_last_cost),
    .rate_early     (rate_early),
    .rate_valid     (rate_valid),
    .rate_size      (rate_size),
    .rate_tu        (rate_tu),
    .rate_value     (rate_value)
  );

  rqt_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .store_rst    (store_rst),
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
    .store_rst     (store_rst),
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

endmodule
