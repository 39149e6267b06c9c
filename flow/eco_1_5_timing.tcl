# Timing of release 1.5's rewired paths in the flow's timer, at SS and FF

# Reads the ECO's final database and its extraction, and reports setup at the slow corner and hold
# at the fast one through the new reset register and at the five gates that it closes, with the
# block's worst slacks beside them. Run through the flow's 'run' target, so that its variables
# are set.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RQT_ECO_RESULTS)
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set ::clock_tree_built 1
source $::env(RQT_FUNC_SDC)
source $::env(RQT_FLOW_DIR)/scan_free.tcl

set block [ord::get_db_block]
set flop {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dff_* [$inst getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
    lappend flop [$inst getName]
  }
}
if {[llength $flop] != 1} {
  utl::error FLW 990 "[llength $flop] spare flip-flops are in use, not one"
}
puts "rst_last: $flop"

# Launch and capture of rst_last
report_checks -to [get_pins $flop/D] -path_delay max -corner slow -format full_clock_expanded
report_checks -to [get_pins $flop/D] -path_delay min -corner fast -format full_clock_expanded
report_checks -from [get_pins $flop/CLK] -path_delay max -corner slow -format full_clock_expanded
report_checks -from [get_pins $flop/CLK] -path_delay min -corner fast -format full_clock_expanded

# The five gates
foreach wrapper {u_out.u_ls0 u_out.u_ls1 u_out.u_ls2 u_out.u_ls3 u_merge.u_drs} {
  foreach {delay corner} {max slow min fast} {
    set path [find_timing_paths -to [get_pins $wrapper.u_icg.u_cell/ENA] -path_delay $delay -corner $corner]
    if {$path eq ""} {
      utl::error FLW 991 "no $delay path to $wrapper.u_icg.u_cell/ENA at $corner"
    }
    puts "gate enable $wrapper $corner $delay: slack [get_property $path slack] ps"
  }
}
# Slew on rst_last's nets at the slow corner, where signoff-22t found 465 ps against 320
foreach net {u_seq.rst_last_n u_seq.rst_last_n_top u_seq.rst_last_n_bottom} {
  foreach pin [get_pins -of_objects [get_nets $net]] {
    report_slews -corner slow $pin
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
