// Residual port and the two residual buffers. A first beat opens a CU in the buffer
// after the last one written, with its header; the 255 beats after it fill the
// buffer in raster order. The transform reads either buffer with three cycles of
// latency.
module rqt_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [35:0] res_data,
  input  logic        res_first,
  input  logic [5:0]  res_qp,
  input  logic [23:0] res_lambda,
  input  logic        admit,
  output logic        in_cu_done,
  output logic        in_cu_buf,
  output logic        in_cu_open,
  output logic [5:0]  hdr_qp_0,
  output logic [5:0]  hdr_qp_1,
  output logic [23:0] hdr_lambda_0,
  output logic [23:0] hdr_lambda_1,
  input  logic        rb_rd_next,
  input  logic        rb_rd_en,
  input  logic        rb_rd_buf,
  input  logic [7:0]  rb_rd_addr,
  output logic [35:0] rb_rd_data
);

  logic        port_clk;
  logic        take;
  logic        open;
  logic        last_beat;
  logic        write_buf;
  logic [7:0]  beat;
  logic [35:0] wdata;
  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr [2];
  logic [1:0][63:0] rdata;
  logic [1:0]  read_q;
  logic [1:0]  en_read;
  logic [1:0]  read_clk;
  logic [1:0][35:0] read_data;
  logic [1:0]  read_buf;
  logic        read_sel;
  logic        ready_next;
  logic        en_address;
  logic        address_clk;
  logic        always_clk;

  // Beats
  assign take = res_valid & res_ready;
  assign last_beat = take & open & (beat == 8'd255);
  assign ready_next = (open & ~last_beat) | (take & ~open & res_first) | admit;

  rqt_icg u_icg_always (.clk(clk), .en(~scan_en), .scan_en(scan_en), .gclk(always_clk));

  always_ff @(posedge always_clk) begin
    if (rst) begin
      res_ready <= 1'b0;
      open <= 1'b0;
      write_buf <= 1'b0;
      in_cu_done <= 1'b0;
      in_cu_buf <= 1'b0;
    end else begin
      in_cu_done <= last_beat;
      if (last_beat) begin
        in_cu_buf <= write_buf;
        write_buf <= ~write_buf;
        open <= 1'b0;
      end else if (take & ~open & res_first) begin
        open <= 1'b1;
      end
      res_ready <= ready_next;
    end
  end

  assign in_cu_open = open;

  // Header, beat and write data, clocked whenever the port is ready
  rqt_icg u_icg_port (.clk(clk), .en(res_ready), .scan_en(scan_en), .gclk(port_clk));

  always_ff @(posedge port_clk) begin
    if (take & (open | res_first)) begin
      beat <= open ? beat + 8'd1 : 8'd1;
      wdata <= res_data;
    end
    if (take & ~open & res_first) begin
      if (write_buf) begin
        hdr_qp_1 <= (res_qp > 6'd51) ? 6'd51 : res_qp;
        hdr_lambda_1 <= res_lambda;
      end else begin
        hdr_qp_0 <= (res_qp > 6'd51) ? 6'd51 : res_qp;
        hdr_lambda_0 <= res_lambda;
      end
    end
  end

  // Buffer ports: a write in the cycle after its beat, or a transform read
  always_ff @(posedge always_clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        we[b] <= take & (open | res_first) & (write_buf == b[0]);
        ce[b] <= (take & (open | res_first) & (write_buf == b[0])) | (rb_rd_en & (rb_rd_buf == b[0]));
      end
    end
  end

  always_ff @(posedge always_clk) begin
    if (rst)
      en_address <= 1'b1;
    else
      en_address <= ready_next | rb_rd_next;
  end

  rqt_icg u_icg_address (.clk(clk), .en(en_address), .scan_en(scan_en), .gclk(address_clk));

  always_ff @(posedge address_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take & (open | res_first) & (write_buf == b[0]))
        addr[b] <= open ? beat : 8'd0;
      else if (rb_rd_en & (rb_rd_buf == b[0]))
        addr[b] <= rb_rd_addr;
    end
  end

  // A buffer is never written and read in one cycle
  always @(posedge clk)
    if (!rst)
      a_port: assert (!(take & (open | res_first) & rb_rd_en & (rb_rd_buf == write_buf)));

  rqt_sram_256x64 u_rb0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   ({28'd0, wdata}),
    .rdata   (rdata[0])
  );

  rqt_sram_256x64 u_rb1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   ({28'd0, wdata}),
    .rdata   (rdata[1])
  );

  // Read registers, one per buffer, each right behind its macro
  always_ff @(posedge always_clk) begin
    if (rst) begin
      read_q <= '0;
      en_read <= '1;
    end else begin
      read_q <= {rb_rd_en & rb_rd_buf, rb_rd_en & ~rb_rd_buf};
      en_read <= read_q;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read
    rqt_icg u_icg_read (.clk(clk), .en(en_read[b]), .scan_en(scan_en), .gclk(read_clk[b]));

    always_ff @(posedge read_clk[b])
      read_data[b] <= rdata[b][35:0];
  end

  // Buffer of each read, kept with its data
  always_ff @(posedge always_clk) begin
    read_buf <= {read_buf[0], rb_rd_buf};
    if (en_read != 2'b00)
      read_sel <= read_buf[1];
  end

  assign rb_rd_data = read_data[read_sel];

endmodule
