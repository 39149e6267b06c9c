# Repair of the routed block against its extracted parasitics, release 1.2

# Release 1.1.1 keeps flow/eco.tcl as it was signed off. This copy differs in three places.
# Hold misses are first mended by swapping cells in place, so that no net changes (below). The
# hold repair of release 1.2 uses the kit's hold cells, so the first cell behind 73 inputs is an
# HB4xp67 where release 1.1.1 had a BUFx2, and a port counts as buffered when it drives any cell
# that Liberty gives a buffer's function. Port buffers that are added here are new cells, so they
# join the cells that detailed placement may move (in flow/eco.tcl they were held in place with
# the rest, and placement checks then stop on cells off the site grid).

# The last slew, setup and hold misses are repaired here on the routed database, against the
# flow's own extraction, which matched sign-off's to within a picosecond of setup. Run through the
# flow's 'run' target, so that its variables are set.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Both modes at once
# The functional constraints with the shift enable left free time the functional paths and the
# scan inputs alike. Held at 1, as the shift constraints hold it, the enable would stop every
# clock at its gate in this timer, and no register would be timed.
set ::clock_tree_built 1
source $::env(RQT_FUNC_SDC)
source $::env(RQT_FLOW_DIR)/scan_free.tcl

set block [ord::get_db_block]
set eco_results $::env(RQT_ECO_RESULTS)
file mkdir $eco_results

# Net signatures
# A net's signature is the master, place and orientation of every instance on it. A net whose
# signature changes has lost or gained a pin, or a pin has moved, so its wires must go.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Hold by swapping pin-compatible delay cells
# A hold buffer that the repair inserts changes nets, and the router then goes over the whole
# block again. In this block's first ECO run it did so for two missing SRAM data inputs, held
# 1,330 spacing markers on M1 and M2 through two passes at 43 GB, and was stopped. The kit's
# HB2xp67 has BUFx2's outline and more delay, and every M1 shape of BUFx2's pins is either also a
# shape of HB2xp67's pins or lies inside one. So a BUFx2 on a path that misses hold becomes an
# HB2xp67 where each routed via on its pins lands on a pin shape that both cells have, and the
# wiring stays as it is. Only what this leaves goes to the hold repair below.
set hold_margin 1
set swap_from BUFx2_ASAP7_75t_L
set swap_to HB2xp67_ASAP7_75t_L

proc pin_boxes {master} {
  set boxes [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          dict lappend boxes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Via landings on an instance's pins, in the master's coordinates
proc pin_vias {inst} {
  set bbox [$inst getBBox]
  set width [expr {[$bbox xMax] - [$bbox xMin]}]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  set orient [$inst getOrient]
  set landings {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      lassign [$decoder getPoint] x y
      set dx [expr {$x - [$bbox xMin]}]
      set dy [expr {$y - [$bbox yMin]}]
      if {$dx < 0 || $dy < 0 || $dx > $width || $dy > $height} {
        continue
      }
      switch $orient {
        R0 {}
        MX {set dy [expr {$height - $dy}]}
        MY {set dx [expr {$width - $dx}]}
        R180 {set dx [expr {$width - $dx}]; set dy [expr {$height - $dy}]}
        default {utl::error FLW 933 "[$inst getName] has orientation $orient"}
      }
      lappend landings [list [[$iterm getMTerm] getName] $dx $dy]
    }
  }
  return $landings
}

proc lands_on_shared_shape {landing old_boxes new_boxes} {
  lassign $landing pin x y
  foreach box [dict get $old_boxes $pin] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [lsearch -exact [dict get $new_boxes $pin] $box] >= 0} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set old_master [$db findMaster $swap_from]
set new_master [$db findMaster $swap_to]
if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
  utl::error FLW 934 "$swap_to and $swap_from differ in outline"
}
set old_boxes [pin_boxes $old_master]
set new_boxes [pin_boxes $new_master]

set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    # The BUFx2 nearest the endpoint
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] getName] eq $swap_from} {
        lappend candidates [list $inst [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        break
      }
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  set changed 0
  foreach candidate $candidates {
    lassign $candidate inst endpoint slack
    if {[[$inst getMaster] getName] ne $swap_from} {
      continue
    }
    set shared 1
    foreach landing [pin_vias $inst] {
      if {![lands_on_shared_shape $landing $old_boxes $new_boxes]} {
        set shared 0
      }
    }
    if {!$shared} {
      puts "hold swap: [$inst getName] kept, a via lands off the shapes that both cells share"
      continue
    }
    $inst swapMaster $new_master
    lappend swapped [$inst getName]
    set changed 1
    puts "hold swap: [$inst getName] $swap_from to $swap_to for $endpoint at [format %.3f $slack] ps"
  }
  if {!$changed} {
    break
  }
}
puts "hold swaps: [llength $swapped]"
report_worst_slack -min
report_worst_slack -max

remove_fillers
set before [net_signatures $block]
log_cmd global_route -start_incremental

# Placement status of every cell ahead of the port buffers and repairs
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Port buffers
# Any signal port that still reaches logic directly gets a buffer next to its pin.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_buffer]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set port [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
      -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  }
  puts "port buffer eco_port_buffer_$index on $port"
  incr index
}

# Repairs
# Sign-off's extraction and the flow's agree to about a picosecond of slack, and give the same
# worst slew (304.3 ps at SS in both, run signoff-3), so a picosecond and 1% of slew serve. A wider
# margin repairs what sign-off passes, and any repair at all sends the router over the whole block
# again.
log_cmd repair_design -slew_margin 1 -verbose
log_cmd repair_timing -setup -setup_margin 1 -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to reroute: $rerouted"

log_cmd global_route -end_incremental

# The router can find a pin without an access point among wires that were not touched (DRT-1231).
# The wires of every net on that pin's cell then go too, and the router runs again.
proc nets_of_cell {block pin_name} {
  set inst [$block findInst [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "no cell for the pin $pin_name that the router reported"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# With no net changed, the routed wires stand as they are and the router is not started, because
# it would take the full route's time and memory to confirm them.
if {$rerouted == 0} {
  puts "no net changed, detailed route skipped"
} else {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
    if {$attempt == 4 || [llength $pins] == 0} {
      error $message
    }
    foreach pin $pins {
      foreach net [nets_of_cell $block $pin] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    puts "detailed route attempt $attempt stopped at [llength $pins] pins without access; their cells' wires removed"
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Port net names
# Each port's net must carry the port's name, or the netlist that is written from the database
# names the port after a core net: a port buffer added after the chains were stitched left each
# scan port on a net of another name, so the netlist showed every scan input driven by its own
# buffer and the port's real net undriven (run signoff-2). The wiring is unchanged by this.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set core_name "[string map {\[ _ \] {}} $name]_core"
    if {![$other rename $core_name]} {
      utl::error FLW 931 "cannot rename net $name to $core_name"
    }
  }
  set old_name [$net getName]
  if {![$net rename $name]} {
    utl::error FLW 932 "cannot rename net $old_name to the port name $name"
  }
  puts "port net $old_name renamed to $name"
}

write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_results/5_route.sdc
