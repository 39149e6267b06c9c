# Scan enable at every scan flip-flop and clock gate, and at the always-on gates' enables, which
# it drives through an inverter, for the tester's timing

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Shift mode with the enable free
# The sign-off constraints hold scan_en by case analysis, so nothing times its change. Here it
# changes at the edge of each clock in turn, and the test pins of that clock's registers are read.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
unset_case_analysis [get_ports scan_en]
# The shift constraints also give the always-on clock gates' enables 1, which follow the inverted
# scan_en, so that OpenSTA passes the clock there. They are freed with scan_en: held at 1, they
# would turn off the gates' check on SE, which is a test pin.
set enables [get_pins -quiet -hierarchical {*icg_always.u_cell*/ENA}]
if {[llength $enables]} {
  unset_case_analysis $enables
}

# Test pins
set test_pins {}
set flops 0
set gates 0
set spares 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  # An unused spare flip-flop has every input tied low and QN on no net, and belongs to no chain
  if {[string match SDF* $cell] && [string match spare_*_dff_* [get_full_name $inst]]
      && [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm QN] getNet] eq "NULL"} {
    incr spares
    continue
  }
  if {[string match SDF* $cell]} {
    incr flops
  } elseif {[string match ICG* $cell]} {
    incr gates
  } else {
    continue
  }
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
  lappend test_pins $pin
  set cell_of([get_full_name $pin]) $cell
}
if {[llength $test_pins] != $flops + $gates} {
  error "found [llength $test_pins] SE pins on [expr {$flops + $gates}] scan flip-flops and clock gates"
}
# The always-on clock gates' enables are the inverted scan_en, so they change with it too
set enables 0
foreach pin [get_pins -quiet -hierarchical {*icg_always.u_cell*/ENA}] {
  lappend test_pins $pin
  set cell_of([get_full_name $pin]) [get_property [get_cells -of_objects $pin] ref_name]
  incr enables
}
set wanted [expr {$flops + $gates + $enables}]

# Arrival and slack at each pin, from its own clock's edge at the port
array set rows {}
foreach clock {clk cfg_clk} {
  set_input_delay 0 -clock $clock [get_ports scan_en]
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $test_pins -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_unconstrained] || [get_name [$end target_clk]] ne $clock} {
        continue
      }
      set pin [get_full_name [[$end path] pin]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set slack [sta::time_sta_ui [$end slack]]
      set clock_arrival [sta::time_sta_ui [$end target_clk_delay]]
      set rows($pin,$clock,$side) [list $arrival $slack $clock_arrival]
    }
  }
  unset_input_delay -clock $clock [get_ports scan_en]
}

# Table, a row for each pin
set period [get_property [get_clocks clk] period]
set table [open $::env(HANDOFF_OUT) w]
puts $table [join {pin cell clock earliest_ps latest_ps clock_hold_ps clock_setup_ps hold_slack_ps setup_slack_ps} \t]
set unreached {}
set earliest {}
set latest {}
set hold {}
set setup {}
foreach pin $test_pins {
  set name [get_full_name $pin]
  set cell $cell_of($name)
  set found ""
  foreach clock {clk cfg_clk} {
    if {[info exists rows($name,$clock,max)] && [info exists rows($name,$clock,min)]} {
      set found $clock
    }
  }
  if {$found eq ""} {
    lappend unreached $name
    continue
  }
  lassign $rows($name,$found,max) late setup_slack clock_late
  lassign $rows($name,$found,min) early hold_slack clock_early
  puts $table [join [list $name $cell $found [format %.1f $early] [format %.1f $late] \
                       [format %.1f $clock_early] [format %.1f $clock_late] [format %.1f $hold_slack] \
                       [format %.1f $setup_slack]] \t]
  lappend earliest $early
  lappend latest $late
  lappend hold $hold_slack
  lappend setup $setup_slack
}
close $table

if {[llength $unreached] > 0} {
  error "[llength $unreached] test pins have no timed path from scan_en, first [lindex $unreached 0]"
}
set worst_setup [tcl::mathfunc::min {*}$setup]
set worst_hold [tcl::mathfunc::min {*}$hold]
puts [format "scan_enable %s: %d pins (SE of %d scan flip-flops and %d clock gates, ENA of %d always-on clock gates; %d unused spare flip-flops left out), arrival %.1f to %.1f ps" \
        $::env(HANDOFF_CORNER) $wanted $flops $gates $enables $spares [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
puts [format "scan_enable %s: setup slack %.1f ps in a %.0f ps period, so scan_en must change %.1f ps before the capture edge" \
        $::env(HANDOFF_CORNER) $worst_setup $period [expr {$period - $worst_setup}]]
puts [format "scan_enable %s: hold slack %.1f ps, so scan_en may change %.1f ps after the last shift edge at the earliest" \
        $::env(HANDOFF_CORNER) $worst_hold [expr {$worst_hold < 0 ? -$worst_hold : 0.0}]]
