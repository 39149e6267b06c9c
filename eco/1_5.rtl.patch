diff --git a/doc/interface.rst b/doc/interface.rst
index afe3e1c..94c1d60 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -108,7 +108,7 @@ ignore writes, and so do addresses that the table does not list.
 =========  ================  ======  =============  =========================================================
 Address    Name              Access  Reset          Contents
 =========  ================  ======  =============  =========================================================
-0x00       ID                RO      0x52515401     block identifier (bits 31:8) and revision (bits 7:0)
+0x00       ID                RO      0x52515402     block identifier (bits 31:8) and revision (bits 7:0)
 0x01       CTRL              RW      0x0            bit 0 HOLD: take no new CU
 0x02       STATUS            RO/W1C  0x1            bit 0 IDLE (RO), bit 1 DROPPED (W1C)
 0x03       ROUND             RW      171            bits 8:0, quantizer rounding offset in 1/512
@@ -125,7 +125,8 @@ The reset values of ``LEVEL_RATE[0..15]`` are 24, 80, 144, 192, 232, 264, 296,
 328, 352, 376, 400, 424, 448, 472, 496 and 544. Rate is in 1/32 bit.
 
 ID's revision is set in metal, so it tells apart blocks that differ only in
-their metal layers. It is 0x01 in releases 1.4.1 and earlier.
+their metal layers. It is 0x01 in releases 1.4.1 and earlier and 0x02 in
+release 1.5.
 
 ``STATUS.IDLE`` is 1 when the lane holds no CU: none is partly received,
 being processed, or waiting for its decision word or its last level beat to
@@ -179,6 +180,11 @@ complete normally. While it is in effect:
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
diff --git a/doc/spec.rst b/doc/spec.rst
index d1ba045..0ba6dcf 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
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
@@ -802,6 +807,18 @@ the eight low bits of ``port_rdata`` loads its version bit when an access to ID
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
