// Level stores, the copy of chosen levels and the level port. Once the 8x8
// and 16x16 decisions are known, every split 16x16 node is copied word for
// word into u_ls1 from u_ls2 or u_ls3. After the root decision the port reads
// u_ls0 or u_ls1 in address order, with reads running ahead of the port, and a
// word that finds the port stalled is dropped and read again.
module rqt_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        store_rst,
  input  logic        scan_en,

  input  logic        slot_go,
  input  logic [1:0]  slot_num,

  input  logic        lw_early,
  input  logic        lw_en,
  input  logic [1:0]  lw_size,
  input  logic [7:0]  lw_addr,
  input  logic [63:0] lw_data,

  input  logic        tree_valid,
  input  logic [3:0]  tree_split16,
  input  logic [15:0] tree_split8,
  input  logic        root_valid,
  input  logic        root_split,
  input  logic        dec_taken,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,
  output logic        lvl_last,

  output logic        out_busy_ls0,
  output logic        out_busy_ls1,
  output logic        lane_busy_out
);

  logic gclk_store;
  logic gclk_copy;
  logic gclk_port;
  logic store_en;
  logic copy_en;
  logic port_en;

  // Store ports, straight from flip-flops
  logic        ls0_ce;
  logic        ls0_we;
  logic [7:0]  ls0_addr;
  logic        ls1_ce;
  logic        ls1_we;
  logic [7:0]  ls1_addr;
  logic [63:0] ls1_wdata;
  logic        ls2_ce;
  logic        ls2_we;
  logic [7:0]  ls2_addr;
  logic        ls3_ce;
  logic        ls3_we;
  logic [7:0]  ls3_addr;
  logic [63:0] store_wdata;
  logic [63:0] ls0_rdata;
  logic [63:0] ls1_rdata;
  logic [63:0] ls2_rdata;
  logic [63:0] ls3_rdata;

  // Copy
  logic        copy_active;
  logic [1:0]  copy_node;
  logic [5:0]  copy_word;
  logic        copy_issue;
  logic        copy_from4;
  logic        copy_valid [3];
  logic        copy_src [3];
  logic [7:0]  copy_addr [3];
  logic        copy_busy;
  logic [63:0] copy8_q;
  logic [63:0] copy4_q;

  // Readout
  logic        read_active;
  logic [8:0]  beat;
  logic [8:0]  read_addr;
  logic        read_valid [3];
  logic [7:0]  read_tag [3];
  logic [63:0] port0_q;
  logic [63:0] port1_q;
  logic        read_issue;
  logic        port_free;
  logic        arrive;
  logic        accept;
  logic        rewind;
  logic        take_last;
  logic [8:0]  ahead;

  logic        write0;
  logic        write1;
  logic        write2;
  logic        write3;
  logic        dec_wait;
  logic        lvl_wait;
  logic        always_clk;

  // Clock gates
  rqt_icg u_icg_store (
    .clk     (clk),
    .en      (store_en),
    .scan_en (scan_en),
    .gclk    (gclk_store)
  );

  rqt_icg u_icg_copy (
    .clk     (clk),
    .en      (copy_en),
    .scan_en (scan_en),
    .gclk    (gclk_copy)
  );

  rqt_icg u_icg_port (
    .clk     (clk),
    .en      (port_en),
    .scan_en (scan_en),
    .gclk    (gclk_port)
  );

  rqt_icg u_icg_always (
    .clk     (clk),
    .en      (~scan_en),
    .scan_en (scan_en),
    .gclk    (always_clk)
  );

  always_ff @(posedge always_clk) begin
    if (rst) begin
      store_en <= 1'b1;
      copy_en <= 1'b1;
      port_en <= 1'b1;
    end else begin
      store_en <= lw_early | lw_en | tree_valid | copy_active | copy_valid[0] | copy_valid[1]
                | copy_valid[2] | ls0_ce | ls1_ce | ls2_ce | ls3_ce | root_valid | read_active;
      copy_en <= (ls2_ce & ~ls2_we) | (ls3_ce & ~ls3_we);
      port_en <= root_valid | read_active;
    end
  end

  // Level stores
  rqt_sram_256x64 u_ls0 (
    .clk     (clk),
    .rst     (store_rst),
    .scan_en (scan_en),
    .ce      (ls0_ce),
    .we      (ls0_we),
    .addr    (ls0_addr),
    .wdata   (store_wdata),
    .rdata   (ls0_rdata)
  );

  rqt_sram_256x64 u_ls1 (
    .clk     (clk),
    .rst     (store_rst),
    .scan_en (scan_en),
    .ce      (ls1_ce),
    .we      (ls1_we),
    .addr    (ls1_addr),
    .wdata   (ls1_wdata),
    .rdata   (ls1_rdata)
  );

  rqt_sram_256x64 u_ls2 (
    .clk     (clk),
    .rst     (store_rst),
    .scan_en (scan_en),
    .ce      (ls2_ce),
    .we      (ls2_we),
    .addr    (ls2_addr),
    .wdata   (store_wdata),
    .rdata   (ls2_rdata)
  );

  rqt_sram_256x64 u_ls3 (
    .clk     (clk),
    .rst     (store_rst),
    .scan_en (scan_en),
    .ce      (ls3_ce),
    .we      (ls3_we),
    .addr    (ls3_addr),
    .wdata   (store_wdata),
    .rdata   (ls3_rdata)
  );

  assign write0 = lw_en & (lw_size == 2'd3);
  assign write1 = lw_en & (lw_size == 2'd2);
  assign write2 = lw_en & (lw_size == 2'd1);
  assign write3 = lw_en & (lw_size == 2'd0);

  // Copy walk over the split 16x16 nodes, one word a cycle
  assign copy_issue = copy_active & tree_split16[copy_node];
  assign copy_from4 = tree_split8[{copy_node, copy_word[5:4]}];

  always_ff @(posedge always_clk) begin
    if (rst) begin
      copy_active <= 1'b0;
    end else if (tree_valid) begin
      copy_active <= 1'b1;
    end else if (copy_active & (copy_node == 2'd3) & (~copy_issue | (copy_word == 6'd63))) begin
      copy_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk_store) begin
    if (rst) begin
      copy_node <= 2'd0;
      copy_word <= 6'd0;
    end else if (copy_active) begin
      if (copy_issue) begin
        copy_word <= copy_word + 6'd1;
      end
      if (~copy_issue | (copy_word == 6'd63)) begin
        copy_node <= copy_node + 2'd1;
      end
    end
  end

  // Copy tags, stage 0 beside the macro inputs and stage 2 beside the read registers
  always_ff @(posedge gclk_store) begin
    if (rst) begin
      copy_valid[0] <= 1'b0;
      copy_valid[1] <= 1'b0;
      copy_valid[2] <= 1'b0;
    end else begin
      copy_valid[0] <= copy_issue;
      copy_valid[1] <= copy_valid[0];
      copy_valid[2] <= copy_valid[1];
    end
  end

  always_ff @(posedge gclk_store) begin
    copy_src[0] <= copy_from4;
    copy_addr[0] <= {copy_node, copy_word};
    copy_src[1] <= copy_src[0];
    copy_addr[1] <= copy_addr[0];
    copy_src[2] <= copy_src[1];
    copy_addr[2] <= copy_addr[1];
  end

  always_ff @(posedge gclk_copy) begin
    copy8_q <= ls2_rdata;
    copy4_q <= ls3_rdata;
  end

  assign copy_busy = copy_active | copy_valid[0] | copy_valid[1] | copy_valid[2] | (ls1_ce & ls1_we);

  // Store ports: quantizer writes, copy, readout
  always_ff @(posedge gclk_store) begin
    if (rst) begin
      ls0_ce <= 1'b1;
      ls0_we <= 1'b0;
      ls1_ce <= 1'b1;
      ls1_we <= 1'b0;
      ls2_ce <= 1'b1;
      ls2_we <= 1'b0;
      ls3_ce <= 1'b1;
      ls3_we <= 1'b0;
    end else begin
      ls0_ce <= write0 | (read_issue & ~out_busy_ls1);
      ls0_we <= write0;
      ls1_ce <= write1 | copy_valid[2] | (read_issue & out_busy_ls1);
      ls1_we <= write1 | copy_valid[2];
      ls2_ce <= write2 | (copy_issue & ~copy_from4);
      ls2_we <= write2;
      ls3_ce <= write3 | (copy_issue & copy_from4);
      ls3_we <= write3;
    end
  end

  always_ff @(posedge gclk_store) begin
    if (lw_en) begin
      store_wdata <= lw_data;
    end

    if (write0) begin
      ls0_addr <= lw_addr;
    end else if (read_issue & ~out_busy_ls1) begin
      ls0_addr <= read_addr[7:0];
    end

    if (write1) begin
      ls1_addr <= lw_addr;
      ls1_wdata <= lw_data;
    end else if (copy_valid[2]) begin
      ls1_addr <= copy_addr[2];
      ls1_wdata <= copy_src[2] ? copy4_q : copy8_q;
    end else if (read_issue & out_busy_ls1) begin
      ls1_addr <= read_addr[7:0];
    end

    if (write2) begin
      ls2_addr <= lw_addr;
    end else if (copy_issue & ~copy_from4) begin
      ls2_addr <= {copy_node, copy_word};
    end

    if (write3) begin
      ls3_addr <= lw_addr;
    end else if (copy_issue & copy_from4) begin
      ls3_addr <= {copy_node, copy_word};
    end
  end

  // Readout of the chosen store
  assign read_active = out_busy_ls0 | out_busy_ls1;
  assign port_free = ~lvl_valid | lvl_ready;
  assign arrive = read_valid[2] & (read_tag[2] == beat[7:0]) & ~beat[8];
  assign accept = arrive & port_free;
  assign rewind = arrive & ~port_free;
  assign take_last = lvl_valid & lvl_ready & lvl_last;
  assign ahead = read_addr - beat;

  // At most four reads ahead of the port, and none while it stalls
  assign read_issue = read_active & ~copy_busy & ~read_addr[8] & (ahead < 9'd4) & port_free;

  always_ff @(posedge always_clk) begin
    if (rst) begin
      out_busy_ls0 <= 1'b0;
      out_busy_ls1 <= 1'b0;
      lvl_valid <= 1'b0;
    end else begin
      if (root_valid & ~root_split) begin
        out_busy_ls0 <= 1'b1;
      end else if (take_last) begin
        out_busy_ls0 <= 1'b0;
      end
      if (root_valid & root_split) begin
        out_busy_ls1 <= 1'b1;
      end else if (take_last) begin
        out_busy_ls1 <= 1'b0;
      end
      lvl_valid <= accept | (lvl_valid & ~lvl_ready);
    end
  end

  always_ff @(posedge gclk_port) begin
    if (rst) begin
      beat <= 9'd0;
      read_addr <= 9'd0;
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[0] <= read_issue;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
      if (take_last) begin
        beat <= 9'd0;
        read_addr <= 9'd0;
      end else begin
        if (accept) begin
          beat <= beat + 9'd1;
        end
        if (rewind) begin
          read_addr <= beat;
        end else if (read_issue) begin
          read_addr <= read_addr + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk_port) begin
    read_tag[0] <= read_addr[7:0];
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
    port0_q <= ls0_rdata;
    port1_q <= ls1_rdata;
    if (accept) begin
      lvl_data <= out_busy_ls1 ? port1_q : port0_q;
    end
  end

  always_ff @(posedge gclk_port) begin
    if (rst) begin
      lvl_last <= 1'b0;
    end else if (accept) begin
      lvl_last <= (beat == 9'd255);
    end
  end

  // Lane busy from the S4 start until the decision and the last beat are taken
  always_ff @(posedge always_clk) begin
    if (rst) begin
      dec_wait <= 1'b0;
      lvl_wait <= 1'b0;
    end else begin
      if (slot_go & (slot_num == 2'd3)) begin
        dec_wait <= 1'b1;
        lvl_wait <= 1'b1;
      end else begin
        if (dec_taken) begin
          dec_wait <= 1'b0;
        end
        if (take_last) begin
          lvl_wait <= 1'b0;
        end
      end
    end
  end

  assign lane_busy_out = dec_wait | lvl_wait;

endmodule
