diff --git a/doc/interface.rst b/doc/interface.rst
index afe3e1c..e0c345d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -95,20 +95,28 @@ request is presented to the core only until the core's acknowledge returns,
 and the lane takes the next request only after the core's acknowledge has
 fallen again. So a late acknowledge can never answer a later access.
 
-An access takes 3 to 4 ``cfg_clk`` cycles from the edge that samples
-``cfg_req`` high to ``cfg_ack``, and ``cfg_ack`` falls at the first edge that
-samples ``cfg_req`` low.
+In the core an access is timed from edge C, the first ``clk`` edge after the
+``cfg_clk`` edge that samples ``cfg_req`` high, at which the request
+synchronizer's first stage captures the request. The access is performed in
+the cycle from C+1 to C+2: the read data and ``STATUS.DROPPED`` are loaded at
+C+2, and the register file (CTRL, ROUND and the tables) is written at C+3.
+
+At the func mode's clocks an access takes 3 to 4 ``cfg_clk`` cycles from the
+edge that samples ``cfg_req`` high to ``cfg_ack``. The core's part counts
+``clk`` edges, so it can take more where a ``cfg_clk`` cycle is short against
+``clk``. ``cfg_ack`` falls at the first edge that samples ``cfg_req`` low.
 
 Registers
 ---------
 
 Addresses are word addresses. Bits that a register does not define read 0 and
-ignore writes, and so do addresses that the table does not list.
+ignore writes. An address that the table does not list reads 0, and a write to
+it is ignored and sets nothing.
 
 =========  ================  ======  =============  =========================================================
 Address    Name              Access  Reset          Contents
 =========  ================  ======  =============  =========================================================
-0x00       ID                RO      0x52515401     block identifier (bits 31:8) and revision (bits 7:0)
+0x00       ID                RO      0x52515402     block identifier (bits 31:8) and revision (bits 7:0)
 0x01       CTRL              RW      0x0            bit 0 HOLD: take no new CU
 0x02       STATUS            RO/W1C  0x1            bit 0 IDLE (RO), bit 1 DROPPED (W1C)
 0x03       ROUND             RW      171            bits 8:0, quantizer rounding offset in 1/512
@@ -125,7 +133,8 @@ The reset values of ``LEVEL_RATE[0..15]`` are 24, 80, 144, 192, 232, 264, 296,
 328, 352, 376, 400, 424, 448, 472, 496 and 544. Rate is in 1/32 bit.
 
 ID's revision is set in metal, so it tells apart blocks that differ only in
-their metal layers. It is 0x01 in releases 1.4.1 and earlier.
+their metal layers. It is 0x01 in releases 1.4.1 and earlier and 0x02 in
+release 1.5.
 
 ``STATUS.IDLE`` is 1 when the lane holds no CU: none is partly received,
 being processed, or waiting for its decision word or its last level beat to
@@ -134,20 +143,23 @@ be taken.
 Writes while CUs are in flight
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-ROUND and the three rate tables (``0x03`` and ``0x10`` to ``0x69``) take a
-write only while ``CTRL.HOLD`` is 1 and ``STATUS.IDLE`` is 1. Otherwise the
-write is dropped and ``STATUS.DROPPED`` is set, and it stays set until a write
-to STATUS with bit 1 high clears it. This keeps every CU's four sizes on one
+ROUND and the three rate tables (``0x03`` and the listed addresses from
+``0x10`` to ``0x69``) take a write only while ``CTRL.HOLD`` is 1 and
+``STATUS.IDLE`` is 1. Otherwise the write is dropped and ``STATUS.DROPPED`` is
+set, and it stays set until a write to STATUS with bit 1 high clears it. This keeps every CU's four sizes on one
 set of tables. To change the tables, software sets HOLD, polls STATUS until
 IDLE is 1, writes the tables and clears HOLD.
 
-CTRL takes a write at any time. HOLD stops only the first beat of a CU. A CU
-whose first beat is taken in the same cycle as the write that sets HOLD is
+CTRL takes a write at any time. HOLD stops only the first beat of a CU. A new
+HOLD decides ``res_ready`` between CUs from the cycle after edge C+5 (section
+Register port), so a CU whose first beat is taken at C+5 or earlier is
 processed, and software sees it through IDLE.
 
-A read of STATUS or CU_COUNT returns the value in the core cycle in which the
-access is performed. A decision word taken in that cycle is counted in the next
-read. A write to a read-only register is ignored and sets nothing.
+A read returns the registers as they are in the cycle from C+1 to C+2, and a
+write to ROUND or a table is judged against HOLD and IDLE in that cycle. A
+decision word counts in CU_COUNT and IDLE from the edge after the one that
+takes it, so one taken at C+1 or later is counted in the next read. A write to
+a read-only register is ignored and sets nothing.
 
 Resets
 ------
