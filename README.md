# koshi-ard

koshi-ard is the aligned-read decoder of a genomic storage card controller. Compressed blocks and reference data arrive on a 128-bit AXI4-Stream. Four lanes decode the blocks with the MQ binary arithmetic decoder of JPEG 2000 into feature words, a reference walk copies each read's span out of a 32,768-base window and applies its edits, and the reads leave as bases with qualities on a 256-bit AXI4-Stream. Registers sit on a 32-bit AXI4-Lite port. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts as three levels: the lane (`ard_lane`, placed four times), the reference walk (`ard_walk`) and the top (`koshi_ard`), 134.4 x 333.1 um with 16 SRAM macros.

<img src="runs/koshi_ard_routed_clean.png" alt="The routed top of the clean run: four lanes on the west edge, the walk on the east, the packer in the north strip" width="160">

The base revision (standard SKU) is signed off: one `make signoff` from a clean checkout (a fresh clone at 3802720 with an empty build folder; its one local change made every sign-off the plain run of 2ea8ee1) built every level from synthesis in 3.7 hours and gave SIGNOFF PASS at the lane, the walk and the top, the top on its first sign-off, and flat timing, the scan shift simulation, the four-state simulation and the level measures all passed on its databases (runs/make_signoff.rst, "Fourth clean run"). Its databases are identical to those of the first clean run at c36b094, so the base figures below stand for both.

The hold and transition revision (long-life SKU) is a scripted ECO in two rounds on those databases (runs/revision.rst). In the same run its lane passed sign-off, and its walk met timing and every check but electrical, where only its frozen clock root (130.9 ps) stays over 110 ps, a miss of the base's clock tree. Its top's first round stopped on one routing violation beside a lane, on the same net that stopped the second round on earlier attempts, so the run made no revised top; the top's revision stands on its third attempt's database, which misses hold by 8.6 ps at FF on 16 endpoints and leaves 22 data pins over 110 ps. The revision is not signed off, and release 1.0 has not been made.

## Targets and results

Base figures come from the fourth clean run (3802720 with 2ea8ee1's plain sign-off; the same databases and figures as the first clean run at c36b094) (runs/make_signoff.rst, runs/signoff.csv). Revision figures of the lane and the walk come from that run too (revision scripts of 64088e5), of the top from its third attempt (scripts of 64088e5, on its first round's database, built on the same base) (runs/revision.rst). Slack is sign-off's, in both modes at SS, TT and FF with 5% OCV. Paths through the SRAMs rest on their typical-only Liberty with a 10% derate, and the SRAMs' layouts are empty abstracts, so the timing, IR and power figures that involve them are estimates.

