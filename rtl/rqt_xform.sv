// Transform core of the lane. The column passes and the 4x4 TUs run on fixed
// schedules from slot_go and give the coefficient stream; the row passes run on
// row lanes as fast as their groups allow and fill the transpose buffers. Group A
// serves the column passes and the 4x4 columns, group B the 32-point columns and
// the first row lane, group C the even rows of the 16 and 32-point columns and the
// last row lane; any groups between B and C are row lanes only.
module rqt_xform #(
  parameter int N_MULT = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_go,
  input  logic [1:0]  slot_num,
  input  logic        slot_buf,
  output logic        rb_rd_next,
  output logic        rb_rd_en,
  output logic        rb_rd_buf,
  output logic [7:0]  rb_rd_addr,
  input  logic [35:0] rb_rd_data,
  output logic        cf_valid,
  output logic [1:0]  cf_size,
  output logic        cf_buf,
  output logic [5:0]  cf_tu,
  output logic [4:0]  cf_row,
  output logic [4:0]  cf_col,
  output logic        cf_first,
  output logic        cf_last,
  output logic [15:0] cf_data0,
  output logic [15:0] cf_data1
);

  localparam int GROUPS = N_MULT / 8;
  localparam int LANES = GROUPS - 1;

  // Column side
  logic [7:0][3:0][16:0]      work_low;
  logic [7:0][3:0][16:0]      work_high;
  logic [3:0][3:0][17:0]      work_eo_low;
  logic [3:0][3:0][17:0]      work_eo_high;
  logic [3:0][3:0][18:0]      work_eeo;
  logic [1:0][3:0][1:0][19:0] work_core;
  logic [3:0][3:0][16:0]      work_odd8;
  logic [1:0][3:0][1:0][17:0] work_core8;
  logic                       a_next;
  logic                       a_job;
  logic [7:0][7:0]            a_coef;
  logic [7:0][17:0]           a_data;
  logic                       b_next;
  logic                       b_job;
  logic [7:0][7:0]            b_coef;
  logic [7:0][16:0]           b_data;
  logic                       c_next;
  logic                       c_job;
  logic [7:0][7:0]            c_coef;
  logic [7:0][19:0]           c_data;
  logic [3:0][25:0]           a_pair;
  logic [3:0][24:0]           b_pair;
  logic [3:0][27:0]           c_pair;

  // Row side
  logic                       strip_soon;
  logic                       strip_write;
  logic [1:0]                 strip_row;
  logic [1:0]                 strip_col;
  logic [3:0]                 strip_index;
  logic                       row_rb_next;
  logic [7:0]                 row_rb_addr;
  logic                       col_rb_next;
  logic [7:0]                 col_rb_addr;
  logic [LANES-1:0]           lane_free_next;
  logic [LANES-1:0]           lane_idle;
  logic [LANES-1:0]           grant_next;
  logic                       grant_sel;
  logic [1:0]                 row_size;
  logic                       row_target;
  logic                       row_busy;
  logic [1:0][15:0][9:0]      stage_odd;
  logic [1:0][7:0][10:0]      stage_eo;
  logic [1:0][3:0][11:0]      stage_eeo;
  logic [1:0][3:0][12:0]      stage_core;
  logic [1:0][7:0]            stage_tag;
  logic [LANES-1:0]           lane_next;
  logic [LANES-1:0]           lane_job;
  logic [7:0][7:0]            lane_coef [LANES];
  logic [7:0][12:0]           lane_data [LANES];
  logic [LANES-1:0]           out_valid;
  logic [LANES-1:0]           out_valid_next;
  logic [7:0]                 out_addr [LANES];
  logic [63:0]                out_data [LANES];
  logic [LANES-1:0]           out_pop;
  logic [3:0][20:0]           lane_pair [LANES];

  // Transpose buffers
  logic                       tb0_next;
  logic                       tb0_read32;
  logic [7:0]                 tb0_next_addr;
  logic                       tb1_next;
  logic [7:0]                 tb1_next_addr;
  logic                       tb0_ce;
  logic                       tb0_we;
  logic [7:0]                 tb0_addr;
  logic                       tb1_ce;
  logic                       tb1_we;
  logic [7:0]                 tb1_addr;
  logic [63:0]                tb_wdata;
  logic [63:0]                tb0_rdata;
  logic [63:0]                tb1_rdata;
  logic                       write_go;
  logic [$clog2(LANES)-1:0]   write_lane;
  logic [$clog2(LANES)-1:0]   last_lane;
  logic                       cu_buf;
  logic                       load_a_busy;
  logic                       load_b_busy;
  logic                       row_busy_soon;
  logic                       en_address;
  logic                       en_write;
  logic                       address_clk;
  logic                       write_clk;
  logic                       always_clk;

  rqt_xform_loada u_loada (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_go      (slot_go),
    .slot_num     (slot_num),
    .tb_next      (tb0_next),
    .tb_next_addr (tb0_next_addr),
    .tb_read32    (tb0_read32),
    .busy         (load_a_busy),
    .tb_rdata     (tb0_rdata),
    .work_low     (work_low),
    .work_high    (work_high),
    .work_eo_low  (work_eo_low),
    .work_eo_high (work_eo_high),
    .work_eeo     (work_eeo),
    .work_core    (work_core)
  );

  rqt_xform_loadb u_loadb (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_go      (slot_go),
    .slot_num     (slot_num),
    .rb_next      (col_rb_next),
    .rb_next_addr (col_rb_addr),
    .rb_data      (rb_rd_data),
    .tb_next      (tb1_next),
    .tb_next_addr (tb1_next_addr),
    .tb_rdata     (tb1_rdata),
    .busy         (load_b_busy),
    .strip_soon   (strip_soon),
    .strip_write  (strip_write),
    .strip_row    (strip_row),
    .strip_col    (strip_col),
    .strip_index  (strip_index),
    .work_odd     (work_odd8),
    .work_core    (work_core8)
  );

  rqt_xform_jobs u_jobs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_go      (slot_go),
    .slot_num     (slot_num),
    .slot_buf     (slot_buf),
    .work_low     (work_low),
    .work_high    (work_high),
    .work_eo_low  (work_eo_low),
    .work_eo_high (work_eo_high),
    .work_eeo     (work_eeo),
    .work_core    (work_core),
    .work_odd8    (work_odd8),
    .work_core8   (work_core8),
    .a_next       (a_next),
    .a_job        (a_job),
    .a_coef       (a_coef),
    .a_data       (a_data),
    .b_next       (b_next),
    .b_job        (b_job),
    .b_coef       (b_coef),
    .b_data       (b_data),
    .c_next       (c_next),
    .c_job        (c_job),
    .c_coef       (c_coef),
    .c_data       (c_data),
    .a_pair       (a_pair),
    .b_pair       (b_pair),
    .c_pair       (c_pair),
    .cf_valid     (cf_valid),
    .cf_size      (cf_size),
    .cf_buf       (cf_buf),
    .cf_tu        (cf_tu),
    .cf_row       (cf_row),
    .cf_col       (cf_col),
    .cf_first     (cf_first),
    .cf_last      (cf_last),
    .cf_data0     (cf_data0),
    .cf_data1     (cf_data1)
  );

  rqt_xform_rowload #(
    .LANES (LANES)
  ) u_rowload (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot_go        (slot_go),
    .slot_num       (slot_num),
    .strip_soon     (strip_soon),
    .strip_write    (strip_write),
    .strip_row      (strip_row),
    .strip_col      (strip_col),
    .strip_index    (strip_index),
    .rb_data        (rb_rd_data),
    .rb_next        (row_rb_next),
    .rb_next_addr   (row_rb_addr),
    .lane_free_next (lane_free_next),
    .lane_idle      (lane_idle),
    .grant_next     (grant_next),
    .grant_sel      (grant_sel),
    .size           (row_size),
    .target         (row_target),
    .busy           (row_busy),
    .busy_soon      (row_busy_soon),
    .stage_odd      (stage_odd),
    .stage_eo       (stage_eo),
    .stage_eeo      (stage_eeo),
    .stage_core     (stage_core),
    .stage_tag      (stage_tag)
  );

  // Row lanes and the multiplier groups
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // The first lane takes every 8-point row when it is the only one besides C
    rqt_xform_lane #(
      .PW    (21),
      .DEPTH ((LANES == 2 && l == 0) ? 5 : 3)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .grant_next     (grant_next[l]),
      .grant_sel      (grant_sel),
      .size           (row_size),
      .stage_odd      (stage_odd),
      .stage_eo       (stage_eo),
      .stage_eeo      (stage_eeo),
      .stage_core     (stage_core),
      .stage_tag      (stage_tag),
      .free_next      (lane_free_next[l]),
      .idle           (lane_idle[l]),
      .job_next       (lane_next[l]),
      .job            (lane_job[l]),
      .coef           (lane_coef[l]),
      .data           (lane_data[l]),
      .pair           (lane_pair[l]),
      .out_valid      (out_valid[l]),
      .out_valid_next (out_valid_next[l]),
      .out_addr       (out_addr[l]),
      .out_data       (out_data[l]),
      .out_pop        (out_pop[l])
    );
  end

  rqt_xform_group #(
    .W (18)
  ) u_group_a (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .job_next (a_next),
    .coef     (a_coef),
    .data     (a_data),
    .pair     (a_pair)
  );

  // Group B: 32-point columns or the first row lane
  logic [7:0][16:0] b_operand;
  logic [7:0][7:0]  b_coefficient;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      b_operand[p] = b_job ? b_data[p] : 17'($signed(lane_data[0][p]));
      b_coefficient[p] = b_job ? b_coef[p] : lane_coef[0][p];
    end
  end

  rqt_xform_group #(
    .W (17)
  ) u_group_b (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .job_next (b_next | lane_next[0]),
    .coef     (b_coefficient),
    .data     (b_operand),
    .pair     (b_pair)
  );

  assign lane_pair[0] = {b_pair[3][20:0], b_pair[2][20:0], b_pair[1][20:0], b_pair[0][20:0]};

  // Group C: even rows of the 16 and 32-point columns or the last row lane
  logic [7:0][19:0] c_operand;
  logic [7:0][7:0]  c_coefficient;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      c_operand[p] = c_job ? c_data[p] : 20'($signed(lane_data[LANES-1][p]));
      c_coefficient[p] = c_job ? c_coef[p] : lane_coef[LANES-1][p];
    end
  end

  rqt_xform_group #(
    .W (20)
  ) u_group_c (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .job_next (c_next | lane_next[LANES-1]),
    .coef     (c_coefficient),
    .data     (c_operand),
    .pair     (c_pair)
  );

  assign lane_pair[LANES-1] = {c_pair[3][20:0], c_pair[2][20:0], c_pair[1][20:0], c_pair[0][20:0]};

  // Groups between B and C serve row lanes only
  for (genvar l = 1; l < LANES - 1; l++) begin : g_row_group
    logic [3:0][20:0] pair;

    assign lane_pair[l] = pair;

    rqt_xform_group #(
      .W (13)
    ) u_group (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .job_next (lane_next[l]),
      .coef     (lane_coef[l]),
      .data     (lane_data[l]),
      .pair     (pair)
    );
  end

  rqt_icg u_icg_always (.clk(clk), .en(~scan_en), .scan_en(scan_en), .gclk(always_clk));

  // Address and write data gates. A row word can leave a lane in any cycle in which
  // the lane holds one, so both open on the word count of the next cycle.
  always_ff @(posedge always_clk) begin
    if (rst) begin
      en_address <= 1'b1;
      en_write <= 1'b1;
    end else begin
      en_address <= slot_go | load_a_busy | load_b_busy | row_busy_soon | row_busy | (out_valid_next != '0);
      en_write <= (out_valid_next != '0);
    end
  end

  rqt_icg u_icg_address (.clk(clk), .en(en_address), .scan_en(scan_en), .gclk(address_clk));
  rqt_icg u_icg_write (.clk(clk), .en(en_write), .scan_en(scan_en), .gclk(write_clk));

  // Residual buffer reads: the 4x4 schedule in S1, the row loader in S2 and S3
  assign rb_rd_next = col_rb_next | row_rb_next;

  always_ff @(posedge always_clk) begin
    if (rst) begin
      rb_rd_en <= 1'b0;
      cu_buf <= 1'b0;
    end else begin
      rb_rd_en <= rb_rd_next;
      if (slot_go & (slot_num == 2'd0))
        cu_buf <= slot_buf;
    end
  end

  always_ff @(posedge address_clk) begin
    if (col_rb_next | row_rb_next) begin
      rb_rd_addr <= col_rb_next ? col_rb_addr : row_rb_addr;
      rb_rd_buf <= cu_buf;
    end
  end

  // Transpose buffer ports: the column reads are fixed, so row words wait for a free cycle
  always_comb begin
    write_go = 1'b0;
    write_lane = last_lane;
    for (int k = 1; k <= LANES; k++) begin
      int l;
      l = (int'(last_lane) + k) % LANES;
      if (~write_go & out_valid[l]) begin
        write_go = 1'b1;
        write_lane = ($clog2(LANES))'(l);
      end
    end
    if (row_target ? tb1_next : tb0_next)
      write_go = 1'b0;
    out_pop = '0;
    out_pop[write_lane] = write_go;
  end

  always_ff @(posedge always_clk) begin
    if (rst) begin
      tb0_ce <= 1'b0;
      tb0_we <= 1'b0;
      tb1_ce <= 1'b0;
      tb1_we <= 1'b0;
    end else begin
      tb0_ce <= tb0_next | (write_go & ~row_target);
      tb0_we <= write_go & ~row_target;
      tb1_ce <= tb1_next | (write_go & row_target);
      tb1_we <= write_go & row_target;
    end
  end

  always_ff @(posedge address_clk) begin
    if (tb0_next | (write_go & ~row_target))
      tb0_addr <= tb0_next ? tb0_next_addr : out_addr[write_lane];
    if (tb1_next | (write_go & row_target))
      tb1_addr <= tb1_next ? tb1_next_addr : out_addr[write_lane];
  end

  always_ff @(posedge write_clk) begin
    if (rst)
      last_lane <= '0;
    else if (write_go)
      last_lane <= write_lane;
  end

  always_ff @(posedge write_clk)
    if (write_go)
      tb_wdata <= out_data[write_lane];

  // Judged once the reset has held for three edges. A random start can hold any state until
  // then, and its synchronizer can give a one-edge pulse that leaves the gated registers as
  // they were.
  bit [1:0] reset_history = 2'b00;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  // Groups B and C serve one side in any cycle. The 32 and 8-point columns read only
  // after the rows they need are written.
  always @(posedge clk)
    if (!rst && reset_seen)
      a_group_b: assert (!(b_job & lane_job[0]));

  always @(posedge clk)
    if (!rst && reset_seen)
      a_group_c: assert (!(c_job & lane_job[LANES-1]));

  always @(posedge clk)
    if (!rst && reset_seen)
      a_rows32: assert (!(tb0_next & tb0_read32 & row_busy));

  always @(posedge clk)
    if (!rst && reset_seen)
      a_rows8: assert (!(tb1_next & row_busy & (row_size == 2'd1)));

  rqt_sram_256x64 u_tb0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (tb0_ce),
    .we      (tb0_we),
    .addr    (tb0_addr),
    .wdata   (tb_wdata),
    .rdata   (tb0_rdata)
  );

  rqt_sram_256x64 u_tb1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (tb1_ce),
    .we      (tb1_we),
    .addr    (tb1_addr),
    .wdata   (tb_wdata),
    .rdata   (tb1_rdata)
  );

endmodule
