# Sourced by every stage once its SDC is read

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, far above the M5 that the tree is routed on.
# Estimate them as M5 to avoid an oversized tree.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the supply analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# With two corners loaded, write_sdc leaves out the derates, so each stage takes them again
# from the functional constraints.
set sdc_file [open $::env(RQT_FUNC_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $sdc_file
