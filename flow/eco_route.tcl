# Routing of an ECO's changed nets, with every other net's wiring held as it is

# Reads the edited block as DEF, the names of the changed nets and their global-route guides, all
# written by the ECO's edit step, and writes the routed block as the ECO's 6_1_fill.odb. Run
# through the flow's 'run' target, so that its variables are set.
source $::env(SCRIPTS_DIR)/util.tcl
set eco_results $::env(RQT_ECO_RESULTS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $eco_results/7_eco_edit.def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

set changed [dict create]
set names [open $eco_results/7_eco_route.nets]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 950 "changed net $name is not in the edited block"
  }
  dict set changed $name $net
}
close $names

# Held wiring
# The router routes every regular net that has guides and reads a special net's shapes as fixed
# wiring, so each net that the edit left alone is made special for the run, with its routed
# shapes copied as special wiring. A special net's shapes are read as they stand, while a regular
# net's path ends are extended by half a width, so the copies are stripes, which the router does
# not extend. The router's write-back removes the wiring of every net that it did not route, so
# each held net's own wiring is detached for the run. Afterwards the copies go, and each net is
# regular again with its own wiring attached.
set held {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y STRIPE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $special $wire]
}
puts "nets held: [llength $held]"

# Spacing of the new wiring
# The router leaves out some checks between its new wiring and fixed special wiring: a via
# that it placed 50 nm from a held via's M4 enclosure broke the wide-metal spacing of 72 nm and
# the end-of-line keep-out there (run signoff-7). So the changed nets are routed with a rule of
# 72 nm spacing, the wide-metal spacing of M4, from M4 up, and keep it. On M2 and M3, among the
# pins, that spacing left about a thousand markers that the router did not clear (run
# eco-route-trial-2), so the rule keeps the default spacing there.
# A block that an earlier ECO routed carries the rule already (release 1.4.1 on release 1.4), and
# it is used as it stands.
set rule [$block findNonDefaultRule eco_spacing]
if {$rule eq "NULL"} {
  create_ndr -name eco_spacing -spacing 0.072
  set rule [$block findNonDefaultRule eco_spacing]
  foreach name {M2 M3} {
    [$rule getLayerRule [[[ord::get_db] getTech] findLayer $name]] setSpacing 0
  }
}
# A net with a rule of its own, such as a clock net that a spare flip-flop joins, keeps it
dict for {name net} $changed {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr eco_spacing -net $name
  }
}

# Blocked spots
# The router also leaves out the end-of-line keep-out from a held shape's line end, which
# flow/eco_check.tcl finds afterwards with every net regular (one spot on M2 in run signoff-9).
# Each spot that it found in an earlier round is an obstruction for this route, on its layer, and
# is taken out again before the database is written.
set blocks {}
if {[file exists $eco_results/7_eco_blocks.txt]} {
  set file [open $eco_results/7_eco_blocks.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
      utl::error FLW 954 "cannot read the blocked spot '$line' in $eco_results/7_eco_blocks.txt"
    }
    lappend blocks [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  close $file
}
puts "spots blocked: [llength $blocks]"

read_guides $eco_results/7_eco_route.guide
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

foreach obstruction $blocks {
  odb::dbObstruction_destroy $obstruction
}

foreach item $held {
  lassign $item net special wire
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# Markers
# The router's report lists every marker that it left, one 'violation type' line each.
set report [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers > 0} {
  utl::error FLW 951 "the router left $markers markers, see $::env(REPORTS_DIR)/7_eco_drc.rpt"
}
foreach net [dict values $changed] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 952 "changed net [$net getName] has no wiring after the router"
  }
}
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired != [llength $held] + [dict size $changed]} {
  utl::error FLW 953 "$wired nets are wired after the router, not the [llength $held] held and [dict size $changed] changed ones"
}
puts "nets routed: [dict size $changed], nets held and given back: [llength $held], markers: 0"

write_db $eco_results/6_1_fill.odb
file copy -force $::env(RQT_ECO_START)/6_final.sdc $eco_results/6_1_fill.sdc
file copy -force $::env(RQT_ECO_START)/5_route.sdc $eco_results/5_route.sdc
