// Core side of the register port and the register file. An access is performed
// at the first edge that sees the synchronized request, where the read data is
// registered and then held with the acknowledge. A write that is taken opens the
// file's clock gate for the following edge. ROUND and the rate tables take a
// write only while HOLD and IDLE are both set, and any other write to them is
// dropped and sets DROPPED.
module rqt_seq_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_req,
  input  logic         port_we,
  input  logic [7:0]   port_addr,
  input  logic [11:0]  port_wdata,
  output logic         port_ack,
  output logic [31:0]  port_rdata,
  input  logic         lane_idle,
  input  logic         dec_full,
  input  logic         dec_taken,
  output logic         ctrl_hold,
  output logic [8:0]   tbl_round,
  output logic [191:0] tbl_level_rate,
  output logic [47:0]  tbl_cbf_cost,
  output logic [479:0] tbl_last_cost
);

  localparam logic [31:0] BLOCK_ID = 32'h5251_5402;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ROUND = 8'h03;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LEVEL_RATE = 8'h10;
  localparam logic [7:0] ADDR_CBF_COST = 8'h20;
  localparam logic [7:0] ADDR_LAST_COST = 8'h30;
  localparam logic [191:0] LEVEL_RATE_DEFAULT = {
    12'd544, 12'd496, 12'd472, 12'd448, 12'd424, 12'd400, 12'd376, 12'd352,
    12'd328, 12'd296, 12'd264, 12'd232, 12'd192, 12'd144, 12'd80, 12'd24
  };

  // LAST_COST keeps only the groups that a size has (4, 6, 8 and 10), packed
  // by size, so size s starts at entry s*s + 3*s.
  logic [335:0] last_cost;
  logic         dropped;
  logic [31:0]  cu_count;
  logic         req_seen;
  logic         perform;
  logic         table_addr;
  logic         tables_open;
  logic         write_take;
  logic         write_strobe;
  logic         file_gate_en;
  logic         file_clk;
  logic         en_count;
  logic         read_clk;
  logic         count_clk;
  logic         always_clk;
  logic [31:0]  read_value;
  logic [7:0]   version;

  rqt_revision #(.VERSION(BLOCK_ID[7:0])) u_revision (
    .version (version)
  );

  rqt_icg u_icg_always (
    .clk     (clk),
    .en      (~scan_en),
    .scan_en (scan_en),
    .gclk    (always_clk)
  );

  rqt_sync u_req_sync (
    .clk (always_clk),
    .rst (rst),
    .d   (port_req),
    .q   (req_seen)
  );

  assign perform = req_seen & ~port_ack;

  // Address decode
  always_comb begin
    table_addr = (port_addr == ADDR_ROUND);
    for (int m = 0; m < 16; m++)
      table_addr = table_addr | (port_addr == ADDR_LEVEL_RATE + 8'(m));
    for (int s = 0; s < 4; s++)
      table_addr = table_addr | (port_addr == ADDR_CBF_COST + 8'(s));
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 10; g++)
        if (g < 4 + 2 * s)
          table_addr = table_addr | (port_addr == ADDR_LAST_COST + 8'(16 * s + g));
  end

  // Write and drop rule
  assign tables_open = ctrl_hold & lane_idle;
  assign write_take = perform & port_we & ((port_addr == ADDR_CTRL) | (table_addr & tables_open));

  // Handshake and status
  always_ff @(posedge always_clk) begin
    if (rst) begin
      port_ack <= 1'b0;
      write_strobe <= 1'b0;
      file_gate_en <= 1'b1;
      dropped <= 1'b0;
    end else begin
      port_ack <= req_seen;
      write_strobe <= write_take;
      file_gate_en <= write_take;

      if (perform & port_we & table_addr & ~tables_open)
        dropped <= 1'b1;
      else if (perform & port_we & (port_addr == ADDR_STATUS) & port_wdata[1])
        dropped <= 1'b0;
    end
  end

  // Read data and count gates. The read data is loaded in the cycle after the
  // synchronized request rises, so the request flip-flop itself opens its gate.
  // A decision is taken in the cycle after it is offered.
  always_ff @(posedge always_clk) begin
    if (rst)
      en_count <= 1'b1;
    else
      en_count <= dec_full;
  end

  rqt_icg u_icg_read (.clk(clk), .en(req_seen), .scan_en(scan_en), .gclk(read_clk));
  rqt_icg u_icg_count (.clk(clk), .en(en_count), .scan_en(scan_en), .gclk(count_clk));

  always_ff @(posedge count_clk) begin
    if (rst)
      cu_count <= '0;
    else if (dec_taken)
      cu_count <= cu_count + 32'd1;
  end

  // Read data
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{port_addr == ADDR_ID}} & {BLOCK_ID[31:8], version});
    read_value = read_value | ({32{port_addr == ADDR_CTRL}} & {31'd0, ctrl_hold});
    read_value = read_value | ({32{port_addr == ADDR_STATUS}} & {30'd0, dropped, lane_idle});
    read_value = read_value | ({32{port_addr == ADDR_ROUND}} & {23'd0, tbl_round});
    read_value = read_value | ({32{port_addr == ADDR_CU_COUNT}} & cu_count);
    for (int m = 0; m < 16; m++)
      read_value = read_value | ({32{port_addr == ADDR_LEVEL_RATE + 8'(m)}} & {20'd0, tbl_level_rate[12 * m +: 12]});
    for (int s = 0; s < 4; s++)
      read_value = read_value | ({32{port_addr == ADDR_CBF_COST + 8'(s)}} & {20'd0, tbl_cbf_cost[12 * s +: 12]});
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 10; g++)
        if (g < 4 + 2 * s)
          read_value = read_value | ({32{port_addr == ADDR_LAST_COST + 8'(16 * s + g)}} & {20'd0, last_cost[12 * (s * s + 3 * s + g) +: 12]});
  end

  // No reset: the value is only looked at while the acknowledge is high
  always_ff @(posedge read_clk) begin
    if (perform)
      port_rdata <= read_value;
  end

  // Register file
  rqt_icg u_file_gate (
    .clk     (clk),
    .en      (file_gate_en),
    .scan_en (scan_en),
    .gclk    (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst) begin
      ctrl_hold <= 1'b0;
      tbl_round <= 9'd171;
      tbl_level_rate <= LEVEL_RATE_DEFAULT;
      tbl_cbf_cost <= {4{12'd32}};
      for (int s = 0; s < 4; s++)
        for (int g = 0; g < 10; g++)
          if (g < 4 + 2 * s)
            last_cost[12 * (s * s + 3 * s + g) +: 12] <= 12'(48 + 32 * g);
    end else if (write_strobe) begin
      if (port_addr == ADDR_CTRL)
        ctrl_hold <= port_wdata[0];
      if (port_addr == ADDR_ROUND)
        tbl_round <= port_wdata[8:0];
      for (int m = 0; m < 16; m++)
        if (port_addr == ADDR_LEVEL_RATE + 8'(m))
          tbl_level_rate[12 * m +: 12] <= port_wdata[11:0];
      for (int s = 0; s < 4; s++)
        if (port_addr == ADDR_CBF_COST + 8'(s))
          tbl_cbf_cost[12 * s +: 12] <= port_wdata[11:0];
      for (int s = 0; s < 4; s++)
        for (int g = 0; g < 10; g++)
          if (g < 4 + 2 * s)
            if (port_addr == ADDR_LAST_COST + 8'(16 * s + g))
              last_cost[12 * (s * s + 3 * s + g) +: 12] <= port_wdata[11:0];
    end
  end

  // Last-position costs by size and group, unused groups 0
  for (genvar s = 0; s < 4; s++) begin : g_size
    for (genvar g = 0; g < 10; g++) begin : g_group
      if (g < 4 + 2 * s) begin : g_used
        assign tbl_last_cost[12 * (10 * s + g) +: 12] = last_cost[12 * (s * s + 3 * s + g) +: 12];
      end else begin : g_unused
        assign tbl_last_cost[12 * (10 * s + g) +: 12] = 12'd0;
      end
    end
  end

endmodule
