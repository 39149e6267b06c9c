// Column job sequencer and coefficient output. Every slot runs 128 steps of four
// cycles from JOB_START; a step computes two rows of one block of four columns
// (an odd row and an even row, or two rows of a 4x4 TU) and sends them as four
// pairs seven cycles after the step starts. Group A takes the odd rows, group B
// the second half of the 32-point odd rows and group C the even rows of the 16 and
// 32-point passes, two cycles behind the others so that its rows leave last.
module rqt_xform_jobs
  import rqt_xform_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       slot_go,
  input  logic [1:0]                 slot_num,
  input  logic                       slot_buf,
  input  logic [7:0][3:0][16:0]      work_low,
  input  logic [7:0][3:0][16:0]      work_high,
  input  logic [3:0][3:0][17:0]      work_eo_low,
  input  logic [3:0][3:0][17:0]      work_eo_high,
  input  logic [3:0][3:0][18:0]      work_eeo,
  input  logic [1:0][3:0][1:0][19:0] work_core,
  input  logic [3:0][3:0][16:0]      work_odd8,
  input  logic [1:0][3:0][1:0][17:0] work_core8,
  output logic                       a_next,
  output logic                       a_job,
  output logic [7:0][7:0]            a_coef,
  output logic [7:0][17:0]           a_data,
  output logic                       b_next,
  output logic                       b_job,
  output logic [7:0][7:0]            b_coef,
  output logic [7:0][16:0]           b_data,
  output logic                       c_next,
  output logic                       c_job,
  output logic [7:0][7:0]            c_coef,
  output logic [7:0][19:0]           c_data,
  input  logic [3:0][25:0]           a_pair,
  input  logic [3:0][24:0]           b_pair,
  input  logic [3:0][27:0]           c_pair,
  output logic                       cf_valid,
  output logic [1:0]                 cf_size,
  output logic                       cf_buf,
  output logic [5:0]                 cf_tu,
  output logic [4:0]                 cf_row,
  output logic [4:0]                 cf_col,
  output logic                       cf_first,
  output logic                       cf_last,
  output logic [15:0]                cf_data0,
  output logic [15:0]                cf_data1
);

  // Working bank positions, set by the push order of each chain
  localparam logic [23:0] POS_LOW = {3'd6, 3'd2, 3'd0, 3'd4, 3'd5, 3'd1, 3'd3, 3'd7};
  localparam logic [23:0] POS_HIGH = {3'd7, 3'd3, 3'd1, 3'd5, 3'd4, 3'd0, 3'd2, 3'd6};
  localparam logic [7:0] POS_EO_LOW = {2'd2, 2'd0, 2'd1, 2'd3};
  localparam logic [7:0] POS_EO_HIGH = {2'd3, 2'd1, 2'd0, 2'd2};
  localparam logic [7:0] POS_EEO = {2'd2, 2'd0, 2'd1, 2'd3};
  localparam logic [7:0] POS_ODD8 = {2'd2, 2'd0, 2'd1, 2'd3};

  typedef struct packed {
    logic       valid;
    logic [1:0] size;
    logic       buffer;
    logic [1:0] cycle;
    logic [4:0] row_a;
    logic [4:0] row_b;
    logic [2:0] group;
    logic [5:0] tu;
    logic       first;
    logic       last;
  } step_t;

  logic        pending;
  logic [1:0]  pending_size;
  logic        pending_buf;
  logic [5:0]  lead;
  logic        running;
  logic [8:0]  run;
  logic [1:0]  run_size;
  logic        run_buf;
  step_t       desc_next;
  step_t       desc0;
  step_t       desc1;
  step_t       desc2;
  step_t       desc3;
  step_t       desc4;
  step_t       desc5;
  step_t       desc6;
  step_t       desc7;

  logic        en_sum;
  logic        en_row;
  logic        sum_clk;
  logic        row_clk;

  logic [3:0][29:0] a_value;
  logic [3:0]       a_write;
  logic             a_to_b;
  logic [1:0]       a_size;
  logic [3:0][29:0] c_value;
  logic [3:0]       c_write;
  logic [1:0]       c_size;
  logic [3:0][15:0] row_a;
  logic [3:0][15:0] row_b;

  // Size code of each slot: S1 4-point, S2 16-point, S3 8-point, S4 32-point
  function automatic logic [1:0] slot_size(input logic [1:0] num);
    case (num)
      2'd0: return 2'd0;
      2'd1: return 2'd2;
      2'd2: return 2'd1;
      default: return 2'd3;
    endcase
  endfunction

  // Core rows use the E half of the 4-point core at rows 0 and N/2, the O half at N/4 and 3N/4
  function automatic logic core_odd(input logic [1:0] size, input logic [4:0] row);
    return row[size];
  endfunction

  function automatic logic [4:0] scaled_row(input logic [1:0] size, input logic [4:0] row);
    return 5'(row << (2'd3 - size));
  endfunction

  // Lead from slot_go to the first step, then 512 cycles of steps
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_size <= '0;
      pending_buf <= 1'b0;
      lead <= '0;
      running <= 1'b0;
      run <= '0;
      run_size <= '0;
      run_buf <= 1'b0;
    end else begin
      if (slot_go) begin
        pending <= 1'b1;
        pending_size <= slot_size(slot_num);
        pending_buf <= slot_buf;
        lead <= '0;
      end else if (pending) begin
        lead <= lead + 6'd1;
      end

      if (pending & ~slot_go & (lead == 6'(JOB_START - 2))) begin
        pending <= 1'b0;
        running <= 1'b1;
        run <= '0;
        run_size <= pending_size;
        run_buf <= pending_buf;
      end else if (running) begin
        run <= run + 9'd1;
        if (run == 9'd511)
          running <= 1'b0;
      end
    end
  end

  // Step descriptor of the next cycle
  always_comb begin
    logic [6:0] step;
    step = run[8:2];
    desc_next = '0;
    desc_next.valid = running;
    desc_next.size = run_size;
    desc_next.buffer = run_buf;
    desc_next.cycle = run[1:0];
    case (run_size)
      2'd3: begin
        // Even row 0 closes each block: group C's four-job rows would run past the bank load
        desc_next.row_a = {step[3:0], 1'b1};
        desc_next.row_b = {step[3:0] + 4'd1, 1'b0};
        desc_next.group = step[6:4];
        desc_next.first = (step[6:0] == 7'd0);
        desc_next.last = (step[6:0] == 7'd127);
      end
      2'd2: begin
        desc_next.row_a = {1'b0, step[2:0], 1'b1};
        desc_next.row_b = {1'b0, step[2:0], 1'b0};
        desc_next.group = {1'b0, step[4:3]};
        desc_next.tu = {4'd0, step[6:5]};
        desc_next.first = (step[4:0] == 5'd0);
        desc_next.last = (step[4:0] == 5'd31);
      end
      2'd1: begin
        desc_next.row_a = {2'b00, step[1:0], 1'b1};
        desc_next.row_b = {2'b00, step[1:0], 1'b0};
        desc_next.group = {2'b00, step[2]};
        desc_next.tu = {2'd0, step[6:3]};
        desc_next.first = (step[2:0] == 3'd0);
        desc_next.last = (step[2:0] == 3'd7);
      end
      default: begin
        desc_next.row_a = {3'b000, step[0], 1'b0};
        desc_next.row_b = {3'b000, step[0], 1'b1};
        desc_next.tu = {step[6], step[5], step[4], step[2], step[3], step[1]};
        desc_next.first = ~step[0];
        desc_next.last = step[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {desc0, desc1, desc2, desc3, desc4, desc5, desc6, desc7} <= '0;
    end else begin
      {desc0, desc1, desc2, desc3, desc4, desc5, desc6, desc7}
        <= {desc_next, desc0, desc1, desc2, desc3, desc4, desc5, desc6};
    end
  end

  // Which groups work in a cycle
  function automatic logic a_works(input step_t d);
    case (d.size)
      2'd3, 2'd2: return d.valid;
      2'd1: return d.valid & (d.cycle != 2'd3);
      default: return d.valid & ~d.cycle[0];
    endcase
  endfunction

  function automatic logic c_works(input step_t d);
    if (d.size == 2'd3) begin
      if (d.row_b[1])
        return d.valid;
      if (d.row_b[2])
        return d.valid & ~d.cycle[1];
      return d.valid & (d.cycle == 2'd0);
    end
    if (d.size == 2'd2) begin
      if (d.row_b[1])
        return d.valid & ~d.cycle[1];
      return d.valid & (d.cycle == 2'd0);
    end
    return 1'b0;
  endfunction

  assign a_next = a_works(desc_next);
  assign b_next = desc_next.valid & (desc_next.size == 2'd3);
  assign c_next = c_works(desc1);
  assign a_job = a_works(desc0);
  assign b_job = desc0.valid & (desc0.size == 2'd3);
  assign c_job = c_works(desc2);

  // Group A operands
  step_t      a_step;
  logic [4:0] a_row;
  logic       a_odd;
  logic [63:0] a_coef_row;
  step_t      c_step;
  logic       c_odd;
  logic [63:0] c_coef_row;
  logic [63:0] b_coef_row;

  assign a_step = desc0;
  assign a_row = (a_step.cycle[1] & ~a_step.size[1]) ? a_step.row_b : a_step.row_a;
  assign a_odd = core_odd(a_step.size, a_row);
  assign a_coef_row = T32_LOW[64 * scaled_row(a_step.size, a_row) +: 64];
  assign b_coef_row = T32_HIGH[64 * desc0.row_a +: 64];
  assign c_step = desc2;
  assign c_odd = core_odd(c_step.size, c_step.row_b);
  assign c_coef_row = T32_LOW[64 * scaled_row(c_step.size, c_step.row_b) +: 64];

  for (genvar p = 0; p < 8; p++) begin : g_operand
    localparam int LOW = POS_LOW[3 * p +: 3];
    localparam int HIGH = POS_HIGH[3 * p +: 3];
    localparam int ODD8 = POS_ODD8[2 * (p % 4) +: 2];
    localparam int EO_QUAD = POS_EO_LOW[2 * (p % 4) +: 2];
    localparam int EO_FULL = (p < 4) ? POS_EO_LOW[2 * (p % 4) +: 2] : POS_EO_HIGH[2 * (p % 4) +: 2];
    localparam int EEO = POS_EEO[2 * (p % 4) +: 2];
    localparam int ENTRY = (p % 2 == 0) ? 1 : 0;

    logic [1:0] pair_col;

    assign pair_col = {a_step.cycle[0], 1'(p / 4)};

    always_comb begin
      case (a_step.size)
        2'd3, 2'd2: begin
          a_data[p] = 18'($signed(work_low[LOW][a_step.cycle]));
          a_coef[p] = a_coef_row[8 * p +: 8];
        end
        2'd1: begin
          if (a_step.cycle[1]) begin
            a_data[p] = work_core8[ENTRY][p / 2][a_odd];
            a_coef[p] = a_coef_row[8 * (p % 2) +: 8];
          end else begin
            a_data[p] = 18'($signed(work_odd8[ODD8][pair_col]));
            a_coef[p] = a_coef_row[8 * (p % 4) +: 8];
          end
        end
        default: begin
          a_data[p] = work_core8[ENTRY][p / 2][a_odd];
          a_coef[p] = a_coef_row[8 * (p % 2) +: 8];
        end
      endcase
    end

    // Group B
    assign b_data[p] = work_high[HIGH][desc0.cycle];
    assign b_coef[p] = b_coef_row[8 * p +: 8];

    // Group C
    logic [1:0] c_pair_col;

    assign c_pair_col = {c_step.cycle[0], 1'(p / 4)};

    always_comb begin
      if (~c_step.row_b[1] & ((c_step.size == 2'd2) | ~c_step.row_b[2])) begin
        c_data[p] = work_core[ENTRY][p / 2][c_odd];
        c_coef[p] = c_coef_row[8 * (p % 2) +: 8];
      end else if (c_step.size == 2'd2) begin
        c_data[p] = 20'($signed(work_eo_low[EO_QUAD][c_pair_col]));
        c_coef[p] = c_coef_row[8 * (p % 4) +: 8];
      end else if (c_step.row_b[1]) begin
        if (p < 4)
          c_data[p] = 20'($signed(work_eo_low[EO_FULL][c_step.cycle]));
        else
          c_data[p] = 20'($signed(work_eo_high[EO_FULL][c_step.cycle]));
        c_coef[p] = c_coef_row[8 * p +: 8];
      end else begin
        c_data[p] = 20'($signed(work_eeo[EEO][c_pair_col]));
        c_coef[p] = c_coef_row[8 * (p % 4) +: 8];
      end
    end
  end

  // Sums and rounding, then the shift into the row registers
  always_ff @(posedge clk) begin
    if (rst) begin
      en_sum <= 1'b1;
      en_row <= 1'b1;
    end else begin
      en_sum <= a_works(desc2) | c_works(desc4);
      en_row <= a_works(desc3) | c_works(desc5);
    end
  end

  rqt_icg u_icg_sum (.clk(clk), .en(en_sum), .scan_en(scan_en), .gclk(sum_clk));
  rqt_icg u_icg_row (.clk(clk), .en(en_row), .scan_en(scan_en), .gclk(row_clk));

  // Row register writes of the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      a_write <= '0;
      a_to_b <= 1'b0;
      a_size <= '0;
      c_write <= '0;
      c_size <= '0;
    end else begin
      a_to_b <= ~desc3.size[1] & desc3.cycle[1];
      a_size <= desc3.size;
      c_size <= desc5.size;
      if (~a_works(desc3))
        a_write <= '0;
      else if (desc3.size[1])
        a_write <= 4'(1 << desc3.cycle);
      else if ((desc3.size == 2'd1) & ~desc3.cycle[1])
        a_write <= desc3.cycle[0] ? 4'b1100 : 4'b0011;
      else
        a_write <= 4'b1111;
      if (~c_works(desc5))
        c_write <= '0;
      else if ((desc5.size == 2'd3) & desc5.row_b[1])
        c_write <= 4'(1 << desc5.cycle);
      else if (desc5.row_b[1] | ((desc5.size == 2'd3) & desc5.row_b[2]))
        c_write <= desc5.cycle[0] ? 4'b1100 : 4'b0011;
      else
        c_write <= 4'b1111;
    end
  end

  always_ff @(posedge sum_clk) begin
    step_t d;
    logic signed [29:0] round;
    logic signed [29:0] total;

    // Groups A and B
    d = desc3;
    round = 30'sd1 <<< (7 + d.size);
    if (a_works(d)) begin
      total = 30'($signed(a_pair[0])) + 30'($signed(a_pair[1]))
            + 30'($signed(a_pair[2])) + 30'($signed(a_pair[3])) + round;
      if (d.size == 2'd3)
        total = total + 30'($signed(b_pair[0])) + 30'($signed(b_pair[1]))
              + 30'($signed(b_pair[2])) + 30'($signed(b_pair[3]));
      if (d.size[1]) begin
        a_value[d.cycle] <= total;
      end else if ((d.size == 2'd1) & ~d.cycle[1]) begin
        a_value[2 * d.cycle[0]] <= 30'($signed(a_pair[0])) + 30'($signed(a_pair[1])) + round;
        a_value[2 * d.cycle[0] + 1] <= 30'($signed(a_pair[2])) + 30'($signed(a_pair[3])) + round;
      end else begin
        for (int c = 0; c < 4; c++)
          a_value[c] <= 30'($signed(a_pair[c])) + round;
      end
    end

    // Group C
    d = desc5;
    round = 30'sd1 <<< (7 + d.size);
    if (c_works(d)) begin
      if ((d.size == 2'd3) & d.row_b[1]) begin
        c_value[d.cycle] <= 30'($signed(c_pair[0])) + 30'($signed(c_pair[1]))
                          + 30'($signed(c_pair[2])) + 30'($signed(c_pair[3])) + round;
      end else if (d.row_b[1] | ((d.size == 2'd3) & d.row_b[2])) begin
        c_value[2 * d.cycle[0]] <= 30'($signed(c_pair[0])) + 30'($signed(c_pair[1])) + round;
        c_value[2 * d.cycle[0] + 1] <= 30'($signed(c_pair[2])) + 30'($signed(c_pair[3])) + round;
      end else begin
        for (int c = 0; c < 4; c++)
          c_value[c] <= 30'($signed(c_pair[c])) + round;
      end
    end
  end

  // With 9-bit residual no coefficient leaves 16 bits, so the clip to 16 bits is a plain cut
  always_ff @(posedge row_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (a_write[c] & ~a_to_b)
        row_a[c] <= 16'($signed(a_value[c]) >>> (8 + a_size));
      if (a_write[c] & a_to_b)
        row_b[c] <= 16'($signed(a_value[c]) >>> (8 + a_size));
      if (c_write[c])
        row_b[c] <= 16'($signed(c_value[c]) >>> (8 + c_size));
    end
  end

  // Coefficient stream
  always_ff @(posedge clk) begin
    if (rst)
      cf_valid <= 1'b0;
    else
      cf_valid <= desc7.valid;
  end

  always_ff @(posedge clk) begin
    step_t d;
    d = desc7;
    if (d.valid) begin
      cf_size <= d.size;
      cf_buf <= d.buffer;
      cf_tu <= d.tu;
      cf_row <= d.cycle[1] ? d.row_b : d.row_a;
      cf_col <= {d.group, d.cycle[0], 1'b0};
      cf_first <= d.first & (d.cycle == 2'd0);
      cf_last <= d.last & (d.cycle == 2'd3);
      if (d.cycle[1]) begin
        cf_data0 <= row_b[2 * d.cycle[0]];
        cf_data1 <= row_b[2 * d.cycle[0] + 1];
      end else begin
        cf_data0 <= row_a[2 * d.cycle[0]];
        cf_data1 <= row_a[2 * d.cycle[0] + 1];
      end
    end
  end

endmodule
