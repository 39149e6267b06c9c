# Sign-off of rqt_lane
include = "signoff/rqt_lane.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rqt_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rqt_lane/base/6_final.odb"
gds = "build/flow/results/asap7/rqt_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqt_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan flip-flops, chains and the enable's buffers come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "flip-flops become scan flip-flops after floorplan, and the chains are stitched after global placement"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.u_cfg.port_req", "u_seq.u_regs.port_ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_seq.u_cfg.port_we", "u_seq.u_cfg.port_addr", "u_seq.u_cfg.port_wdata", "u_seq.u_regs.port_rdata"]
reason = "held stable by the handshake while the synchronized request or acknowledge selects them"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "active-low pins, each into the two-flop reset synchronizer of its own clock"
