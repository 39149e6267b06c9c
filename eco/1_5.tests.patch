diff --git a/scripts/xcheck.sh b/scripts/xcheck.sh
index 36e6fc2..4751c5e 100755
--- a/scripts/xcheck.sh
+++ b/scripts/xcheck.sh
@@ -1,5 +1,5 @@
 #!/bin/sh
-# Four-state reset simulation of rqt_lane on Icarus: no control output unknown and no SRAM clocked in reset
+# Four-state reset simulation of rqt_lane on Icarus: no control output unknown, no SRAM clocked in reset or read at its first edge
 set -u
 
 usage="usage: scripts/xcheck.sh [--fault no_reset|unknown_state] [--netlist FILE] [--out DIR]"
@@ -115,5 +115,7 @@ grep -A1 '^ERROR:' "$out/run.log" | head -n 6
 bench=$(grep '^XCHECK \(PASS\|FAIL\)' "$out/run.log" | tail -n 1)
 [ "$bench" = "XCHECK PASS" ] || verdict "FAIL: ${bench:-the bench gave no verdict}, see $out/run.log"
 grep -qx 'XCHECK SRAM PASS' "$out/run.log" || verdict "FAIL: the bench gave no SRAM verdict, see $out/run.log"
+grep -qx 'XCHECK SRAM RELEASE PASS' "$out/run.log" \
+  || verdict "FAIL: the bench gave no verdict on the first edge after the core reset, see $out/run.log"
 [ "$assertions" -eq 0 ] || verdict "FAIL: $assertions assertion failures in the RTL, see $out/run.log"
 verdict PASS
diff --git a/tb/probes.sh b/tb/probes.sh
index 2c4cecc..8e6e3b8 100644
--- a/tb/probes.sh
+++ b/tb/probes.sh
@@ -99,10 +99,12 @@ fi
 echo "Built in $(($(date +%s) - start)) s"
 
 # Runs
-# A run passes when it ends in BENCH PASS with no BENCH FAIL. The failures of the SRAM checkers are
-# counted apart, so that a run shows whether anything else failed.
+# A run passes when it ends in BENCH PASS with no BENCH FAIL, and its SRAM checkers judged the first
+# edge after the power-up reset. The failures of the SRAM checkers are counted apart, so that a run
+# shows whether anything else failed.
 limit=600
 [ -n "$netlist" ] && limit=7200
+rm -f "$out"/run.*.log
 echo "$runs" | tr ';' '\n' | while read -r plusargs; do
   [ -n "$plusargs" ] || continue
   name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
@@ -114,17 +116,45 @@ echo "$runs" | tr ';' '\n' | while read -r plusargs; do
   summary=$(grep '^[0-9]* SRAMs checked' "$log")
   # Verilator's own report lines start with "- " and follow the bench's last line
   last=$(grep -v '^- ' "$log" | tail -n 1)