| target | specification | base (fourth clean run) | revision (lane, walk: fourth clean run; top: third attempt) |
|---|---|---|---|
| setup at 900 MHz, 33 ps uncertainty | WNS at least 0 at SS, both modes | lane +34.9, walk +165.2, top +13.7 ps | lane +23.5, walk +160.0, top +9.75 ps |
| hold | WNS at least 0 at SS and FF, both modes; 5 ps uncertainty in the base, 10 ps in the revision | lane +7.25, walk +4.54, top +1.38 ps (FF) | lane +5.36, walk +6.17, top -8.60 ps on 16 endpoints (FF) |
| max transition | 150 ps data in the base, 110 ps in the revision; 110 ps clock | met at every level (sign-off electrical); two clock nets over 110 ps are held to the data limit (signoff/pending) | lane met (worst 97.5 ps); walk 3 pins over, all on the frozen clock root, up to 130.9 ps, no data pin; top 22 pins over, worst 132.3 ps |
| static IR drop | 3% a rail: 2% top, 1% each partition | lane 0.51%, walk 0.32%, top 1.77% | lane 0.51%, walk 0.32%, top 1.77% |
| revision edits | at most 5% of cells added or resized, 1% moved, clock tree frozen | | lane 2.73% / 0.38%, walk 4.39% / 0.63%, top 3.66% / 0.67%; clock trees unchanged |
| SLVT share | at most 35% of cells | lane 16.0%, walk 15.8%, top 8.8% | lane 15.8%, walk 15.5%, top 8.6% |
| hold buffers | under 8% of cell area | lane 3.35%, walk 2.47%, top 7.79% | lane 3.37%, walk 2.54%, top 7.98% (8.45% on the first attempt) |
| flat timing | no negative slack across the hierarchy | FLAT PASS: setup +13.7 ps at SS, hold +1.4 ps at FF | FLAT FAIL: setup +11.3 ps at SS, hold -13.4 ps at FF on the top's 113 packer endpoints that sign-off finds, none elsewhere |
| scan | every chain shifts, at most 2,000 flops a chain | 12 chains of 1,061 to 1,062 flops shift at the top, and every partition chain | every chain shifts at every level |
| four-state reset | no control output unknown after reset | pass, known from cycle 12 | same RTL |
| lane decode rate | 6 + bins + byte renormalizations + 2 x group changes cycles a block | `lane_excess_cycles` 0 | same RTL |
| walk latency and rate | first beat within 11 cycles; no gap at four edits a beat | 8 cycles, 0 gap cycles | same RTL |
| coverage | 90% of lines and branches | lane 99.2 / 98.4%, walk 99.5 / 99.3%, top 99.7 / 99.2% | same RTL |
| mutants | 26 of 30, and 14 of 20 in control | lane 90% / 95%, walk 90% / 85%, top 86.7% / 80% | same RTL |
| cells (estimate) | lane 22,000, walk 20,000, top 10,000, corrected in the plan's "Trial synthesis" | placed: lane 10,663, walk 32,793, top 33,335 | lane 10,774, walk 33,564, top 33,821 |

## Open

- The top's revision: in the fourth clean run its first round stopped on one routing violation (M2 spacing between `net9108` and the east edge of `u_lane3`), the net that stopped its second round on the second and third attempts. It stands on its third attempt's first-round database: hold -8.60 ps at FF on 16 endpoints and 22 data pins over 110 ps. A third routing retry with thin obstructions outside the partitions' edges cleared that marker in a trial that also gave the net new global-route guides; as scripted, on the old guides, it did not. Its revised hand-off views have not been written.
- The walk's revision: its clock root, which it freezes, stays over 110 ps (130.9 ps); its data pins are met.
- Two clock nets exceed 110 ps, the walk's `clk_core` port net and a trunk of the top, which sign-off holds to the data limit in the base. The revision freezes the tree, so this must be mended in the base (signoff/pending); a buffer at the walk's clock port (cdbdb4b) needs the walk's base ECO to survive DRT-1231 first.
- The top's hold buffers take 7.79% of its cell area in the base, near the 8% bar; its hold repair with the library's HB cells would cut it.
- The walk's port buffers stand away from their pins, and the walk's base ECO names its cells (runs/ard_walk_route.rst).
- Release 1.0: a whole `make signoff RELEASE=1` from a clean checkout, once the top's revision routes within `make signoff`; the revision's other misses are listed. Sign-off's release bars passed on the fourth clean run's lane, walk and top (runs/make_signoff.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at every level, both partitions' flow through placement with the lane's floorplan and scan checks, and `signoff run --early` at every level. `make signoff` rebuilds every level and its revision from synthesis and runs `signoff` and the project's own checks on each, outside CI, and writes each phase's wall time to build/stage_times.txt; `make signoff RELEASE=1` runs sign-off with its release bars at every level without a pending row of its own. `make LEVEL-place`, `LEVEL-final`, `LEVEL-eco` and `LEVEL-revision` run one level's stages, `make handoff` writes the hand-off views (doc/integration.rst), and `make checks-bad` shows each of the project's own checks failing on a broken copy.

The tools are those of the machine image: `signoff` (the project's sign-off, required), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Build output goes to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `rtl/` | SystemVerilog of the three levels, the wrappers in `rtl/common/` and the memory models in `rtl/macros/` |
| `tb/`, `tests/` | the benches, the cases written by `model/make_cases.py`, and the model's self-test |
| `model/` | the reference model of the whole block |
| `constraints/` | SDC of each level by mode |
| `eco/` | the revision's change to the constraints |
| `flow/` | the flow configuration of each level and its Tcl hooks |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | the runs table and the record of each run |
