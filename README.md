# koshi-ard

koshi-ard is the aligned-read decoder of a genomic storage card controller. Compressed blocks and reference data arrive on a 128-bit AXI4-Stream. Four lanes decode the blocks with the MQ binary arithmetic decoder of JPEG 2000 into feature words, a reference walk copies each read's span out of a 32,768-base window and applies its edits, and the reads leave as bases with qualities on a 256-bit AXI4-Stream. Registers sit on a 32-bit AXI4-Lite port. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts as three levels: the lane (`ard_lane`, placed four times), the reference walk (`ard_walk`) and the top (`koshi_ard`), 134.4 x 333.1 um with 16 SRAM macros.

<img src="runs/koshi_ard_routed_port_clock.png" alt="The routed top of b31c1a5 after its ECO: four lanes on the west edge, the walk on the east, the packer in the north strip" width="160">

The base revision (standard SKU) is built from the RTL of b31c1a5, which holds the top's core logic in reset until the partitions leave it and lets the top's links carry the walk's full rate (runs/koshi_ard_mend.rst). The lane and the walk pass sign-off (SIGNOFF PASS). The top passes every sign-off check but one, its mutants check, which catches 24 of 30 where sign-off could not decide its six survivors, each of which changes no port value (two of them proved); it is listed as open (runs/koshi_ard_port_clock.rst). Flat timing, the scan shift simulation, the four-state simulation and the level measures pass on the base databases.

The hold and transition revision (long-life SKU) is a scripted ECO in two rounds on the base databases (runs/revision.rst). Its lane passes sign-off, and its walk meets timing and every check but electrical, where only its frozen clock root (130.4 ps) stays over 110 ps, a miss of the base's clock tree. The top's revision, on the base above, meets setup, hold with 10 ps of hold uncertainty and the 110 ps transition limit (worst 108.6 ps); sign-off leaves it open on the base's mutants item and on the walk's revision. The revision is not signed off, and release 1.0 has not been made.

## Targets and results

The base figures below and the lane's revision figures were made again, to the last digit of sign-off's record, by the fifth clean run of `make signoff` at 301bc4e, from an empty build folder and committed files alone (runs/make_signoff.rst). The partitions' base figures first came from the fourth clean run (3802720 with 2ea8ee1's plain sign-off). The top's come from its layout of the RTL of b31c1a5 with the ECO scripts of e2b9d97 (runs/koshi_ard_port_clock.rst, runs/signoff.csv). The lane's revision comes from the revision scripts of 64088e5; its second round with 9e8e4fc's script writes the same routes, and 2455914 changes nothing that it reaches. The walk's and the top's revision figures come from their second rounds with the mended script, run on that clean run's databases: the top's with 2455914, its first round again on the walk's new views, and the walk's with an earlier form whose later changes do not reach it (runs/revision.rst, "Wires split along their length, read on the extraction"); no clean run has made them yet. Slack is sign-off's, in both modes at SS, TT and FF with 5% OCV. Paths through the SRAMs rest on their typical-only Liberty with a 10% derate, and the SRAMs' layouts are empty abstracts, so the timing, IR and power figures that involve them are estimates.

| target | specification | base (lane, walk: fourth clean run; top: b31c1a5, ECO of e2b9d97) | revision (lane: fourth and fifth clean runs; walk and top: the mended second round) |
|---|---|---|---|
| setup at 900 MHz, 33 ps uncertainty | WNS at least 0 at SS, both modes | lane +34.9, walk +165.2, top +25.4 ps | lane +23.5, walk +159.5, top +35.4 ps |
| hold | WNS at least 0 at SS and FF, both modes; 5 ps uncertainty in the base, 10 ps in the revision | lane +7.25, walk +4.54, top +2.20 ps (FF) | lane +5.36, walk +6.20, top +5.96 ps (FF) |
| max transition | 150 ps data in the base, 110 ps in the revision; 110 ps clock | met at every level (sign-off electrical); the walk's clock port net, over 110 ps, is held to the data limit (Known issues) | lane met (worst 97.5 ps); walk 3 pins over, all on the frozen clock root, up to 130.4 ps, no data pin; top met (worst 108.6 ps) |
| static IR drop | 3% a rail: 2% top, 1% each partition | lane 0.51%, walk 0.32%, top 1.80% | lane 0.51%, walk 0.32%, top 1.80% |
| revision edits | at most 5% of cells added or resized, 1% moved, clock tree frozen | | lane 2.73% / 0.38%, walk 4.39% / 0.63%, top 3.47% / 0.57%; clock trees unchanged |
| SLVT share | at most 35% of cells | lane 16.0%, walk 15.8%, top 7.6% | lane 15.8%, walk 15.5%, top 7.4% |
| hold buffers | under 8% of cell area | lane 3.35%, walk 2.47%, top 3.99% | lane 3.37%, walk 2.54%, top 4.16% |
| `clk_reg` against `clk_core` at the port registers | within 30 ps (the plan's) | top +17 ps at SS, -13 ps at FF | top +17 ps at SS, -14 ps at FF |
| flat timing | no negative slack across the hierarchy | FLAT PASS: setup +25.4 ps at SS, hold +2.2 ps at FF | FLAT PASS: setup +28.6 ps at SS, hold +5.4 ps at FF |
| scan | every chain shifts, at most 2,000 flops a chain | 12 chains of 1,205 to 1,206 flops shift at the top, and every partition chain | every chain shifts at every level |
| four-state reset | no control output unknown after reset | pass, known from cycle 12 | same RTL |
| lane decode rate | 6 + bins + byte renormalizations + 2 x group changes cycles a block | `lane_excess_cycles` 0 | same RTL |
| walk latency and rate | first beat within 11 cycles; 32 bases a cycle at up to four edits a beat | walk bench: 8 cycles, 0 gap cycles; through the top: `top_walk_gap_cycles` 0, six walk-bound blocks each within 4 cycles of the larger of the walk's need and its beat count | same RTL |
| coverage | 90% of lines and branches | lane 99.2 / 98.4%, walk 99.5 / 99.3%, top 99.7 / 99.2% | same RTL |
| mutants | 26 of 30, and 14 of 20 in control | lane 90% / 95%, walk 90% / 85%, top 80% / 85%: missed, 6 survivors that change no port value in the functional mode (signoff/pending) | same RTL |
| cells (estimate) | lane 22,000, walk 20,000, top 10,000, corrected in the plan's "Trial synthesis" | placed: lane 10,663, walk 32,793, top 40,465 (31,566 of its own, within sign-off's 56,570 for the planned 37,713) | lane 10,774, walk 33,564, top 41,216 |

