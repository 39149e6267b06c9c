diff --git a/constraints/rqt_lane.func.sdc b/constraints/rqt_lane.func.sdc
index b19ad00..3df0325 100644
--- a/constraints/rqt_lane.func.sdc
+++ b/constraints/rqt_lane.func.sdc
@@ -14,9 +14,13 @@ set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
-# The SRAM views are typical only, so the macros get twice the margin.
+# The SRAM views are typical only, so the macros get twice the margin: their delay arcs are
+# derated by 10%, and their setup and hold checks lengthened by 10% (an early check derate below 1
+# would shorten the hold check).
 set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
+set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
+set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
 
 # Functional mode keeps the shift enable low, which also leaves the clock gates to their enables.
 set_case_analysis 0 [get_ports scan_en]
diff --git a/constraints/rqt_lane.shift.sdc b/constraints/rqt_lane.shift.sdc
index 94d0f89..10df5c5 100644
--- a/constraints/rqt_lane.shift.sdc
+++ b/constraints/rqt_lane.shift.sdc
@@ -14,9 +14,13 @@ set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
-# The SRAM views are typical only, so the macros get twice the margin.
+# The SRAM views are typical only, so the macros get twice the margin: their delay arcs are
+# derated by 10%, and their setup and hold checks lengthened by 10% (an early check derate below 1
+# would shorten the hold check).
 set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
+set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
+set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
 
 # Shift mode holds the shift enable high, which also opens every clock gate.
 set_case_analysis 1 [get_ports scan_en]
diff --git a/constraints/rqt_lane_1143.func.sdc b/constraints/rqt_lane_1143.func.sdc
index 760508d..97fda79 100644
--- a/constraints/rqt_lane_1143.func.sdc
+++ b/constraints/rqt_lane_1143.func.sdc
@@ -14,9 +14,13 @@ set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
-# The SRAM views are typical only, so the macros get twice the margin.
+# The SRAM views are typical only, so the macros get twice the margin: their delay arcs are
+# derated by 10%, and their setup and hold checks lengthened by 10% (an early check derate below 1
+# would shorten the hold check).
 set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
+set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
+set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
 
 # Functional mode keeps the shift enable low, which also leaves the clock gates to their enables.
 set_case_analysis 0 [get_ports scan_en]
