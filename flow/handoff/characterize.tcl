# Characterization of rqt_lane's port arcs at one corner in one mode, for its timing models.
# One session loads one corner: the cell views that sign-off reads, the final database and
# sign-off's parasitics of that corner. It measures the block on every point of the tables'
# grids and on the midpoints between them (flow/handoff/liberty.py uses the midpoints to keep
# interpolation on the safe side), and writes the rows of port_timing.tcl to HANDOFF_OUT.
# write_timing_model runs first, for the ports, their bus types and the library's units.

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] port_timing.tcl]
set mode $::env(HANDOFF_MODE)
port_timing_setup $mode

# Every register must be clocked on the rising edge, since the model's arcs are
if {[llength [all_registers -cells -fall_clock [all_clocks]]] || [llength [all_registers -cells -level_sensitive]]} {
  error "the block has falling-edge registers or latches, which the characterization does not cover"
}

# Ports, bus types and units. write_timing_model sets the port delays and loads aside while it runs.
write_timing_model -library_name rqt_lane_skeleton -cell_name rqt_lane $::env(HANDOFF_SKELETON)

# Grids: index points, then midpoints
proc with_midpoints {values} {
  set all $values
  for {set i 1} {$i < [llength $values]} {incr i} {
    lappend all [expr {([lindex $values [expr {$i - 1}]] + [lindex $values $i]) / 2.0}]
  }
  return [lsort -real -unique $all]
}
set clock_slews [with_midpoints $::env(HANDOFF_CLOCK_SLEWS)]
set data_slews [with_midpoints $::env(HANDOFF_DATA_SLEWS)]
set loads [with_midpoints $::env(HANDOFF_LOADS)]

set out [open $::env(HANDOFF_OUT) w]
puts $out "# characterization of rqt_lane, mode $mode, corner $::env(HANDOFF_CORNER), by flow/handoff/characterize.tcl"
puts $out "# clock_slews $::env(HANDOFF_CLOCK_SLEWS)"
puts $out "# data_slews $::env(HANDOFF_DATA_SLEWS)"
puts $out "# loads $::env(HANDOFF_LOADS)"
set die [[ord::get_db_block] getDieArea]
puts $out "# area_um2 [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]"
# Each input's capacitance: the pins on the lane's net alone, for the early view, and with the
# net's wire from sign-off's parasitics, for the late view. A driver outside sees the wire through
# its resistance, so its delay lies between the two: the smaller makes the chip's data and clock
# at the lane's pins earlier in min analysis, the larger later in max analysis. The early view
# takes each pin's capacitance as min analysis reads it, the low end of the pin's range in the
# cell views. The kit's hold cell HB4xp67, which sits behind some inputs, ranges from 0.43 to
# 0.71 fF, and with the high end the model's hold margin behind a driver came out up to 0.36 ps
# short of the block's.
foreach name [concat $::port_timing_clocks $::port_timing_inputs] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net of the port $name's name"
  }
  puts $out [format "# capacitance %s %.4f %.4f" $name [sta::capacitance_sta_ui [$net pin_capacitance [sta::cmd_scene] min]] \
    [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
}
puts $out [join {clock_slew x kind port clock edge side value slew pin cell} \t]
set start [clock seconds]
foreach clock_slew $clock_slews {
  port_timing_clock_slew $clock_slew
  port_timing_insertion $out [list $clock_slew -]
  foreach data_slew $data_slews {
    port_timing_data_slew $data_slew
    port_timing_inputs $out [list $clock_slew $data_slew]
  }
  foreach load $loads {
    port_timing_load $load
    port_timing_outputs $out [list $clock_slew $load]
  }
  puts "clock slew $clock_slew ps done after [expr {[clock seconds] - $start}] s"
}
close $out
puts "characterization $mode $::env(HANDOFF_CORNER): [llength $::port_timing_inputs] inputs, [llength $::port_timing_outputs] outputs, [llength $clock_slews] clock slews, [llength $data_slews] data slews, [llength $loads] loads"
