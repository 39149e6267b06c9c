# Release 1.4.1's block under the 1.0 GHz limits and constraints, so that one block can serve
# both grades
include = ["signoff/rqt_lane.limits.toml", "signoff/rqt_lane_common.toml"]
name = "rqt_lane_1_4_1_1000"
design = "build/base-1.4.1/design.json"

# Each check's time-out is stretched, since the block has about 125,000 cells
patience = 4

# The power workload is one bench run; quarter and idle load come from -D workload=...
[vars]
workload = "test=full"
# Release 1.4.1's testbench, in its copy made by make base_copy_1_4_1
tests = "build/base-1.4.1/src"

[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "build/eco-1.4.1/synth/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/eco-1.4.1/flow/results/asap7/rqt_lane/eco/6_final.odb"
gds = "build/eco-1.4.1/flow/results/asap7/rqt_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]
