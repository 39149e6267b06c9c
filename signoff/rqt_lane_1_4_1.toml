# Sign-off of release 1.4.1: spare cells, revision cells and the ID read path, as an ECO on release
# 1.4's routed block, at the grade's period
include = ["signoff/rqt_lane_1143.limits.toml", "signoff/rqt_lane_common.toml"]
name = "rqt_lane_1_4_1"
design = "build/base-1.4.1/design_1143.json"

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

# Release 1.4.1's RTL and testbench, and their own synthesis
[files]
synth = "build/eco-1.4.1/synth/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/eco-1.4.1/flow/results/asap7/rqt_lane/eco/6_final.odb"
gds = "build/eco-1.4.1/flow/results/asap7/rqt_lane/eco/6_final.gds"

# Every cell of release 1.4's final database stands where it stood. The new cells take the place
# of LVT fill cells, and the rest of each run is filled again, so only fill is removed.
[frozen]
start = "build/flow-1.4/results/asap7/rqt_lane/eco/6_final.odb"
keep = ["placement", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane_1143.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]
