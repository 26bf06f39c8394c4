# koshi-ard

koshi-ard is the aligned-read decoder of a genomic storage card controller. Compressed blocks and reference data arrive on a 128-bit AXI4-Stream. Four lanes decode the blocks with the MQ binary arithmetic decoder of JPEG 2000 into feature words, a reference walk copies each read's span out of a 32,768-base window and applies its edits, and the reads leave as bases with qualities on a 256-bit AXI4-Stream. Registers sit on a 32-bit AXI4-Lite port. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, as three levels: the lane (`ard_lane`, placed four times), the reference walk (`ard_walk`) and the top (`koshi_ard`).

![The placed top: four lanes on the west edge, the walk on the east, the packer in the north strip and the top's other cells in the channels and the spine](runs/koshi_ard_placed_h.png)

![The routed lane](runs/ard_lane_routed.png)

The design is not signed off. The lane and the reference walk are routed and signed off (SIGNOFF PASS), the walk after a scripted ECO on its routed database that upsized 25 edge-pin drivers and added two hold buffers (runs/ard_walk_route.rst). The top now has a 41.8 um strip along its north edge for the packer and the output pins, and with it its global route converges without overflow. Its first detailed route was stopped in round 16 with 314 violations, 310 of them M6 spacing between its wires on the reserved tracks over the partitions and the wide obstructions that stand for the partitions' own M6. The detailed route now sees those obstructions one track wide, and in its first two rounds with them M6 spacing fell to 3 and then 1 violation (1,364 violations in all after round 2), but it has not finished. The top has no finished route, no GDS and no sign-off run yet (runs/koshi_ard_route.rst). The RTL is frozen (doc/plan.rst, "RTL freeze").

## Targets and results

Figures name the record in runs/ that holds them. Sign-off figures are those of `signoff run`, recorded in runs/signoff.csv.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | setup WNS at SS, sign-off: lane +34.9 ps, walk +165.2 ps; top -25.8 ps after the clock tree with the functional SDC, on placement parasitics (run H) | runs/ard_lane_route.rst (run 3), runs/ard_walk_route.rst, runs/koshi_ard_route.rst |
| hold | no negative slack at SS and FF, both modes | lane +7.2 ps, walk +4.5 ps; top +34.7 ps at SS after the clock tree (run H); FF not measured on the top | as above |
| max transition | 150 ps data, 110 ps clock | lane and walk met (walk worst 121.9 ps after its ECO); top not routed clean | sign-off electrical |
| static IR drop | 3% a rail, split 2% top and 1% each partition | lane 0.51%, walk 0.32% of 0.7 V at TT; top not run | sign-off ir |
| lane decode rate | end of block exactly 6 + bins + byte renormalizations + 2 x group changes cycles after its header | `lane_excess_cycles` 0 | lane bench |
| walk latency | at most 11 cycles from header to first beat | `walk_latency_cycles` 8 | walk bench |
| walk rate | no idle cycle while beats of at most four edits are offered | `walk_gap_cycles` 0 | walk bench |
| cells (estimate) | lane 22,000, walk 20,000, top 10,000, corrected in the plan's "Trial synthesis" | synthesis: lane 9,834, walk 31,103, top 28,752 of its own; placed and routed: lane 10,663, walk 32,791; top 30,673 after its clock tree (run H) | doc/plan.rst, runs/ |
| SLVT share | at most 35% of cells a level | lane 16.0%, walk 15.8%, top 9.3% (clock tree, run H) | `scripts/measure_level.sh` |
| hold buffers | under 8% of cell area | lane 3.35%, walk 2.47%, top 4.20% (clock tree, run H) | `scripts/measure_level.sh` |
| utilization | starting 54% lane, 46% walk | routed: lane 56.3%, walk 47.3% (cells, taps, macros over the core) | `scripts/measure_level.sh` |
| port register skew | within 5% of the period or 30 ps of the mean | lane 18 / 15 ps, walk 47 / 45 ps at SS / FF (max less min); top 229 / 225 ps after its clock tree on placement estimates (run H, fails) | `scripts/measure_level.sh` |
| clk_reg against clk_core | mean arrivals within 30 ps | top -101 / -106 ps at SS / FF after its clock tree on placement estimates (run H, fails); the flow's own figure at the tree, with clock wires on M5, is -7 ps | runs/koshi_ard_route.rst |
| coverage | 90% of lines and branches | lane 99.2 / 98.4%, walk 99.5 / 99.3%, top 99.7 / 99.2% | `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control | lane 26 / 19, walk 26 / 17, top 26 / 16 | `signoff --only mutants`, runs/koshi_ard_mutants.rst |
| scan | at most 2,000 flops a chain, every chain shifts | lane 2 chains of 480/479, walk 4 of 901, top 12 of 1,061 to 1,062 with the partitions' chains; shift simulation passes at every level | `scripts/scan_shift_sim.sh` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at every level, both partitions' flow through placement with the lane's floorplan and scan checks, and `signoff run --early` at every level. `make LEVEL-place` takes one level through placement, `make LEVEL-final` on to GDS, and `make signoff` rebuilds every level from synthesis to GDS and runs `signoff` and the project's own checks on each (outside CI). `make signoff` has not yet run end to end from a clean checkout: the levels in this README were built stage by stage with the same targets, and the top stops in its detailed route. `make checks-bad` shows each of the project's own checks failing on a broken copy.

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
