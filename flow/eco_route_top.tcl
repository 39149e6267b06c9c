# Routing of an ECO's changed nets held to the metals MIN_ROUTING_LAYER to RQT_ECO_TOP_LAYER
#
# flow/eco_route.tcl, whose routing layers (set_routing_layers, which the detailed router follows)
# then end at RQT_ECO_TOP_LAYER, so that the masks above it keep every shape. The ECO's edit step
# writes the changed nets' guides within the same metals. Run through the flow's 'run' target, as
# flow/eco_route.tcl is.
if {![info exists ::env(RQT_ECO_TOP_LAYER)] || $::env(RQT_ECO_TOP_LAYER) eq ""} {
  utl::error FLW 960 "RQT_ECO_TOP_LAYER is not set"
}
set ::env(MAX_ROUTING_LAYER) $::env(RQT_ECO_TOP_LAYER)
source [file join [file dirname [info script]] eco_route.tcl]
