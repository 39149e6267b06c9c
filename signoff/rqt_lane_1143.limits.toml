# Hoiho-RQT lane, 1.143 GHz grade: the specification's limits
# 875 ps lets fourteen lanes carry 8K60 luma at four candidates a CU, where 1.0 GHz needs sixteen
kind = "block"
kit = "asap7"

# Twice the planned 48,000 cells, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 2.0

# Signal on M1 to M7, supply on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis (estimates): 2.0 and 1.2 mW at 1.0 GHz, scaled to 1.143 GHz
[power.macro_mw]
fakeram_256x64 = 2.29
fakeram7_128x64 = 1.37

# Setup at SS (0.63 V, 100 C), hold at SS and FF, power at TT
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.875
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The neighbours' budgets stay in time, as at 1.0 GHz: the channel's wire does not shrink with the period

# Residual port, west: the mode-decision block abuts
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Level and decision ports, east: the entropy coder is across a channel
[[timing.port]]
name = ["lvl_*", "dec_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register port, south, on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["res_*"]
load_ff = 2.0

[[timing.port]]
name = ["lvl_*", "dec_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# One coding unit every 2,048 cycles, back to back
[[goal]]
figure = "bench_max_cu_cycles"
max = 2048

# Decision within 2,560 cycles of the first residual beat, without back-pressure
[[goal]]
figure = "bench_max_decision_latency"
max = 2560

# The 1.0 GHz lane's outline (261.144 x 174.150 um), so that the grade takes the same slot
[[goal]]
figure = "die_area_um2"
min = 45400
max = 45479
