// Cost merge and split decision. Every TU's distortion and rate is written to
// u_drs as the TU closes. Once the sixteenth 8x8 TU is in, a read engine
// walks the 4x4, 8x8 and 16x16 entries in z-order through the cost pipeline,
// which decides the 8x8 and 16x16 nodes and keeps the sum of the 16x16 best
// costs. The 32x32 entry is read back as soon as it is written, and its cost
// against that sum gives the root decision and the decision word.
module rqt_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        store_rst,
  input  logic        scan_en,

  input  logic        slot_go,
  input  logic [1:0]  slot_num,
  input  logic        slot_buf,
  input  logic [23:0] hdr_lambda_0,
  input  logic [23:0] hdr_lambda_1,

  input  logic [39:0] dist_value,
  input  logic        rate_early,
  input  logic        rate_valid,
  input  logic [1:0]  rate_size,
  input  logic [5:0]  rate_tu,
  input  logic [23:0] rate_value,

  output logic        tree_valid,
  output logic [3:0]  tree_split16,
  output logic [15:0] tree_split8,
  output logic        root_valid,
  output logic        root_split,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [20:0] dec_split,
  output logic [47:0] dec_cost,
  output logic        dec_full,
  output logic        dec_taken
);

  localparam logic [1:0] KIND_4 = 2'd0;
  localparam logic [1:0] KIND_8 = 2'd1;
  localparam logic [1:0] KIND_16 = 2'd2;
  localparam logic [1:0] KIND_32 = 2'd3;

  logic gclk;
  logic merge_en;
  logic lambda_buf;

  // u_drs port, straight from flip-flops
  logic        drs_ce;
  logic        drs_we;
  logic [6:0]  drs_addr;
  logic [63:0] drs_wdata;
  logic [63:0] drs_rdata;
  logic [63:0] drs_entry;

  // Read engine
  logic        engine_active;
  logic [1:0]  engine_node16;
  logic [1:0]  engine_node8;
  logic [2:0]  engine_leaf;
  logic [1:0]  engine_tail;
  logic [3:0]  count8;
  logic        root_pending;
  logic [23:0] lambda;

  logic        issue;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_index;
  logic [6:0]  issue_addr;
  logic [6:0]  write_addr;
  logic        last8;

  // Read tags, one stage per cycle from issue to cost
  logic        tag_valid [6];
  logic [1:0]  tag_kind [6];
  logic [3:0]  tag_index [6];

  logic [47:0] cost;
  logic        cost_valid;
  logic [1:0]  cost_kind;
  logic [3:0]  cost_index;
  logic        cost_first;

  // Merge state
  logic [47:0] sum4;
  logic [47:0] sum8;
  logic [47:0] sum16;
  logic [47:0] best8;
  logic        best8_valid;
  logic        best8_first;
  logic [47:0] best16;
  logic        best16_valid;
  logic        best16_first;
  logic [48:0] sum4_next;
  logic [48:0] sum8_next;
  logic [48:0] sum16_next;
  logic        split_here;
  logic [47:0] best_here;
  logic [15:0] keep8;
  logic        root_now;
  logic        engine_busy;
  logic        always_clk;

  rqt_icg u_icg (
    .clk     (clk),
    .en      (merge_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  rqt_sram_128x64 u_drs (
    .clk     (clk),
    .rst     (store_rst),
    .scan_en (scan_en),
    .ce      (drs_ce),
    .we      (drs_we),
    .addr    (drs_addr),
    .wdata   (drs_wdata),
    .rdata   (drs_rdata)
  );

  rqt_merge_cost u_cost (
    .clk    (gclk),
    .entry  (drs_entry),
    .size   (tag_kind[2]),
    .lambda (lambda),
    .cost   (cost)
  );

  // Gate enable and CU buffer
  assign engine_busy = engine_active | root_pending | tag_valid[0] | tag_valid[1] | tag_valid[2]
                     | tag_valid[3] | tag_valid[4] | tag_valid[5] | best8_valid | best16_valid;

  rqt_icg u_icg_always (
    .clk     (clk),
    .en      (~scan_en),
    .scan_en (scan_en),
    .gclk    (always_clk)
  );

  always_ff @(posedge always_clk) begin
    if (rst) begin
      merge_en <= 1'b1;
      lambda_buf <= 1'b0;
    end else begin
      merge_en <= rate_early | rate_valid | drs_ce | engine_busy | tree_valid | root_valid;
      if (slot_go & (slot_num == 2'd2)) begin
        lambda_buf <= slot_buf;
      end
    end
  end

  // Entry address: 4x4 at 0, 8x8 at 64, 16x16 at 80, 32x32 at 84
  always_comb begin
    case (rate_size)
      2'd0: write_addr = {1'b0, rate_tu};
      2'd1: write_addr = {3'b100, rate_tu[3:0]};
      2'd2: write_addr = {5'b10100, rate_tu[1:0]};
      default: write_addr = 7'd84;
    endcase
  end

  // Engine order per 16x16 node: four 4x4 and the 8x8 for each 8x8 node,
  // a spare cycle so that the last 8x8 best cost is summed, then the 16x16.
  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_4;
    issue_index = 4'd0;
    issue_addr = 7'd84;
    if (root_pending) begin
      issue = 1'b1;
      issue_kind = KIND_32;
    end else if (engine_active & (engine_tail == 2'd2)) begin
      issue = 1'b1;
      issue_kind = KIND_16;
      issue_index = {2'b00, engine_node16};
      issue_addr = {5'b10100, engine_node16};
    end else if (engine_active & (engine_tail == 2'd0) & engine_leaf[2]) begin
      issue = 1'b1;
      issue_kind = KIND_8;
      issue_index = {engine_node16, engine_node8};
      issue_addr = {3'b100, engine_node16, engine_node8};
    end else if (engine_active & (engine_tail == 2'd0)) begin
      issue = 1'b1;
      issue_kind = KIND_4;
      issue_index = {2'b00, engine_leaf[1:0]};
      issue_addr = {1'b0, engine_node16, engine_node8, engine_leaf[1:0]};
    end
  end

  assign last8 = rate_valid & (rate_size == 2'd1) & (count8 == 4'd15);

  always_ff @(posedge gclk) begin
    if (rst) begin
      engine_active <= 1'b0;
      engine_node16 <= 2'd0;
      engine_node8 <= 2'd0;
      engine_leaf <= 3'd0;
      engine_tail <= 2'd0;
      count8 <= 4'd0;
      root_pending <= 1'b0;
    end else begin
      if (rate_valid & (rate_size == 2'd1)) begin
        count8 <= count8 + 4'd1;
      end
      root_pending <= rate_valid & (rate_size == 2'd3);

      if (last8) begin
        engine_active <= 1'b1;
      end else if (engine_active) begin
        case (engine_tail)
          2'd0: begin
            if (engine_leaf[2]) begin
              engine_leaf <= 3'd0;
              engine_node8 <= engine_node8 + 2'd1;
              if (engine_node8 == 2'd3) begin
                engine_tail <= 2'd1;
              end
            end else begin
              engine_leaf <= engine_leaf + 3'd1;
            end
          end
          2'd1: begin
            engine_tail <= 2'd2;
          end
          default: begin
            engine_tail <= 2'd0;
            engine_node16 <= engine_node16 + 2'd1;
            if (engine_node16 == 2'd3) begin
              engine_active <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (last8) begin
      lambda <= lambda_buf ? hdr_lambda_1 : hdr_lambda_0;
    end
  end

  // u_drs access, a TU entry write ahead of an engine read
  always_ff @(posedge gclk) begin
    if (rst) begin
      drs_ce <= 1'b1;
      drs_we <= 1'b0;
    end else begin
      drs_ce <= rate_valid | issue;
      drs_we <= rate_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rate_valid) begin
      drs_addr <= write_addr;
      drs_wdata <= {rate_value, dist_value};
    end else if (issue) begin
      drs_addr <= issue_addr;
    end
  end

  always_ff @(posedge gclk) begin
    drs_entry <= drs_rdata;
  end

  // Tags, stage 0 beside the macro inputs, 2 beside the read register and 5 beside the cost
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int i = 0; i < 6; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue & ~rate_valid;
      for (int i = 1; i < 6; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    tag_kind[0] <= issue_kind;
    tag_index[0] <= issue_index;
    for (int i = 1; i < 6; i++) begin
      tag_kind[i] <= tag_kind[i - 1];
      tag_index[i] <= tag_index[i - 1];
    end
  end

  assign cost_valid = tag_valid[5];
  assign cost_kind = tag_kind[5];
  assign cost_index = tag_index[5];
  assign cost_first = (cost_index[1:0] == 2'd0);

  // Node decision: children win only when strictly lower
  assign sum4_next = 49'(sum4) + 49'(cost);
  assign sum8_next = 49'(sum8) + 49'(best8);
  assign sum16_next = 49'(sum16) + 49'(best16);

  always_comb begin
    case (cost_kind)
      KIND_8: split_here = sum4 < cost;
      KIND_16: split_here = sum8 < cost;
      default: split_here = sum16 < cost;
    endcase
  end

  always_comb begin
    case (cost_kind)
      KIND_8: best_here = split_here ? sum4 : cost;
      KIND_16: best_here = split_here ? sum8 : cost;
      default: best_here = split_here ? sum16 : cost;
    endcase
  end

  assign root_now = cost_valid & (cost_kind == KIND_32);

  always_ff @(posedge gclk) begin
    if (rst) begin
      best8_valid <= 1'b0;
      best16_valid <= 1'b0;
      tree_valid <= 1'b0;
      root_valid <= 1'b0;
    end else begin
      best8_valid <= cost_valid & (cost_kind == KIND_8);
      best16_valid <= cost_valid & (cost_kind == KIND_16);
      tree_valid <= cost_valid & (cost_kind == KIND_16) & (cost_index[1:0] == 2'd3);
      root_valid <= root_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (cost_valid & (cost_kind == KIND_4)) begin
      if (cost_first) begin
        sum4 <= cost;
      end else begin
        sum4 <= sum4_next[48] ? {48{1'b1}} : sum4_next[47:0];
      end
    end
    if (cost_valid & (cost_kind == KIND_8)) begin
      best8 <= best_here;
      best8_first <= cost_first;
      tree_split8[cost_index] <= split_here;
    end
    if (best8_valid) begin
      if (best8_first) begin
        sum8 <= best8;
      end else begin
        sum8 <= sum8_next[48] ? {48{1'b1}} : sum8_next[47:0];
      end
    end
    if (cost_valid & (cost_kind == KIND_16)) begin
      best16 <= best_here;
      best16_first <= cost_first;
      tree_split16[cost_index[1:0]] <= split_here;
    end
    if (best16_valid) begin
      if (best16_first) begin
        sum16 <= best16;
      end else begin
        sum16 <= sum16_next[48] ? {48{1'b1}} : sum16_next[47:0];
      end
    end
  end

  // Decision word, with the flags under an unsplit node cleared
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      keep8[m] = split_here & tree_split16[m / 4];
    end
  end

  always_ff @(posedge gclk) begin
    if (root_now) begin
      root_split <= split_here;
      dec_split <= {tree_split8 & keep8, tree_split16 & {4{split_here}}, split_here};
      dec_cost <= best_here;
    end
  end

  // Port handshake, clocked always
  always_ff @(posedge always_clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_taken <= 1'b0;
    end else begin
      dec_valid <= root_now | (dec_valid & ~dec_ready);
      dec_taken <= dec_valid & dec_ready;
    end
  end

  assign dec_full = dec_valid;

endmodule
