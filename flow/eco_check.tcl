# Spacing check of an ECO's routed nets against the wiring that was held

# The ECO's router reads every net that it did not route as fixed special wiring, and leaves out
# some checks from a held shape to its new wiring: in run signoff-9 a rerouted reset-tree net on
# M2 stood inside the end-of-line keep-out of a held net's line end, at one spot, with no marker
# from the router. This step reads the routed database, in which every net is regular again, and
# runs the router's own design-rule engine over each changed net's wiring (its bounding box and
# 1 um around it). A marker with a changed net among its sources is a spot that the router did not
# see: it is written to 7_eco_check.rpt, and the spot, grown by the layer's minimum width on each
# side, is added to 7_eco_blocks.txt, which the next routing round reads as obstructions. The
# count of such markers goes to 7_eco_check.count. Markers without a changed net are neither
# counted nor blocked here, since the ECO left that wiring as it was. Run through the flow's 'run'
# target, so that its variables are set.
set eco_results $::env(RQT_ECO_RESULTS)
read_db $eco_results/6_1_fill.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set names [open $eco_results/7_eco_route.nets]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 960 "changed net $name is missing or has no wiring in 6_1_fill.odb"
  }
  dict set changed $name $net
}
close $names

# The engine's workers follow the global-routing cells: large ones, of about 1.9 um, as the
# sign-off command's own tiles use, keep its memory to about 8 GB on this block (the stock cells
# took 49 GB over the whole block and were stopped).
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step 1871
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set margin [expr {[$block getDbUnitsPerMicron]}]
set found [dict create]
set index 0
dict for {name net} $changed {
  incr index
  set x1 {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x1 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$shape xMin])}]
      set y1 [expr {min($y1, [$shape yMin])}]
      set x2 [expr {max($x2, [$shape xMax])}]
      set y2 [expr {max($y2, [$shape yMax])}]
    }
  }
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set report $::env(REPORTS_DIR)/7_eco_check_$index.rpt
  drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set all 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![string match "violation type: *" [lindex $lines $i]]} {
      continue
    }
    incr all
    set type [string range [lindex $lines $i] 16 end]
    set sources [lindex $lines [expr {$i + 1}]]
    set where [lindex $lines [expr {$i + 2}]]
    if {![regexp {^\s*srcs:(.*)$} $sources -> sources]
        || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
               $where -> bx1 by1 bx2 by2 layer_name]} {
      utl::error FLW 961 "cannot read marker [expr {$i + 1}] in $report"
    }
    # The sources are split on spaces, not read as a Tcl list, which would drop the backslashes of
    # escaped net names (u_merge.drs_wdata\[17\] in run eco-13)
    set hit 0
    foreach source [split [string trim $sources]] {
      if {[string match "net:*" $source] && [dict exists $changed [string range $source 4 end]]} {
        set hit 1
      }
    }
    if {$hit} {
      dict set found [list $type [string trim $sources] $bx1 $by1 $bx2 $by2 $layer_name] 1
    }
  }
  puts "check $index of [dict size $changed]: $name, box $box, $all markers"
}

set out [open $eco_results/7_eco_check.rpt w]
puts $out "# markers with a changed net among their sources, by flow/eco_check.tcl on 6_1_fill.odb"
set blocks [open $eco_results/7_eco_blocks.txt a]
set dbu [$block getDbUnitsPerMicron]
foreach marker [dict keys $found] {
  lassign $marker type sources bx1 by1 bx2 by2 layer_name
  puts $out "$type | $sources | $bx1 $by1 $bx2 $by2 um | $layer_name"
  set layer [$tech findLayer $layer_name]
  set grow [$layer getWidth]
  puts $blocks [list $layer_name [expr {round($bx1 * $dbu) - $grow}] [expr {round($by1 * $dbu) - $grow}] \
                  [expr {round($bx2 * $dbu) + $grow}] [expr {round($by2 * $dbu) + $grow}]]
}
close $blocks
close $out
set count [open $eco_results/7_eco_check.count w]
puts $count [dict size $found]
close $count
puts "markers with a changed net: [dict size $found]"
