# Supply pins and dont_touch of the ECO's cells, after its routing

# The database carries no global connection rules, so the ECO's new cells, fill included, get
# their supply pins connected here. The ECO's router reads the edited block as DEF, which carries
# no dont_touch, so the routed database gets it back here too: every spare cell and revision
# cell, and the nets of their tie cells and version bits. Run through the flow's 'run' target,
# so that its variables are set.
set eco_results $::env(RQT_ECO_RESULTS)
read_db $eco_results/6_1_fill.odb
set block [ord::get_db_block]

proc kept {name} {
  return [expr {[string match spare_* $name] || [string match *u_revision.g_bit* $name]}]
}

# Supply pins
# global_connect leaves out dont_touch cells, so those of an earlier pass lose it until the end.
foreach inst [$block getInsts] {
  if {[kept [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 996 "$open supply pins are on no net after global_connect"
}

# dont_touch
set cells 0
foreach inst [$block getInsts] {
  if {[kept [$inst getName]]} {
    $inst setDoNotTouch 1
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]] || [string match *u_revision.g_bit*.version [$net getName]]} {
    $net setDoNotTouch 1
    incr nets
  }
}
if {$cells == 0} {
  utl::error FLW 995 "no spare or revision cells in $eco_results/6_1_fill.odb"
}
puts "dont_touch set on $cells cells and $nets nets"
write_db $eco_results/6_1_fill.odb