@@ -179,19 +191,25 @@ complete normally. While it is in effect:
   either the value before or the reset value. The handshake itself always
   completes once.
 
+At the third ``clk`` edge after ``rst_n`` rises, the first at which the
+reset is no longer in effect, the level stores and ``u_drs`` are not clocked
+either, since no access to them can have been issued yet (release 1.5 on;
+releases 1.4.1 and earlier read each of them once at that edge).
+
 ``res_ready`` rises no later than the fourth ``clk`` edge after ``rst_n``
 rises (while HOLD, which resets to 0, allows it). So a beat offered in the first
 cycle after the reset is taken within four cycles.
 
-A receiver of the level port discards a partial block of level beats, and any
-decision word that has no block yet, when it resets the lane.
+A receiver of the level and decision ports discards every block of level
+beats, complete or partial, and every decision word that it has not yet
+paired, when it resets the lane.
 
 Configuration reset (``cfg_rst_n``)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-``cfg_rst_n`` must stay low for at least 4 ``cfg_clk`` cycles. It resets only
-the configuration side of the register port: ``cfg_ack`` is low and
-``cfg_rdata`` is 0 while it is in effect. The register file and the core are
+``cfg_rst_n`` must stay low for at least 4 ``cfg_clk`` cycles and at least 4
+``clk`` cycles. It resets only the configuration side of the register port:
+``cfg_ack`` is low and ``cfg_rdata`` is 0 while it is in effect. The register file and the core are
 not affected. An access that the core has already performed keeps its effect,
 but the requester gets no acknowledge for it. If ``cfg_req`` is still high
 after the reset, the access is taken as a new one and performed again once the
@@ -200,7 +218,9 @@ core's acknowledge is low.
 Both resets
 ~~~~~~~~~~~
 
-Asserted together, the effects add. Either can be released first.
+Asserted together, the effects add. At power-up both resets must be asserted,
+and ``rst_n`` must not rise before ``cfg_rst_n`` has been low for its minimum
+length. After that either can come alone or be released first.
 
 Modes
 -----
diff --git a/doc/spec.rst b/doc/spec.rst
index d1ba045..a15e6f4 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -228,14 +228,14 @@ buffer has one writer or one reader in a slot, except at a slot hand-over,
 where the two alternate. The input unit writes a residual buffer only before
 its CU's S1. The level store of a size is written by the pairs of the slot
 that quantizes that size, which leave until 49 cycles into the next slot. In
-those cycles the next slot writes another store, the S4 copy has not started
-(it waits for the 8x8 decisions) and the level port reads only after the root
+those cycles the next slot writes another store, the copy of chosen levels has
+not started (it waits for the 8x8 decisions) and the level port reads only after the root
 decision. So no single-port memory has two users in one cycle.
 
-During S4 the 8x8 and 16x16 decisions are already known, and the lane copies
-the chosen 8x8 and 4x4 levels of every split 16x16 node into the 16-point
-store (at most 256 words), while the 16, 8 and 4-point stores are otherwise
-idle. After the root decision the level port reads the 32-point store if the
+Once the 8x8 and 16x16 decisions are known, in S4 or before it while S4
+waits, the lane copies the chosen 8x8 and 4x4 levels of every split 16x16
+node into the 16-point store (at most 256 words), while the 16, 8 and 4-point
+stores are otherwise idle; the level readout pauses while the copy runs. After the root decision the level port reads the 32-point store if the
 root does not split and the 16-point store if it does.
 
 Hold rules
@@ -677,11 +677,16 @@ clock edge. This changes only accesses that the reset discards anyway:
   and one taken at the second edge is not written.
 
 Once the reset ends, each store can be accessed from the first edge at which
-the reset is no longer in effect, as before. At that edge the five enables
-still hold their reset value, so each of those memories makes one read at an
-address left from before the reset, whose data nothing uses. The input
-buffers are first written in the cycle after the first residual beat is
-taken, and the other stores when the first CU reaches them.
+the reset is no longer in effect. At that edge the five enables still hold
+their reset value. Up to release 1.4.1 each of those memories therefore made
+one read there, at an address left from before the reset (at power-up, one
+that nothing had set), whose data nothing used. From release 1.5 on their
+gates stay closed one cycle longer: the five wrappers take
+``store_rst = rst | rst_last``, with ``rst_last`` the core reset one cycle
+later, a register beside the synchronizer, so that none of them sees a clock
+edge until the logic that uses it issues an access. The input buffers are
+first written in the cycle after the first residual beat is taken, and the
+other stores when the first CU reaches them.
 
 Register port crossing
 ----------------------
