diff --git a/scripts/xcheck.sh b/scripts/xcheck.sh
index 536c10b..36e6fc2 100755
--- a/scripts/xcheck.sh
+++ b/scripts/xcheck.sh
@@ -72,7 +72,7 @@ else
   for file in $rtl; do
     sources="$sources $root/$file"
   done
-  sources="$sources $root/tb/models/ICGx1_ASAP7_75t_L.v"
+  sources="$sources $root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v"
 fi
 
 # Build
diff --git a/tb/checker_faults.sh b/tb/checker_faults.sh
index 81822d1..588fb89 100755
--- a/tb/checker_faults.sh
+++ b/tb/checker_faults.sh
@@ -63,7 +63,7 @@ patch("rqt_sram_128x64.sv", ".wd_in   (wdata),", ".wd_in   (wdata ^ {63'd0, faul
 EOF
 
 # Build
-sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
+sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
 for file in $rtl; do
   sources="$sources $out/rtl/$(basename "$file")"
 done
diff --git a/tb/models/TIEHIx1_ASAP7_75t_L.v b/tb/models/TIEHIx1_ASAP7_75t_L.v
new file mode 100644
index 0000000..5e18beb
--- /dev/null
+++ b/tb/models/TIEHIx1_ASAP7_75t_L.v
@@ -0,0 +1,7 @@
+// Simulation model of the kit's tie-high cell
+module TIEHIx1_ASAP7_75t_L (H);
+  output H;
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/tb/models/TIELOx1_ASAP7_75t_L.v b/tb/models/TIELOx1_ASAP7_75t_L.v
new file mode 100644
index 0000000..c16ff09
--- /dev/null
+++ b/tb/models/TIELOx1_ASAP7_75t_L.v
@@ -0,0 +1,7 @@
+// Simulation model of the kit's tie-low cell
+module TIELOx1_ASAP7_75t_L (L);
+  output L;
+
+  assign L = 1'b0;
+
+endmodule
diff --git a/tb/probes.sh b/tb/probes.sh
index 7e34dff..2c4cecc 100644
--- a/tb/probes.sh
+++ b/tb/probes.sh
@@ -65,7 +65,7 @@ if [ -n "$netlist" ]; then
 else
   rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
     || verdict "FAIL: cannot read the file list in design.json"
-  sources="$root/tb/models/ICGx1_ASAP7_75t_L.v"
+  sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v"
   for file in $rtl; do
     sources="$sources $root/$file"
   done
diff --git a/tb/sizes.sh b/tb/sizes.sh
index 0eb6666..0443c35 100644
--- a/tb/sizes.sh
+++ b/tb/sizes.sh
@@ -25,7 +25,7 @@ mkdir -p "$out" && out=$(cd "$out" && pwd) || verdict "FAIL: cannot make $out"
 
 rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
   || verdict "FAIL: cannot read the file list in design.json"
-sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
+sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
 for file in $rtl; do
   sources="$sources $root/$file"
 done
