// Row lane: one multiplier group working through whole row transforms. The lane
// takes a butterflied row from the loader's staging into its working bank, issues
// its jobs one per cycle (43, 11 or 3 for 32, 16 or 8 points), and collects the
// results into transpose buffer words of four adjacent outputs. A word goes to a
// small buffer; a job that completes a word waits while that buffer could fill.
module rqt_xform_lane
  import rqt_xform_pkg::*;
#(
  parameter int PW = 25,
  parameter int DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  grant_next,
  input  logic                  grant_sel,
  input  logic [1:0]            size,
  input  logic [1:0][15:0][9:0] stage_odd,
  input  logic [1:0][7:0][10:0] stage_eo,
  input  logic [1:0][3:0][11:0] stage_eeo,
  input  logic [1:0][3:0][12:0] stage_core,
  input  logic [1:0][7:0]       stage_tag,
  output logic                  free_next,
  output logic                  idle,
  output logic                  job_next,
  output logic                  job,
  output logic [7:0][7:0]       coef,
  output logic [7:0][12:0]      data,
  input  logic [3:0][PW-1:0]    pair,
  output logic                  out_valid,
  output logic                  out_valid_next,
  output logic [7:0]            out_addr,
  output logic [63:0]           out_data,
  input  logic                  out_pop
);

  localparam logic [2:0] CORE = 3'd0;
  localparam logic [2:0] QUAD_EEO = 3'd1;
  localparam logic [2:0] QUAD_EO = 3'd2;
  localparam logic [2:0] QUAD_ODD = 3'd3;
  localparam logic [2:0] FULL_EO = 3'd4;
  localparam logic [2:0] FULL_LOW = 3'd5;
  localparam logic [2:0] FULL_HIGH = 3'd6;

  localparam logic [2:0] KEEP = 3'd0;
  localparam logic [2:0] TO_CORE = 3'd1;
  localparam logic [2:0] TO_EVEN0 = 3'd2;
  localparam logic [2:0] TO_EVEN2 = 3'd3;
  localparam logic [2:0] TO_ODD = 3'd4;
  localparam logic [2:0] TO_WORD = 3'd5;
  localparam logic [2:0] TO_WORD4 = 3'd6;

  typedef struct packed {
    logic [2:0] kind;
    logic [4:0] row1;
    logic [4:0] row2;
    logic [2:0] action;
    logic [2:0] index;
    logic       accumulate;
    logic       add;
    logic       credit;
  } lane_job_t;

  typedef struct packed {
    logic       valid;
    lane_job_t  info;
    logic [5:0] job;
    logic [1:0] size;
    logic [7:0] tag;
  } stage_t;

  localparam int JOB_BITS = $bits(lane_job_t);

  typedef logic [43*JOB_BITS-1:0] job_table_t;
  typedef logic [43*64-1:0] coef_table_t;

  // Job lists of the 32, 16 and 8-point row transforms
  function automatic lane_job_t job_of(input logic [1:0] row_size, input logic [5:0] j);
    lane_job_t info;
    int w;
    int r;
    info = '0;
    if (row_size == 2'd3) begin
      if (j == 6'd0) begin
        info.kind = CORE;
        info.action = TO_CORE;
      end else if (j < 6'd3) begin
        info.kind = QUAD_EEO;
        info.row1 = (j == 6'd1) ? 5'd4 : 5'd20;
        info.row2 = (j == 6'd1) ? 5'd12 : 5'd28;
        info.action = TO_EVEN0;
        info.index = (j == 6'd1) ? 3'd1 : 3'd5;
      end else begin
        w = (int'(j) - 3) / 5;
        r = (int'(j) - 3) % 5;
        info.index = 3'(w);
        case (r)
          0: begin
            info.kind = FULL_EO;
            info.row1 = 5'(4 * w + 2);
            info.action = TO_EVEN2;
          end
          1, 3: begin
            info.kind = FULL_LOW;
            info.row1 = 5'(4 * w + r);
            info.accumulate = 1'b1;
          end
          2: begin
            info.kind = FULL_HIGH;
            info.row1 = 5'(4 * w + 1);
            info.add = 1'b1;
            info.action = TO_ODD;
          end
          default: begin
            info.kind = FULL_HIGH;
            info.row1 = 5'(4 * w + 3);
            info.add = 1'b1;
            info.action = TO_WORD;
            info.credit = 1'b1;
          end
        endcase
      end
    end else if (row_size == 2'd2) begin
      case (j)
        6'd0: begin
          info.kind = CORE;
          info.action = TO_CORE;
        end
        6'd1, 6'd6: begin
          info.kind = QUAD_EO;
          info.row1 = (j == 6'd1) ? 5'd4 : 5'd20;
          info.row2 = (j == 6'd1) ? 5'd12 : 5'd28;
          info.action = TO_EVEN2;
        end
        default: begin
          // Odd outputs u = 1, 3, 5, 7 at jobs 2 to 5 and u = 9 to 15 at jobs 7 to 10
          w = (j < 6'd6) ? (int'(j) - 2) : (int'(j) - 3);
          info.kind = FULL_LOW;
          info.row1 = 5'(4 * w + 2);
          info.index = 3'(w / 2);
          info.action = w[0] ? TO_WORD : TO_ODD;
          info.credit = w[0];
        end
      endcase
    end else begin
      if (j == 6'd0) begin
        info.kind = CORE;
        info.action = TO_CORE;
      end else begin
        info.kind = QUAD_ODD;
        info.row1 = (j == 6'd1) ? 5'd4 : 5'd20;
        info.row2 = (j == 6'd1) ? 5'd12 : 5'd28;
        info.action = TO_WORD4;
        info.index = (j == 6'd1) ? 3'd0 : 3'd1;
        info.credit = 1'b1;
      end
    end
    return info;
  endfunction

  // Eight coefficients of a job, column n of the data in byte n
  function automatic logic [63:0] coef_of(input logic [2:0] kind, input int row1, input int row2);
    logic [63:0] row;
    int k;
    for (int p = 0; p < 8; p++) begin
      case (kind)
        CORE: begin
          k = (p / 2 == 0) ? 0 : (p / 2 == 1) ? 16 : (p / 2 == 2) ? 8 : 24;
          row[8 * p +: 8] = coefficient(k, p % 2);
        end
        QUAD_EEO, QUAD_EO, QUAD_ODD:
          row[8 * p +: 8] = (p < 4) ? coefficient(row1, p) : coefficient(row2, p - 4);
        FULL_HIGH: row[8 * p +: 8] = coefficient(row1, 8 + p);
        default: row[8 * p +: 8] = coefficient(row1, p);
      endcase
    end
    return row;
  endfunction

  function automatic job_table_t job_table(input logic [1:0] row_size);
    job_table_t list;
    for (int j = 0; j < 43; j++)
      list[JOB_BITS * j +: JOB_BITS] = job_of(row_size, 6'(j));
    return list;
  endfunction

  function automatic coef_table_t coef_table(input logic [1:0] row_size);
    coef_table_t list;
    logic [JOB_BITS-1:0] info;
    // Fields taken by position (kind, row1, row2 lead the struct), as Icarus reads no
    // struct members in a constant function
    for (int j = 0; j < 43; j++) begin
      info = job_of(row_size, 6'(j));
      list[64 * j +: 64] = coef_of(info[JOB_BITS-1 -: 3], int'(info[JOB_BITS-4 -: 5]), int'(info[JOB_BITS-9 -: 5]));
    end
    return list;
  endfunction

  localparam job_table_t JOBS_32 = job_table(2'd3);
  localparam job_table_t JOBS_16 = job_table(2'd2);
  localparam job_table_t JOBS_8 = job_table(2'd1);
  localparam coef_table_t COEF_32 = coef_table(2'd3);
  localparam coef_table_t COEF_16 = coef_table(2'd2);
  localparam coef_table_t COEF_8 = coef_table(2'd1);

  function automatic lane_job_t job_lookup(input logic [1:0] row_size, input logic [5:0] j);
    case (row_size)
      2'd3: return lane_job_t'(JOBS_32[JOB_BITS * j +: JOB_BITS]);
      2'd2: return lane_job_t'(JOBS_16[JOB_BITS * j +: JOB_BITS]);
      default: return lane_job_t'(JOBS_8[JOB_BITS * j +: JOB_BITS]);
    endcase
  endfunction

  function automatic logic [63:0] coef_lookup(input logic [1:0] row_size, input logic [5:0] j);
    case (row_size)
      2'd3: return COEF_32[64 * j +: 64];
      2'd2: return COEF_16[64 * j +: 64];
      default: return COEF_8[64 * j +: 64];
    endcase
  endfunction

  function automatic logic [5:0] last_job(input logic [1:0] row_size);
    case (row_size)
      2'd3: return 6'd42;
      2'd2: return 6'd10;
      default: return 6'd2;
    endcase
  endfunction

  logic        take_q;
  logic        sel_q;
  logic        en_work;
  logic        work_clk;
  logic        busy;
  logic        busy_next;
  logic [5:0]  next_index;
  logic [1:0]  row_size;
  logic [7:0]  row_tag;
  lane_job_t   next_info;
  logic        credit_ok;
  logic        issue;
  stage_t      pipe0;
  stage_t      pipe1;
  stage_t      pipe2;
  stage_t      pipe3;
  stage_t      pipe4;
  logic [2:0]  count;
  logic [2:0]  inflight;
  logic        push;
  logic        en_sum;
  logic        en_out;
  logic        sum_clk;
  logic        out_clk;
  logic        always_clk;
  logic        en_issue;
  logic        en_buffer;
  logic        issue_clk;
  logic        buffer_clk;
  logic [2:0]  count_next;
  logic        push_next;

  logic [15:0][9:0]  work_odd;
  logic [7:0][10:0]  work_eo;
  logic [3:0][11:0]  work_eeo;
  logic [3:0][12:0]  work_core;

  logic signed [PW+3:0] sum_all;
  logic signed [PW+3:0] round;
  logic [3:0][PW+3:0]   total;
  logic [3:0][15:0]     value;
  logic [7:0][15:0]     even0;
  logic [1:0][15:0]     even2;
  logic [15:0]          odd1;
  logic [63:0]          word;
  logic [DEPTH-1:0][71:0] buffer;

  rqt_icg u_icg_always (.clk(clk), .en(~scan_en), .scan_en(scan_en), .gclk(always_clk));

  // Working bank, loaded in the cycle of a take
  always_ff @(posedge always_clk) begin
    if (rst) begin
      take_q <= 1'b0;
      en_work <= 1'b1;
    end else begin
      take_q <= grant_next;
      en_work <= grant_next;
    end
  end

  always_ff @(posedge always_clk)
    if (grant_next)
      sel_q <= grant_sel;

  rqt_icg u_icg_work (.clk(clk), .en(en_work), .scan_en(scan_en), .gclk(work_clk));

  always_ff @(posedge work_clk) begin
    work_odd <= stage_odd[sel_q];
    work_eo <= stage_eo[sel_q];
    work_eeo <= stage_eeo[sel_q];
    work_core <= stage_core[sel_q];
    row_tag <= stage_tag[sel_q];
    row_size <= size;
  end

  // Job issue, one cycle ahead
  assign next_info = job_lookup(take_q ? size : row_size, take_q ? 6'd0 : next_index);
  // A word popped in this cycle frees its entry for a job issued now
  assign credit_ok = ({1'b0, count} + {1'b0, inflight} - 4'(out_pop)) < 4'(DEPTH);
  assign issue = take_q | (busy & (~next_info.credit | credit_ok));
  assign job_next = issue;
  assign busy_next = take_q ? 1'b1 : (busy & ~(issue & (next_index == last_job(row_size))));
  assign free_next = ~busy_next;

  // Issue and descriptor gate, open from a take until the last job leaves pipe4
  always_ff @(posedge always_clk) begin
    if (rst)
      en_issue <= 1'b1;
    else
      en_issue <= grant_next | busy_next | issue | pipe0.valid | pipe1.valid | pipe2.valid | pipe3.valid;
  end

  rqt_icg u_icg_issue (.clk(clk), .en(en_issue), .scan_en(scan_en), .gclk(issue_clk));

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      busy <= 1'b0;
      next_index <= '0;
      job <= 1'b0;
    end else begin
      busy <= busy_next;
      job <= issue;
      if (take_q)
        next_index <= 6'd1;
      else if (issue)
        next_index <= next_index + 6'd1;
    end
  end

  // Result pipeline descriptors: issue, operands, products, pair sums, sum
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      pipe0.valid <= 1'b0;
      pipe1.valid <= 1'b0;
      pipe2.valid <= 1'b0;
      pipe3.valid <= 1'b0;
      pipe4.valid <= 1'b0;
    end else begin
      pipe0.valid <= issue;
      pipe1.valid <= pipe0.valid;
      pipe2.valid <= pipe1.valid;
      pipe3.valid <= pipe2.valid;
      pipe4.valid <= pipe3.valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    pipe0.info <= next_info;
    pipe0.job <= take_q ? 6'd0 : next_index;
    pipe0.size <= take_q ? size : row_size;
    pipe0.tag <= take_q ? stage_tag[sel_q] : row_tag;
    {pipe1.info, pipe1.job, pipe1.size, pipe1.tag} <= {pipe0.info, pipe0.job, pipe0.size, pipe0.tag};
    {pipe2.info, pipe2.job, pipe2.size, pipe2.tag} <= {pipe1.info, pipe1.job, pipe1.size, pipe1.tag};
    {pipe3.info, pipe3.job, pipe3.size, pipe3.tag} <= {pipe2.info, pipe2.job, pipe2.size, pipe2.tag};
    {pipe4.info, pipe4.job, pipe4.size, pipe4.tag} <= {pipe3.info, pipe3.job, pipe3.size, pipe3.tag};
  end

  // Operands of the job in this cycle
  always_comb begin
    lane_job_t info;
    logic [63:0] row;
    info = pipe0.info;
    row = coef_lookup(pipe0.size, pipe0.job);
    for (int p = 0; p < 8; p++) begin
      coef[p] = row[8 * p +: 8];
      case (info.kind)
        CORE: data[p] = work_core[2 * (p / 4) + (p % 2)];
        QUAD_EEO: data[p] = 13'($signed(work_eeo[p % 4]));
        QUAD_EO: data[p] = 13'($signed(work_eo[p % 4]));
        QUAD_ODD: data[p] = 13'($signed(work_odd[p % 4]));
        FULL_EO: data[p] = 13'($signed(work_eo[p]));
        FULL_LOW: data[p] = 13'($signed(work_odd[p]));
        default: data[p] = 13'($signed(work_odd[8 + p]));
      endcase
    end
  end

  // Sums, with the first half of a 16-term output kept in the sum register
  always_ff @(posedge always_clk) begin
    if (rst) begin
      en_sum <= 1'b1;
      en_out <= 1'b1;
    end else begin
      en_sum <= pipe2.valid;
      en_out <= pipe3.valid;
    end
  end

  rqt_icg u_icg_sum (.clk(clk), .en(en_sum), .scan_en(scan_en), .gclk(sum_clk));
  rqt_icg u_icg_out (.clk(clk), .en(en_out), .scan_en(scan_en), .gclk(out_clk));

  assign round = (PW+4)'(1) <<< pipe3.size;
  assign sum_all = (PW+4)'($signed(pair[0])) + (PW+4)'($signed(pair[1]))
                 + (PW+4)'($signed(pair[2])) + (PW+4)'($signed(pair[3]));

  always_ff @(posedge sum_clk) begin
    case (pipe3.info.kind)
      CORE: begin
        for (int c = 0; c < 4; c++)
          total[c] <= (PW+4)'($signed(pair[c])) + round;
      end
      QUAD_EEO, QUAD_EO, QUAD_ODD: begin
        total[0] <= (PW+4)'($signed(pair[0])) + (PW+4)'($signed(pair[1])) + round;
        total[1] <= (PW+4)'($signed(pair[2])) + (PW+4)'($signed(pair[3])) + round;
      end
      default: begin
        if (pipe3.info.accumulate)
          total[0] <= sum_all;
        else if (pipe3.info.add)
          total[0] <= sum_all + $signed(total[0]) + round;
        else
          total[0] <= sum_all + round;
      end
    endcase
  end

  // Collection into words; rows never leave 16 bits, so the clip is a plain cut
  always_comb begin
    for (int c = 0; c < 4; c++)
      value[c] = 16'($signed(total[c]) >>> (3'(pipe4.size) + 3'd1));
  end

  always_comb begin
    logic [2:0] w;
    w = pipe4.info.index;
    if (pipe4.info.action == TO_WORD4)
      word = {value[1], even2[w[0]], value[0], even0[w]};
    else
      word = {value[0], (pipe4.size == 2'd2) ? even2[w[0]] : even2[0], odd1, even0[w]};
  end

  assign push = pipe4.valid & ((pipe4.info.action == TO_WORD) | (pipe4.info.action == TO_WORD4));

  always_ff @(posedge out_clk) begin
    if (pipe4.valid) begin
      case (pipe4.info.action)
        TO_CORE: begin
          if (pipe4.size == 2'd3) begin
            even0[0] <= value[0];
            even0[4] <= value[1];
            even0[2] <= value[2];
            even0[6] <= value[3];
          end else if (pipe4.size == 2'd2) begin
            even0[0] <= value[0];
            even0[2] <= value[1];
            even0[1] <= value[2];
            even0[3] <= value[3];
          end else begin
            even0[0] <= value[0];
            even0[1] <= value[1];
            even2[0] <= value[2];
            even2[1] <= value[3];
          end
        end
        TO_EVEN0: begin
          even0[pipe4.info.index] <= value[0];
          even0[pipe4.info.index + 3'd2] <= value[1];
        end
        TO_EVEN2: begin
          even2[0] <= value[0];
          if (pipe4.size == 2'd2)
            even2[1] <= value[1];
        end
        TO_ODD: odd1 <= value[0];
        default: ;
      endcase
    end
  end

  // Word buffer and the credits of words in flight. A word can leave in any cycle
  // in which the buffer holds one, so its gate opens on the count of the next cycle.
  assign count_next = count + 3'(push) - 3'(out_pop);
  assign push_next = pipe3.valid & ((pipe3.info.action == TO_WORD) | (pipe3.info.action == TO_WORD4));

  always_ff @(posedge always_clk) begin
    if (rst)
      en_buffer <= 1'b1;
    else
      en_buffer <= (count_next != 3'd0) | push_next;
  end

  rqt_icg u_icg_buffer (.clk(clk), .en(en_buffer), .scan_en(scan_en), .gclk(buffer_clk));

  always_ff @(posedge buffer_clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_next;
  end

  always_ff @(posedge issue_clk) begin
    if (rst)
      inflight <= '0;
    else
      inflight <= inflight + 3'(issue & next_info.credit) - 3'(push);
  end

  always_ff @(posedge buffer_clk) begin
    if (out_pop)
      for (int k = 0; k < DEPTH - 1; k++)
        buffer[k] <= buffer[k+1];
    if (push)
      buffer[count - 3'(out_pop)] <= {pipe4.tag + 8'(pipe4.info.index), word};
  end

  assign out_valid = (count != 3'd0);
  assign out_valid_next = (count_next != 3'd0);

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

  always @(posedge clk)
    if (!rst && reset_seen)
      a_buffer: assert (!(push & ~out_pop & (count == 3'(DEPTH))));
  assign out_addr = buffer[0][71:64];
  assign out_data = buffer[0][63:0];

  assign idle = ~busy & ~take_q & ~pipe0.valid & ~pipe1.valid & ~pipe2.valid
              & ~pipe3.valid & ~pipe4.valid & (count == 3'd0);

endmodule