## Known issues

Misses that sign-off passes, named by the check and item that they break:

- `ard_walk:electrical:slew/func/SS` and `ard_walk:electrical:slew/shift/SS`: 3 pins over the SDC's 110 ps limit on clock paths at SS in both modes, the worst two `clkbuf_0_clk_core/A` at 130.1 ps and `delaybuf_0_clk_core/A` at 124.9 ps, both loads of the walk's `clk_core` port net, which is at 92.9 ps at the port itself. Sign-off's electrical check passes them, because its timer does not take these pins for clock pins and holds them to the 150 ps data limit. The tree's two BUFx24 roots stand about 80 um from the pin, so the port's net carries that wire behind the BUFx2 driving cell of the SDC. A BUFx6f at the pin, put in by the walk's base ECO at 2a79bd1, meets the limit (61.0 ps at the root's input), and the walk and its revision then pass sign-off (runs/ard_walk_route.rst, "The clock port (trial at 2a79bd1, not in the flow)"). The top built on that walk in the same clean run missed three sign-off items, and the top's revision stopped on a script error (runs/make_signoff.rst, "Sixth clean run, with the walk's clock port buffered (trial)"), so the flow keeps the walk without the buffer until the top closes on it. The top has no clock net over 110 ps on its base layout (`scripts/revision_estimate.sh`, runs/koshi_ard_port_clock.rst).

## Open

- The top's mutants check catches 24 of 30 in its "all" draw (bar 26). Sign-off could not decide its survivors at the top's size; each of the six changes no port value in the functional mode by reasoning, and the two that the mend brought in are proved by `make check-mutant-proofs` (runs/koshi_ard_mutants.rst, signoff/pending).
- The top's revision: its base's mutants item, and the walk's revision, which its levels check reads (signoff/pending). Its first round keeps the wires of the untouched nets at the partitions' pins, since full reroutes left a spacing marker at a lane's output pins (runs/revision.rst).
- The walk's revision: its clock root, which it freezes, stays over 110 ps (130.4 ps); its data pins are met. Its setup at SS, TT and FF and its hold at SS and TT are 0.3 to 2.6 ps lower than on the revision before the second round's change (runs/revision.rst).
- The walk's port buffers stand away from their pins, and the walk's base ECO names its cells (runs/ard_walk_route.rst).
- The hand-off views of the base levels were written by `make handoff-koshi_ard handoff-koshi_ard_rev` at 4f41d55, and those of the revisions again by `make handoff-ard_walk_rev handoff-koshi_ard_rev` at 2455914, from the databases that these figures come from; no other tool has read them.
- Release 1.0: a whole `make signoff RELEASE=1` from a clean checkout, once the open items above are closed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the proofs of two of the top's mutants (`make check-mutant-proofs`), `signoff run --only lock,design,bench,coverage,mutants` at every level, both partitions' flow through placement with the lane's floorplan and scan checks, and `signoff run --early` at every level. `make signoff` rebuilds every level and its revision from synthesis and runs `signoff` and the project's own checks on each, outside CI, and writes each phase's wall time to build/stage_times.txt; `make signoff RELEASE=1` runs sign-off with its release bars at every level without a pending row of its own. `make LEVEL-place`, `LEVEL-final`, `LEVEL-eco` and `LEVEL-revision` run one level's stages, `make handoff` writes the hand-off views (doc/integration.rst), and `make checks-bad` shows each of the project's own checks failing on a broken copy.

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
