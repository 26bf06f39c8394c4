# Long-life revision of ard_lane: its ECO on the signed-off lane (build/ard_lane/rev)
include = "signoff/ard_lane_rev.limits.toml"
design = "designs/ard_lane.json"

[files]
synth = "build/ard_lane/synth.v"
odb = "build/ard_lane/rev/results/6_final.odb"
gds = "build/ard_lane/rev/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["build/revision/constraints/ard_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/revision/constraints/ard_lane_shift.sdc"]

# The revision is an ECO on the signed-off lane. It adds buffers and resizes cells, and may move up to
# 1% of them, so placement is not kept.
[frozen]
start = "build/ard_lane/results/6_final.odb"
keep = ["clock_tree", "logic", "ports", "pins", "outline"]

# Cells added or resized, and cells moved, against the base's cells. The base's count is the revision's
# placed cells less those added plus those removed.
[[goal]]
figure = "edited_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 5

[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 1

# Partition port budgets, from the plan's channel lengths
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by odb scripts after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a test port of every partition, so that the LEF and the RTL carry the same test ports; the lane has no reset or clock that test mode bypasses"
