# Release 1.1's timing model of rqt_lane at one corner: write_timing_model on the functional
# constraints read without set_driving_cell, which gives each output one clock-to-output arc, the
# latest, and counts the constraints' output loads into it. It is no longer a view: the check of
# model against block takes it as the early view to show that it fails on it
# (handoff.py --fault-latest-only, make model_check_fault). Run alone, with the environment that
# handoff.py gives it, it writes that model to HANDOFF_OUT.

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
# HANDOFF_NO_LOADS leaves the constraints' output loads out too, which shows what they add
if {[info exists ::env(HANDOFF_NO_LOADS)]} {
  rename set_load sdc_set_load
  proc set_load {args} {}
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name rqt_lane_$::env(HANDOFF_CORNER) -cell_name rqt_lane $::env(HANDOFF_OUT)
