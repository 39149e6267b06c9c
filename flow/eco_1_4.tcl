# Repair of the grade's routed block against its extracted parasitics, release 1.4

# Slew, setup and hold are repaired on the routed database against the flow's extraction, as in
# release 1.2's ECO stage, and the nets that the repairs change are routed by flow/eco_route.tcl
# with every other net's wiring held, as in release 1.3's. This step writes the edited block as
# DEF with the changed nets' names and guides, or the final database itself when nothing changed.
# Run through the flow's 'run' target, so that its variables are set.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(RQT_ECO_START)
read_db $start/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $start/6_final.spef
read_spef -corner fast $start/6_final.spef

# Both modes at once
# The functional constraints with the shift enable left free time the functional paths and the
# scan inputs alike.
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

report_worst_slack -max
report_worst_slack -min
remove_fillers
set before [net_signatures $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
log_cmd global_route -start_incremental

# Hold at the SRAM pins
# The repair leaves a hold miss at a macro's input pin as it is, and after it the flow's timer saw
# +2.2 ps at a chip enable that sign-off timed at -4.5 ps (runs eco-12 and signoff-13). So before
# the repairs each macro pin within 10 ps of a hold miss gets a hold cell of its own in front of
# it, and the next round looks again.
set hold_cells [list HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L]
unset_dont_use [get_lib_cells $hold_cells]
set hold_index 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend pins [list [get_full_name $pin] [get_property $path_end slack]]
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach item $pins {
    lassign $item name slack
    set pin [get_pins $name]
    set cell [lindex $hold_cells [expr {min($round - 1, 3)}]]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_buffer_$hold_index -net_name eco_hold_net_$hold_index
    puts [format "hold cell eco_hold_buffer_%d (%s) before %s at %.3f ps" $hold_index $cell $name $slack]
    incr hold_index
  }
}
set_dont_use [get_lib_cells $hold_cells]
report_worst_slack -min

# Repairs
# Sign-off's extraction and the flow's agree to about a picosecond of slack, so a picosecond and
# 1% of slew serve.
log_cmd repair_design -slew_margin 1 -verbose
log_cmd repair_timing -setup -setup_margin 1 -verbose
log_cmd repair_timing -hold -hold_margin 1 -verbose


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

# Changed nets
set changed [dict create]
dict for {name pins} [net_signatures $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set changed $name [$block findNet $name]
  }
}

# Nets to route again
# The stage's incremental global route can take the wiring of a net whose pins did not change: in
# run eco-11 it left _002235_ unrouted, and only sign-off's LVS found it (run signoff-12). Each net
# in flow/eco_1_4_reroute.txt, and each that flow/open_nets.py found open in the routed block,
# loses its wiring and is routed again on the guides that it already has.
foreach reroute_file [list $::env(RQT_FLOW_DIR)/eco_1_4_reroute.txt $eco_results/7_route_open.nets] {
  set reroute [open $reroute_file]
  foreach line [split [read $reroute] "\n"] {
    set name [lindex [split $line "#"] 0]
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
      utl::error FLW 970 "net $name of $reroute_file is not in the block or has no guides"
    }
    dict set changed $name $net
    puts "net $name routed again, as $reroute_file lists it"
  }
  close $reroute
}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO figures: cells added $added, cells resized $resized, nets rerouted [dict size $changed]"
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set names [open $eco_results/7_eco_route.nets w]
set guides [open $eco_results/7_eco_route.guide w]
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

# With no net changed the routed wires stand, and the database is final as it is
if {[dict size $changed] == 0} {
  puts "no net changed, ECO routing skipped"
  write_db $eco_results/6_1_fill.odb
  file copy -force $start/6_final.sdc $eco_results/6_1_fill.sdc
  file copy -force $start/5_route.sdc $eco_results/5_route.sdc
} else {
  write_def $eco_results/7_eco_edit.def
}
