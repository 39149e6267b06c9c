# Port budgets against the built tree, then timing repair

# The budgets count from the mean clock arrival at the registers, which exists only now. SDC_FILE
# is unset in this stage, so the constraints come by their own variable.
set ::clock_tree_built 1
source $::env(RQT_FUNC_SDC)
source $::env(RQT_FLOW_DIR)/scan_free.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
