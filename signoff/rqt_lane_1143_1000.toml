# The 1.143 GHz grade's block under the 1.0 GHz limits and constraints, so that one block can serve
# both grades
include = ["signoff/rqt_lane.limits.toml", "signoff/rqt_lane_common.toml"]
name = "rqt_lane_1143_1000"
design = "build/base-1.4/design.json"

# Each check's time-out is stretched, since the block has about 125,000 cells
patience = 4

# The power workload is one bench run; quarter and idle load come from -D workload=...
[vars]
workload = "test=full"
# Release 1.3's testbench, which release 1.4 shares, in its copy made by make base_copy_1_4
tests = "build/base-1.4/src"
# The flow variant that sign-off reads: eco, the routed block after its ECO stage, or base
variant = "eco"

[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "build/flow-1.4/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/flow-1.4/results/asap7/rqt_lane/$variant/6_final.odb"
gds = "build/flow-1.4/results/asap7/rqt_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]
