# Release 1.4.1: spare cells, revision cells and the ID read path, in the fill of release 1.4's block

# Every new cell takes the place of fill cells (fillers and decaps) of the routed block, and the
# rest of the run is filled again, so no cell of release 1.4 moves. Only the new nets and the
# nets whose pins change are routed again, by flow/eco_route.tcl, with every other net's wiring
# held. Run through the flow's 'run' target, so that its variables are set.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(RQT_ECO_START)
read_db $start/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set eco_results $::env(RQT_ECO_RESULTS)
file mkdir $eco_results
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    utl::error FLW 970 "no master $name"
  }
  return $cell
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 972 "$inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill cells by row
# Only LVT fill is taken, so that each new cell, all LVT, sits where LVT implant was drawn.
set fillers [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_L$} $name]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
    incr fill_count
  }
}
dict for {y row} $fillers {
  dict set fillers $y [lsort -integer -index 0 $row]
}
set row_height [[master INVx1_ASAP7_75t_L] getHeight]
puts "LVT fill cells: $fill_count in [dict size $fillers] rows"

# Signal metal over the fill
# Signal wiring may cross fill on M1 or land a via there, and a new cell's M1 pins would short to
# it, so such spots are kept out, row by row. Held M2 over a new cell leaves its pins fewer ways
# up, so a cell also goes only where held M2 covers at most a fifth of its area.
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set m1_spots [dict create]
set m2_shapes {}
set m2_buckets [dict create]
set bucket_size 1000
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc rows_of {y1 y2} {
  global row_base row_height
  set rows {}
  set y [expr {$row_base + (($y1 - $row_base) / $row_height) * $row_height}]
  while {$y < $y2} {
    if {$y + $row_height > $y1} {
      lappend rows $y
    }
    incr y $row_height
  }
  return $rows
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set on_m1 0
      set on_m2 0
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        if {$via ne "NULL"} {
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          set on_m1 [expr {"M1" in $layers}]
          set on_m2 [expr {"M2" in $layers}]
        }
      } else {
        set name [[$shape getTechLayer] getName]
        set on_m1 [expr {$name eq "M1"}]
        set on_m2 [expr {$name eq "M2"}]
      }
      if {$on_m1} {
        foreach y [rows_of [$shape yMin] [$shape yMax]] {
          dict lappend m1_spots $y [list [$shape xMin] [$shape xMax]]
        }
      }
      if {$on_m2} {
        set index [llength $m2_shapes]
        lappend m2_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach y [rows_of [$shape yMin] [$shape yMax]] {
          for {set bucket [expr {[$shape xMin] / $bucket_size}]} {$bucket <= [$shape xMax] / $bucket_size} {incr bucket} {
            dict lappend m2_buckets "$y $bucket" $index
          }
        }
      }
    }
  }
}

# Each row's M1 spots merged into sorted, disjoint spans, with their starts for a binary search
set m1_starts [dict create]
dict for {y spots} $m1_spots {
  set merged {}
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot s1 s2
    if {[llength $merged] > 0 && $s1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $s2)}]
    } else {
      lappend merged [list $s1 $s2]
    }
  }
  dict set m1_spots $y $merged
  dict set m1_starts $y [lmap span $merged {lindex $span 0}]
}
puts "rows with signal M1 over cells: [dict size $m1_spots], M2 shapes: [llength $m2_shapes]"

proc m1_free {y x1 x2} {
  global m1_spots m1_starts
  if {![dict exists $m1_spots $y]} {
    return 1
  }
  set index [lsearch -integer -sorted -bisect [dict get $m1_starts $y] [expr {$x2 - 1}]]
  if {$index < 0} {
    return 1
  }
  return [expr {[lindex [dict get $m1_spots $y] $index 1] <= $x1}]
}

