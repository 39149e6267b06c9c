diff --git a/design.json b/design.json
index 63f1cdb..b47a3ff 100644
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/rqt_reset_sync.sv",
     "rtl/rqt_seq.sv",
     "rtl/rqt_seq_cfg.sv",
+    "rtl/rqt_revision.sv",
     "rtl/rqt_seq_regs.sv",
     "rtl/rqt_sram_128x64.sv",
     "rtl/rqt_sram_256x64.sv",
diff --git a/design_1143.json b/design_1143.json
index 5f87b45..8d4bd83 100644
--- a/design_1143.json
+++ b/design_1143.json
@@ -13,6 +13,7 @@
     "rtl/rqt_reset_sync.sv",
     "rtl/rqt_seq.sv",
     "rtl/rqt_seq_cfg.sv",
+    "rtl/rqt_revision.sv",
     "rtl/rqt_seq_regs.sv",
     "rtl/rqt_sram_128x64.sv",
     "rtl/rqt_sram_256x64.sv",
diff --git a/doc/interface.rst b/doc/interface.rst
index 342c0e0..afe3e1c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -105,25 +105,28 @@ Registers
 Addresses are word addresses. Bits that a register does not define read 0 and
 ignore writes, and so do addresses that the table does not list.
 
-=========  ==============  ======  =============  =========================================================
-Address    Name            Access  Reset          Contents
-=========  ==============  ======  =============  =========================================================
-0x00       ID              RO      0x52515401     block identifier and version
-0x01       CTRL            RW      0x0            bit 0 HOLD: take no new CU
-0x02       STATUS          RO/W1C  0x1            bit 0 IDLE (RO), bit 1 DROPPED (W1C)
-0x03       ROUND           RW      171            bits 8:0, quantizer rounding offset in 1/512
-0x04       CU_COUNT        RO      0              decision words taken since reset, modulo 2^32
-0x10-0x1F  LEVEL_RATE[m]   RW      see below      bits 11:0, rate of level magnitude m (m = 15 for 15 and above)
-0x20-0x23  CBF_COST[s]     RW      32             bits 11:0, coded-block-flag cost for 4, 8, 16, 32 points
-0x30-0x33  LAST_COST[0][g] RW      48 + 32g       bits 11:0, last-position cost, 4 points, groups 0 to 3
-0x40-0x45  LAST_COST[1][g] RW      48 + 32g       8 points, groups 0 to 5
-0x50-0x57  LAST_COST[2][g] RW      48 + 32g       16 points, groups 0 to 7
-0x60-0x69  LAST_COST[3][g] RW      48 + 32g       32 points, groups 0 to 9
-=========  ==============  ======  =============  =========================================================
+=========  ================  ======  =============  =========================================================
+Address    Name              Access  Reset          Contents
+=========  ================  ======  =============  =========================================================
+0x00       ID                RO      0x52515401     block identifier (bits 31:8) and revision (bits 7:0)
+0x01       CTRL              RW      0x0            bit 0 HOLD: take no new CU
+0x02       STATUS            RO/W1C  0x1            bit 0 IDLE (RO), bit 1 DROPPED (W1C)
+0x03       ROUND             RW      171            bits 8:0, quantizer rounding offset in 1/512
+0x04       CU_COUNT          RO      0              decision words taken since reset, modulo 2^32
+0x10-0x1F  LEVEL_RATE[m]     RW      see below      bits 11:0, rate of level magnitude m (m = 15 for 15 and above)
+0x20-0x23  CBF_COST[s]       RW      32             bits 11:0, coded-block-flag cost for 4, 8, 16, 32 points
+0x30-0x33  LAST_COST[0][g]   RW      48 + 32g       bits 11:0, last-position cost, 4 points, groups 0 to 3
+0x40-0x45  LAST_COST[1][g]   RW      48 + 32g       8 points, groups 0 to 5
+0x50-0x57  LAST_COST[2][g]   RW      48 + 32g       16 points, groups 0 to 7
+0x60-0x69  LAST_COST[3][g]   RW      48 + 32g       32 points, groups 0 to 9
+=========  ================  ======  =============  =========================================================
 
 The reset values of ``LEVEL_RATE[0..15]`` are 24, 80, 144, 192, 232, 264, 296,
 328, 352, 376, 400, 424, 448, 472, 496 and 544. Rate is in 1/32 bit.
 
+ID's revision is set in metal, so it tells apart blocks that differ only in
+their metal layers. It is 0x01 in releases 1.4.1 and earlier.
+
 ``STATUS.IDLE`` is 1 when the lane holds no CU: none is partly received,
 being processed, or waiting for its decision word or its last level beat to
 be taken.
@@ -202,13 +205,15 @@ Asserted together, the effects add. Either can be released first.
 Modes
 -----
 
