# Release 1.5: the store reset and revision 0x02, as a metal-only ECO on release 1.4.1's block

# The patched RTL keeps the clock gates of u_ls0 to u_ls3 and u_drs closed in the cycle after the
# core reset: each gate's enable becomes ce & ~store_rst, with store_rst = rst | rst_last and
# rst_last a register of rst. On the routed block, each of those five gates is a NOR2 of ~ce and
# rst. A spare flip-flop becomes rst_last, clocked by the reset synchronizer's own clock net and
# put on its scan chain right behind it, and a spare inverter and NAND2 for each group of gates
# make store_rst = ~(~rst & ~rst_last), whose net replaces rst at the gates' B inputs; the two
# spare buffers of the flip-flop's cluster carry rst_last to the two groups. ID's bits 0 and
# 1 move to the other cell of their revision pair. No cell is added, removed, moved or resized;
# only connections change, and the changed nets are routed by flow/eco_route_top.tcl with every
# other net's wiring held, on no metal above RQT_ECO_TOP_LAYER. Run through the flow's 'run' target, so that its variables are set.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(RQT_ECO_START)
read_db $start/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set eco_results $::env(RQT_ECO_RESULTS)
file mkdir $eco_results

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "no instance $name"
  }
  return $inst
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest point of a net: its pins and the points of its routed path
proc net_distance {net point} {
  lassign $point x y
  set best 1e12
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [center $iterm] $point])}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT
          || $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        lassign [$decoder getPoint] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
      }
    }
  }
  return $best
}

proc nearest_net {nets point} {
  set best {}
  set best_distance 1e12
  foreach net $nets {
    set d [net_distance $net $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $net
    }
  }
  return $best
}

set changed [dict create]
proc touch {net} {
  global changed
  dict set changed [$net getName] $net
}

