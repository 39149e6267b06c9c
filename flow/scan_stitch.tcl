# Scan chains by location, after global placement

set block [ord::get_db_block]
set clock_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_scan_flop {inst} {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# The input port at the root of a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The one flip-flop that a flip-flop feeds, when its output goes nowhere else. A synchronizer's
# first stage is such a flip-flop, and it is kept directly ahead of its second stage so that no
# chain ends on it.
proc only_follower {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads [net_loads $net]
    if {[llength [$net getBTerms]] != 0 || [llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[is_scan_flop $inst]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return ""
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}

proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}

# Up one half of the group and down the other, so that both ends lie near the south edge
proc serpentine {segments} {
  set sorted [lsort -integer -index 0 [lmap segment $segments {list [x_of [lindex $segment 0]] $segment}]]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -integer -index 0 [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {list [y_of [lindex [lindex $pair 1] 0]] [lindex $pair 1]}]]
  set down [lsort -integer -decreasing -index 0 [lmap pair [lrange $sorted $half end] {list [y_of [lindex [lindex $pair 1] 0]] [lindex $pair 1]}]]
  set order {}
  foreach pair [concat $up $down] {
    lappend order {*}[lindex $pair 1]
  }
  return $order
}

# A port's net, or the net behind the buffer that buffer_ports put on it
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "no port $name for the scan chains"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc output_net {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Remove the tie cell, and any buffer, that held an output port low
proc remove_undriven_load {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    set net $next
  }
}

# Flip-flops by clock, with followers kept together
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set root_of {}
foreach flop $flops {
  dict set root_of $flop [clock_root [$flop findITerm CLK]]
}

set next_of {}
set has_leader {}
foreach flop $flops {
  set follower [only_follower $flop]
  if {$follower ne "" && ![dict exists $has_leader $follower]
      && [dict get $root_of $follower] eq [dict get $root_of $flop]} {
    dict set next_of $flop $follower
    dict set has_leader $follower $flop
  }
}

set leaders {}
foreach flop $flops {
  if {![dict exists $has_leader $flop]} {
    lappend leaders $flop
  }
}
set segments {}
set placed {}
foreach flop [concat $leaders $flops] {
  if {[dict exists $placed $flop]} {
    continue
  }
  # A ring of followers is cut where this walk enters it
  set segment {}
  for {set member $flop} {$member ne "" && ![dict exists $placed $member]} {} {
    lappend segment $member
    dict set placed $member 1
    set member [expr {[dict exists $next_of $member] ? [dict get $next_of $member] : ""}]
  }
  lappend segments $segment
}

# Chains, eight in all, each within one clock and cut into columns by location
set scan_enable [port_net $block scan_en]
set chained 0
dict for {clock chains} $clock_chains {
  set own [lsearch -all -inline -exact -index 0 [lmap segment $segments {list [dict get $root_of [lindex $segment 0]] $segment}] $clock]
  set own [lsort -integer -index 0 [lmap pair $own {list [x_of [lindex [lindex $pair 1] 0]] [lindex $pair 1]}]]
  set total 0
  foreach pair $own {
    incr total [llength [lindex $pair 1]]
  }
  if {$total == 0} {
    utl::error FLW 911 "no flip-flops on $clock for chains $chains"
  }

  set columns [llength $chains]
  set start 0
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    set group {}
    set quota [expr {($total * ($column + 1)) / $columns}]
    while {$start < [llength $own] && ($count < $quota || $column == $columns - 1)} {
      set segment [lindex [lindex $own $start] 1]
      lappend group $segment
      incr count [llength $segment]
      incr start
    }
    set chain [lindex $chains $column]
    set order [serpentine $group]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm SI] connect $previous
      set previous [output_net $block $flop]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set held [$port getNet]
    $port disconnect
    $port connect $previous
    remove_undriven_load $held

    incr chained [llength $order]
    utl::info FLW 912 "Chain $chain on $clock: [llength $order] flip-flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }
}

if {$chained != [llength $flops]} {
  utl::error FLW 913 "[expr {[llength $flops] - $chained}] scan flip-flops have an unknown clock and are on no chain"
}

# Port buffers on the scan ports, which had no loads when buffer_ports ran
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$port_buffer getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$port_buffer getHeight]))}]
  set buffer [odb::dbInst_create $block $port_buffer "scan_${direction}_${chain}_port_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The port's net keeps the port's name, so that a netlist written from the database connects
  # the port to the buffer; the core side gets a name of its own (run signoff-2 found the names
  # the other way round).
  set inner [$bterm getNet]
  set port_name [$bterm getName]
  if {![$inner rename "scan_${direction}_${chain}_core"]} {
    utl::error FLW 914 "cannot rename the net of $port_name"
  }
  set outer [odb::dbNet_create $block $port_name]
  $bterm disconnect
  $bterm connect $outer
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
}

source $::env(RQT_FLOW_DIR)/scan_enable_tree.tcl
