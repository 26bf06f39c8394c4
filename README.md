# koshi-ard

koshi-ard is the aligned-read decoder of a genomic storage card controller. Compressed blocks and reference data arrive on a 128-bit AXI4-Stream. Four lanes decode the blocks with the MQ binary arithmetic decoder of JPEG 2000 into feature words, a reference walk copies each read's span out of a 32,768-base window and applies its edits, and the reads leave as bases with qualities on a 256-bit AXI4-Stream. Registers sit on a 32-bit AXI4-Lite port. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, as three levels: the lane (`ard_lane`, placed four times), the reference walk (`ard_walk`) and the top (`koshi_ard`).

![The placed top: four lanes on the west edge, the walk on the east, the packer in the north strip and the top's other cells in the channels and the spine](runs/koshi_ard_placed_h.png)

![The routed lane](runs/ard_lane_routed.png)

The lane and the reference walk are routed and signed off (SIGNOFF PASS), the walk after a scripted ECO on its routed database (runs/ard_walk_route.rst); both were rebuilt from an empty build folder and signed off again with the same figures. The top's latest build, run J (runs/koshi_ard_route.rst), has a power grid over the partitions' centres and bump columns beside the lanes (static IR drop 1.76% / 1.77% against the top's 2%). It is routed clean, and its scripted ECO runs in three steps, each routed clean and extracted before the next is measured: a clock step, a hold step and a setup step, which moves no cell and takes the cells of the paths under 5 ps of setup slack to SLVT and their long wires onto M4 to M7. The whole `signoff run` of the setup step's database ends SIGNOFF PASS with 28 checks passed (runs/signoff.csv): setup +8.5 ps at SS, hold +0.56 ps, both modes at every corner, with drc, lvs, ir, equiv, rtl, gatesim, clocks and electrical among the passes. Each level has thus passed its own whole sign-off run, but the design is not signed off. By the statement of work that takes one `make signoff` from a clean checkout with SIGNOFF PASS at every level and the project's own scripts passing, and `make signoff` has not yet run end to end (runs/make_signoff.rst). Two clock nets exceed the 110 ps clock transition, which sign-off holds to the data limit (signoff/pending, runs/revision_estimate.rst). The walk's port buffers stand up to 64 um from their pins; a placement step that puts them at their pins was tried but is not in the flow yet, because the rebuilt walk missed two other limits (runs/ard_walk_route.rst). The RTL is frozen (doc/plan.rst, "RTL freeze").

## Targets and results

Figures name the record in runs/ that holds them. Sign-off figures are those of `signoff run`, recorded in runs/signoff.csv.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | setup WNS at SS, sign-off: lane +34.9 ps, walk +165.2 ps, top +8.5 ps (run J after its three-step ECO; -9.6 ps after the two-step ECO) | runs/ard_lane_route.rst (run 3), runs/ard_walk_route.rst, runs/koshi_ard_route.rst |
| hold | no negative slack at SS and FF, both modes | lane +7.2 ps, walk +4.5 ps, top +0.56 ps (run J after its three-step ECO; removal and output hold met too) | as above |
| max transition | 150 ps data, 110 ps clock | data met in the partitions (walk worst 121.9 ps after its ECO) and at the top (run J after its three-step ECO, whose clock step split every clock net over 100 ps and data net over 130 ps at SS); two clock nets miss 110 ps, the walk's clk_core port net at 130.1 ps and the top's trunk `clknet_3_3_0_clk_core_regs` at 112.0 ps at SS, which sign-off holds to the data limit (signoff/pending) | sign-off electrical, `scripts/revision_estimate.sh` |
| static IR drop | 3% a rail, split 2% top and 1% each partition | lane 0.51%, walk 0.32% of 0.7 V at TT; top 1.77% worst rail (run J after its three-step ECO; 1.76% VDD and 1.77% VSS after the two-step ECO, 3.44% and 3.67% in run I) | sign-off ir |
| lane decode rate | end of block exactly 6 + bins + byte renormalizations + 2 x group changes cycles after its header | `lane_excess_cycles` 0 | lane bench |
| walk latency | at most 11 cycles from header to first beat | `walk_latency_cycles` 8 | walk bench |
| walk rate | no idle cycle while beats of at most four edits are offered | `walk_gap_cycles` 0 | walk bench |
| cells (estimate) | lane 22,000, walk 20,000, top 10,000, corrected in the plan's "Trial synthesis" | synthesis: lane 9,834, walk 31,103, top 28,752 of its own; placed and routed: lane 10,663, walk 32,791, top 32,744 (run J after its three-step ECO) | doc/plan.rst, runs/ |
| SLVT share | at most 35% of cells a level | lane 16.0%, walk 15.8%, top 8.8% (run J after its three-step ECO) | `scripts/measure_level.sh` |
| hold buffers | under 8% of cell area | lane 3.35%, walk 2.47%, top 6.83% with the ECO's hold and reset delay buffers counted (run J after its three-step ECO; the 6.26% of its first ECO left its 286 out) | `scripts/measure_level.sh` |
| utilization | starting 54% lane, 46% walk | routed: lane 56.3%, walk 47.3%, top 81.7% with its partitions (run J after its three-step ECO) (cells, taps, macros over the core) | `scripts/measure_level.sh` |
| port register skew | within 5% of the period or 30 ps of the mean | lane 18 / 15 ps, walk 47 / 45 ps at SS / FF (max less min); top 62 / 48 ps (run J after its three-step ECO, functional port registers); sign-off's port skew passes in both modes at every corner | `scripts/measure_level.sh`, sign-off clocks |
| clk_reg against clk_core | mean arrivals within 30 ps | top +28 / -8 ps at SS / FF over every register (run J after its three-step ECO: five BUFx4 at clk_reg's root; -99 / -95 ps after the first ECO) | `scripts/measure_level.sh`, runs/koshi_ard_route.rst |
| flat timing | no negative slack across the hierarchy | top FLAT PASS on run J after its three-step ECO, with the port budgets referenced to sign-off's registers and setup from `scan_in` declared false in the functional mode: setup +8.5 ps at SS, hold +0.6 ps at FF in the functional mode and +1.7 ps at FF in shift mode | `scripts/flat_timing.sh`, runs/koshi_ard_route.rst ("Flat timing against sign-off's port references") |
| coverage | 90% of lines and branches | lane 99.2 / 98.4%, walk 99.5 / 99.3%, top 99.7 / 99.2% | `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control | lane 26 / 19, walk 26 / 17, top 26 / 16 | `signoff --only mutants`, runs/koshi_ard_mutants.rst |
| scan | at most 2,000 flops a chain, every chain shifts | lane 2 chains of 480/479, walk 4 of 901, top 12 of 1,061 to 1,062 with the partitions' chains (5,295 own flops; the clock divider's flop stays off the chains); shift simulation passes at every level (the top's on the netlist of run J's three-step ECO) | `scripts/scan_shift_sim.sh` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at every level, both partitions' flow through placement with the lane's floorplan and scan checks, and `signoff run --early` at every level. `make LEVEL-place` takes one level through placement, `make LEVEL-final` on to GDS, `make LEVEL-eco` runs the scripted ECO of the walk and the top on their routed databases, and `make signoff` rebuilds every level from synthesis to GDS and runs `signoff` and the project's own checks on each (outside CI). `make signoff` builds both partitions and the top's synthesis side by side, signs off each partition while the top builds, then signs off the top and runs the own checks, and writes each phase's wall time to build/stage_times.txt. It has not yet run end to end from a clean checkout: the levels in this README were built stage by stage with the same targets, and runs/make_signoff.rst gives the stage times measured so far. `scripts/restamp.py`, which the Makefile runs first, gives every unchanged tracked file back the date that make last saw, so that a kept build folder is not rebuilt after a fresh checkout. The walk's ECO names cells of its routed database, so it repeats only on a rebuild that gives the same database (thread counts are fixed for that reason); on the clean rebuild of this checkout it did, and the walk signed off again with the same figures, and a rebuild on 8 threads, as mk/route.mk now gives the walk, gave the same DEF before and after the ECO (runs/make_signoff.rst). The top's ECO runs in three steps, each routed and extracted before the next is measured: a clock step (clock nets over 100 ps of slew split or repeated, long data nets, test_mode), a hold step on its result (the clk_reg root, early port registers, reset removal, hold, setup paths into partition pins) and a setup step on that (cells of the paths under 5 ps of setup slack to their SLVT twins where hold leaves 20 ps, and those paths' wires of 5 ps or more routed again on M4 to M7). The clock and hold steps take their amounts from `scripts/top_eco_measure.sh` and the setup step from `scripts/top_eco_setup_measure.sh` (one openroad session a corner and mode with sign-off's SDC and the final extraction); they find cells by function, by the names that the RTL, synthesis or the top's clock scripts give them, or by the measured paths. The clock and hold steps keep the wires of the clock nets that they do not change and route every other signal net again; the setup step moves no cell and routes only its own nets again. On run J the clock step made 48 cells, the hold step 395, and the setup step swapped 9 cells and routed 7 nets again; all three routed clean. `signoff/koshi_ard_pre_eco.toml` runs sign-off on the top's routed database before the ECO. `make checks-bad` shows each of the project's own checks failing on a broken copy.

The tools are those of the machine image: `signoff` (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Build output goes to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification and the design review |
| `rtl/` | SystemVerilog of the three levels, the wrappers in `rtl/common/` and the memory models in `rtl/macros/` |
| `tb/`, `tests/` | the benches, the cases written by `model/make_cases.py`, and the model's self-test |
| `model/` | the reference model of the whole block |
| `constraints/` | SDC of each level by mode |
| `flow/` | the flow configuration of each level and its Tcl hooks |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | the runs table and the record of each run |