# Spares may be rewired only with dont_touch lifted, and get it back after
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set guard [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_guard [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guard
    touch $old
  }
  if {$net ne "NULL"} {
    set new_guard [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_guard
    touch $net
  }
  $inst setDoNotTouch $guard
}

# Core reset by polarity
# The synchronizer's flip-flop has only QN, so its output net carries ~rst. Buffers and inverters
# from there on make the tree.
set reset_flop [find_inst {u_seq.u_rst_core.rst$_DFF_P_}]
set reset_low_nets {}
set reset_high_nets {}
set queue [list [list [[$reset_flop findITerm QN] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  if {$inverted} {
    lappend reset_high_nets $net
  } else {
    lappend reset_low_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
puts "core reset nets: [llength $reset_high_nets] carry rst, [llength $reset_low_nets] carry ~rst"

# The global router notes every net that the edit touches, and routes only those again, on the
# metals up to RQT_ECO_TOP_LAYER (M6, set by the Makefile): ID bit 0's old wiring reaches M6, so
# M6 and V5 change in any case, and M7 and V6 keep every shape
if {![info exists ::env(RQT_ECO_TOP_LAYER)] || $::env(RQT_ECO_TOP_LAYER) eq ""} {
  utl::error FLW 981 "RQT_ECO_TOP_LAYER is not set"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(RQT_ECO_TOP_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(RQT_ECO_TOP_LAYER)
log_cmd global_route -start_incremental

# Spares by kind
proc spares {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_spare {pattern point} {
  global used_spares
  set best {}
  set best_distance 1e12
  foreach inst [spares $pattern] {
    if {[lsearch -exact $used_spares [$inst getName]] >= 0} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq {}} {
    utl::error FLW 981 "no free spare $pattern"
  }
  lappend used_spares [$best getName]
  puts [format "spare %s at %.1f um from its target" [$best getName] [expr {$best_distance / 1000.0}]]
  return $best
}
set used_spares {}

# The five gates
set groups [dict create top {u_out.u_ls0 u_out.u_ls1 u_merge.u_drs} bottom {u_out.u_ls2 u_out.u_ls3}]
set gate_inputs [dict create]
dict for {group wrappers} $groups {
  foreach wrapper $wrappers {
    set enable [[[find_inst $wrapper.u_icg.u_cell] findITerm ENA] getNet]
    set gate {}
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq {} || ![string match NOR2* [[$gate getMaster] getName]]} {
      utl::error FLW 982 "the clock-gate enable of $wrapper is not driven by a NOR2"
    }
    set reset_pin {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $reset_high_nets [$iterm getNet]] >= 0} {
        set reset_pin $iterm
      }
    }
    if {$reset_pin eq {}} {
      utl::error FLW 983 "no input of [$gate getName] carries the core reset"
    }
    dict lappend gate_inputs $group $reset_pin
    puts "gate [$gate getName] of $wrapper: [[$reset_pin getMTerm] getName] on [[$reset_pin getNet] getName]"
  }
}

# rst_last
# The spare flip-flop nearest the synchronizer, on its clock net and scan enable, takes rst at D.
# On the chain it goes right behind the synchronizer: its SI takes the synchronizer's QN, and
# the flip-flop that followed takes its QN.
set flop [nearest_spare spare_*_dff_0 [center $reset_flop]]
set reset_qn [[$reset_flop findITerm QN] getNet]
set follower {}
foreach iterm [$reset_qn getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
    set follower $iterm
  }
}
if {$follower eq {}} {
  utl::error FLW 984 "no flip-flop follows the synchronizer on its chain"
}
set last_low [odb::dbNet_create $block u_seq.rst_last_n]
rewire [$flop findITerm CLK] [[$reset_flop findITerm CLK] getNet]
rewire [$flop findITerm SE] [[$reset_flop findITerm SE] getNet]
rewire [$flop findITerm SI] $reset_qn
rewire [$flop findITerm D] [nearest_net $reset_high_nets [center $flop]]
rewire [$flop findITerm QN] $last_low
rewire $follower $last_low
puts "rst_last: [$flop getName], chain to [[$follower getInst] getName]"

# rst_last's branches to the two groups, each driven by a spare buffer of the flip-flop's own
# cluster. Trial sign-off signoff-22t found the flip-flop's QN alone, over about 190 um to both
# groups, gave 465 ps of slew at the NAND2 inputs at SS against 320.
regexp {^spare_(\d+)_} [$flop getName] -> flop_cluster
set last_branch [dict create]
foreach group [dict keys $gate_inputs] {
  set buffer [nearest_spare spare_${flop_cluster}_buf_* [center $flop]]
  set branch [odb::dbNet_create $block u_seq.rst_last_n_$group]
  rewire [$buffer findITerm A] $last_low
  rewire [$buffer findITerm Y] $branch
  dict set last_branch $group $branch
  puts "rst_last ($group): [$buffer getName] drives [$branch getName]"
}

# store_rst, one spare INV and NAND2 of one cluster for each group
# The inverter takes rst from the net that fed the group's gates, which is routed again anyway, so
# no other reset net changes. Trial eco-19a took ~rst from the nearest net of the tree instead, and
# rerouting that whole net left a short at one of its own pins.
dict for {group pins} $gate_inputs {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [center $pin] px py
    incr x $px
    incr y $py
  }
  set point [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set nand [nearest_spare spare_*_nand2_* $point]
  regexp {^spare_(\d+)_} [$nand getName] -> cluster
  set inverter [nearest_spare spare_${cluster}_inv_* [center $nand]]
  set reset_net [[lindex $pins 0] getNet]
  foreach pin $pins {
    if {[$pin getNet] ne $reset_net} {
      utl::error FLW 986 "the gates of group $group take rst from more than one net"
    }
  }
  set reset_low [odb::dbNet_create $block u_seq.rst_n_$group]
  set store [odb::dbNet_create $block u_seq.store_rst_$group]
  rewire [$inverter findITerm A] $reset_net
  rewire [$inverter findITerm Y] $reset_low
  rewire [$nand findITerm A] $reset_low
  rewire [$nand findITerm B] [dict get $last_branch $group]
  rewire [$nand findITerm Y] $store
  foreach pin $pins {
    rewire $pin $store
  }
  puts "store_rst ($group): [$inverter getName] on [$reset_net getName], [$nand getName] drives [llength $pins] gates"
}

# Revision 0x02
# Bit 0 moves from its tie-high to its tie-low cell, and bit 1 the other way.
foreach {bit from to} {0 u_high u_low 1 u_low u_high} {
  set prefix "u_seq.u_regs.u_revision.g_bit\\\[$bit\\\]"
  set net [$block findNet $prefix.version]
  if {$net eq "NULL"} {
    utl::error FLW 985 "no net $prefix.version"
  }
  set old [[find_inst $prefix.$from] getITerms]
  foreach iterm $old {
    if {[$iterm isOutputSignal]} {
      rewire $iterm NULL
    }
  }
  foreach iterm [[find_inst $prefix.$to] getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm $net
    }
  }
}

# Nets that the edit left without a pin on either side are kept, since removing a net is not a
# change of metal
puts "spares used: [lsort $used_spares]"

# Routing of the changed nets, as in the earlier ECOs
# A net left with one pin, such as the tie net of the flip-flop that is now rst_last, loses its
# wiring and is not routed. Every net whose wiring changes, that one included, counts as rerouted,
# as sign-off's frozen check counts them.
set rewired 0
foreach net [dict values $changed] {
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire ne "NULL" || $pins >= 2} {
    incr rewired
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$pins < 2} {
    dict unset changed [$net getName]
    puts "net left with one pin, wiring removed: [$net getName]"
  }
}
log_cmd global_route -end_incremental

set guides [open $eco_results/7_eco_route.guide w]
set names [open $eco_results/7_eco_route.nets w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  puts $names $name
  puts $guides "$name\n("
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"
}
close $guides
close $names
check_placement -verbose
write_def $eco_results/7_eco_edit.def

puts "ECO figures: cells added 0, cells removed 0, cells moved 0, cells resized 0, nets rerouted $rewired, nets routed [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts "rerouted net: $name"
}