-==========  ============================  ==========================
-Mode        Clocks                        ``scan_en``
-==========  ============================  ==========================
-func        ``clk`` 1.0 ns, ``cfg_clk`` 5 ns  0
-shift       both 10 ns                    1
-==========  ============================  ==========================
+==========  ================================  ==========================
+Mode        Clocks                            ``scan_en``
+==========  ================================  ==========================
+func        ``clk`` 1.0 ns, ``cfg_clk`` 5 ns      0
+shift       both 10 ns                        1
+==========  ================================  ==========================
 
 In shift mode every flip-flop is on one of the eight chains, and the clock
-gates are open. The ``cfg_clk`` flip-flops are on chain 7 (``scan_in[7]`` to
+gates are open. The only exceptions are the spare flip-flops that no metal
+change has used yet (``spare_<cluster>_dff_0``, with every input tied low and
+no load on QN), which are on no chain. The ``cfg_clk`` flip-flops are on chain 7 (``scan_in[7]`` to
 ``scan_out[7]``), a chain of their own.
diff --git a/doc/spec.rst b/doc/spec.rst
index 62ea550..d1ba045 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -775,6 +775,34 @@ hold cells, which the hold repair may now use, the hold buffers fell from
 The RTL carries ``scan_in`` and ``scan_out`` with the outputs tied low, and the
 functional netlist is compared with ``scan_en`` at 0.
 
+Spare cells and revision
+------------------------
+
+From release 1.4.1 on, the block carries spare cells and a revision that a
+change of metal alone can set. Release 1.4.1 placed them in the fill of
+release 1.4's routed block, so no cell of release 1.4 moved.
+
+The spares stand in clusters on a checkerboard of 26 um pitch, and a cluster
+is added wherever a standard cell is still more than 27 um from one, so every
+standard cell lies within 30 um (Manhattan) of a cluster. A cluster holds two
+each of NAND2x1, NOR2x1, INVx1 and BUFx2, one AOI22x1, one OAI22x1 and one
+SDFHx1, all LVT, and two TIELOx1. One tie cell holds every gate input low and
+the other every input of the flip-flop, its clock included. Each spare is
+named ``spare_<cluster>_<kind>_<n>`` (for example ``spare_12_nand2_1``) and is
+dont_touch, and the hand-off lists each with its master and place. An unused
+spare flip-flop is on no scan chain, so a metal change that uses one must
+also put it on a chain and give it the scan enable and a clock from the tree.
+
+Bits 7:0 of ID are the revision. Each bit comes from a tie-high and a tie-low
+cell placed side by side (``u_seq.u_regs.u_revision.g_bit[b].u_high`` and
+``u_low``), and only the selected one drives the bit's net. A revision moves
+the net to the other cell. Release 1.4's synthesis had folded ID into the read
+data's logic, so release 1.4.1 also added a read path for the revision: each of
+the eight low bits of ``port_rdata`` loads its version bit when an access to ID
+is performed, and the old logic otherwise. That is
+``D = select ? version : D_old`` with
+``select = req_seen & ~port_ack & (port_addr == ID)``, 13 gates in all.
+
 Floorplan
 ---------
 
diff --git a/rtl/rqt_revision.sv b/rtl/rqt_revision.sv
new file mode 100644
index 0000000..9e8b37a
--- /dev/null
+++ b/rtl/rqt_revision.sv
@@ -0,0 +1,19 @@
+// Version bits of ID. Each bit has a tie-high and a tie-low cell side by side, and only the
+// selected one is connected, so that a revision can be set by a change of metal alone.
+module rqt_revision #(
+  parameter logic [7:0] VERSION = 8'h01
+) (
+  output logic [7:0] version
+);
+
+  for (genvar b = 0; b < 8; b++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
+    (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low));
+
+    assign version[b] = VERSION[b] ? high : low;
+  end
+
+endmodule
diff --git a/rtl/rqt_seq_regs.sv b/rtl/rqt_seq_regs.sv
index da56d14..f02d56c 100644
--- a/rtl/rqt_seq_regs.sv
+++ b/rtl/rqt_seq_regs.sv
@@ -56,6 +56,11 @@ module rqt_seq_regs (
   logic         count_clk;
   logic         always_clk;
   logic [31:0]  read_value;
+  logic [7:0]   version;
+
+  rqt_revision #(.VERSION(BLOCK_ID[7:0])) u_revision (
+    .version (version)
+  );
 
   rqt_icg u_icg_always (
     .clk     (clk),
@@ -132,7 +137,7 @@ module rqt_seq_regs (
   // Read data
   always_comb begin
     read_value = '0;
-    read_value = read_value | ({32{port_addr == ADDR_ID}} & BLOCK_ID);
+    read_value = read_value | ({32{port_addr == ADDR_ID}} & {BLOCK_ID[31:8], version});
     read_value = read_value | ({32{port_addr == ADDR_CTRL}} & {31'd0, ctrl_hold});
     read_value = read_value | ({32{port_addr == ADDR_STATUS}} & {30'd0, dropped, lane_idle});
     read_value = read_value | ({32{port_addr == ADDR_ROUND}} & {23'd0, tbl_round});
