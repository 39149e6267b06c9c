# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL)
#
# The platform takes 25% of every layer's capacity away. At that setting global routing put 43%
# of the M2 tracks to use, and the detailed router spent over two hours on the M2 conflicts
# that followed (run route-2). Cutting M2 by 55% and M3 by 35% moved a third of the M2 demand to
# M4 to M6 with no overflow and no longer wires (run grt-trial-1). The setting is made here and
# not in the floorplan, so that global placement does not read it.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
