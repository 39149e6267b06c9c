# Worst setup path to every endpoint of rqt_lane at one corner, for flow/gap/gap.py

foreach library $::env(GAP_LIBS) {
  read_liberty $library
}
read_db $::env(GAP_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(GAP_ODB)"
}

# Clock tree
# Before the tree is built the clock ports drive the clock gates and flip-flops directly.
set tree 1
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 0
    }
  }
}

# Parasitics
# The port budgets count from the mean clock arrival at the registers, so the wires must be in
# place before the constraints are read.
set parasitics $::env(GAP_PARASITICS)
switch $parasitics {
  placement -
  global_routing {
    set ::env(RQT_FUNC_SDC) $::env(GAP_SDC)
    source $::env(GAP_STAGE)
    if {$parasitics eq "global_routing" && ![grt::have_routes]} {
      error "$::env(GAP_ODB) holds no global routes for estimate_parasitics -global_routing"
    }
    estimate_parasitics -$parasitics
  }
  default {
    read_spef $parasitics
  }
}

# Constraints
if {$tree} {
  set ::clock_tree_built 1
}
source $::env(GAP_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
# A driver without parasitics is costed without its wire, which is harmless only where the net
# has no load.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)} $line -> name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [$pin net]
  } else {
    # An input port's net carries the port's name
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "cannot find the unannotated driver $name"
    }
  }
  if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $unannotated} {
  error "read $unannotated unannotated drivers from a report that counts [expr {[info exists found] ? $found : "none"}]"
}
puts "$unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  error "drivers with loads but no parasitics: [lrange $loaded 0 9]"
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# Centre of a pin or port in microns
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Clock gate behind a register, found through the buffers and inverters of its clock net
set gate_of_net [dict create]
proc clock_gate {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return -
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    return -
  }
  set net [$clock_pin getNet]
  set key [$net getName]
  if {[dict exists $::gate_of_net $key]} {
    return [dict get $::gate_of_net $key]
  }
  set gate -
  for {set level 0} {$level < 32} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$cell getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::gate_of_net $key $gate
  return $gate
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list [get_full_name $pin] port]
  }
  set inst [$pin instance]
  return [list [get_full_name $inst] [get_name [$inst cell]]]
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return -
  }
  return [get_name $clock]
}

# Late clock arrival at the launching register's clock pin. With ideal clocks it is zero by
# definition, and the arrival that the timer keeps at the pin is not the clock's.
proc launch_clock_arrival {start} {
  if {[$start is_top_level_port]} {
    return -
  }
  if {!$::tree} {
    return 0.00
  }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin is_register_clock]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        return [ps [$path arrival]]
      }
    }
  }
  return -
}

# Totals as the timer counts them
set out [open $::env(GAP_PATHS) w]
puts $out "# worst setup path to each endpoint, written by flow/gap/gap.tcl"
puts $out "# database $::env(GAP_ODB)"
puts $out "# parasitics $parasitics"
puts $out "# propagated_clocks $tree"
puts $out "# constraints $::env(GAP_SDC)"
puts $out "# clock_period_ps [get_property [get_clocks clk] period]"
puts $out "# worst_slack_ps [ps [sta::worst_slack_cmd max]]"
puts $out "# total_negative_slack_ps [ps [sta::total_negative_slack_cmd max]]"
puts $out "# failing_endpoints [sta::endpoint_violation_count max]"
puts $out [join {endpoint startpoint end_cell end_ref start_cell start_ref end_gate start_gate start_clock end_clock
  slack_ps arrival_ps required_ps launch_clock_ps capture_clock_ps first_arrival_ps depth cell_ps wire_ps
  start_x start_y end_x end_y distance_um largest_hop_um hop_from hop_to} \t]

# Paths
set started [clock seconds]
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
puts "[llength $ends] path ends in [expr {[clock seconds] - $started}] s"
foreach end $ends {
  if {[$end is_unconstrained]} {
    continue
  }
  set end_pin [$end pin]
  set start_pin [[[$end path] start_path] pin]
  set points [get_property $end points]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]

  # Cell and wire delay along the data path. A point on an output pin closes a cell arc, a point
  # on an input pin closes a wire arc.
  set depth 0
  set cell 0.0
  set wire 0.0
  set hop 0.0
  set hop_from -
  set hop_to -
  set first [lindex $points 0]
  set previous_arrival [$first arrival]
  set previous_pin [$first pin]
  set previous_xy [pin_location $previous_pin]
  set start_xy $previous_xy
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [expr {[$point arrival] - $previous_arrival}]
    set xy [pin_location $pin]
    if {[$pin is_driver]} {
      incr depth
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
      set length [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      if {$length > $hop} {
        set hop $length
        set hop_from [get_full_name $previous_pin]
        set hop_to [get_full_name $pin]
      }
    }
    set previous_arrival [$point arrival]
    set previous_pin $pin
    set previous_xy $xy
  }
  set end_xy $previous_xy
  set distance [expr {abs([lindex $end_xy 0] - [lindex $start_xy 0]) + abs([lindex $end_xy 1] - [lindex $start_xy 1])}]

  lassign [cell_of $end_pin] end_cell end_ref
  lassign [cell_of $start_pin] start_cell start_ref
  set end_gate [expr {$end_ref eq "port" ? "-" : [clock_gate $end_cell]}]
  set start_gate [expr {$start_ref eq "port" ? "-" : [clock_gate $start_cell]}]
  puts $out [join [list [get_full_name $end_pin] [get_full_name $start_pin] $end_cell $end_ref $start_cell $start_ref \
    $end_gate $start_gate [clock_name $start_clock] [clock_name $end_clock] \
    [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
    [launch_clock_arrival $start_pin] \
    [expr {[$end_pin is_top_level_port] ? "-" : [ps [$end target_clk_delay]]}] \
    [ps [$first arrival]] $depth [ps $cell] [ps $wire] \
    {*}[lmap value [concat $start_xy $end_xy] {format %.2f $value}] [format %.2f $distance] [format %.2f $hop] \
    $hop_from $hop_to] \t]
}
close $out
puts "paths written in [expr {[clock seconds] - $started}] s"

# Path reports of the worst paths of each class
# A report deletes the path ends found above, so the list goes first.
unset ends
set selection [exec $::env(GAP_PYTHON) $::env(GAP_SCRIPT) select $::env(GAP_PATHS) --count $::env(GAP_REPORT_COUNT)]
set reports [open $::env(GAP_REPORTS) w]
puts $reports "# worst setup paths of each class at clk [get_property [get_clocks clk] period] ps, written by flow/gap/gap.tcl"
foreach line [split [string trim $selection] "\n"] {
  lassign [split $line \t] class rank name
  if {[string match */* $name]} {
    set target [get_pins -quiet $name]
  } else {
    set target [get_ports -quiet $name]
  }
  if {[llength $target] != 1} {
    error "no single endpoint named $name"
  }
  # The body runs in a scope of its own, so the target goes in by value.
  with_output_to_variable text [list report_checks -to $target -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1]
  if {![string match "*slack*" $text]} {
    error "no path report to $name"
  }
  puts $reports "\n## $class, path $rank\n"
  puts $reports $text
}
close $reports
puts "reports written in [expr {[clock seconds] - $started}] s"