proc m2_share {y x1 x2} {
  global m2_shapes m2_buckets bucket_size row_height
  set seen [dict create]
  set area 0
  for {set bucket [expr {$x1 / $bucket_size}]} {$bucket <= ($x2 - 1) / $bucket_size} {incr bucket} {
    if {![dict exists $m2_buckets "$y $bucket"]} {
      continue
    }
    foreach index [dict get $m2_buckets "$y $bucket"] {
      if {[dict exists $seen $index]} {
        continue
      }
      dict set seen $index 1
      lassign [lindex $m2_shapes $index] s1 t1 s2 t2
      set dx [expr {min($s2, $x2) - max($s1, $x1)}]
      set dy [expr {min($t2, $y + $row_height) - max($t1, $y)}]
      if {$dx > 0 && $dy > 0} {
        incr area [expr {$dx * $dy}]
      }
    }
  }
  return [expr {double($area) / (($x2 - $x1) * $row_height)}]
}

# Pin access under held M2
# A cell's own M2 (the scan flip-flop's D, SI and SE) must keep its spacing to held M2, and each
# signal pin must have an M2 track over it on which a via can land clear of held M2. In runs
# eco-16a and eco-16b the router left six to eight M2 shorts where tie nets met held wires at the
# spares' pins, one of them at a spare flip-flop's own M2.
set m2_tracks {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M2"} {
    set m2_tracks [lsort -integer -unique [$grid getGridY]]
  }
}
if {[llength $m2_tracks] == 0} {
  utl::error FLW 977 "no M2 track grid"
}
set pin_shapes [dict create]
proc master_shapes {cell_master} {
  global pin_shapes
  set name [$cell_master getName]
  if {![dict exists $pin_shapes $name]} {
    set pins {}
    set m2 {}
    foreach mterm [$cell_master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$layer eq "M1"} {
            lappend boxes $corners
          } elseif {$layer eq "M2"} {
            lappend m2 $corners
          }
        }
      }
      lappend pins $boxes
    }
    foreach box [$cell_master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M2"} {
        lappend m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pin_shapes $name [list $pins $m2]
  }
  return [dict get $pin_shapes $name]
}

