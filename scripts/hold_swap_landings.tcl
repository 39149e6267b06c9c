# Via landings of BUFx2 instances against the ECO stage's swap check (flow/eco_1_2.tcl)
# RQT_ODB=DATABASE RQT_INSTANCES="NAME ..." openroad -no_splash -exit scripts/hold_swap_landings.tcl
# Prints each via on each instance's pins and whether the ECO stage would swap the instance.

# The check's own procedures, read from the ECO script so that the same code runs
set script [file join [file dirname [info script]] .. flow eco_1_2.tcl]
set stream [open $script]
set text [read $stream]
close $stream
foreach name {pin_boxes pin_vias lands_on_shared_shape} {
  set start [string first "\nproc $name " $text]
  set end [string first "\n\}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no procedure $name in $script"
  }
  eval [string range $text $start [expr {$end + 2}]]
}

read_db $::env(RQT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set old_boxes [pin_boxes [$db findMaster BUFx2_ASAP7_75t_L]]
set new_boxes [pin_boxes [$db findMaster HB2xp67_ASAP7_75t_L]]
foreach name $::env(RQT_INSTANCES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set swappable 1
  foreach landing [pin_vias $inst] {
    set shared [lands_on_shared_shape $landing $old_boxes $new_boxes]
    puts "$name [$inst getOrient] pin [lindex $landing 0] via at [lrange $landing 1 2] nm: [expr {$shared ? {shared shape} : {off the shared shapes}}]"
    set swappable [expr {$swappable && $shared}]
  }
  puts "$name [[$inst getMaster] getName]: [expr {$swappable ? {swapped} : {kept}}]"
}
