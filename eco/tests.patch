Release 1.3 test change: the SRAM check in the core reset, in the four-state reset simulation and the
second testbench's checkers, a netlist mode for the four-state simulation, and the unit bench of the
SRAM wrappers. Applied by scripts/eco_copy.py ahead of eco/rtl.patch.

diff --git a/scripts/xcheck.sh b/scripts/xcheck.sh
index 3dda2e3..536c10b 100755
--- a/scripts/xcheck.sh
+++ b/scripts/xcheck.sh
@@ -1,14 +1,16 @@
 #!/bin/sh
-# Four-state simulation of the rqt_lane RTL on Icarus: no control output may be unknown after reset
+# Four-state reset simulation of rqt_lane on Icarus: no control output unknown and no SRAM clocked in reset
 set -u
 
-usage="usage: scripts/xcheck.sh [--fault no_reset|unknown_state] [--out DIR]"
+usage="usage: scripts/xcheck.sh [--fault no_reset|unknown_state] [--netlist FILE] [--out DIR]"
 root=$(cd "$(dirname "$0")/.." && pwd)
 out=$root/build/xcheck
 fault=""
+netlist=""
 while [ $# -gt 0 ]; do
   case $1 in
     --fault) fault=${2:?$usage}; shift 2 ;;
+    --netlist) netlist=${2:?$usage}; shift 2 ;;
     --out) out=${2:?$usage}; shift 2 ;;
     *) echo "$usage" >&2; exit 2 ;;
   esac
@@ -24,34 +26,80 @@ mkdir -p "$out" || verdict "FAIL: cannot make $out"
 for tool in iverilog vvp python3; do
   command -v $tool > /dev/null || verdict "FAIL: $tool is not installed"
 done
+[ -z "$netlist" ] || [ "$fault" != unknown_state ] || verdict "FAIL: the unknown_state fault needs the RTL"
+
+# Netlist models
+# The kit's combinational models are gate primitives, which keep unknowns. Its flip-flop and clock
+# gate models are replaced by tb/xcheck/cells.v, which is first shown to pass unknowns on.
+sources=""
+defines=""
+plusargs=""
+if [ -n "$netlist" ]; then
+  [ -f "$netlist" ] || verdict "FAIL: missing $netlist"
+  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
+  models="$root/tb/xcheck/cells.v"
+  for family in AO INVBUF OA SIMPLE; do
+    model=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null)
+    [ "$(echo "$model" | wc -w)" -eq 1 ] || verdict "FAIL: expected one $family cell model in $kit"
+    models="$models $model"
+  done
+
+  if ! iverilog -g2012 -s rqt_xcheck_cells_tb -o "$out/cells.vvp" "$root/tb/xcheck/cells_tb.sv" $models \
+       > "$out/cells.log" 2>&1; then
+    verdict "FAIL: Icarus cannot build the cell model test, see $out/cells.log"
+  fi
+  timeout 60 vvp -n "$out/cells.vvp" >> "$out/cells.log" 2>&1
+  grep '^CELLS' "$out/cells.log"
+  grep -qx 'CELLS PASS' "$out/cells.log" || verdict "FAIL: the cell models do not pass unknowns on, see $out/cells.log"
+
+  # The LVT and SLVT cells have the RVT cells' function, so every cell is simulated as RVT
+  copy=$out/netlist.v
+  {
+    echo "// Simulation copy of $netlist with every cell on its RVT model, written by scripts/xcheck.sh"
+    echo '`timescale 1ns/1ps'
+    sed -E 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' "$netlist"
+  } > "$copy" || verdict "FAIL: cannot write $copy"
+  grep -q '^module rqt_lane ' "$copy" || verdict "FAIL: $netlist holds no module rqt_lane"
+  left=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$copy")
+  [ "$left" -eq 0 ] || verdict "FAIL: $left cells of $netlist were not mapped to a model"
+  echo "Netlist $netlist: $(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_R ' "$copy") cells"
+  sources="$copy $models"
+  defines="-DXCHECK_NETLIST"
+  plusargs="+max_errors=1000000"
+else
+  rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
+    || verdict "FAIL: cannot read the file list in design.json"
+  for file in $rtl; do
+    sources="$sources $root/$file"
+  done
+  sources="$sources $root/tb/models/ICGx1_ASAP7_75t_L.v"
+fi
 
 # Build
-rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
-  || verdict "FAIL: cannot read the file list in design.json"
-sources="$root/tb/xcheck/rqt_lane_xcheck_tb.sv"
-for file in $rtl; do
-  sources="$sources $root/$file"
-done
-sources="$sources $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v $root/tb/models/ICGx1_ASAP7_75t_L.v"
+sources="$root/tb/xcheck/rqt_lane_xcheck_tb.sv $sources $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
 for file in $sources; do
   [ -f "$file" ] || verdict "FAIL: missing $file"
 done
 
 start=$(date +%s)
-if ! timeout 600 iverilog -g2012 -s rqt_lane_xcheck_tb -o "$out/xcheck.vvp" $sources > "$out/build.log" 2>&1; then
+if ! timeout 600 iverilog -g2012 $defines -s rqt_lane_xcheck_tb -o "$out/xcheck.vvp" $sources > "$out/build.log" 2>&1; then
   grep -v 'sorry: constant selects' "$out/build.log" | head -n 20
-  verdict "FAIL: Icarus cannot build the RTL, see $out/build.log"
+  verdict "FAIL: Icarus cannot build the design, see $out/build.log"
 fi
 built=$(date +%s)
 echo "Built in $((built - start)) s"
 
 # Run
-plusargs=""
-[ -n "$fault" ] && plusargs="+fault=$fault"
-timeout 900 vvp -n "$out/xcheck.vvp" $plusargs > "$out/run.log" 2>&1
+# Release 1.2's netlist took about ten minutes for the 15,350 cycles of the run, so it gets an hour.
+[ -n "$fault" ] && plusargs="$plusargs +fault=$fault"
+limit=900
+[ -n "$netlist" ] && limit=3600
+timeout $limit vvp -n "$out/xcheck.vvp" $plusargs > "$out/run.log" 2>&1
 status=$?
 echo "Ran in $(($(date +%s) - built)) s"
-grep '^XCHECK' "$out/run.log" | head -n 40
+grep '^XCHECK' "$out/run.log" | grep -v '^XCHECK \(SRAM \)\?ERROR'
+grep '^XCHECK ERROR' "$out/run.log" | head -n 10
+grep '^XCHECK SRAM ERROR' "$out/run.log" | head -n 30
 
 # An assertion of the RTL that fires is a failure too. The SRAM models warn when an access has
 # an unknown address, which is reported but allowed, since the specification lets a reset leave
@@ -66,5 +114,6 @@ grep -A1 '^ERROR:' "$out/run.log" | head -n 6
 [ $status -ne 0 ] && verdict "FAIL: vvp exited with $status, see $out/run.log"
 bench=$(grep '^XCHECK \(PASS\|FAIL\)' "$out/run.log" | tail -n 1)
 [ "$bench" = "XCHECK PASS" ] || verdict "FAIL: ${bench:-the bench gave no verdict}, see $out/run.log"