proc placed_box {box x y orient} {
  global row_height
  lassign $box x1 y1 x2 y2
  if {$orient eq "MX"} {
    return [list [expr {$x + $x1}] [expr {$y + $row_height - $y2}] [expr {$x + $x2}] [expr {$y + $row_height - $y1}]]
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

proc m2_blocked {row_y x1 y1 x2 y2} {
  global m2_shapes m2_buckets bucket_size
  for {set bucket [expr {$x1 / $bucket_size}]} {$bucket <= $x2 / $bucket_size} {incr bucket} {
    if {![dict exists $m2_buckets "$row_y $bucket"]} {
      continue
    }
    foreach index [dict get $m2_buckets "$row_y $bucket"] {
      lassign [lindex $m2_shapes $index] s1 t1 s2 t2
      if {$s1 < $x2 && $s2 > $x1 && $t1 < $y2 && $t2 > $y1} {
        return 1
      }
    }
  }
  return 0
}

proc pins_free {cell_master x y orient} {
  global m2_tracks
  lassign [master_shapes $cell_master] pins m2
  foreach box $m2 {
    lassign [placed_box $box $x $y $orient] x1 y1 x2 y2
    if {[m2_blocked $y [expr {$x1 - 18}] [expr {$y1 - 18}] [expr {$x2 + 18}] [expr {$y2 + 18}]]} {
      return 0
    }
  }
  foreach boxes $pins {
    set reached 0
    foreach box $boxes {
      lassign [placed_box $box $x $y $orient] x1 y1 x2 y2
      if {$x2 - $x1 < 18} {
        continue
      }
      set first [lsearch -integer -sorted -bisect $m2_tracks [expr {$y1 + 8}]]
      for {set index [expr {max($first, 0)}]} {$index < [llength $m2_tracks]} {incr index} {
        set track [lindex $m2_tracks $index]
        if {$track > $y2 - 9} {
          break
        }
        if {$track < $y1 + 9} {
          continue
        }
        if {![m2_blocked $y [expr {$x1 - 27}] [expr {$track - 27}] [expr {$x2 + 27}] [expr {$track + 27}]]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# Placement on fill
# A new cell goes to the nearest run of adjacent fill cells at least as wide as itself, within a
# radius of a point, and the part of the run that it leaves is filled again with LVT fill.
set refill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend refill_masters [master ${name}_ASAP7_75t_L]
}
set added_cells {}
set removed_fill {}
set added_fill 0

proc place_on_fill {name cell_master point_x point_y radius} {
  global block fillers row_height removed_fill added_cells added_fill refill_masters
  set width [$cell_master getWidth]
  set candidates {}
  dict for {y row} $fillers {
    set dy [expr {abs($y + $row_height / 2 - $point_y)}]
    if {$dy > $radius} {
      continue
    }
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x0
      set distance [expr {abs($x0 + $width / 2 - $point_x) + $dy}]
      if {$distance > $radius} {
        continue
      }
      set end $x0
      for {set index $first} {$index < $count && $end - $x0 < $width} {incr index} {
        lassign [lindex $row $index] x item_width
        if {$x != $end} {
          break
        }
        set end [expr {$x + $item_width}]
      }
      if {$end - $x0 < $width || ![m1_free $y $x0 [expr {$x0 + $width}]]} {
        continue
      }
      lappend candidates [list $distance $x0 $y $first $index $end]
    }
  }
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x0 y first
    set orient [[lindex [dict get $fillers $y] $first 2] getOrient]
    if {[m2_share $y $x0 [expr {$x0 + $width}]] <= 0.2 && [pins_free $cell_master $x0 $y $orient]} {
      set best [lrange $candidate 1 end]
      set best_distance $distance
      break
    }
  }
  if {$best eq {}} {
    utl::error FLW 973 "no run of fill as wide as $name within [expr {$radius / 1000.0}] um"
  }
  lassign $best x y first last end
  set row [dict get $fillers $y]
  set run [lrange $row $first [expr {$last - 1}]]
  set orient [[lindex [lindex $run 0] 2] getOrient]
  foreach item $run {
    set filler [lindex $item 2]
    lappend removed_fill [$filler getName]
    odb::dbInst_destroy $filler
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added_cells $name

  # Fill again from the new cell's right edge to the run's end
  set kept {}
  set at [expr {$x + $width}]
  foreach refill $refill_masters {
    while {$end - $at >= [$refill getWidth]} {
      set fill [odb::dbInst_create $block $refill eco_fill_$added_fill]
      incr added_fill
      $fill setOrient $orient
      $fill setLocation $at $y
      $fill setPlacementStatus PLACED
      lappend kept [list $at [$refill getWidth] $fill]
      set at [expr {$at + [$refill getWidth]}]
    }
  }
  if {$at != $end} {
    utl::error FLW 974 "fill after $name leaves a gap of [expr {$end - $at}] units"
  }
  dict set fillers $y [concat [lrange $row 0 [expr {$first - 1}]] $kept [lrange $row $last end]]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 975 "cannot create net $name"
  }
  return $net
}

log_cmd global_route -start_incremental
set changed [dict create]

# Spare clusters
# Clusters stand on a checkerboard of 26 um pitch, so every point of the core lies within 26 um
# (Manhattan) of one. Points over a macro are left out, and clusters are then added where a
# standard cell is still more than 27 um from every cluster, 3 um inside the 30 um that the own
# check allows.
set spare_kinds {
  nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L buf_1 BUFx2_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L oai22_0 OAI22x1_ASAP7_75t_L
  dff_0 SDFHx1_ASAP7_75t_L
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc over_macro {x y margin} {
  global macros
  foreach box $macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

set clusters {}
set tie_master [master TIELOx1_ASAP7_75t_L]
set cluster_radius [expr {10 * $dbu}]
proc add_cluster {center_x center_y} {
  global clusters spare_kinds tie_master cluster_radius changed
  set index [llength $clusters]
  set gate_tie [place_on_fill spare_${index}_tie_0 $tie_master $center_x $center_y $cluster_radius]
  set flop_tie [place_on_fill spare_${index}_tie_1 $tie_master $center_x $center_y $cluster_radius]
  set gate_low [new_net spare_${index}_low_0]
  set flop_low [new_net spare_${index}_low_1]
  [$gate_tie findITerm L] connect $gate_low
  [$flop_tie findITerm L] connect $flop_low
  set members [list $gate_tie $flop_tie]
  foreach {kind name} $spare_kinds {
    set inst [place_on_fill spare_${index}_$kind [master $name] $center_x $center_y $cluster_radius]
    set low [expr {[string match dff* $kind] ? $flop_low : $gate_low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  foreach net [list $gate_low $flop_low] {
    $net setDoNotTouch 1
    dict set changed [$net getName] $net
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend clusters [list $x1 $y1 $x2 $y2]
  puts [format "spare cluster %d: %d cells in (%.2f %.2f) - (%.2f %.2f)" $index [llength $members] \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}

set core [$block getCoreArea]
set pitch [expr {26 * $dbu}]
set lattice_y [expr {[$core yMin] + $pitch / 2}]
for {set j 0} {$lattice_y < [$core yMax]} {incr j} {
  set lattice_x [expr {[$core xMin] + $pitch / 2 + ($j % 2) * $pitch}]
  while {$lattice_x < [$core xMax]} {
    if {![over_macro $lattice_x $lattice_y [expr {2 * $dbu}]]} {
      add_cluster $lattice_x $lattice_y
    }
    set lattice_x [expr {$lattice_x + 2 * $pitch}]
  }
  set lattice_y [expr {$lattice_y + $pitch}]
}

proc cluster_distance {x y} {
  global clusters
  set best 1e12
  foreach box $clusters {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    set best [expr {min($best, $dx + $dy)}]
  }
  return $best
}

# Standard cells by 2 um square, whose corners stand for the cells inside
set squares [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  dict set squares [list [expr {$x / 2000}] [expr {$y / 2000}]] [list $x $y]
}
set reach [expr {27 * $dbu - 2000}]
while {1} {
  set far {}
  set far_distance 0
  dict for {square point} $squares {
    lassign $square sx sy
    set distance [cluster_distance [expr {$sx * 2000 + 1000}] [expr {$sy * 2000 + 1000}]]
    if {$distance > $reach && $distance > $far_distance} {
      set far_distance $distance
      set far $point
    }
  }
  if {$far eq {}} {
    break
  }
  add_cluster {*}$far
}
puts "spare clusters: [llength $clusters]"

# Revision cells
# Each version bit of ID has a tie-high and a tie-low cell side by side, placed as one pair, and
# the bit's net is driven by the cell that the RTL selects. A metal-only revision moves the net
# to the other cell of the pair. The names are those of release 1.4.1's synthesis.
set version 0x01
set high_master [master TIEHIx1_ASAP7_75t_L]
set low_master [master TIELOx1_ASAP7_75t_L]
set pair_master [master NAND2x1_ASAP7_75t_L]
if {[$high_master getWidth] + [$low_master getWidth] != [$pair_master getWidth]} {
  utl::error FLW 976 "a revision pair is not as wide as NAND2x1"
}
set version_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register "u_seq.u_regs.port_rdata\\\[$bit\\\]\$_DFFE_PP_"
  lassign [inst_center [find_inst $register]] x y
  set prefix "u_seq.u_regs.u_revision.g_bit\\\[$bit\\\]"
  set slot [place_on_fill $prefix.u_pair $pair_master $x $y [expr {12 * $dbu}]]
  lassign [$slot getLocation] slot_x slot_y
  set orient [$slot getOrient]
  odb::dbInst_destroy $slot
  set added_cells [lrange $added_cells 0 end-1]
  set high [odb::dbInst_create $block $high_master $prefix.u_high]
  set low [odb::dbInst_create $block $low_master $prefix.u_low]
  $high setOrient $orient
  $high setLocation $slot_x $slot_y
  $low setOrient $orient
  $low setLocation [expr {$slot_x + [$high_master getWidth]}] $slot_y
  set net [new_net $prefix.version]
  if {($version >> $bit) & 1} {
    [$high findITerm H] connect $net
  } else {
    [$low findITerm L] connect $net
  }
  foreach inst [list $high $low] {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend added_cells [$inst getName]
  }
  lappend version_nets $net
}

# ID read path
# Release 1.4's synthesis folded ID into the read data's logic. Each of the eight low bits of
# port_rdata now takes its version bit whenever an access to ID is performed, and the old logic
# otherwise, which reads the same 0x01 there: D = select ? version : D_old, with
# select = perform & (port_addr == ID) and perform = req_seen & ~port_ack. The flip-flops have
# only QN, so their output nets carry the inverted values.
set centroid_x 0
set centroid_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [inst_center [find_inst "u_seq.u_regs.port_rdata\\\[$bit\\\]\$_DFFE_PP_"]] x y
  incr centroid_x $x
  incr centroid_y $y
}
set centroid_x [expr {$centroid_x / 8}]
set centroid_y [expr {$centroid_y / 8}]
set logic_radius [expr {15 * $dbu}]
proc logic_cell {name master_name inputs} {
  global centroid_x centroid_y logic_radius changed
  set inst [place_on_fill $name [master $master_name] $centroid_x $centroid_y $logic_radius]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set changed [$net getName] $net
  }
  set out [new_net $name.y]
  [$inst findITerm Y] connect $out
  dict set changed [$out getName] $out
  return $out
}
set address_low {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_low [pin_net "u_seq.u_cfg.port_addr\\\[$bit\\\]\$_DFFE_PP_" QN]
}
set ack_low [pin_net {u_seq.u_regs.port_ack$_SDFF_PP0_} QN]
set seen_low [pin_net {u_seq.u_regs.u_req_sync.q$_SDFF_PP0_} QN]
set prefix u_seq.u_regs.id_read
set address_0 [logic_cell $prefix.address_0 AND4x1_ASAP7_75t_L [list A [lindex $address_low 0] B [lindex $address_low 1] \
  C [lindex $address_low 2] D [lindex $address_low 3]]]
set address_1 [logic_cell $prefix.address_1 AND4x1_ASAP7_75t_L [list A [lindex $address_low 4] B [lindex $address_low 5] \
  C [lindex $address_low 6] D [lindex $address_low 7]]]
set seen [logic_cell $prefix.seen INVx1_ASAP7_75t_L [list A $seen_low]]
set select [logic_cell $prefix.select AND4x1_ASAP7_75t_L [list A $address_0 B $address_1 C $seen D $ack_low]]
set select_low [logic_cell $prefix.select_low INVx1_ASAP7_75t_L [list A $select]]
for {set bit 0} {$bit < 8} {incr bit} {
  set register [find_inst "u_seq.u_regs.port_rdata\\\[$bit\\\]\$_DFFE_PP_"]
  set data_pin [$register findITerm D]
  set old [$data_pin getNet]
  $data_pin disconnect
  set new [logic_cell "$prefix.bit_$bit" AO22x1_ASAP7_75t_L [list A1 $select A2 [lindex $version_nets $bit] B1 $select_low B2 $old]]
  $data_pin connect $new
  dict set changed [$old getName] $old
}
foreach net $version_nets {
  $net setDoNotTouch 1
  dict set changed [$net getName] $net
}

global_connect
puts "cells added: [llength $added_cells]"
puts "fill cells removed: [llength $removed_fill], fill cells added: $added_fill"

# Routing of the changed nets, as in release 1.3's ECO: the changed nets lose their wires and get
# new guides from the incremental global route
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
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

# Spares and revision cells, for the hand-off
set listing [open $eco_results/7_eco_spares.csv w]
puts $listing "# spare and revision cells of release 1.4.1, written by flow/eco_1_4_1.tcl"
puts $listing "instance,master,x_um,y_um,orient"
foreach inst [lsort [concat [lsearch -all -inline $added_cells spare_*] [lsearch -all -inline $added_cells *u_revision*]]] {
  set cell [find_inst $inst]
  lassign [$cell getLocation] x y
  puts $listing [format "%s,%s,%.3f,%.3f,%s" $inst [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$cell getOrient]]
}
close $listing

puts "ECO figures: cells added [llength $added_cells], cells removed 0, cells moved 0, cells resized 0, nets rerouted [dict size $changed]"
