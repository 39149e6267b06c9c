// Version bits of ID. Each bit has a tie-high and a tie-low cell side by side, and only the
// selected one is connected, so that a revision can be set by a change of metal alone.
module rqt_revision #(
  parameter logic [7:0] VERSION = 8'h01
) (
  output logic [7:0] version
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low));

    assign version[b] = VERSION[b] ? high : low;
  end

endmodule
