// Row pass loader. It runs the row passes one after another (16-point in S1, 8-point
// in S2, 32-point in S3), collects the residual of each row transform, forms its
// butterflies over two to five cycles with eight adders, and leaves the result in one
// of two staging banks until a lane takes it. The lanes that a pass may use, and
// when, follow the column passes that share their groups.
module rqt_xform_rowload
  import rqt_xform_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  slot_go,
  input  logic [1:0]            slot_num,
  input  logic                  strip_soon,
  input  logic                  strip_write,
  input  logic [1:0]            strip_row,
  input  logic [1:0]            strip_col,
  input  logic [3:0]            strip_index,
  input  logic [35:0]           rb_data,
  output logic                  rb_next,
  output logic [7:0]            rb_next_addr,
  input  logic [LANES-1:0]      lane_free_next,
  input  logic [LANES-1:0]      lane_idle,
  output logic [LANES-1:0]      grant_next,
  output logic                  grant_sel,
  output logic [1:0]            size,
  output logic                  target,
  output logic                  busy,
  output logic                  busy_soon,
  output logic [1:0][15:0][9:0] stage_odd,
  output logic [1:0][7:0][10:0] stage_eo,
  output logic [1:0][3:0][11:0] stage_eeo,
  output logic [1:0][3:0][12:0] stage_core,
  output logic [1:0][7:0]       stage_tag
);

  localparam int LAST_LANE = LANES - 1;

  // Pass sequencing
  logic        pending;
  logic [1:0]  pending_size;
  logic [9:0]  pending_cycle;
  logic        active;
  logic [1:0]  pass_size;
  logic [9:0]  slot_cycle;
  logic [9:0]  slot_cycle_next;
  logic [7:0]  rows_total;
  logic [7:0]  rows_started;
  logic        done;

  // Residual words of the rows being collected
  logic [15:0][35:0] raw;
  logic [3:0]  ready;
  logic [3:0][3:0] ready_index;
  logic [3:0]  slot_ready;
  logic [3:0]  slot_busy;
  logic [3:0][7:0] slot_tag;
  logic        fetching;
  logic [1:0]  fetch_slot;
  logic [2:0]  fetch_word;
  logic [7:0]  fetch_row;
  logic        fetch_start;
  logic        fetch_issue;
  logic        fetch_last;
  logic [2:0]  fetch_words;
  logic [3:0]  fetch_valid;
  logic [3:0]  fetch_last_q;
  logic [1:0]  fetch_slot_q [4];
  logic [2:0]  fetch_word_q [4];

  // Butterfly unit
  logic        butterfly_busy;
  logic [2:0]  butterfly_cycle;
  logic [2:0]  butterfly_last;
  logic [1:0]  butterfly_base;
  logic [1:0]  butterfly_slot;
  logic        butterfly_bank;
  logic [7:0]  butterfly_tag;
  logic        butterfly_start;
  logic [1:0]  start_base;
  logic [3:0]  slot_base;
  logic [7:0]  start_tag;
  logic [1:0]  start_row;
  logic        start_from_row;
  logic        fill_bank;
  logic        take_bank;
  logic [1:0]  full;
  logic [7:0][12:0] operand_a;
  logic [7:0][12:0] operand_b;
  logic [7:0][12:0] butterfly_sum;
  logic [7:0][12:0] butterfly_difference;
  logic [15:0][9:0] even1;
  logic [7:0][10:0] even2;
  logic [3:0][11:0] even3;

  logic [LANES-1:0] eligible;
  logic        en_raw;
  logic        en_butterfly;
  logic        raw_clk;
  logic        butterfly_clk;
  logic        en_pass;
  logic        pass_clk;
  logic        always_clk;

  assign size = pass_size;
  assign target = (pass_size == 2'd1);
  assign busy = active;
  assign busy_soon = pending;
  assign slot_cycle_next = (slot_cycle == 10'd1023) ? slot_cycle : slot_cycle + 10'd1;

  // Pass sequencing: a pass waits for the one before it to finish
  assign done = active & (rows_started == rows_total) & ~butterfly_busy & (full == 2'b00) & (&lane_idle)
              & ~(|grant_next);

  rqt_icg u_icg_always (.clk(clk), .en(~scan_en), .scan_en(scan_en), .gclk(always_clk));

  always_ff @(posedge always_clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_size <= '0;
      pending_cycle <= '0;
    end else begin
      if (slot_go & (slot_num != 2'd3)) begin
        pending <= 1'b1;
        pending_size <= (slot_num == 2'd0) ? 2'd2 : (slot_num == 2'd1) ? 2'd1 : 2'd3;
        pending_cycle <= '0;
      end else if (pending & ~active) begin
        pending <= 1'b0;
      end else if (pending_cycle != 10'd1023) begin
        pending_cycle <= pending_cycle + 10'd1;
      end
    end
  end

  // Pass gate, open from a slot start until the cycle after the pass ends, when the
  // fetch and butterfly state returns to its reset values
  always_ff @(posedge always_clk) begin
    if (rst)
      en_pass <= 1'b1;
    else
      en_pass <= slot_go | pending | active;
  end

  rqt_icg u_icg_pass (.clk(clk), .en(en_pass), .scan_en(scan_en), .gclk(pass_clk));

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      active <= 1'b0;
      pass_size <= '0;
      slot_cycle <= '0;
    end else begin
      if (~(slot_go & (slot_num != 2'd3)) & pending & ~active) begin
        active <= 1'b1;
        pass_size <= pending_size;
        slot_cycle <= pending_cycle + 10'd1;
      end
      if (active) begin
        slot_cycle <= slot_cycle_next;
        if (done)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (pending & ~active & ~slot_go) begin
      case (pending_size)
        2'd2: rows_total <= 8'd64;
        2'd1: rows_total <= 8'd128;
        default: rows_total <= 8'd32;
      endcase
    end
  end

  // Reads of the 8 and 32-point rows into slots of the raw buffer, four of two
  // words or two of eight
  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] row_size);
    return (row_size == 2'd3) ? {1'b0, ~slot[0]} : slot + 2'd1;
  endfunction

  function automatic logic [3:0] raw_index(input logic [1:0] slot, input logic [2:0] word,
                                           input logic [1:0] row_size);
    return (row_size == 2'd3) ? {slot[0], word} : {slot, 1'b0, word[0]};
  endfunction

  assign fetch_words = (pass_size == 2'd3) ? 3'd7 : 3'd1;
  assign fetch_start = active & ~fetching & (pass_size != 2'd2)
                     & (fetch_row != ((pass_size == 2'd3) ? 8'd32 : 8'd128))
                     & ~slot_ready[fetch_slot] & ~slot_busy[fetch_slot]
                     & ((pass_size == 2'd3) | (slot_cycle_next >= 10'(JOB_START)));
  assign fetch_issue = fetch_start | fetching;
  assign fetch_last = fetch_issue & (fetch_word == fetch_words);
  assign rb_next = fetch_issue;
  assign rb_next_addr = (pass_size == 2'd3) ? {fetch_row[4:0], fetch_word}
                                            : {fetch_row[6:2], fetch_row[1:0], fetch_word[0]};

  always_ff @(posedge pass_clk) begin
    if (rst | ~active) begin
      fetching <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_row <= '0;
      slot_busy <= '0;
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[2:0], fetch_issue};
      if (fetch_issue) begin
        fetch_word <= fetch_last ? 3'd0 : fetch_word + 3'd1;
        fetching <= ~fetch_last;
      end
      if (fetch_start)
        slot_busy[fetch_slot] <= 1'b1;
      if (fetch_last) begin
        fetch_slot <= slot_after(fetch_slot, pass_size);
        fetch_row <= fetch_row + 8'd1;
      end
      if (fetch_valid[3] & fetch_last_q[3])
        slot_busy[fetch_slot_q[3]] <= 1'b0;
    end
  end

  always_ff @(posedge pass_clk) begin
    fetch_last_q <= {fetch_last_q[2:0], fetch_last};
    fetch_slot_q[0] <= fetch_slot;
    fetch_word_q[0] <= fetch_word;
    for (int k = 1; k < 4; k++) begin
      fetch_slot_q[k] <= fetch_slot_q[k-1];
      fetch_word_q[k] <= fetch_word_q[k-1];
    end
    if (fetch_start)
      slot_tag[fetch_slot] <= (pass_size == 2'd3)
                            ? {fetch_row[4:0], 3'b000}
                            : {fetch_row[6], fetch_row[1], fetch_row[5], fetch_row[0], fetch_row[4:2], 1'b0};
  end

  // Butterfly start: a complete row and a free staging bank
  always_comb begin
    start_from_row = 1'b0;
    start_row = 2'd0;
    if (pass_size == 2'd2) begin
      start_from_row = 1'b1;
      if (ready[0])
        start_row = 2'd0;
      else if (ready[3])
        start_row = 2'd3;
      else if (ready[1])
        start_row = 2'd1;
      else
        start_row = 2'd2;
    end
    slot_base = raw_index(butterfly_slot, 3'd0, pass_size);
    start_base = start_from_row ? start_row : slot_base[3:2];
    start_tag = start_from_row ? {ready_index[start_row], start_row, 2'b00} : slot_tag[butterfly_slot];
  end

  assign butterfly_start = active & (~butterfly_busy | (butterfly_cycle == butterfly_last)) & ~full[fill_bank]
                  & (start_from_row ? (ready != 4'd0) : slot_ready[butterfly_slot]);

  always_ff @(posedge pass_clk) begin
    if (rst | ~active) begin
      butterfly_busy <= 1'b0;
      butterfly_cycle <= '0;
      butterfly_slot <= '0;
      fill_bank <= 1'b0;
      take_bank <= 1'b0;
      full <= '0;
      ready <= '0;
      slot_ready <= '0;
      rows_started <= '0;
    end else begin
      if (strip_write & (strip_col == 2'd3))
        ready[strip_row] <= 1'b1;
      if (fetch_valid[3] & fetch_last_q[3])
        slot_ready[fetch_slot_q[3]] <= 1'b1;

      if (butterfly_busy) begin
        butterfly_cycle <= butterfly_cycle + 3'd1;
        if (butterfly_cycle == butterfly_last) begin
          butterfly_busy <= 1'b0;
          full[butterfly_bank] <= 1'b1;
        end
      end

      // A new row may start in the last cycle of the one before, into the other bank
      if (butterfly_start) begin
        butterfly_busy <= 1'b1;
        butterfly_cycle <= '0;
        rows_started <= rows_started + 8'd1;
        fill_bank <= ~fill_bank;
        if (start_from_row)
          ready[start_row] <= 1'b0;
        else begin
          slot_ready[butterfly_slot] <= 1'b0;
          butterfly_slot <= slot_after(butterfly_slot, pass_size);
        end
      end

      if (grant_next != '0) begin
        full[take_bank] <= 1'b0;
        take_bank <= ~take_bank;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (strip_write & (strip_col == 2'd3))
      ready_index[strip_row] <= strip_index;
    if (butterfly_start) begin
      butterfly_base <= start_base;
      butterfly_tag <= start_tag;
      butterfly_bank <= fill_bank;
      butterfly_last <= (pass_size == 2'd3) ? 3'd4 : (pass_size == 2'd2) ? 3'd2 : 3'd1;
    end
  end

  // Raw buffer
  always_ff @(posedge always_clk) begin
    if (rst) begin
      en_raw <= 1'b1;
      en_butterfly <= 1'b1;
    end else begin
      en_raw <= strip_soon | fetch_valid[2];
      en_butterfly <= butterfly_start | (butterfly_busy & (butterfly_cycle != butterfly_last));
    end
  end

  rqt_icg u_icg_raw (.clk(clk), .en(en_raw), .scan_en(scan_en), .gclk(raw_clk));
  rqt_icg u_icg_butterfly (.clk(clk), .en(en_butterfly), .scan_en(scan_en), .gclk(butterfly_clk));

  always_ff @(posedge raw_clk) begin
    if (strip_write)
      raw[{strip_row, strip_col}] <= rb_data;
    if (fetch_valid[3])
      raw[raw_index(fetch_slot_q[3], fetch_word_q[3], pass_size)] <= rb_data;
  end

  // Butterfly operands by size and cycle
  // Rows start on a word that is a multiple of four
  function automatic logic [12:0] sample(input logic [15:0][35:0] words, input logic [1:0] base, input int s);
    logic [35:0] word;
    logic [8:0] value;
    word = words[{base, 2'b00} + 4'(s / 4)];
    value = word[9 * (s % 4) +: 9];
    return 13'($signed(value));
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      operand_a[p] = '0;
      operand_b[p] = '0;
      case ({pass_size, butterfly_cycle})
        {2'd3, 3'd0}: begin
          operand_a[p] = sample(raw, butterfly_base, p);
          operand_b[p] = sample(raw, butterfly_base, 31 - p);
        end
        {2'd3, 3'd1}: begin
          operand_a[p] = sample(raw, butterfly_base, 8 + p);
          operand_b[p] = sample(raw, butterfly_base, 23 - p);
        end
        {2'd3, 3'd2}: begin
          operand_a[p] = 13'($signed(even1[p]));
          operand_b[p] = 13'($signed(even1[15 - p]));
        end
        {2'd3, 3'd3}: begin
          operand_a[p] = 13'($signed(even2[p % 4]));
          operand_b[p] = 13'($signed(even2[7 - p % 4]));
        end
        {2'd3, 3'd4}: begin
          operand_a[p] = 13'($signed(even3[p % 2]));
          operand_b[p] = 13'($signed(even3[3 - p % 2]));
        end
        {2'd2, 3'd0}: begin
          operand_a[p] = sample(raw, butterfly_base, p);
          operand_b[p] = sample(raw, butterfly_base, 15 - p);
        end
        {2'd2, 3'd1}: begin
          operand_a[p] = 13'($signed(even1[p % 4]));
          operand_b[p] = 13'($signed(even1[7 - p % 4]));
        end
        {2'd2, 3'd2}: begin
          operand_a[p] = 13'($signed(even2[p % 2]));
          operand_b[p] = 13'($signed(even2[3 - p % 2]));
        end
        {2'd1, 3'd0}: begin
          operand_a[p] = sample(raw, butterfly_base, p % 4);
          operand_b[p] = sample(raw, butterfly_base, 7 - p % 4);
        end
        default: begin
          operand_a[p] = 13'($signed(even1[p % 2]));
          operand_b[p] = 13'($signed(even1[3 - p % 2]));
        end
      endcase
      butterfly_sum[p] = operand_a[p] + operand_b[p];
      butterfly_difference[p] = operand_a[p] - operand_b[p];
    end
  end

  // Butterfly results into the temporaries
  always_ff @(posedge butterfly_clk) begin
    if (butterfly_busy) begin
      case ({pass_size, butterfly_cycle})
        {2'd3, 3'd0}, {2'd2, 3'd0}, {2'd1, 3'd0}:
          for (int p = 0; p < 8; p++)
            even1[p] <= 10'(butterfly_sum[p]);
        {2'd3, 3'd1}:
          for (int p = 0; p < 8; p++)
            even1[8 + p] <= 10'(butterfly_sum[p]);
        {2'd3, 3'd2}, {2'd2, 3'd1}:
          for (int p = 0; p < 8; p++)
            even2[p] <= 11'(butterfly_sum[p]);
        {2'd3, 3'd3}:
          for (int p = 0; p < 4; p++)
            even3[p] <= 12'(butterfly_sum[p]);
        default: ;
      endcase
    end
  end

  // Staging banks; unused lanes of the eight adders write don't-care entries
  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic [15:0][9:0] odd;
    logic [7:0][10:0] eo;
    logic [3:0][11:0] eeo;
    logic [3:0][12:0] core;
    logic [7:0]       tag;

    always_ff @(posedge butterfly_clk) begin
      if (butterfly_busy & (butterfly_bank == b[0])) begin
        case ({pass_size, butterfly_cycle})
          {2'd3, 3'd0}, {2'd2, 3'd0}, {2'd1, 3'd0}:
            for (int p = 0; p < 8; p++)
              odd[p] <= 10'(butterfly_difference[p]);
          {2'd3, 3'd1}:
            for (int p = 0; p < 8; p++)
              odd[8 + p] <= 10'(butterfly_difference[p]);
          {2'd3, 3'd2}, {2'd2, 3'd1}:
            for (int p = 0; p < 8; p++)
              eo[p] <= 11'(butterfly_difference[p]);
          {2'd3, 3'd3}:
            for (int p = 0; p < 4; p++)
              eeo[p] <= 12'(butterfly_difference[p]);
          default: begin
            core <= {butterfly_difference[1], butterfly_difference[0], butterfly_sum[1], butterfly_sum[0]};
            tag <= butterfly_tag;
          end
        endcase
      end
    end

    assign stage_odd[b] = odd;
    assign stage_eo[b] = eo;
    assign stage_eeo[b] = eeo;
    assign stage_core[b] = core;
    assign stage_tag[b] = tag;
  end

  // The last lane shares group C with the even rows of the 16 and 32-point columns.
  // It takes no 8-point rows, 16-point rows only after S4's last job on C and only
  // those it can finish before S2's first job on C, and 32-point rows only after
  // S2's last job on C. Groups B and C wait for S4's column jobs to end.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (pass_size)
        2'd2: eligible[l] = (slot_cycle_next >= 10'(JOB_START + 3))
                          & ((l != LAST_LANE) | (slot_cycle_next <= 10'(JOB_START + 502)));
        2'd1: eligible[l] = (l != LAST_LANE);
        default: eligible[l] = (l != LAST_LANE) | (slot_cycle_next >= 10'(JOB_START + 3));
      endcase
    end
  end

  always_comb begin
    logic found;
    grant_next = '0;
    found = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (~found & active & full[take_bank] & lane_free_next[l] & eligible[l]) begin
        grant_next[l] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign grant_sel = take_bank;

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

  // S1 words arrive on their own schedule, so the pass must be running and each row
  // must reach the butterfly before the next strip overwrites it
  always @(posedge clk)
    if (!rst && reset_seen)
      a_strip_pass: assert (!(strip_write & ~(active & (pass_size == 2'd2))));

  always @(posedge clk)
    if (!rst && reset_seen)
      a_strip_free: assert (!(strip_write & ready[strip_row]));

endmodule
