# Sign-off of release 1.5: the store reset and revision 0x02, as a metal-only ECO on release
# 1.4.1's block, at the grade's period
include = ["signoff/rqt_lane_1143.limits.toml", "signoff/rqt_lane_common.toml"]
name = "rqt_lane_1_5"
design = "design_1143.json"

# Each check's time-out is stretched, since the block has about 125,000 cells
patience = 4

# The power workload is one bench run; quarter and idle load come from -D workload=...
[vars]
workload = "test=full"
tests = "."

[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The repository's RTL and testbench, and their own synthesis
[files]
synth = "build/eco-1.5/synth/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/eco-1.5/flow/results/asap7/rqt_lane/eco/6_final.odb"
gds = "build/eco-1.5/flow/results/asap7/rqt_lane/eco/6_final.gds"

# A change of metal alone: every cell of release 1.4.1's final database, fill included, stands
# as it stood, and so do the supply layers M8 and M9 with their vias, and M7 and V6, which the
# ECO's routing (held to M6) leaves as they are
[frozen]
start = "build/eco-1.4.1/flow/results/asap7/rqt_lane/eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

# The ECO's own targets: no cell changes, and the nets whose wiring the ECO stage changes (the
# 18 nets that it routes, and the spare flip-flop's tie net, whose wiring it removes)
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 19
max = 19

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane_1143.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]
