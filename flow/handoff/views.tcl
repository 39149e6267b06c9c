# Abstract and netlists of rqt_lane

read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)

# Abstract
# Each layer that the block uses is one obstruction over the whole outline, apart from the pins.
write_abstract_lef -bloat_occupied_layers $out/rqt_lane.lef

# Netlists
# Physical-only cells are those with no signal pin (fill, tap and decap cells; the kit has no
# endcaps). The netlist for timing and simulation leaves them out, and the one for LVS keeps
# them with their supply connections.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $out/rqt_lane.v
write_verilog -include_pwr_gnd $out/rqt_lane.phys.v

# Figures that the read-back compares against
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set instances [llength [$block getInsts]]
set logical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr logical
  }
}
set facts [open $out/work/facts.tcl w]
puts $facts [list set die_um [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]]
puts $facts [list set ports [lsort $ports]]
puts $facts [list set instances $instances]
puts $facts [list set logical_instances $logical]
close $facts

# Pin map
# One row per pin shape, with the edge that it lies on. The supply pins are straps across the
# whole height, with a short shape at each end.
set map [open $out/rqt_lane.pins.tsv w]
puts $map "port\tdirection\tedge\tlayer\tx_um\ty_um"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge inside
      foreach {side distance} $distances {
        if {$distance == 0} {
          set edge $side
        }
      }
      if {[$box getDY] == [$die dy]} {
        set edge strap
      }
      puts $map [join [list [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
    }
  }
}
close $map

# Spare and revision cells
# One row per cell, for a later metal-only change. A spare is in use when its output drives a
# net, and each revision bit names the cell of its pair that drives ID's bit.
set spares [open $out/rqt_lane.spares.tsv w]
puts $spares "instance\tmaster\tx_um\ty_um\torient\tstate"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match *u_revision.* $name]} {
    continue
  }
  set state unused
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set state used
    }
  }
  if {[string match *u_revision.* $name]} {
    set state [expr {$state eq "used" ? "drives version bit" : "unconnected"}]
  }
  lassign [$inst getLocation] x y
  puts $spares [join [list [string map {\\ ""} $name] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$inst getOrient] $state] \t]
}
close $spares
