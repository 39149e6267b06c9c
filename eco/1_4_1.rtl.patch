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
