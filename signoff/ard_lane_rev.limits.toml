# Limits of the long-life revision of ard_lane: the base's (signoff/ard_lane.limits.toml) with hold uncertainty 0.010 ns and max_slew_ns 0.110
# ard_lane: one decoder lane, placed four times in koshi_ard
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_lane_excess_cycles"
max = 0

# Outline at RTL freeze: 63.45 x 59.94 um, from the lane's 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3804
