module rqt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // Set while the pin is low, no reset of their own
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
