# Port timing at the check's points, of rqt_lane (HANDOFF_TARGET block) or of a top that holds
# one instance of its timing model (HANDOFF_TARGET model), one corner in one mode per session:
# inputs at ideal slews and then behind a driving cell (HANDOFF_DRIVER), outputs at each load.
# The top reads the early view for min analysis and the late view for max analysis. Both are
# measured by the procedures of port_timing.tcl, and flow/handoff/model_check.py compares them.

switch $::env(HANDOFF_TARGET) {
  block {
    foreach library $::env(HANDOFF_LIBS) {
      read_liberty $library
    }
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)
  }
  model {
    read_liberty -min $::env(HANDOFF_EARLY)
    read_liberty -max $::env(HANDOFF_LATE)
    # The cell that drives the inputs in the last pass
    read_liberty $::env(HANDOFF_DRIVER_LIB)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design rqt_lane_top
  }
  default {
    error "HANDOFF_TARGET is block or model"
  }
}
source [file join [file dirname [info script]] port_timing.tcl]
port_timing_setup $::env(HANDOFF_MODE)

set out [open $::env(HANDOFF_OUT) w]
puts $out "# ports [join [concat $::port_timing_clocks $::port_timing_inputs $::port_timing_outputs] { }]"
puts $out [join {clock_slew x kind port clock edge side value slew pin cell} \t]
foreach clock_slew $::env(HANDOFF_CLOCK_SLEWS) {
  port_timing_clock_slew $clock_slew
  if {$::env(HANDOFF_TARGET) eq "block"} {
    port_timing_insertion $out [list $clock_slew -]
  }
  foreach data_slew $::env(HANDOFF_DATA_SLEWS) {
    port_timing_data_slew $data_slew
    port_timing_inputs $out [list $clock_slew $data_slew]
  }
  foreach load $::env(HANDOFF_LOADS) {
    port_timing_load $load
    port_timing_outputs $out [list $clock_slew $load]
  }
}
# The inputs once more, each driven by the integration notes' driving cell, whose input gets the
# input slews. Here the model's input capacitance and the lane's net behind the pin meet the same
# driver, and the margins count from the driver's input.
foreach clock_slew $::env(HANDOFF_CLOCK_SLEWS) {
  port_timing_clock_slew $clock_slew
  foreach data_slew $::env(HANDOFF_DATA_SLEWS) {
    set_driving_cell -lib_cell $::env(HANDOFF_DRIVER) -pin Y -input_transition_rise $data_slew \
      -input_transition_fall $data_slew [get_ports $::port_timing_inputs]
    port_timing_inputs $out [list $clock_slew "$::env(HANDOFF_DRIVER)/$data_slew"]
  }
}
close $out
set timed "[llength $::port_timing_inputs] inputs and [llength $::port_timing_outputs] outputs timed"
if {$::env(HANDOFF_TARGET) eq "model"} {
  puts "model [file tail $::env(HANDOFF_EARLY)] (min) and [file tail $::env(HANDOFF_LATE)] (max): $timed inside rqt_lane_top"
} else {
  puts "block $::env(HANDOFF_MODE): $timed"
}
