# Sign-off settings of every block of release 1.3 and later. Each configuration sets $tests, the
# folder of its release's testbench.

# Scan ports in functional mode, timed like the residual port against their chain's clock, so
# that the flow repairs their hold
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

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

# Register write data above bit 11
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register defines a bit above 11, and undefined bits ignore writes, as the interface specification's register table says"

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

# Clock-gate and u_drs checkers, bound into the RTL's clock-gate cell and the SRAM model. The
# design's own bench may not reach inside the design, so they run as a second bench, in every run
# of the first and in the quiet stretches of the gates run.
[[extra_bench]]
top = "rqt_lane_tb"
files = ["$tests/tb/rqt_lane_probes.sv", "$tests/tb/rqt_lane_tb.sv"]
plusargs = ["+test=gates +seed=6", "+test=quarter", "+test=full", "+test=idle", "+test=random +seed=1",
            "+test=random +seed=2", "+test=holds", "+test=late_start", "+test=extremes", "+test=registers",
            "+test=core_reset +seed=3", "+test=cfg_reset +seed=4", "+test=both_resets +seed=5"]

# Saturations and guards that no input reaches
[[coverage.exclude]]
module = "rqt_quant"
text = ["dist_value <= dist_sum[40]"]
reason = "from 9-bit residual a TU's distortion stays below 2^31 at every size, QP and ROUND, far under the 40-bit saturation"

[[coverage.exclude]]
module = "rqt_quant_pipe"
text = ["mag_d <= (level_full > 17'(level_limit_c))"]
reason = "the largest level magnitude is 13,107 (any 16-bit coefficient, QP 0, 32 points), so the 16-bit level clip never acts"

[[coverage.exclude]]
module = "rqt_merge_cost"
text = ["cost <= (total[49:48] != 2'd0)"]
reason = "with lambda and every table entry at their maxima a TU cost stays below 2^46.1, under the 48-bit saturation"

[[coverage.exclude]]
module = "rqt_merge"
text = ["sum4 <= sum4_next[48]", "sum8 <= sum8_next[48]", "sum16 <= sum16_next[48]"]
reason = "four child costs add to less than 2^46.1 even for 16x16 children at the largest lambda and table entries, under the 48-bit saturation"

[[coverage.exclude]]
module = "rqt_xform_rowload"
text = ["slot_cycle_next = (slot_cycle == 10'd1023)"]
reason = "the transform has no input that stalls a row pass, and every pass ends inside its slot (the 32-point rows by cycle 509), so the count never reaches 1023"
