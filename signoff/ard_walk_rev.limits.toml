# Limits of the long-life revision of ard_walk: the base's (signoff/ard_walk.limits.toml) with hold uncertainty 0.010 ns and max_slew_ns 0.110
# ard_walk: the reference walk
kind = "block"
kit = "asap7"
cells = 40000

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
fakeram_256x64 = 3.0

[[goal]]
figure = "bench_walk_latency_cycles"
max = 11

[[goal]]
figure = "bench_walk_gap_cycles"
max = 0

# Outline at RTL freeze: 55.026 x 275.13 um, from the walk's 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15140
