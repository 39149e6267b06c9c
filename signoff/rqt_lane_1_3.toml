# Sign-off of release 1.3: the SRAM reset gate, as an ECO on release 1.2's routed block
include = ["signoff/rqt_lane.limits.toml", "signoff/rqt_lane_common.toml"]
name = "rqt_lane"
design = "build/base-1.4/design.json"

# Each check's time-out is stretched, since the block has about 125,000 cells
patience = 4

# The power workload is one bench run; quarter and idle load come from -D workload=...
[vars]
workload = "test=full"
# Release 1.3's testbench, which release 1.4 shares, in its copy made by make base_copy_1_4
tests = "build/base-1.4/src"

[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The repository's RTL and testbench, and their own synthesis
[files]
synth = "build/eco-1.3/synth/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/eco-1.3/flow/results/asap7/rqt_lane/eco/6_final.odb"
gds = "build/eco-1.3/flow/results/asap7/rqt_lane/eco/6_final.gds"

# Everything but the nine new gates, the four reset buffers and their nets stands as in release
# 1.2's final database. Each new cell takes the place of one decap filler cell of its own width,
# which the flow's fill step had put there. Sign-off does not count filler cells as cells, so their removal is no
# change here and needs no exception.
[frozen]
start = "build/flow-1.2/results/asap7/rqt_lane/eco/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The ECO's own targets: what the patch needs, as the ECO stage counts it
[[goal]]
figure = "cells_added"
min = 13
max = 13

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 29
max = 29

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]