+grep -qx 'XCHECK SRAM PASS' "$out/run.log" || verdict "FAIL: the bench gave no SRAM verdict, see $out/run.log"
 [ "$assertions" -eq 0 ] || verdict "FAIL: $assertions assertion failures in the RTL, see $out/run.log"
 verdict PASS
diff --git a/tb/faults/rowload_ready_kept.diff b/tb/faults/rowload_ready_kept.diff
new file mode 100644
index 0000000..25a51b0
--- /dev/null
+++ b/tb/faults/rowload_ready_kept.diff
@@ -0,0 +1,12 @@
+# Deliberate test fault: a 16-point row keeps its ready flag after its butterfly starts, so the next strip written to that row must fire a_strip_free
+--- a/rtl/rqt_xform_rowload.sv
++++ b/rtl/rqt_xform_rowload.sv
+@@ -290,7 +290,7 @@
+         rows_started <= rows_started + 8'd1;
+         fill_bank <= ~fill_bank;
+         if (start_from_row)
+-          ready[start_row] <= 1'b0;
++          ready[start_row] <= 1'b1;
+         else begin
+           slot_ready[butterfly_slot] <= 1'b0;
+           butterfly_slot <= slot_after(butterfly_slot, pass_size);
diff --git a/tb/probes.sh b/tb/probes.sh
new file mode 100644
index 0000000..f0ac27e
--- /dev/null
+++ b/tb/probes.sh
@@ -0,0 +1,130 @@
+#!/bin/sh
+# Second testbench (the bound checkers with the lane's testbench) on Verilator, on the RTL or a netlist
+set -u
+
+usage="usage: tb/probes.sh [--netlist FILE] [--run 'PLUSARGS']... [--out DIR]"
+root=$(cd "$(dirname "$0")/.." && pwd)
+out=$root/build/probes
+netlist=""
+runs=""
+while [ $# -gt 0 ]; do
+  case $1 in
+    --netlist) netlist=${2:?$usage}; shift 2 ;;
+    --run) runs="$runs${2:?$usage};"; shift 2 ;;
+    --out) out=${2:?$usage}; shift 2 ;;
+    *) echo "$usage" >&2; exit 2 ;;
+  esac
+done
+
+verdict() {
+  echo "SECOND BENCH $1"
+  case $1 in
+    PASS*) exit 0 ;;
+    *) exit 1 ;;
+  esac
+}
+
+for tool in verilator python3 make timeout; do
+  command -v $tool > /dev/null || verdict "FAIL: $tool is not installed"
+done
+mkdir -p "$out" && out=$(cd "$out" && pwd) || verdict "FAIL: cannot make $out"
+
+# The runs of [[extra_bench]] in the sign-off configuration, unless others are given
+if [ -z "$runs" ]; then
+  runs=$(cd "$root" && python3 -c '
+import tomllib
+bench = tomllib.load(open("signoff/rqt_lane.toml", "rb"))["extra_bench"][0]
+print("".join(plusargs + ";" for plusargs in bench["plusargs"]))') \
+    || verdict "FAIL: cannot read the [[extra_bench]] runs in signoff/rqt_lane.toml"
+fi
+
+# Design sources
+# A netlist gets the kit's combinational models and the flip-flop and clock gate models of
+# tb/xcheck/cells.v, with every cell on its RVT model. The clock-gate checker then binds to nothing,
+# since it binds to the RTL's gate cell.
+options=""
+if [ -n "$netlist" ]; then
+  [ -f "$netlist" ] || verdict "FAIL: missing $netlist"
+  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
+  sources="$out/netlist.v $root/tb/xcheck/cells.v"
+  for family in AO INVBUF OA SIMPLE; do
+    model=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null)
+    [ "$(echo "$model" | wc -w)" -eq 1 ] || verdict "FAIL: expected one $family cell model in $kit"
+    sources="$sources $model"
+  done
+  {
+    echo "// Simulation copy of $netlist with every cell on its RVT model, written by tb/probes.sh"
+    echo '`timescale 1ns/1ps'
+    sed -E 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' "$netlist"
+  } > "$out/netlist.v" || verdict "FAIL: cannot write $out/netlist.v"
+  left=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$out/netlist.v")
+  [ "$left" -eq 0 ] || verdict "FAIL: $left cells of $netlist were not mapped to a model"
+  options="-Wno-SPECIFYIGN"
+else
+  rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
+    || verdict "FAIL: cannot read the file list in design.json"
+  sources="$root/tb/models/ICGx1_ASAP7_75t_L.v"
+  for file in $rtl; do
+    sources="$sources $root/$file"
+  done
+fi
+sources="$sources $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
+sources="$sources $root/tb/rqt_lane_probes.sv $root/tb/rqt_lane_tb.sv"
+for file in $sources; do
+  [ -f "$file" ] || verdict "FAIL: missing $file"
+done
+
+# Build
+# The testbench's processes are compiled without optimization, as scripts/trial_power.py does,
+# and the RTL too, as in tb/sizes.sh. A netlist is compiled with Verilator's default. Its
+# Verilator step alone took 3 to 4 minutes and 4.1 to 4.3 GB in scripts/trial_power.py's builds.
+rm -rf "$out/obj"
+start=$(date +%s)
+if ! (cd "$root" && TMPDIR=/tmp timeout 3600 verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal \
+      -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $options \
+      --top-module rqt_lane_tb -j 4 --Mdir "$out/obj" -o bench $sources) > "$out/build.log" 2>&1; then
+  tail -n 20 "$out/build.log"
+  verdict "FAIL: Verilator cannot read the testbench, see $out/build.log"
+fi
+optimized=""
+[ -n "$netlist" ] || optimized="OPT_FAST=-O0 OPT_GLOBAL=-O0"
+if ! timeout 3600 make -C "$out/obj" -f Vrqt_lane_tb.mk -f "$root/scripts/trial_power/bench.mk" -j 4 OPT_SLOW=-O0 \
+     $optimized bench \
+     > "$out/compile.log" 2>&1; then
+  tail -n 20 "$out/compile.log"
+  verdict "FAIL: the testbench does not compile, see $out/compile.log"
+fi
+echo "Built in $(($(date +%s) - start)) s"
+
+# Runs
+# A run passes when it ends in BENCH PASS with no BENCH FAIL. The failures of the SRAM checkers are
+# counted apart, so that a run shows whether anything else failed.
+limit=600
+[ -n "$netlist" ] && limit=7200
+echo "$runs" | tr ';' '\n' | while read -r plusargs; do
+  [ -n "$plusargs" ] || continue
+  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
+  log=$out/run.$name.log
+  (cd "$root" && timeout $limit "$out/obj/bench" $plusargs +period_ns=1) > "$log" 2>&1
+  status=$?
+  fails=$(grep -c 'BENCH FAIL\|%Error' "$log")
+  other=$(grep 'BENCH FAIL\|Assertion failed' "$log" | grep -v '): SRAM ' | grep -vc '^BENCH FAIL: [0-9]* failures$')
+  summary=$(grep '^[0-9]* SRAMs checked' "$log")
+  # Verilator's own report lines start with "- " and follow the bench's last line
+  last=$(grep -v '^- ' "$log" | tail -n 1)
+  if [ $status -eq 0 ] && [ "$fails" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
+    echo "PASS $plusargs: $summary"
+  else
+    echo "FAIL $plusargs (exit $status): $other failures other than the SRAM check, see $log"
+    [ -n "$summary" ] && echo "  $summary"
+    grep 'BENCH FAIL\|%Error' "$log" | head -n 3 | sed 's/^/  /'
+    grep '^SRAM CHECK' "$log" | head -n 12 | sed 's/^/  /'
+  fi
+done > "$out/runs.txt"
+cat "$out/runs.txt"
+
+total=$(grep -c '^\(PASS\|FAIL\) ' "$out/runs.txt")
+failed=$(grep -c '^FAIL ' "$out/runs.txt")
+[ "$total" -gt 0 ] || verdict "FAIL: no run was made"
+[ "$failed" -eq 0 ] || verdict "FAIL: $failed of $total runs failed"
+verdict "PASS: $total runs"
diff --git a/tb/rqt_lane_probes.sv b/tb/rqt_lane_probes.sv
index 1469683..e31259c 100644
--- a/tb/rqt_lane_probes.sv
+++ b/tb/rqt_lane_probes.sv
@@ -1,4 +1,4 @@
-// Checkers bound into the kit's clock gate and the TU distortion and rate SRAM
+// Checkers bound into the kit's clock gate and the SRAM models
 
 // A gate is open for a clk edge when a pulse leaves it. Its role comes from its instance name,
 // which the netlist keeps, so that gates added later are judged by the same rule.
@@ -119,6 +119,123 @@ module rqt_tu_store_check (
 
 endmodule
 
+// No macro may see a rising clock edge with ce_in or we_in high or unknown at a clk edge at which
+// the core reset is in effect. That is from the third edge with rst_n low through the second edge
+// after it rises, as the two-flop synchronizer gives it, and it is worked out here from the
+// bench's rst_n, not from the design's reset.
+module rqt_sram_reset_check (
+  input logic clk,
+  input logic ce,
+  input logic we
+);
+
+  string name;
+  int reset_edge = 0;
+  real reset_fall_ns = 0.0;
+  bit rst_n_low_1 = 1'b0;
+  bit rst_n_low_2 = 1'b0;
+  bit reset_effect = 1'b0;
+  bit reset_effect_before = 1'b0;
+  int reset_edge_before = 0;
+  real edge_ns = -1.0;
+  real pending_ns [2];
+  logic [1:0] pending_pins [2];
+  int pending = 0;
+  int bad = 0;
+  int first_bad = 0;
+  int last_bad = 0;
+  string pins_seen = "";
+
+  function automatic bit contains(input string text, input string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The instance path names the SRAM, in the RTL and in a netlist alike
+  function automatic string sram_of(input string path);
+    string units [9] = '{"u_in.", "u_in.", "u_xform.", "u_xform.", "u_out.", "u_out.", "u_out.", "u_out.", "u_merge."};
+    string srams [9] = '{"u_rb0", "u_rb1", "u_tb0", "u_tb1", "u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_drs"};
+    for (int i = 0; i < 9; i++)
+      if (contains(path, srams[i])) return {units[i], srams[i]};
+    return path;
+  endfunction
+
+  function automatic string counted_from();
+    if (reset_fall_ns == 0.0) return "from power-up";
+    return $sformatf("after rst_n fell at %0.3f ns", reset_fall_ns);
+  endfunction
+
+  initial begin
+    name = sram_of($sformatf("%m"));
+    rqt_lane_tb.sram_checkers++;
+  end
+
+  always @(negedge rqt_lane_tb.rst_n) begin
+    reset_edge = 0;
+    reset_fall_ns = $realtime / 1ns;
+  end
+
+  always @(posedge rqt_lane_tb.clk) begin
+    reset_edge_before = reset_edge;
+    reset_effect_before = reset_effect;
+    reset_edge++;
+    edge_ns = $realtime / 1ns;
+    reset_effect = rst_n_low_2;
+    rst_n_low_2 = rst_n_low_1;
+    rst_n_low_1 = rqt_lane_tb.rst_n !== 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (pending < 2) begin
+      pending_ns[pending] = $realtime / 1ns;
+      pending_pins[pending] = {ce, we};
+    end
+    pending++;
+  end
+
+  function automatic void judge(input int edge_number, input bit effect, input logic [1:0] pins);
+    string seen;
+    if (!effect) begin
+      if (rqt_lane_tb.cfg_rst_n !== 1'b1 && rqt_lane_tb.rst_n === 1'b1) rqt_lane_tb.sram_edges_cfg_reset++;
+      return;
+    end
+    rqt_lane_tb.sram_edges_in_reset++;
+    if (pins === 2'b00) return;
+    seen = $sformatf("%b/%b", pins[1], pins[0]);
+    if (rqt_lane_tb.sram_bad_edges == 0)
+      rqt_lane_tb.fail($sformatf("SRAM %s clocked in the core reset at clk edge %0d %s, ce_in %b, we_in %b",
+                                 name, edge_number, counted_from(), pins[1], pins[0]));
+    rqt_lane_tb.sram_bad_edges++;
+    if (bad == 0) begin
+      first_bad = edge_number;
+      pins_seen = seen;
+    end else if (pins_seen.len() < 24 && !contains(pins_seen, seen)) begin
+      pins_seen = {pins_seen, " ", seen};
+    end
+    last_bad = edge_number;
+    bad++;
+  endfunction
+
+  // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
+  // followed, so that the order of events inside a time step cannot move it to another edge.
+  // Each reset gets one line for each SRAM clocked in it.
+  always @(negedge rqt_lane_tb.clk) begin
+    for (int k = 0; k < pending && k < 2; k++) begin
+      if (pending_ns[k] >= edge_ns) judge(reset_edge, reset_effect, pending_pins[k]);
+      else judge(reset_edge_before, reset_effect_before, pending_pins[k]);
+    end
+    if (pending > 2) rqt_lane_tb.fail($sformatf("SRAM %s saw %0d clock edges in one clk cycle", name, pending));
+    pending = 0;
+    if (reset_effect_before && !reset_effect && bad > 0) begin
+      $display("SRAM CHECK %s clocked at %0d clk edges in the core reset, edges %0d to %0d %s, ce_in/we_in %s",
+               name, bad, first_bad, last_bad, counted_from(), pins_seen);
+      bad = 0;
+    end
+  end
+
+endmodule
+
 bind ICGx1_ASAP7_75t_L rqt_gate_check u_gate_check (
   .clk         (CLK),
   .enable      (ENA),
@@ -133,3 +250,15 @@ bind fakeram7_128x64 rqt_tu_store_check u_tu_check (
   .addr  (addr_in),
   .wdata (wd_in)
 );
+
+bind fakeram_256x64 rqt_sram_reset_check u_reset_check (
+  .clk (clk),
+  .ce  (ce_in),
+  .we  (we_in)
+);
+
+bind fakeram7_128x64 rqt_sram_reset_check u_reset_check (
+  .clk (clk),
+  .ce  (ce_in),
+  .we  (we_in)
+);
diff --git a/tb/rqt_lane_tb.sv b/tb/rqt_lane_tb.sv
index 0f173c4..07d7ed9 100644
--- a/tb/rqt_lane_tb.sv
+++ b/tb/rqt_lane_tb.sv
@@ -179,6 +179,7 @@ module rqt_lane_tb #(
 
   int checked_cus = 0;
   int discarded_cus = 0;
+  int beats_at_reset_edge [3] = '{0, 0, 0};
   int dec_offers_seen = 0;
   int offered_cu = -1;
   int quiet_cycles = 0;
@@ -240,6 +241,12 @@ module rqt_lane_tb #(
   // Failures
   int failures = 0;
 
+  // Counts of the SRAM checkers of the second bench, which bind into the SRAM models
+  int sram_checkers = 0;
+  longint sram_edges_in_reset = 0;
+  longint sram_bad_edges = 0;
+  longint sram_edges_cfg_reset = 0;
+
   function automatic void fail(input string message);
     failures++;
     $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime / 1.0ns, cycle, message);
@@ -586,6 +593,9 @@ module rqt_lane_tb #(
     lvl_transfer = lvl_valid === 1'b1 && lvl_ready;
     dec_transfer = dec_valid === 1'b1 && dec_ready;
 
+    if (res_transfer && rst_low_edges >= 1 && rst_low_edges <= 2)
+      beats_at_reset_edge[rst_low_edges]++;
+
     if (core_judging) begin
       // No transfer while the core reset is in effect
       if (core_reset_effect) begin
@@ -1063,14 +1073,18 @@ module rqt_lane_tb #(
     end
   endtask
 
-  // Returns at a clk edge, either after the last beat or when a core reset interrupts the CU
+  // Returns at a clk edge, either after the last beat or when a core reset interrupts the CU.
+  // Beats go on up to the second edge after rst_n falls, since the lane takes them until its
+  // reset takes effect.
   task automatic send_cu(input int cu);
     int beat;
     int gap;
     int epoch;
+    int reset_edges;
     beat = 0;
     gap = 0;
     epoch = core_epoch;
+    reset_edges = 0;
     while (beat < BEATS) begin
       #(drive_ns * 1ns);
       if (gap > 0) begin
@@ -1080,7 +1094,10 @@ module rqt_lane_tb #(
         drive_beat(cu, beat, 1'b0);
       end
       @(posedge clk);
-      if (epoch != core_epoch) return;
+      if (epoch != core_epoch) begin
+        reset_edges++;
+        if (reset_edges == 2) return;
+      end
       if (res_valid && res_ready === 1'b1) begin
         beat++;
         if (beat < BEATS && random_below(STREAM_SOURCE, 100) < source_gap_percent)
@@ -1877,6 +1894,8 @@ module rqt_lane_tb #(
     wait_checked(checked_cus + 1);
     drain();
     if (first_cycle_checks < 2) fail($sformatf("only %0d first-cycle residual checks ran", first_cycle_checks));
+    if (beats_at_reset_edge[1] == 0 || beats_at_reset_edge[2] == 0)
+      fail("no core reset fell with residual beats taken at its first and second edge");
     if (checked_cus != 5) fail($sformatf("%0d CUs came out after the resets, expected 5", checked_cus));
     if (requests_in_reset < 4) fail($sformatf("only %0d register requests were made in a core reset", requests_in_reset));
     check_transfer_phases("core");
@@ -1924,6 +1943,8 @@ module rqt_lane_tb #(
     cfg_check(ADDR_STATUS);
     for (int a = 8'h10; a < 8'h18; a++) cfg_check(8'(a));
     if (checked_cus != 4 || discarded_cus != 0) fail("a configuration reset disturbed the core");
+    if (sram_checkers > 0 && sram_edges_cfg_reset == 0)
+      fail("no SRAM was clocked in a configuration reset, so the SRAM checkers did not see one");
     if (cfg_resets - power_up_cfg_resets < 4 * TRANSFER_CFG_CYCLES)
       fail($sformatf("only %0d configuration resets were applied", cfg_resets - power_up_cfg_resets));
     check_transfer_phases("configuration");
@@ -2115,6 +2136,11 @@ module rqt_lane_tb #(
              checked_cus, level_beats_total, discarded_cus, accesses_done, core_resets - power_up_core_resets,
              cfg_resets - power_up_cfg_resets);
     $display("%0d decisions of CUs that arrived at an idle lane were timed", idle_start_checks);
+    $display("residual beats taken at the first and second edge after rst_n fell: %0d and %0d",
+             beats_at_reset_edge[1], beats_at_reset_edge[2]);
+    if (sram_checkers > 0)
+      $display("%0d SRAMs checked: %0d clock edges in the core reset, %0d of them with ce_in or we_in high or unknown, %0d in a configuration reset alone",
+               sram_checkers, sram_edges_in_reset, sram_bad_edges, sram_edges_cfg_reset);
     if (checked_cus == 0) fail("no CU was checked");
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d failures", failures);
diff --git a/tb/unit/rqt_sram_tb.sv b/tb/unit/rqt_sram_tb.sv
index 8f05a18..e6d7e7a 100644
--- a/tb/unit/rqt_sram_tb.sv
+++ b/tb/unit/rqt_sram_tb.sv
@@ -3,6 +3,7 @@
 module rqt_sram_tb;
 
   logic        clk = 1'b0;
+  logic        rst = 1'b0;
   logic        scan_en = 1'b0;
   logic        ce_next = 1'b0;
   logic        we_next = 1'b0;
@@ -33,6 +34,7 @@ module rqt_sram_tb;
 
   rqt_sram_256x64 u_ram_256 (
     .clk     (clk),
+    .rst     (rst),
     .scan_en (scan_en),
     .ce      (ce),
     .we      (we),
@@ -43,6 +45,7 @@ module rqt_sram_tb;
 
   rqt_sram_128x64 u_ram_128 (
     .clk     (clk),
+    .rst     (rst),
     .scan_en (scan_en),
     .ce      (ce),
     .we      (we),
@@ -51,9 +54,14 @@ module rqt_sram_tb;
     .rdata   (rdata_128)
   );
 
+  int gated_edges_128 = 0;
+
   always @(posedge u_ram_256.macro_clk)
     gated_edges++;
 
+  always @(posedge u_ram_128.macro_clk)
+    gated_edges_128++;
+
   // Stimulus changes on the falling edge
   task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
     ce_next = 1'b1;
@@ -119,6 +127,30 @@ module rqt_sram_tb;
     scan_en = 1'b0;
     expect_edges(4, "scan_en high");
 
+    // No macro clock while the reset is high, whatever ce holds, and the first access after it
+    // is served. A write to word 6 in the reset would show in either model's read of it.
+    gated_edges_128 = 0;
+    rst = 1'b1;
+    @(negedge clk);
+    access(1'b1, 8'd6, 64'h0000_0000_FFFF_0000);
+    access(1'b0, 8'd6, 64'h0);
+    ce_next = 1'b1;
+    repeat (4) @(negedge clk);
+    ce_next = 1'b0;
+    @(negedge clk);
+    expect_edges(0, "reset high with ce high");
+    if (gated_edges_128 != 0) begin
+      $display("BENCH FAIL reset high with ce high: %0d clock edges at the 128x64 macro, expected 0", gated_edges_128);
+      errors++;
+    end
+    rst = 1'b0;
+    access(1'b0, 8'd6, 64'h0);
+    @(negedge clk);
+    @(negedge clk);
+    check_word("256x64 word 6 after the reset", captured_256, 64'hDEAD_BEEF_0000_0001);
+    check_word("128x64 word 6 after the reset", captured_128, 64'hDEAD_BEEF_0000_0001);
+    expect_edges(1, "first access after the reset");
+
     if (errors == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/xcheck/cells.v b/tb/xcheck/cells.v
new file mode 100644
index 0000000..118b11b
--- /dev/null
+++ b/tb/xcheck/cells.v
@@ -0,0 +1,54 @@
+// Four-state models of the kit's scan flip-flops and clock gate, for netlist runs on Icarus
+//
+// The kit's sequential models store through UDPs whose outputs change in the active region, so a
+// flip-flop a few clock buffers further down the zero-delay tree takes the new value on the same
+// edge. These update with nonblocking assignments instead. A clock edge that may or may not have
+// happened (0 to X, or X to 1) leaves a flip-flop unknown unless its next value equals its own.
+//
+// Each model also reads its clock 1 ps after time 0. A clock that is low from the start gives a
+// model no change to see: the bench's own clock is low before time 0, and the tree's outputs fall
+// at time 0, possibly before a model's process waits on them. Without that read, the first edge
+// came from an unknown clock for every flip-flop and clock gate, and a netlist run lagged the RTL
+// by one edge at power-up. The bench's first clock edge is at 0.5 ns.
+`timescale 1ns/1ps
+
+`define XCHECK_SCAN_FLOP(name) \
+module name (QN, D, SE, SI, CLK); \
+  output reg QN; \
+  input D, SE, SI, CLK; \
+  reg clock_before; \
+  wire next = SE ? SI : D; \
+  initial #0.001 clock_before = CLK; \
+  always @(CLK) begin \
+    if (clock_before === 1'b0 && CLK === 1'b1) \
+      QN <= ~next; \
+    else if ((clock_before === 1'b0 && CLK !== 1'b0) || (clock_before !== 1'b0 && clock_before !== 1'b1 && CLK === 1'b1)) \
+      QN <= (QN === ~next) ? QN : 1'bx; \
+    clock_before = CLK; \
+  end \
+endmodule
+
+`XCHECK_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
+`XCHECK_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
+`XCHECK_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
+`XCHECK_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
+
+// The latch is open while the clock is low, and an unknown clock leaves it unknown unless the
+// enable agrees with what it holds
+module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
+  output GCLK;
+  input ENA, SE, CLK;
+  reg enable_latch;
+
+  always @(CLK or ENA or SE)
+    if (CLK === 1'b0)
+      enable_latch = ENA | SE;
+    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
+      enable_latch = 1'bx;
+
+  initial #0.001
+    if (CLK === 1'b0)
+      enable_latch = ENA | SE;
+
+  assign GCLK = CLK & enable_latch;
+endmodule
diff --git a/tb/xcheck/cells_tb.sv b/tb/xcheck/cells_tb.sv
new file mode 100644
index 0000000..ec26cfb
--- /dev/null
+++ b/tb/xcheck/cells_tb.sv
@@ -0,0 +1,139 @@
+`timescale 1ns/1ps
+// Unknown values through the netlist models of the four-state check: clock gate, scan flip-flop, kit cells
+
+module rqt_xcheck_cells_tb;
+
+  // The clock starts unknown and falls at time 0, as a clock tree's output does
+  logic clk;
+  logic enable = 1'b0;
+  logic test_enable = 1'b0;
+  logic data = 1'b0;
+  logic scan_data = 1'b0;
+  logic other = 1'b0;
+
+  wire gated;
+  wire gated_qn;
+  wire free_qn;
+  wire nand_y;
+  wire ao_y;
+  wire inv_y;
+
+  int errors = 0;
+  int gated_edges = 0;
+  logic gated_high;
+
+  // A clock that is low from before time 0, as the bench's own clock is, behind one gate
+  logic early_clk = 1'b0;
+  logic early_data = 1'b1;
+  wire early_gated;
+  wire early_qn;
+  wire early_gated_qn;
+
+  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated), .ENA(enable), .SE(test_enable), .CLK(clk));
+  ICGx1_ASAP7_75t_R u_early_gate (.GCLK(early_gated), .ENA(1'b1), .SE(1'b0), .CLK(early_clk));
+  SDFHx1_ASAP7_75t_R u_early (.QN(early_qn), .D(early_data), .SE(1'b0), .SI(1'b0), .CLK(early_clk));
+  SDFHx1_ASAP7_75t_R u_early_gated (.QN(early_gated_qn), .D(early_data), .SE(1'b0), .SI(1'b0), .CLK(early_gated));
+  SDFHx1_ASAP7_75t_R u_gated (.QN(gated_qn), .D(data), .SE(1'b0), .SI(scan_data), .CLK(gated));
+  SDFHx4_ASAP7_75t_R u_free (.QN(free_qn), .D(data), .SE(test_enable), .SI(scan_data), .CLK(clk));
+  NAND2x1_ASAP7_75t_R u_nand (.Y(nand_y), .A(data), .B(other));
+  AO21x1_ASAP7_75t_R u_ao (.Y(ao_y), .A1(data), .A2(other), .B(scan_data));
+  INVx1_ASAP7_75t_R u_inv (.Y(inv_y), .A(data));
+
+  always @(posedge gated) gated_edges++;
+
+  task automatic check(input string what, input logic value, input logic wanted);
+    if (value !== wanted) begin
+      $display("CELLS FAIL %s is %b, expected %b", what, value, wanted);
+      errors++;
+    end
+  endtask
+
+  // One clk cycle, with the gate's output sampled while clk is high
+  task automatic cycle();
+    #0.5 clk = 1'b1;
+    #0.25 gated_high = gated;
+    #0.25 clk = 1'b0;
+    #0.5;
+  endtask
+
+  // Its first edge is a clean one, as in the RTL
+  initial begin
+    #0.5 early_clk = 1'b1;
+    #0.25 check("flip-flop at the first edge of a clock low from the start", early_qn, 1'b0);
+    check("gated flip-flop at the first edge of a clock low from the start", early_gated_qn, 1'b0);
+  end
+
+  initial begin
+    clk = 1'b0;
+    #1;
+
+    // Known enable and data
+    enable = 1'b1;
+    data = 1'b1;
+    cycle();
+    check("open gate", gated_high, 1'b1);
+    check("gated flip-flop", gated_qn, 1'b0);
+    check("free flip-flop", free_qn, 1'b0);
+
+    // An unknown enable passes an unknown edge, which leaves the gated flip-flop unknown
+    enable = 1'bx;
+    data = 1'b0;
+    cycle();
+    check("gate with an unknown enable", gated_high, 1'bx);
+    check("flip-flop after an unknown edge", gated_qn, 1'bx);
+    check("free flip-flop", free_qn, 1'b1);
+    if (gated_edges != 2) begin
+      $display("CELLS FAIL %0d gated edges, expected 2 with the unknown one", gated_edges);
+      errors++;
+    end
+
+    // An unknown edge changes nothing when the flip-flop already holds its next value
+    enable = 1'b1;
+    cycle();
+    enable = 1'bx;
+    cycle();
+    check("flip-flop holding its next value", gated_qn, 1'b1);
+
+    // Unknown data through a clean edge, and a closed gate holds it
+    enable = 1'b1;
+    data = 1'bx;
+    cycle();
+    check("gated flip-flop with unknown data", gated_qn, 1'bx);
+    check("free flip-flop with unknown data", free_qn, 1'bx);
+    enable = 1'b0;
+    data = 1'b1;
+    cycle();
+    check("closed gate", gated_high, 1'b0);
+    check("flip-flop behind a closed gate", gated_qn, 1'bx);
+
+    // The test enable opens the gate whatever the enable
+    test_enable = 1'b1;
+    enable = 1'bx;
+    scan_data = 1'b0;
+    cycle();
+    check("gate in test mode", gated_high, 1'b1);
+    check("free flip-flop shifting", free_qn, 1'b1);
+    test_enable = 1'b0;
+
+    // Kit cells give an unknown unless another input decides
+    data = 1'bx;
+    other = 1'b1;
+    scan_data = 1'b0;
+    #0.1;
+    check("NAND2 with one input unknown", nand_y, 1'bx);
+    check("AO21 with an unknown product", ao_y, 1'bx);
+    check("INV of an unknown", inv_y, 1'bx);
+    other = 1'b0;
+    scan_data = 1'b1;
+    #0.1;
+    check("NAND2 with a 0 input", nand_y, 1'b1);
+    check("AO21 with B high", ao_y, 1'b1);
+
+    if (errors == 0)
+      $display("CELLS PASS");
+    else
+      $display("CELLS FAIL %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/xcheck/rqt_lane_xcheck_tb.sv b/tb/xcheck/rqt_lane_xcheck_tb.sv
index 146e7af..87a1621 100644
--- a/tb/xcheck/rqt_lane_xcheck_tb.sv
+++ b/tb/xcheck/rqt_lane_xcheck_tb.sv
@@ -14,6 +14,7 @@ module rqt_lane_xcheck_tb;
   localparam int CU_TIMEOUT = 6000;
   localparam int CFG_TIMEOUT = 40;
   localparam int MAX_ERRORS = 20;
+  localparam int RUN_CYCLES = 40000;
   localparam real DRIVE_NS = 0.25;
   localparam real CFG_DRIVE_NS = 1.0;
 
@@ -25,6 +26,7 @@ module rqt_lane_xcheck_tb;
 
   string fault = "";
   int seed = 1;
+  int max_errors = MAX_ERRORS;
 
   logic clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -117,13 +119,18 @@ module rqt_lane_xcheck_tb;
   task automatic enter(input string name);
     phase = name;
     $display("XCHECK %0t ps: %s", $time, name);
+    $fflush();
   endtask
 
-  // The run stops at the twentieth error, since an unknown state spreads from there.
+  // The run stops at the twentieth error, since an unknown state spreads from there. A netlist run
+  // goes on (+max_errors), so that every reset reaches the SRAM check, and shows the first twenty.
   function automatic void fail(input string what);
     failures++;
-    $display("XCHECK ERROR %0t ps, %s: %s", $time, phase, what);
-    if (failures >= MAX_ERRORS) begin
+    if (failures <= MAX_ERRORS)
+      $display("XCHECK ERROR %0t ps, %s: %s", $time, phase, what);
+    if (failures == MAX_ERRORS && max_errors > MAX_ERRORS)
+      $display("XCHECK further errors are counted, not shown");
+    if (failures >= max_errors) begin
       $display("XCHECK FAIL %0d errors, stopped", failures);
       $finish;
     end
@@ -141,8 +148,12 @@ module rqt_lane_xcheck_tb;
         fail($sformatf("lvl_last is %b", lvl_last));
       if ($isunknown(dec_valid))
         fail($sformatf("dec_valid is %b", dec_valid));
+`ifndef XCHECK_NETLIST
+      // In a netlist each scan_out bit is the last flip-flop of its chain, which in functional
+      // mode may hold data that no reset clears
       if ($isunknown(scan_out))
         fail($sformatf("scan_out is %b", scan_out));
+`endif
 
       if (lvl_valid === 1'b1) begin
         if ($isunknown(lvl_data))
@@ -188,6 +199,171 @@ module rqt_lane_xcheck_tb;
       decisions++;
   end
 
+  // SRAM clocks in the core reset
+  // No macro may see a rising clock edge (0 to X and X to 1 included) with ce_in or we_in high or
+  // unknown at a clk edge at which the core reset is in effect. That is from the third edge with
+  // rst_n low through the second edge after it rises, as the two-flop synchronizer gives it, and
+  // it is worked out here from the bench's own rst_n.
+  localparam int SRAMS = 9;
+
+  wire [SRAMS-1:0] sram_clk;
+  wire [SRAMS-1:0] sram_ce;
+  wire [SRAMS-1:0] sram_we;
+
+`ifdef XCHECK_NETLIST
+  assign sram_clk = {dut.\u_merge.u_drs.u_macro .clk, dut.\u_out.u_ls3.u_macro .clk, dut.\u_out.u_ls2.u_macro .clk,
+                     dut.\u_out.u_ls1.u_macro .clk, dut.\u_out.u_ls0.u_macro .clk, dut.\u_xform.u_tb1.u_macro .clk,
+                     dut.\u_xform.u_tb0.u_macro .clk, dut.\u_in.u_rb1.u_macro .clk, dut.\u_in.u_rb0.u_macro .clk};
+  assign sram_ce = {dut.\u_merge.u_drs.u_macro .ce_in, dut.\u_out.u_ls3.u_macro .ce_in, dut.\u_out.u_ls2.u_macro .ce_in,
+                    dut.\u_out.u_ls1.u_macro .ce_in, dut.\u_out.u_ls0.u_macro .ce_in, dut.\u_xform.u_tb1.u_macro .ce_in,
+                    dut.\u_xform.u_tb0.u_macro .ce_in, dut.\u_in.u_rb1.u_macro .ce_in, dut.\u_in.u_rb0.u_macro .ce_in};
+  assign sram_we = {dut.\u_merge.u_drs.u_macro .we_in, dut.\u_out.u_ls3.u_macro .we_in, dut.\u_out.u_ls2.u_macro .we_in,
+                    dut.\u_out.u_ls1.u_macro .we_in, dut.\u_out.u_ls0.u_macro .we_in, dut.\u_xform.u_tb1.u_macro .we_in,
+                    dut.\u_xform.u_tb0.u_macro .we_in, dut.\u_in.u_rb1.u_macro .we_in, dut.\u_in.u_rb0.u_macro .we_in};
+`else
+  assign sram_clk = {dut.u_merge.u_drs.u_macro.clk, dut.u_out.u_ls3.u_macro.clk, dut.u_out.u_ls2.u_macro.clk,
+                     dut.u_out.u_ls1.u_macro.clk, dut.u_out.u_ls0.u_macro.clk, dut.u_xform.u_tb1.u_macro.clk,
+                     dut.u_xform.u_tb0.u_macro.clk, dut.u_in.u_rb1.u_macro.clk, dut.u_in.u_rb0.u_macro.clk};
+  assign sram_ce = {dut.u_merge.u_drs.u_macro.ce_in, dut.u_out.u_ls3.u_macro.ce_in, dut.u_out.u_ls2.u_macro.ce_in,
+                    dut.u_out.u_ls1.u_macro.ce_in, dut.u_out.u_ls0.u_macro.ce_in, dut.u_xform.u_tb1.u_macro.ce_in,
+                    dut.u_xform.u_tb0.u_macro.ce_in, dut.u_in.u_rb1.u_macro.ce_in, dut.u_in.u_rb0.u_macro.ce_in};
+  assign sram_we = {dut.u_merge.u_drs.u_macro.we_in, dut.u_out.u_ls3.u_macro.we_in, dut.u_out.u_ls2.u_macro.we_in,
+                    dut.u_out.u_ls1.u_macro.we_in, dut.u_out.u_ls0.u_macro.we_in, dut.u_xform.u_tb1.u_macro.we_in,
+                    dut.u_xform.u_tb0.u_macro.we_in, dut.u_in.u_rb1.u_macro.we_in, dut.u_in.u_rb0.u_macro.we_in};
+`endif
+
+  function automatic string sram_name(input int index);
+    case (index)
+      0: return "u_in.u_rb0";
+      1: return "u_in.u_rb1";
+      2: return "u_xform.u_tb0";
+      3: return "u_xform.u_tb1";
+      4: return "u_out.u_ls0";
+      5: return "u_out.u_ls1";
+      6: return "u_out.u_ls2";
+      7: return "u_out.u_ls3";
+      default: return "u_merge.u_drs";
+    endcase
+  endfunction
+
+  // Edges are counted from rst_n falling, or from time 0 for the power-up reset
+  int reset_edge = 0;
+  real reset_fall_ns = 0.0;
+  bit rst_n_low_1 = 1'b0;
+  bit rst_n_low_2 = 1'b0;
+  bit reset_effect = 1'b0;
+  bit reset_effect_before = 1'b0;
+  int reset_edge_before = 0;
+  real edge_ns = -1.0;
+  string reset_phase = "";
+
+  always @(negedge rst_n) begin
+    reset_edge = 0;
+    reset_fall_ns = $realtime / 1ns;
+    reset_phase = phase;
+  end
+
+  // The mid-traffic reset must see residual beats taken at the first and second edge after
+  // rst_n falls, the last ones that the lane accepts
+  bit [2:0] beat_at_reset_edge = 3'b000;
+
+  always @(posedge clk) begin
+    reset_edge_before = reset_edge;
+    reset_effect_before = reset_effect;
+    reset_edge++;
+    edge_ns = $realtime / 1ns;
+    reset_effect = rst_n_low_2;
+    rst_n_low_2 = rst_n_low_1;
+    rst_n_low_1 = rst_n !== 1'b1;
+    if (rst_n === 1'b0 && reset_fall_ns > 0.0 && reset_edge <= 2 && res_valid && res_ready === 1'b1)
+      beat_at_reset_edge[reset_edge] = 1'b1;
+  end
+
+  // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
+  // followed, so that the order of events inside a time step cannot move it to another edge.
+  real sram_edge_ns [SRAMS][2];
+  logic [1:0] sram_edge_pins [SRAMS][2];
+  int sram_pending [SRAMS];
+
+  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
+    always @(posedge sram_clk[s]) begin
+      if (sram_pending[s] < 2) begin
+        sram_edge_ns[s][sram_pending[s]] = $realtime / 1ns;
+        sram_edge_pins[s][sram_pending[s]] = {sram_ce[s], sram_we[s]};
+      end
+      sram_pending[s]++;
+    end
+  end
+
+  // One line for each SRAM and reset: how many edges, the first and last, and the pin values seen
+  int sram_errors = 0;
+  int sram_edges_judged = 0;
+  int sram_edges_cfg_reset = 0;
+  int sram_bad [SRAMS];
+  int sram_first [SRAMS];
+  int sram_last [SRAMS];
+  string sram_pins_seen [SRAMS];
+  int sram_total [SRAMS];
+
+  function automatic void sram_report();
+    string counted;
+    counted = "from power-up";
+    if (reset_fall_ns > 0.0)
+      counted = $sformatf("after rst_n fell at %0.3f ns (%s)", reset_fall_ns, reset_phase);
+    for (int s = 0; s < SRAMS; s++) begin
+      if (sram_bad[s] > 0) begin
+        $display("XCHECK SRAM ERROR %s clocked at %0d clk edges in the core reset, edges %0d to %0d %s, ce_in/we_in %s",
+                 sram_name(s), sram_bad[s], sram_first[s], sram_last[s], counted, sram_pins_seen[s]);
+        sram_bad[s] = 0;
+        sram_pins_seen[s] = "";
+      end
+    end
+    $fflush();
+  endfunction
+
+  function automatic void sram_judge(input int s, input int edge_number, input bit effect, input logic [1:0] pins);
+    string seen;
+    if (!effect) begin
+      if (cfg_rst_n !== 1'b1 && rst_n === 1'b1) sram_edges_cfg_reset++;
+      return;
+    end
+    sram_edges_judged++;
+    if (pins === 2'b00) return;
+    seen = $sformatf("%b/%b", pins[1], pins[0]);
+    if (sram_bad[s] == 0) begin
+      sram_first[s] = edge_number;
+      sram_pins_seen[s] = seen;
+    end else if (sram_pins_seen[s].len() < 24 && !contains(sram_pins_seen[s], seen)) begin
+      sram_pins_seen[s] = {sram_pins_seen[s], " ", seen};
+    end
+    sram_last[s] = edge_number;
+    sram_bad[s]++;
+    sram_total[s]++;
+    sram_errors++;
+  endfunction
+
+  function automatic bit contains(input string text, input string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  always @(negedge clk) begin
+    for (int s = 0; s < SRAMS; s++) begin
+      for (int k = 0; k < sram_pending[s] && k < 2; k++) begin
+        if (sram_edge_ns[s][k] >= edge_ns)
+          sram_judge(s, reset_edge, reset_effect, sram_edge_pins[s][k]);
+        else
+          sram_judge(s, reset_edge_before, reset_effect_before, sram_edge_pins[s][k]);
+      end
+      if (sram_pending[s] > 2)
+        fail($sformatf("%s saw %0d clock edges in one clk cycle", sram_name(s), sram_pending[s]));
+      sram_pending[s] = 0;
+    end
+    if (reset_effect_before && !reset_effect)
+      sram_report();
+  end
+
   // Resets
   // Outputs are judged from the time a reset is in effect to the end of the run.
   task automatic core_reset();
@@ -217,6 +393,27 @@ module rqt_lane_xcheck_tb;
     repeat (cycles) @(posedge clk);
   endtask
 
+  // Waits until the lane has taken this many more residual beats
+  int beats_taken = 0;
+
+  always @(posedge clk)
+    if (res_valid && res_ready === 1'b1)
+      beats_taken++;
+
+  task automatic wait_beats(input int count);
+    int target;
+    int waited;
+    target = beats_taken + count;
+    waited = 0;
+    while (beats_taken < target && waited < CU_TIMEOUT) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (beats_taken < target)
+      fail($sformatf("the lane took %0d of %0d residual beats in %0d cycles", count - (target - beats_taken), count,
+                     CU_TIMEOUT));
+  endtask
+
   // Register port
   task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
     int waited;
@@ -300,17 +497,64 @@ module rqt_lane_xcheck_tb;
 
   // Planted fault, an unknown sequencer state once both domains are out of reset
   task automatic unknown_state();
+`ifndef XCHECK_NETLIST
     @(posedge clk);
     #(DRIVE_NS * 1ns);
     force dut.u_seq.state = 'x;
     @(posedge clk);
     #(DRIVE_NS * 1ns);
     release dut.u_seq.state;
+`endif
   endtask
 
+  // Summary and verdict, at the end of the run or at the watchdog
+  function automatic void finish_run();
+    $display("XCHECK control outputs sampled on %0d clk and %0d cfg_clk edges, %0d level beats, %0d decisions",
+             core_samples, cfg_samples, level_beats, decisions);
+    $display("XCHECK data outputs unknown outside valid: lvl_data %0d of %0d, dec_split/dec_cost %0d of %0d, cfg_rdata %0d of %0d",
+             lvl_data_idle_x, lvl_data_idle_samples, dec_data_idle_x, dec_data_idle_samples,
+             cfg_rdata_idle_x, cfg_rdata_idle_samples);
+
+    // SRAM check, and the cases that it needs to have seen
+    sram_report();
+    if (fault == "") begin
+      if (beat_at_reset_edge[2:1] != 2'b11)
+        fail("no core reset had residual beats taken at both the first and the second edge after rst_n fell");
+      if (sram_edges_cfg_reset == 0)
+        fail("no SRAM was clocked during a configuration reset alone");
+    end
+    $display("XCHECK SRAM clock edges in the core reset: %0d, with ce_in or we_in high or unknown: %0d",
+             sram_edges_judged, sram_errors);
+    for (int s = 0; s < SRAMS; s++)
+      if (sram_total[s] > 0)
+        $display("XCHECK SRAM %s: %0d clock edges in the core reset with ce_in or we_in high or unknown",
+                 sram_name(s), sram_total[s]);
+    $display("XCHECK SRAM clock edges in a configuration reset alone, where the check does not apply: %0d",
+             sram_edges_cfg_reset);
+    if (sram_errors == 0)
+      $display("XCHECK SRAM PASS");
+    else
+      $display("XCHECK SRAM FAIL");
+
+    if (failures == 0 && sram_errors == 0 && core_samples > 0 && cfg_samples > 0)
+      $display("XCHECK PASS");
+    else
+      $display("XCHECK FAIL %0d errors, %0d SRAM clock edges in the core reset", failures, sram_errors);
+    $finish;
+  endfunction
+
+  // A netlist whose state stays unknown can leave the bench waiting for a beat forever
+  initial begin
+    repeat (RUN_CYCLES) @(posedge clk);
+    phase = "watchdog";
+    fail($sformatf("the run did not end within %0d clk cycles", RUN_CYCLES));
+    finish_run();
+  end
+
   initial begin
     void'($value$plusargs("fault=%s", fault));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("max_errors=%d", max_errors));
     if (fault != "" && fault != "no_reset" && fault != "unknown_state") begin
       $display("XCHECK FAIL unknown fault %s", fault);
       $finish;
@@ -319,8 +563,18 @@ module rqt_lane_xcheck_tb;
       rst_n = 1'b1;
 
     // Core reset alone from power-up, configuration side still unknown
+`ifdef XCHECK_NETLIST
+    // A netlist gets the configuration reset with it. An unknown request from the configuration
+    // side reaches every register that a write can change, where the RTL's if statements drop it,
+    // and the lane then takes no residual beat.
+    cfg_rst_n = 1'b0;
+    enter("both resets from power-up");
+    core_reset();
+    cfg_rst_n = 1'b1;
+`else
     enter("core reset alone from power-up");
     core_reset();
+`endif
     idle(IDLE_CYCLES);
     $display("XCHECK cfg_ack is %b before its own reset", cfg_ack);
 
@@ -347,7 +601,7 @@ module rqt_lane_xcheck_tb;
     fork
       send_beats(BEATS);
     join_none
-    idle(20);
+    wait_beats(20);
     fork
       core_reset();
       begin
@@ -363,6 +617,17 @@ module rqt_lane_xcheck_tb;
     run_cu();
     idle(IDLE_CYCLES);
 
+    // Configuration reset alone while a CU is in the lane and its SRAMs are in use
+    enter("configuration reset alone during a CU");
+    fork
+      run_cu();
+      begin
+        idle(400);
+        cfg_reset();
+      end
+    join
+    idle(IDLE_CYCLES);
+
     // Configuration reset alone during an access, whose request is then taken again
     enter("configuration reset alone during an access");
     fork
@@ -405,16 +670,7 @@ module rqt_lane_xcheck_tb;
     run_cu();
     idle(IDLE_CYCLES);
 
-    $display("XCHECK control outputs sampled on %0d clk and %0d cfg_clk edges, %0d level beats, %0d decisions",
-             core_samples, cfg_samples, level_beats, decisions);
-    $display("XCHECK data outputs unknown outside valid: lvl_data %0d of %0d, dec_split/dec_cost %0d of %0d, cfg_rdata %0d of %0d",
-             lvl_data_idle_x, lvl_data_idle_samples, dec_data_idle_x, dec_data_idle_samples,
-             cfg_rdata_idle_x, cfg_rdata_idle_samples);
-    if (failures == 0 && core_samples > 0 && cfg_samples > 0)
-      $display("XCHECK PASS");
-    else
-      $display("XCHECK FAIL %0d errors", failures);
-    $finish;
+    finish_run();
   end
 
 endmodule
