# Clock trunk from the clk pin to the clock gates, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm clk]
set port_net [$port getNet]

# Each net is named apart from its buffer. Yosys cannot read a netlist in which a wire and a cell
# share a name, which stops sign-off's netlist checks.
proc add_buffer {block master name location input} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# The point whose longest Manhattan distance to the given points is least, so that the wires
# from a branch buffer to its children are as even as they can be
proc hub {points} {
  set sums [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set differences [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

# Groups of equal count, by halving at the median x and y in turn
proc partition {members levels} {
  set groups [list $members]
  for {set level 0} {$level < $levels} {incr level} {
    set halves {}
    foreach group $groups {
      set sorted [lsort -integer -index [expr {1 + $level % 2}] $group]
      set half [expr {[llength $sorted] / 2}]
      lappend halves [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $halves
  }
  return $groups
}

# Loads of the clock port, the gates' clock pins in normal operation
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Smallest buffer for the load of a branch: its children's pins (fF) and the star of wires to
# them, counted at 60% for the lengths that the branches share
proc buffer_for {db location children pin_cap} {
  set wire 0
  foreach child $children {
    set wire [expr {$wire + abs([lindex $child 0] - [lindex $location 0]) + abs([lindex $child 1] - [lindex $location 1])}]
  }
  set load [expr {[llength $children] * $pin_cap + 0.6 * 0.172 * $wire / [[$db getTech] getDbUnitsPerMicron]}]
  foreach {name limit} {BUFx12_ASAP7_75t_SL 12 BUFx16f_ASAP7_75t_SL 24 BUFx24_ASAP7_75t_SL inf} {
    if {$load <= $limit} {
      return [$db findMaster $name]
    }
  }
}

# Branches of the H-tree down to the taps
proc branch {db block members input levels name} {
  if {$levels == 0} {
    set children [lmap member $members {lrange $member 1 2}]
    set location [hub $children]
    set net [add_buffer $block [buffer_for $db $location $children 2.1] $name $location $input]
    foreach member $members {
      [lindex $member 0] connect $net
    }
    return 1
  }
  set groups [partition $members 2]
  set children [lmap group $groups {hub [lmap member $group {lrange $member 1 2}]}]
  set location [hub $children]
  set net [add_buffer $block [buffer_for $db $location $children 2.3] $name $location $input]
  set taps 0
  set index 0
  foreach group $groups {
    incr taps [branch $db $block $group $net [expr {$levels - 1}] "${name}_$index"]
    incr index
  }
  return $taps
}

# H-tree
# The root buffer sits at the pin and drives the spine to the middle buffer. The gates are split
# into quarters of equal count, at the median x and then y of each group, three times over, so
# that every gate is 5 buffers from the pin and every tap drives the same number of gates.
# Each branch buffer sits where its longest wire is shortest and is sized for its load. The buffers
# are SLVT, as are the tree builder's, since the insertion delay is tight and they are few.
set pin_box [$port getBBox]
set spine [add_buffer $block [$db findMaster BUFx24_ASAP7_75t_SL] clk_trunk_root \
  [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]] $port_net]
foreach load $loads {
  [lindex $load 0] disconnect
}
set quarters [partition $loads 2]
set middle [add_buffer $block [$db findMaster BUFx24_ASAP7_75t_SL] clk_trunk_middle \
  [hub [lmap group $quarters {hub [lmap member $group {lrange $member 1 2}]}]] $spine]
set taps 0
set index 0
foreach group $quarters {
  incr taps [branch $db $block $group $middle 2 clk_trunk_$index]
  incr index
}
global_connect

# Trunk wires at double spacing on the upper layers, where they run long, at each layer's own
# width. M2 to M5 allow only rectangles (RECTONLY in the technology LEF): a double-width wire
# there joins its vias' narrower landing pads in an L or T shape, which the router cannot mend
# (run route-4, 168 markers from the 10th iteration on). On M6 and M7 a wire of twice the minimum
# width is an even multiple of it, which the rules forbid (M6.W.3 and M7.W.3, run signoff-2).
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {[$layer getWidth] / double($units)}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
  if {[string match clk_trunk* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Gate trees
# The tree builder works only on the nets that it is given, so it keeps the trunk as built and
# adds a tree below every gate that drives more than one sink, and the configuration clock's.
# The flow reads the builder's arguments after this hook. The builder splits the net list at
# spaces, so the names go in as plain words and not as a Tcl list.
set built_nets [list [[[$block findBTerm cfg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] > 2} {
      lappend built_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $built_nets " "]]]
utl::info FLW 931 "Clock trunk to [llength $loads] gates over $taps taps, tree builder on [llength $built_nets] nets."
