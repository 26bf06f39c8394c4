# koshi_ard: top level, with four ard_lane and one ard_walk hardened
kind = "block"
kit = "asap7"
# Planned cells: the top's synthesis as corrected in the plan (Plan of koshi-ard, Trial synthesis)
cells = 37713

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Outline at RTL freeze: 134.352 x 333.078 um, set by the partitions at their starting utilizations and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 44750