@@ -692,13 +697,17 @@ back through a two-flop synchronizer on ``cfg_clk``. The access itself
 (``port_we``, ``port_addr`` and ``port_wdata``) is held in ``cfg_clk``
 flip-flops that are loaded on the same edge that raises ``port_req``.
 
-The core acts on the access in the cycle after the synchronizer's second stage
-goes high, so a register is written two ``clk`` edges after the edge at which
-the first stage captured the request. That first stage can capture the request
-as soon as it arrives, so the held access must reach every core register less
-than two core cycles after the request reaches the synchronizer. With both
-launched on one ``cfg_clk`` edge and the request's own path counted as zero,
-the budget is:
+Let C be the ``clk`` edge at which the synchronizer's first stage captures the
+request. The core performs the access in the cycle from C+1 to C+2, after the
+second stage has gone high: ``STATUS.DROPPED``, the acknowledge, the read data
+and the write strobe are loaded at C+2, and the register file (CTRL, ROUND and
+the tables) is written on its gated clock at C+3. Admission and ``res_ready``
+are registered behind ``CTRL.HOLD``, so a new HOLD decides ``res_ready``
+between CUs from the cycle after edge C+5. The first stage can capture the
+request as soon as it arrives, and the registers loaded at C+2 already use the
+held access, so it must reach every core register less than two core cycles
+after the request reaches the synchronizer. With both launched on one
+``cfg_clk`` edge and the request's own path counted as zero, the budget is:
 
 ==========================================  ========
 Item                                        ps
@@ -742,8 +751,11 @@ Item                                        1.0 GHz       1.143 GHz
 a CU, back to back                          2.048 us      1.792 us
 ==========================================  ============  ============
 
-Setup uncertainty (30 ps), hold uncertainty (8 ps), the 5% OCV derate (10%
-on the SRAMs) and the corners stay. The port budgets stay in time, because
+Setup uncertainty (30 ps), hold uncertainty (8 ps), the 5% OCV derate and
+the corners stay. The SRAM macros, whose views are typical only, get twice
+the derate: their delay arcs are derated by 10% early and late, and their
+setup and hold checks are lengthened by 10% (``-cell_check`` 1.10, early and
+late), so the 50 ps checks count as 55 ps in every mode and corner. The port budgets stay in time, because
 the neighbours' budgets include a channel's wire, which does not shrink with
 the period: 400 ps on the residual port and 500 ps on the level and decision
 ports, counted from the mean clock arrival at the port registers. A
@@ -802,6 +814,18 @@ the eight low bits of ``port_rdata`` loads its version bit when an access to ID
 is performed, and the old logic otherwise. That is
 ``D = select ? version : D_old`` with
 ``select = req_seen & ~port_ack & (port_addr == ID)``, 13 gates in all.
+ID reads 0x52515401 in release 1.4.1 and earlier.
+
+Release 1.5 is the first revision made in metal alone, and reads
+0x52515402: bit 0 now comes from its tie-low cell and bit 1 from its
+tie-high cell. Its store reset (see Resets) uses
+spares only: ``spare_13_dff_0`` is ``rst_last``, on the reset synchronizer's
+clock net and scan enable and right behind it on its chain; the two buffers
+of its cluster carry ``rst_last`` to two groups of store clock gates; and an
+inverter and a NAND2 of ``spare_41`` (for ``u_ls0``, ``u_ls1`` and
+``u_drs``) and of ``spare_10`` (for ``u_ls2`` and ``u_ls3``) make
+``store_rst`` for each group. The other 43 clusters and the rest of those
+three are unused.
 
 Floorplan
 ---------
diff --git a/rtl/rqt_lane.sv b/rtl/rqt_lane.sv
index 33ec5b2..c3d980d 100644
--- a/rtl/rqt_lane.sv
+++ b/rtl/rqt_lane.sv
@@ -56,6 +56,7 @@ module rqt_lane #(
   localparam int ADMIT_WINDOW = (ADMIT_FORMULA < 258) ? 258 : ADMIT_FORMULA;
 
   logic         rst;
+  logic         store_rst;
 
   // Sequencer
   logic         slot_go;
@@ -145,6 +146,7 @@ module rqt_lane #(
     .cfg_rst_n      (cfg_rst_n),
     .scan_en        (scan_en),
     .rst            (rst),
+    .store_rst      (store_rst),
     .cfg_req        (cfg_req),
     .cfg_we         (cfg_we),
     .cfg_addr       (cfg_addr),
