# Release 1.5's block under the 1.0 GHz limits and constraints, so that one block can serve
# both grades
include = ["signoff/rqt_lane.limits.toml", "signoff/rqt_lane_common.toml"]
name = "rqt_lane_1_5_1000"
design = "design.json"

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

[files]
synth = "build/eco-1.5/synth/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/eco-1.5/flow/results/asap7/rqt_lane/eco/6_final.odb"
gds = "build/eco-1.5/flow/results/asap7/rqt_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]
