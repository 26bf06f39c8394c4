include = ["signoff/koshi_ard.limits.toml", "signoff/koshi_ard.bumps.toml"]
design = "designs/koshi_ard.json"
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/koshi_ard/synth.v"
odb = "build/koshi_ard/eco/results/6_final.odb"
gds = "build/koshi_ard/eco/results/6_final.gds"

# Kit memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Hardened partitions
[[macro]]
name = "ard_lane"
lef = "build/ard_lane/routed/ard_lane.lef"
gds = "build/ard_lane/results/6_final.gds"
lib = { slow = "build/ard_lane/routed/ard_lane_slow.lib", typical = "build/ard_lane/routed/ard_lane_typ.lib", fast = "build/ard_lane/routed/ard_lane_fast.lib" }

[[macro]]
name = "ard_walk"
lef = "build/ard_walk/routed/ard_walk.lef"
gds = "build/ard_walk/eco/results/6_final.gds"
lib = { slow = "build/ard_walk/routed/ard_walk_slow.lib", typical = "build/ard_walk/routed/ard_walk_typ.lib", fast = "build/ard_walk/routed/ard_walk_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/koshi_ard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/koshi_ard_shift.sdc"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through ard_reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asynchronous register reset pin, released through ard_reset_sync on clk_reg"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes both reset pins around their synchronizers, so the tester drives them as plain inputs"

# Scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_walk.scan_in"]
modes = ["func"]
reason = "scan_in reaches only SI pins, which no scan flop samples while scan_en is 0, so the functional SDC declares setup from scan_in false and the port counts as asynchronous here; scripts/flat_timing.sh checks that every endpoint of scan_in is an SI pin held at SE = 0"

# A constant out of the walk
[[crossing]]
scheme = "static"
from = ["u_walk.beat_header[63]"]
reason = "ard_walk ties beat_header[63], the kind bit of the read header, to 0 (Interface of koshi-ard, Feature words), so its timing view gives the pin no clock arc, and no value crosses"

# Walk rate through the top: cycles that a walk-bound block takes beyond its bound and the bench's allowance
[[goal]]
figure = "bench_top_walk_gap_cycles"
max = 0

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Ports the specification gives no budget: reg_phase, scan and the clock and reset pins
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
reason = "the top's flops are swapped to scan flops and spliced into the partition chains by odb scripts after synthesis"

# Interface of koshi-ard, Registers
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register has a field in bits 6, 7, 14, 15, 22, 23, 30 or 31, and unused bits read as 0"
