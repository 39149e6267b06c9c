// Configuration side of the register port, on cfg_clk
module rqt_seq_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        port_req,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [11:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  logic ack_seen;
  logic start;
  logic finish;

  rqt_sync u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (port_ack),
    .q   (ack_seen)
  );

  // A new access waits until the core has dropped the acknowledge of the last
  // one, so a late acknowledge can never complete it.
  assign start = cfg_req & ~cfg_ack & ~port_req & ~ack_seen;
  assign finish = port_req & ack_seen;

  // Handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (start)
        port_req <= 1'b1;
      else if (finish)
        port_req <= 1'b0;

      if (finish)
        cfg_ack <= 1'b1;
      else if (!cfg_req)
        cfg_ack <= 1'b0;

      if (finish)
        cfg_rdata <= port_rdata;
    end
  end

  // Access held for the core. No register defines a data bit above 11.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      port_we <= cfg_we;
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata[11:0];
    end
  end

endmodule