@@ -283,6 +285,7 @@ module rqt_lane #(
   rqt_merge u_merge (
     .clk          (clk),
     .rst          (rst),
+    .store_rst    (store_rst),
     .scan_en      (scan_en),
     .slot_go      (slot_go),
     .slot_num     (slot_num),
@@ -311,6 +314,7 @@ module rqt_lane #(
   rqt_out u_out (
     .clk           (clk),
     .rst           (rst),
+    .store_rst     (store_rst),
     .scan_en       (scan_en),
     .slot_go       (slot_go),
     .slot_num      (slot_num),
diff --git a/rtl/rqt_merge.sv b/rtl/rqt_merge.sv
index aaebab9..e09d19d 100644
--- a/rtl/rqt_merge.sv
+++ b/rtl/rqt_merge.sv
@@ -7,6 +7,7 @@
 module rqt_merge (
   input  logic        clk,
   input  logic        rst,
+  input  logic        store_rst,
   input  logic        scan_en,
 
   input  logic        slot_go,
@@ -110,7 +111,7 @@ module rqt_merge (
 
   rqt_sram_128x64 u_drs (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (store_rst),
     .scan_en (scan_en),
     .ce      (drs_ce),
     .we      (drs_we),
diff --git a/rtl/rqt_out.sv b/rtl/rqt_out.sv
index 2d349bb..04ba097 100644
--- a/rtl/rqt_out.sv
+++ b/rtl/rqt_out.sv
@@ -6,6 +6,7 @@
 module rqt_out (
   input  logic        clk,
   input  logic        rst,
+  input  logic        store_rst,
   input  logic        scan_en,
 
   input  logic        slot_go,
@@ -143,7 +144,7 @@ module rqt_out (
   // Level stores
   rqt_sram_256x64 u_ls0 (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (store_rst),
     .scan_en (scan_en),
     .ce      (ls0_ce),
     .we      (ls0_we),
@@ -154,7 +155,7 @@ module rqt_out (
 
   rqt_sram_256x64 u_ls1 (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (store_rst),
     .scan_en (scan_en),
     .ce      (ls1_ce),
     .we      (ls1_we),
@@ -165,7 +166,7 @@ module rqt_out (
 
   rqt_sram_256x64 u_ls2 (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (store_rst),
     .scan_en (scan_en),
     .ce      (ls2_ce),
     .we      (ls2_we),
@@ -176,7 +177,7 @@ module rqt_out (
 
   rqt_sram_256x64 u_ls3 (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (store_rst),
     .scan_en (scan_en),
     .ce      (ls3_ce),
     .we      (ls3_we),
diff --git a/rtl/rqt_seq.sv b/rtl/rqt_seq.sv
index ba9d977..a17ebaa 100644
--- a/rtl/rqt_seq.sv
+++ b/rtl/rqt_seq.sv
@@ -8,6 +8,7 @@ module rqt_seq #(parameter int ADMIT_WINDOW = 407, parameter int S3_CYCLES = 512
   input  logic         cfg_rst_n,
   input  logic         scan_en,
   output logic         rst,
+  output logic         store_rst,
   input  logic         cfg_req,
   input  logic         cfg_we,
   input  logic [7:0]   cfg_addr,
@@ -73,6 +74,7 @@ module rqt_seq #(parameter int ADMIT_WINDOW = 407, parameter int S3_CYCLES = 512
   logic        port_ack;
   logic [31:0] port_rdata;
   logic        always_clk;
+  logic        rst_last;
 
   rqt_icg u_icg_always (
     .clk     (clk),
@@ -88,6 +90,14 @@ module rqt_seq #(parameter int ADMIT_WINDOW = 407, parameter int S3_CYCLES = 512
     .rst   (rst)
   );
 
+  // Store reset, the core reset and one cycle more. The level stores and u_drs leave the reset
+  // with their enables set, and without the extra cycle each would read at the first edge after it.
+  always_ff @(posedge always_clk) begin
+    rst_last <= rst;
+  end
+
+  assign store_rst = rst | rst_last;
+
   rqt_reset_sync u_rst_cfg (
     .clk   (cfg_clk),
     .rst_n (cfg_rst_n),
diff --git a/rtl/rqt_seq_regs.sv b/rtl/rqt_seq_regs.sv
index f02d56c..7bfb6c8 100644
--- a/rtl/rqt_seq_regs.sv
+++ b/rtl/rqt_seq_regs.sv
@@ -24,7 +24,7 @@ module rqt_seq_regs (
   output logic [479:0] tbl_last_cost
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5251_5401;
+  localparam logic [31:0] BLOCK_ID = 32'h5251_5402;
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
