# Scan flip-flops in place of plain ones

# OpenROAD's scan_replace fails on this kit, so the swap is done here in the database. The scan
# flip-flop has only an inverted output, like the plain one that synthesis maps to, so D, CLK and
# QN keep their nets. SE and SI are joined when the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match "ICG*" $master_name] || [string match "SDF*" $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    utl::error FLW 900 "[$inst getName] is a $master_name, which has no scan flip-flop to take its place"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan master SDF${edge}x${drive}_${flavour} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

utl::info FLW 902 "Swapped $swapped flip-flops for scan flip-flops."