-  if [ $status -eq 0 ] && [ "$fails" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
+  if [ $status -eq 0 ] && [ "$fails" -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^SRAM RELEASE power-up: ' "$log"; then
     echo "PASS $plusargs: $summary"
   else
     echo "FAIL $plusargs (exit $status): $other failures other than the SRAM check, see $log"
     [ -n "$summary" ] && echo "  $summary"
+    grep -q '^SRAM RELEASE power-up: ' "$log" || echo "  no SRAM checker judged the first edge after the power-up reset"
     grep 'BENCH FAIL\|%Error' "$log" | head -n 3 | sed 's/^/  /'
     grep '^SRAM CHECK' "$log" | head -n 12 | sed 's/^/  /'
   fi
+  grep '^SRAM RELEASE [a-z -]*: ' "$log" | sed 's/^/  /'
 done > "$out/runs.txt"
 cat "$out/runs.txt"
 
+# First edge after the core reset, by case and SRAM over all runs
+for log in "$out"/run.*.log; do
+  [ -f "$log" ] || continue
+  sed -n 's/^SRAM RELEASE \(.*\) \(u_[a-z]*\.u_[a-z0-9]*\): judged \([0-9]*\), clocked \([0-9]*\), ce_in high or unknown \([0-9]*\), not judged \([0-9]*\)$/\1|\2|\3|\4|\5|\6/p' "$log"
+done | awk -F'|' '
+  {
+    key = $1 "|" $2
+    if (!(key in order)) { order[key] = ++count; keys[count] = key }
+    if ($3 + $6 > 0) runs[key]++
+    judged[key] += $3; clocked[key] += $4; broken[key] += $5; unjudged[key] += $6
+    if ($5 > 0) broken_runs[key]++
+  }
+  END {
+    printf "First clk edge after the core reset, over all runs\n"
+    printf "%-12s %-16s %5s %7s %8s %24s %11s\n", "case", "SRAM", "runs", "judged", "clocked", "ce_in high/unknown (runs)", "not judged"
+    pairs = 0
+    for (i = 1; i <= count; i++) {
+      split(keys[i], part, "|")
+      printf "%-12s %-16s %5d %7d %8d %17d (%4d) %11d\n", part[1], part[2], runs[keys[i]], judged[keys[i]], clocked[keys[i]],
+             broken[keys[i]], broken_runs[keys[i]], unjudged[keys[i]]
+      if (broken[keys[i]] + unjudged[keys[i]] > 0) { pairs++; list = list "\n  " part[1] ": " part[2] }
+    }
+    printf "Rule broken or not judged for %d of %d case and SRAM pairs%s\n", pairs, count, list
+  }' > "$out/release.txt"
+cat "$out/release.txt"
+
 total=$(grep -c '^\(PASS\|FAIL\) ' "$out/runs.txt")
 failed=$(grep -c '^FAIL ' "$out/runs.txt")
 [ "$total" -gt 0 ] || verdict "FAIL: no run was made"
diff --git a/tb/rqt_lane_probes.sv b/tb/rqt_lane_probes.sv
index e31259c..65070f4 100644
--- a/tb/rqt_lane_probes.sv
+++ b/tb/rqt_lane_probes.sv
@@ -123,6 +123,13 @@ endmodule
 // the core reset is in effect. That is from the third edge with rst_n low through the second edge
 // after it rises, as the two-flop synchronizer gives it, and it is worked out here from the
 // bench's rst_n, not from the design's reset.
+//
+// Nor may it see one with ce_in high or unknown at the first edge at which the reset is no longer
+// in effect, the third edge after rst_n rises, where the level stores and u_drs still hold the
+// enables that they reset to. Each reset is classed as power-up (the first of the run), both
+// resets (cfg_rst_n low at a clk edge at which rst_n is low or the core reset is in effect) or
+// core reset alone. That edge is judged once for every reset, and an unknown macro clock around
+// it, or an unknown rst_n in the reset, leaves it unjudged, which fails too.
 module rqt_sram_reset_check (
   input logic clk,
   input logic ce,
@@ -130,6 +137,7 @@ module rqt_sram_reset_check (
 );
 
   string name;
+  int index = -1;
   int reset_edge = 0;
   real reset_fall_ns = 0.0;
   bit rst_n_low_1 = 1'b0;
@@ -146,6 +154,22 @@ module rqt_sram_reset_check (
   int last_bad = 0;
   string pins_seen = "";
 
+  // First edge after the reset, counted from the start of the run
+  longint clk_edges = 0;
+  longint release_edge = -1;
+  bit release_open = 1'b0;
+  int release_case = 0;
+  int releases = 0;
+  bit cfg_reset_with_core = 1'b0;
+  real rise_ns = 0.0;
+  real release_ns = 0.0;
+  bit clock_unknown = 1'b0;
+  bit release_unknown = 1'b0;
+  bit release_broken = 1'b0;
+  int release_clocked = 0;
+  logic release_ce = 1'b0;
+  bit rst_n_unknown = 1'b0;
+
   function automatic bit contains(input string text, input string part);
     for (int i = 0; i + part.len() <= text.len(); i++)
       if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
@@ -153,12 +177,17 @@ module rqt_sram_reset_check (
   endfunction
 
   // The instance path names the SRAM, in the RTL and in a netlist alike
-  function automatic string sram_of(input string path);
-    string units [9] = '{"u_in.", "u_in.", "u_xform.", "u_xform.", "u_out.", "u_out.", "u_out.", "u_out.", "u_merge."};
+  function automatic int sram_index(input string path);
     string srams [9] = '{"u_rb0", "u_rb1", "u_tb0", "u_tb1", "u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_drs"};
     for (int i = 0; i < 9; i++)
-      if (contains(path, srams[i])) return {units[i], srams[i]};
-    return path;
+      if (contains(path, srams[i])) return i;
+    return -1;
+  endfunction
+
+  function automatic string sram_name(input int i);
+    string units [9] = '{"u_in.", "u_in.", "u_xform.", "u_xform.", "u_out.", "u_out.", "u_out.", "u_out.", "u_merge."};
+    string srams [9] = '{"u_rb0", "u_rb1", "u_tb0", "u_tb1", "u_ls0", "u_ls1", "u_ls2", "u_ls3", "u_drs"};
+    return {units[i], srams[i]};
   endfunction
 
   function automatic string counted_from();
@@ -167,8 +196,11 @@ module rqt_sram_reset_check (
   endfunction
 
   initial begin
-    name = sram_of($sformatf("%m"));
+    index = sram_index($sformatf("%m"));
+    name = index >= 0 ? sram_name(index) : $sformatf("%m");
     rqt_lane_tb.sram_checkers++;
+    if (index >= 0) rqt_lane_tb.sram_names[index] = name;
+    else rqt_lane_tb.fail($sformatf("SRAM checker %s is bound into no known SRAM", name));
   end
 
   always @(negedge rqt_lane_tb.rst_n) begin
@@ -176,14 +208,27 @@ module rqt_sram_reset_check (
     reset_fall_ns = $realtime / 1ns;
   end
 
+  always @(posedge rqt_lane_tb.rst_n) rise_ns = $realtime / 1ns;
+
   always @(posedge rqt_lane_tb.clk) begin
     reset_edge_before = reset_edge;
     reset_effect_before = reset_effect;
     reset_edge++;
+    clk_edges++;
     edge_ns = $realtime / 1ns;
     reset_effect = rst_n_low_2;
     rst_n_low_2 = rst_n_low_1;
     rst_n_low_1 = rqt_lane_tb.rst_n !== 1'b1;
+    if ($isunknown(rqt_lane_tb.rst_n)) rst_n_unknown = 1'b1;
+    if ((rst_n_low_1 || reset_effect) && rqt_lane_tb.cfg_rst_n !== 1'b1) cfg_reset_with_core = 1'b1;
+    if (reset_effect_before && !reset_effect) open_release();
+  end
+
+  always @(clk) begin
+    if ($isunknown(clk)) begin
+      clock_unknown = 1'b1;
+      if (release_open) release_unknown = 1'b1;
+    end
   end
 
   always @(posedge clk) begin
@@ -217,13 +262,76 @@ module rqt_sram_reset_check (
     bad++;
   endfunction
 
+  function automatic void open_release();
+    release_open = 1'b1;
+    release_edge = clk_edges;
+    release_ns = edge_ns;
+    if (releases == 0) release_case = 0;
+    else if (cfg_reset_with_core) release_case = 2;
+    else release_case = 1;
+    releases++;
+    cfg_reset_with_core = 1'b0;
+    release_unknown = clock_unknown || rst_n_unknown;
+    rst_n_unknown = 1'b0;
+    release_broken = 1'b0;
+    release_clocked = 0;
+    release_ce = 1'b0;
+  endfunction
+
+  function automatic void judge_release(input longint edge_number, input logic ce_pin);
+    if (!release_open || edge_number != release_edge) return;
+    release_clocked++;
+    if (ce_pin !== 1'b0 && !release_broken) begin
+      release_broken = 1'b1;
+      release_ce = ce_pin;
+    end
+  endfunction
+
+  // Every reset adds one judged or unjudged edge for each SRAM. The run fails on the first broken
+  // or unjudged edge, and each SRAM shows its first in each case.
+  function automatic void close_release();
+    string where;
+    release_open = 1'b0;
+    if (index < 0) return;
+    where = $sformatf("(%s) at %0.3f ns, rst_n rose at %0.3f ns", rqt_lane_tb.release_case_name(release_case), release_ns,
+                      rise_ns);
+    rqt_lane_tb.release_clocked[release_case][index] += release_clocked;
+    if (release_broken) begin
+      if (rqt_lane_tb.release_broken[release_case][index] == 0)
+        $display("SRAM CHECK %s clocked with ce_in %b at the first clk edge after the core reset %s",
+                 name, release_ce, where);
+      if (rqt_lane_tb.release_failures == 0)
+        rqt_lane_tb.fail($sformatf("SRAM %s clocked with ce_in %b at the first clk edge after the core reset %s",
+                                   name, release_ce, where));
+      rqt_lane_tb.release_failures++;
+      rqt_lane_tb.release_broken[release_case][index]++;
+      rqt_lane_tb.release_judged[release_case][index]++;
+    end else if (release_unknown) begin
+      if (rqt_lane_tb.release_unjudged[release_case][index] == 0)
+        $display("SRAM CHECK %s: the first clk edge after the core reset %s is not judged, its clock or rst_n was unknown",
+                 name, where);
+      if (rqt_lane_tb.release_failures == 0)
+        rqt_lane_tb.fail($sformatf("SRAM %s: the first clk edge after the core reset %s is not judged, its clock or rst_n was unknown",
+                                   name, where));
+      rqt_lane_tb.release_failures++;
+      rqt_lane_tb.release_unjudged[release_case][index]++;
+    end else begin
+      rqt_lane_tb.release_judged[release_case][index]++;
+    end
+  endfunction
+
   // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
   // followed, so that the order of events inside a time step cannot move it to another edge.
   // Each reset gets one line for each SRAM clocked in it.
   always @(negedge rqt_lane_tb.clk) begin
     for (int k = 0; k < pending && k < 2; k++) begin
-      if (pending_ns[k] >= edge_ns) judge(reset_edge, reset_effect, pending_pins[k]);
-      else judge(reset_edge_before, reset_effect_before, pending_pins[k]);
+      if (pending_ns[k] >= edge_ns) begin
+        judge(reset_edge, reset_effect, pending_pins[k]);
+        judge_release(clk_edges, pending_pins[k][1]);
+      end else begin
+        judge(reset_edge_before, reset_effect_before, pending_pins[k]);
+        judge_release(clk_edges - 1, pending_pins[k][1]);
+      end
     end
     if (pending > 2) rqt_lane_tb.fail($sformatf("SRAM %s saw %0d clock edges in one clk cycle", name, pending));
     pending = 0;
@@ -232,6 +340,12 @@ module rqt_sram_reset_check (
                name, bad, first_bad, last_bad, counted_from(), pins_seen);
       bad = 0;
     end
+
+    // A late macro edge of the first edge after the reset arrives before the next falling edge
+    if ($isunknown(clk)) clock_unknown = 1'b1;
+    if (release_open && clock_unknown) release_unknown = 1'b1;
+    if (release_open && clk_edges > release_edge) close_release();
+    clock_unknown = $isunknown(clk);
   end
 
 endmodule
diff --git a/tb/rqt_lane_tb.sv b/tb/rqt_lane_tb.sv
index 07d7ed9..88f8839 100644
--- a/tb/rqt_lane_tb.sv
+++ b/tb/rqt_lane_tb.sv
@@ -22,7 +22,7 @@ module rqt_lane_tb #(
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_ROUND = 8'h03;
   localparam logic [7:0] ADDR_CU_COUNT = 8'h04;
-  localparam logic [31:0] ID_VALUE = 32'h5251_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5251_5402;
 
   localparam int KIND_NONE = 0;
   localparam int KIND_ID = 1;
@@ -247,6 +247,14 @@ module rqt_lane_tb #(
   longint sram_bad_edges = 0;
   longint sram_edges_cfg_reset = 0;
 
+  // Their first edge after each core reset, by case (power-up, core reset alone, both resets) and SRAM
+  string sram_names [9];
+  int release_judged [3][9];
+  int release_clocked [3][9];
+  int release_broken [3][9];
+  int release_unjudged [3][9];
+  int release_failures = 0;
+
   function automatic void fail(input string message);
     failures++;
     $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime / 1.0ns, cycle, message);
@@ -256,6 +264,52 @@ module rqt_lane_tb #(
     end
   endfunction
 
+  function automatic string release_case_name(input int index);
+    case (index)
+      0: return "power-up";
+      1: return "core reset";
+      default: return "both resets";
+    endcase
+  endfunction
+
+  // One line for each case and each SRAM. Every SRAM must have judged the first edge after every
+  // reset, and the resets that the test makes must have been seen.
+  function automatic void release_summary();
+    int resets;
+    int judged;
+    int clocked;
+    int unjudged;
+    string broken_by;
+
+    if (sram_checkers != 9) fail($sformatf("%0d SRAM checkers are bound, expected 9", sram_checkers));
+    for (int c = 0; c < 3; c++) begin
+      resets = 0;
+      judged = 0;
+      clocked = 0;
+      unjudged = 0;
+      broken_by = "";
+      for (int s = 0; s < 9; s++) begin
+        if (release_judged[c][s] + release_unjudged[c][s] > resets) resets = release_judged[c][s] + release_unjudged[c][s];
+        judged += release_judged[c][s];
+        clocked += release_clocked[c][s];
+        unjudged += release_unjudged[c][s];
+        if (release_broken[c][s] > 0) broken_by = {broken_by, " ", sram_names[s]};
+      end
+      $display("SRAM RELEASE %s: resets %0d, first edges judged %0d, macro clocked at %0d, not judged %0d, ce_in high or unknown at:%s",
+               release_case_name(c), resets, judged, clocked, unjudged, broken_by == "" ? " none" : broken_by);
+      for (int s = 0; s < 9; s++) begin
+        $display("SRAM RELEASE %s %s: judged %0d, clocked %0d, ce_in high or unknown %0d, not judged %0d",
+                 release_case_name(c), sram_names[s], release_judged[c][s], release_clocked[c][s],
+                 release_broken[c][s], release_unjudged[c][s]);
+        if (release_judged[c][s] + release_unjudged[c][s] != resets)
+          fail($sformatf("the checker of %s saw %0d of the %0d resets of the %s case", sram_names[s],
+                         release_judged[c][s] + release_unjudged[c][s], resets, release_case_name(c)));
+      end
+      if (resets == 0 && (c == 0 || (c == 1 && test_name == "core_reset") || (c == 2 && test_name == "both_resets")))
+        fail($sformatf("the SRAM checkers judged no first edge after a reset of the %s case", release_case_name(c)));
+    end
+  endfunction
+
   function automatic int unsigned random_next(input int stream);
     int unsigned value;
     value = random_state[stream];
@@ -2141,6 +2195,7 @@ module rqt_lane_tb #(
     if (sram_checkers > 0)
       $display("%0d SRAMs checked: %0d clock edges in the core reset, %0d of them with ce_in or we_in high or unknown, %0d in a configuration reset alone",
                sram_checkers, sram_edges_in_reset, sram_bad_edges, sram_edges_cfg_reset);
+    if (sram_checkers > 0) release_summary();
     if (checked_cus == 0) fail("no CU was checked");
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d failures", failures);
diff --git a/tb/xcheck/rqt_lane_xcheck_tb.sv b/tb/xcheck/rqt_lane_xcheck_tb.sv
index 87a1621..0913e73 100644
--- a/tb/xcheck/rqt_lane_xcheck_tb.sv
+++ b/tb/xcheck/rqt_lane_xcheck_tb.sv
@@ -204,7 +204,15 @@ module rqt_lane_xcheck_tb;
   // unknown at a clk edge at which the core reset is in effect. That is from the third edge with
   // rst_n low through the second edge after it rises, as the two-flop synchronizer gives it, and
   // it is worked out here from the bench's own rst_n.
+  //
+  // Nor may it see one with ce_in high or unknown at the first edge at which the reset is no
+  // longer in effect, the third edge after rst_n rises, where the level stores and u_drs still
+  // hold the enables that they reset to. Each reset is classed as power-up (the first of the run),
+  // both resets (cfg_rst_n low at a clk edge at which rst_n is low or the core reset is in effect)
+  // or core reset alone. That edge is judged once for every reset, and an unknown macro clock
+  // around it, or an unknown rst_n in the reset, leaves it unjudged, which fails too.
   localparam int SRAMS = 9;
+  localparam int CASES = 3;
 
   wire [SRAMS-1:0] sram_clk;
   wire [SRAMS-1:0] sram_ce;
@@ -267,16 +275,105 @@ module rqt_lane_xcheck_tb;
   // rst_n falls, the last ones that the lane accepts
   bit [2:0] beat_at_reset_edge = 3'b000;
 
+  // First edge after the core reset, counted from the start of the run
+  longint clk_edges = 0;
+  longint release_edge = -1;
+  bit release_open = 1'b0;
+  int release_case = 0;
+  int releases = 0;
+  bit cfg_reset_with_core = 1'b0;
+  bit rst_n_unknown = 1'b0;
+  real rise_ns = 0.0;
+  real release_ns = 0.0;
+  bit sram_clock_unknown [SRAMS];
+  bit release_unknown [SRAMS];
+  bit release_broken [SRAMS];
+  int release_edges [SRAMS];
+  logic release_ce [SRAMS];
+  int release_resets [CASES];
+  int release_judged [CASES][SRAMS];
+  int release_clocked [CASES][SRAMS];
+  int release_bad [CASES][SRAMS];
+  int release_unjudged [CASES][SRAMS];
+  int release_errors = 0;
+
+  function automatic string case_name(input int index);
+    case (index)
+      0: return "power-up";
+      1: return "core reset";
+      default: return "both resets";
+    endcase
+  endfunction
+
+  function automatic void release_start();
+    release_open = 1'b1;
+    release_edge = clk_edges;
+    release_ns = edge_ns;
+    if (releases == 0) release_case = 0;
+    else if (cfg_reset_with_core) release_case = 2;
+    else release_case = 1;
+    releases++;
+    cfg_reset_with_core = 1'b0;
+    release_resets[release_case]++;
+    for (int s = 0; s < SRAMS; s++) begin
+      release_unknown[s] = sram_clock_unknown[s] || rst_n_unknown;
+      release_broken[s] = 1'b0;
+      release_edges[s] = 0;
+      release_ce[s] = 1'b0;
+    end
+    rst_n_unknown = 1'b0;
+  endfunction
+
+  function automatic void release_judge(input int s, input longint edge_number, input logic ce_pin);
+    if (!release_open || edge_number != release_edge) return;
+    release_edges[s]++;
+    if (ce_pin !== 1'b0 && !release_broken[s]) begin
+      release_broken[s] = 1'b1;
+      release_ce[s] = ce_pin;
+    end
+  endfunction
+
+  function automatic void release_finish();
+    release_open = 1'b0;
+    for (int s = 0; s < SRAMS; s++) begin
+      release_clocked[release_case][s] += release_edges[s];
+      if (release_broken[s]) begin
+        release_bad[release_case][s]++;
+        release_judged[release_case][s]++;
+        release_errors++;
+        $display("XCHECK SRAM ERROR %s clocked with ce_in %b at the first clk edge after the core reset (%s), %0.3f ns, rst_n rose at %0.3f ns",
+                 sram_name(s), release_ce[s], case_name(release_case), release_ns, rise_ns);
+      end else if (release_unknown[s]) begin
+        release_unjudged[release_case][s]++;
+        release_errors++;
+        $display("XCHECK SRAM ERROR %s: the first clk edge after the core reset (%s) at %0.3f ns is not judged, its clock or rst_n was unknown, rst_n rose at %0.3f ns",
+                 sram_name(s), case_name(release_case), release_ns, rise_ns);
+      end else begin
+        release_judged[release_case][s]++;
+      end
+    end
+    $fflush();
+  endfunction
+
+  always @(posedge rst_n) rise_ns = $realtime / 1ns;
+
   always @(posedge clk) begin
     reset_edge_before = reset_edge;
     reset_effect_before = reset_effect;
     reset_edge++;
+    clk_edges++;
     edge_ns = $realtime / 1ns;
     reset_effect = rst_n_low_2;
     rst_n_low_2 = rst_n_low_1;
     rst_n_low_1 = rst_n !== 1'b1;
+    if ($isunknown(rst_n))
+      rst_n_unknown = 1'b1;
     if (rst_n === 1'b0 && reset_fall_ns > 0.0 && reset_edge <= 2 && res_valid && res_ready === 1'b1)
       beat_at_reset_edge[reset_edge] = 1'b1;
+    if ((rst_n_low_1 || reset_effect) && cfg_rst_n !== 1'b1)
+      cfg_reset_with_core = 1'b1;
+    if (reset_effect_before && !reset_effect)
+      release_start();
   end
 
   // A macro edge is judged at the next falling clk edge, against the rising clk edge that it
@@ -293,6 +390,13 @@ module rqt_lane_xcheck_tb;
       end
       sram_pending[s]++;
     end
+
+    always @(sram_clk[s]) begin
+      if ($isunknown(sram_clk[s])) begin
+        sram_clock_unknown[s] = 1'b1;
+        if (release_open) release_unknown[s] = 1'b1;
+      end
+    end
   end
 
   // One line for each SRAM and reset: how many edges, the first and last, and the pin values seen
@@ -351,10 +455,13 @@ module rqt_lane_xcheck_tb;
   always @(negedge clk) begin
     for (int s = 0; s < SRAMS; s++) begin
       for (int k = 0; k < sram_pending[s] && k < 2; k++) begin
-        if (sram_edge_ns[s][k] >= edge_ns)
+        if (sram_edge_ns[s][k] >= edge_ns) begin
           sram_judge(s, reset_edge, reset_effect, sram_edge_pins[s][k]);
-        else
+          release_judge(s, clk_edges, sram_edge_pins[s][k][1]);
+        end else begin
           sram_judge(s, reset_edge_before, reset_effect_before, sram_edge_pins[s][k]);
+          release_judge(s, clk_edges - 1, sram_edge_pins[s][k][1]);
+        end
       end
       if (sram_pending[s] > 2)
         fail($sformatf("%s saw %0d clock edges in one clk cycle", sram_name(s), sram_pending[s]));
@@ -362,6 +469,16 @@ module rqt_lane_xcheck_tb;
     end
     if (reset_effect_before && !reset_effect)
       sram_report();
+
+    // A late macro edge of the first edge after the reset arrives before the next falling edge
+    for (int s = 0; s < SRAMS; s++) begin
+      if ($isunknown(sram_clk[s])) sram_clock_unknown[s] = 1'b1;
+      if (release_open && sram_clock_unknown[s]) release_unknown[s] = 1'b1;
+    end
+    if (release_open && clk_edges > release_edge)
+      release_finish();
+    for (int s = 0; s < SRAMS; s++)
+      sram_clock_unknown[s] = $isunknown(sram_clk[s]);
   end
 
   // Resets
@@ -536,10 +653,42 @@ module rqt_lane_xcheck_tb;
     else
       $display("XCHECK SRAM FAIL");
 
-    if (failures == 0 && sram_errors == 0 && core_samples > 0 && cfg_samples > 0)
+    // First edge after the core reset, by case
+    if (release_open)
+      fail("the run ended before the first clk edge after the last core reset was judged");
+    for (int c = 0; c < CASES; c++) begin
+      string broken_by;
+      int judged;
+      int clocked;
+      int unjudged;
+      broken_by = "";
+      judged = 0;
+      clocked = 0;
+      unjudged = 0;
+      for (int s = 0; s < SRAMS; s++) begin
+        judged += release_judged[c][s];
+        clocked += release_clocked[c][s];
+        unjudged += release_unjudged[c][s];
+        if (release_bad[c][s] > 0)
+          broken_by = {broken_by, " ", sram_name(s)};
+      end
+      if (broken_by.len() == 0)
+        broken_by = " none";
+      $display("XCHECK SRAM first edge after the core reset, %s: resets %0d, first edges judged %0d, macro clocked at %0d, not judged %0d, ce_in high or unknown at:%s",
+               case_name(c), release_resets[c], judged, clocked, unjudged, broken_by);
+      if (fault == "" && release_resets[c] == 0)
+        fail($sformatf("no first clk edge after a core reset of the %s case was judged", case_name(c)));
+    end
+    if (release_errors == 0)
+      $display("XCHECK SRAM RELEASE PASS");
+    else
+      $display("XCHECK SRAM RELEASE FAIL");
+
+    if (failures == 0 && sram_errors == 0 && release_errors == 0 && core_samples > 0 && cfg_samples > 0)
       $display("XCHECK PASS");
     else
-      $display("XCHECK FAIL %0d errors, %0d SRAM clock edges in the core reset", failures, sram_errors);
+      $display("XCHECK FAIL %0d errors, %0d SRAM clock edges in the core reset, %0d SRAM first edges after it",
+               failures, sram_errors, release_errors);
     $finish;
   endfunction
 
