make signoff from a clean checkout
==================================

``make signoff`` takes every level from synthesis to GDS, ECOs included, then runs ``signoff`` on each level and the project's own checks on sign-off's databases. This record holds its first run end to end from a clean checkout, the clean run below. Every level passed sign-off on it and every own check passed, after one fix to the top's sign-off configuration that the run found.

Schedule
--------

mk/signoff.mk runs the levels side by side (phony targets under one ``make -j``, each ORFS stage on its own pinned thread count):

- the lane (placement on 3 threads, tree to GDS on 4), the walk (placement on 3, tree, routes and ECO on 8) and the top's synthesis start together,
- each partition's sign-off starts as soon as its routed abstract is written (``-j 4``), while the top builds,
- the top's floorplan waits for both routed abstracts, then placement, tree, routes and its three ECO steps (routes on 12 threads), then its sign-off (``-j 12``),
- the own checks run last, four at a time: flat timing, the scan shift simulation and the measures of each level, and the four-state simulation.

Since the clean run, ``make signoff`` also builds and signs off the hold and transition revision of each level beside the base (runs/revision.rst), and runs the own checks on it too. The clean run below predates that and built the base only.

Every phase appends its start, end and exit status to build/stage_times.tsv, and ``scripts/stage_times.sh`` tabulates them with each ORFS stage's own elapsed time into build/stage_times.txt.

Clean run
---------

The run was made in a fresh clone of the repository with an empty build folder, by ``make signoff`` alone, on 15 cores with nothing else running for its first two hours. It started at 98b0565. Two minutes in, while the three syntheses ran, the clone was fast-forwarded to c36b094, which adds ``set_false_path -setup -to [get_ports scan_out*]`` to the top's functional SDC and changes two documents. The functional SDC is first read by the top's ECO measure, 77 minutes into the run, so every stage read the files of c36b094, and the run stands for that commit. The partitions' databases came out identical to the signed-off ones of runs/signoff.csv (the same slack to the picosecond in the flow's reports and in sign-off).

.. list-table:: Phases (minutes from the start, build/stage_times.txt)
   :header-rows: 1

   * - phase
     - start
     - end
     - minutes
     - result
   * - synthesis of the lane, the walk and the top, side by side
     - 0.0
     - 0.9
     - 0.9
     - ok
   * - ard_lane floorplan and placement
     - 0.8
     - 4.0
     - 3.2
     - ok
   * - ard_walk floorplan and placement
     - 0.9
     - 7.3
     - 6.4
     - ok
   * - ard_lane clock tree to GDS (detailed route 13.7)
     - 4.0
     - 22.2
     - 18.3
     - ok
   * - ard_walk clock tree to GDS (detailed route 20.2)
     - 7.3
     - 37.6
     - 30.3
     - ok
   * - ard_lane sign-off
     - 22.4
     - 31.6
     - 9.2
     - SIGNOFF PASS
   * - ard_walk ECO and routed abstract
     - 37.6
     - 49.3
     - 11.6
     - ok
   * - ard_walk sign-off
     - 49.3
     - 70.8
     - 21.5
     - SIGNOFF PASS
   * - koshi_ard floorplan and placement
     - 49.3
     - 53.6
     - 4.4
     - ok
   * - koshi_ard clock tree to GDS (detailed route 16.3)
     - 53.6
     - 83.5
     - 29.9
     - ok
   * - koshi_ard ECO: clock step 20.5, hold step 19.8, setup step 11.5
     - 83.5
     - 135.3
     - 51.8
     - ok
   * - koshi_ard sign-off
     - 135.3
     - 153.6
     - 18.3
     - SIGNOFF FAIL (crossings)
   * - own checks
     - 153.6
     - 159.6
     - 6.0
     - all passed (see below)
   * - koshi_ard sign-off again, at 8ac57d5
     - 164.6
     - 185.7
     - 21.1
     - SIGNOFF PASS

The whole run took 160 minutes, and 186 with the top's second sign-off, against the 5.9 hours estimated from earlier stage times. Most of those had been measured under loads of 12 to 35 from other runs. Detailed routing took 14, 20 and 16 minutes at the lane, walk and top, against 75 (the walk on 4 threads), 40 and 47 before. The top's drc took 18 minutes against 42.

The top's first sign-off failed one check::

    FAIL  crossings    7 of 8 items passed, 58 s
            fail unlisted/func: 12 crossings with no [[crossing]] entry: scan_in[11] (asynchronous) to u_walk.scan_in[3] (clk_core).

Sign-off takes an input with a false path as asynchronous, and 704a3f7 had declared setup from ``scan_in`` false in the functional mode (Design review, C2). The top had not had a whole sign-off run since. Each ``scan_in`` port drives a partition's ``scan_in`` pin, which leads only to SI pins that no flop samples while ``scan_en`` is 0. So 8ac57d5 lists these 12 crossings as static in the functional mode, with that reason, in signoff/koshi_ard.toml and the top's other configurations. A ``--only crossings`` run then passed, and ``make signoff-koshi_ard`` on the same database ended ``SIGNOFF PASS koshi_ard: 28 passed``.

The phases table marks the own checks as failed, though every one of them passed. The recipe wrote the levels' status into the checks' row, which 9d11fa5 corrects.

Sign-off figures
^^^^^^^^^^^^^^^^

From sign-off's report.json of each level (``scripts/signoff_summary.py``), the top's from its second sign-off. Both modes are timed at SS, TT and FF with 5% OCV, hold with 5 ps of uncertainty and setup with 33 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ard_lane
     - ard_walk
     - koshi_ard
   * - verdict
     - PASS
     - PASS
     - PASS
   * - setup WNS, func SS / TT / FF (ps)
     - +34.88 / +347.49 / +394.26
     - +165.24 / +329.74 / +378.90
     - +13.73 / +161.05 / +235.44
   * - setup WNS, shift SS (ps)
     - +4,370.87
     - +4,084.58
     - +3,958.40
   * - hold WNS, func SS / TT / FF (ps)
     - +18.94 / +10.68 / +7.25
     - +19.05 / +17.42 / +4.54
     - +16.39 / +7.29 / +1.38
   * - hold WNS, shift SS / TT / FF (ps)
     - +18.94 / +10.68 / +7.25
     - +19.05 / +17.42 / +4.54
     - +20.29 / +9.99 / +1.38
   * - static IR drop, worst rail
     - 0.51%
     - 0.32%
     - 1.77%
   * - placed cells
     - 10,663
     - 32,793
     - 33,335
   * - cell area (um2)
     - 1,292.2
     - 4,112.0
     - 4,695.8
   * - utilisation
     - 56.3%
     - 47.4%
     - 81.8%
   * - power at TT (mW)
     - 23.74
     - 29.48
     - 132.23

Own checks
^^^^^^^^^^

All on the run's databases, from the run's log.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation (``scripts/four_state_reset.sh``)
     - FOUR-STATE PASS, 4 runs, every control output known from cycle 12
   * - scan shift simulation
     - SCAN SHIFT PASS at every level: lane 2 chains, walk 4, top 12 chains of 1,061 to 1,062 flops
   * - SLVT share of cells
     - lane 16.0%, walk 15.8%, top 8.8% (at most 35%)
   * - hold buffers, share of cell area
     - lane 3.35%, walk 2.47%, top 7.79% (under 8%)
   * - port register skew at SS / FF (max less min)
     - lane 18 / 15 ps, walk 47 / 44 ps, top 62 / 42 ps at its ``clk_core`` port registers (604 to 666 ps into the tree at SS)
   * - ``clk_reg`` against ``clk_core``, mean arrivals
     - top +25 ps at SS, -8 ps at FF (within 30 ps)
   * - flat timing (``scripts/flat_timing.sh``)
     - FLAT PASS: func SS setup +13.7 ps, hold +16.4 ps; func FF hold +1.4 ps; shift SS hold +20.3 ps, shift FF hold +1.4 ps; every ``scan_in`` endpoint an SI pin held by SE = 0

The top's hold buffers grew from 6.83% of its cell area on run J to 7.79% here. Its hold step put 1,051 hold buffers on 398 endpoints (run J's put 395 cells in all), because this top came out of the router with hold at -32.4 ps in the flow's own report, against -46.0 ps for run K. The top's ECO found ``clk_reg`` 108.8 ps early at SS and added four BUFx4 at its root. This build of the top did not repeat run K, although the RTL, the partitions' views and the thread counts were the same. That was not traced. The routed top is runs/koshi_ard_routed_clean.png.

The top's ECO steps
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - edits
     - flow's setup / hold after it (ps)
   * - routed, before the ECO
     -
     - -34.07 / -32.42
   * - clock step
     - 51 cells new, resized or moved
     - -28.04 / -37.91
   * - hold step
     - 1,114 cells: 4 BUFx4 at the ``clk_reg`` root, 5 BUFx4 ahead of early port registers, 1,051 hold buffers
     - -14.54 / -63.91
   * - setup step
     - 68 cells to SLVT, 8 nets routed again on M4 to M7, all on the paths from ``u_reset_control.core_reset_n`` to the configuration registers
     - +7.54 / -63.91

The flow's hold figure is taken with ``scan_en`` free and the flow's own SDC, and is not sign-off's. Sign-off's hold on the same database is +1.38 ps.

Trial of the top's half, run K
------------------------------

Run K is the top built afresh in a clean clone at 32ad638 on the partitions of runs/signoff.csv, with the functional SDC that declares setup from ``scan_in`` false. It differs from run J in that SDC only. It was stopped after the ECO's hold step, to land within the session, so its setup step and whole sign-off did not run.

.. list-table:: Run K by stage (flow's own timing, then sign-off's)
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - 9.6
     -
     -
     -
   * - tree to GDS
     - 73
     - -13.7 (flow)
     - -46.0 (flow)
     - detailed route clean in 46 minutes
   * - ECO clock step
     - 53
     - -41.4 (flow)
     - -31.8 (flow)
     - 49 cells; 3 repeaters on ``u_clock_div.selected`` (437.6 ps) and trunk splits, as in run J
   * - ECO hold step
     - 43
     - -27.8 (sign-off, output setup)
     - +0.17 (sign-off)
     - 687 cells (457 hold buffers on 305 endpoints, 203 after shared startpoints); route clean

``signoff run --only timing -j 14`` on the hold step's database passes every check but slack, with one miss::

    FAIL  slack        38 of 39 items passed
            fail output_setup/func/SS: -0.027814 ns (at least 0), u_merge.g_lane[3].u_buffer.entries[1][3]$_DFFE_PP_/QN to scan_out[3]; 2 of 341 endpoints miss, by 0.03455 ns in all

The hold step found that flop 128.7 ps early against clk_core's port registers at SS and put 3 BUFx4 ahead of its clock pin, and it needed 9 hold buffers on its SI pin (8 were put in). Its path to ``scan_out[3]`` then misses the functional mode's half-period output budget by 27.8 ps, beyond the 5 ps that the setup step takes on. As with ``scan_in``, ``scan_out`` carries nothing in the functional mode, but no exception was added here. The run shows that the top's ECO does not yet reach sign-off on every database that the flow makes, which the clean run needs. The times are upper bounds, measured under a load of 12 to 35 on 15 cores.

The clean run's top, built from the same RTL and partitions, did not reproduce run K's routed database, so the scan_out path of run K was not met again. The functional SDC now times only hold at ``scan_out`` (Design review, C6).

Second clean run, at add5f05
----------------------------

A second ``make signoff`` ran in a fresh clone at add5f05 with an empty build folder, from 04:40 UTC on 2026-12-24, to give the top a first sign-off with the ``scan_in`` crossing entries of 8ac57d5. Its schedule now includes the revision beside the base (the one-round ECO of that commit). The revision's second attempt (runs/revision.rst) ran beside it in another clone, so the machine carried 20 to 32 threads on 15 cores.

.. list-table:: Phases (build/stage_times.txt of the run, minutes from its start)
   :header-rows: 1

   * - phase
     - start
     - end
     - status
   * - syntheses, side by side
     - 0.0
     - 1.0
     - ok
   * - ard_lane placement, tree to GDS, abstract
     - 0.9
     - 26.5
     - ok
   * - ard_lane sign-off
     - 26.5
     - 45.8
     - SIGNOFF PASS
   * - ard_lane revision and its sign-off
     - 26.5
     - 63.0
     - SIGNOFF PASS
   * - ard_walk placement, tree to GDS, ECO, abstract
     - 1.0
     - 74.7
     - ok
   * - ard_walk sign-off
     - 74.7
     - 113.8
     - SIGNOFF PASS
   * - ard_walk revision and its sign-off
     - 74.7
     - 151.0
     - SIGNOFF OPEN (the first attempt's 216 pins, listed in signoff/pending then)
   * - koshi_ard placement
     - 74.7
     - 80.8
     - ok
   * - koshi_ard tree to GDS
     - 80.8
     - 135.0
     - failed: detailed routing killed
   * - own checks
     - 151.0
     - 154.6
     - failed, for want of the top's database

The lane and the walk came out with DEF files identical to those of the first clean run (``cmp``), and sign-off passed both again with the same figures. The top's detailed routing was killed at 06:50 by the kernel's out-of-memory killer (``Killed process ... (openroad.bin) anon-rss:16346700kB``), while the revision's top ECO in the other clone held 17.8 GB and two sign-offs ran: the 47 GB machine cannot hold two of the top's detailed routes and sign-offs at once. The run was not resumed, so the top has still had no ``make signoff`` whose first sign-off passes. The next such run is to have the machine to itself.

Third clean run, at cdbdb4b
---------------------------

A third ``make signoff`` ran in a fresh clone at cdbdb4b with an empty build folder, from 10:19 UTC on 2026-12-24. cdbdb4b puts a BUFx6f at the walk's clock port after the tree (``CLOCK_PORT_BUFFER`` in flow/scripts/post_cts.tcl), to take the walk's root below the 110 ps clock transition (README, "Known issues"). Two trials of the revision ran beside it at nice 19 in other clones.

.. list-table:: Phases (build/stage_times.tsv of the run, minutes from its start)
   :header-rows: 1

   * - phase
     - start
     - end
     - status
   * - syntheses, side by side
     - 0.4
     - 1.3
     - ok
   * - ard_lane placement, tree to GDS, abstract
     - 1.1
     - 22.2
     - ok
   * - ard_lane sign-off
     - 22.2
     - 32.7
     - SIGNOFF PASS, 27 passed
   * - ard_lane revision and its sign-off
     - 22.2
     - 53.5
     - SIGNOFF PASS, 28 passed
   * - ard_walk placement, tree to GDS
     - 1.3
     - 40.6
     - ok
   * - ard_walk ECO
     - 40.6
     - 50.1
     - failed: DRT-1231
   * - own checks
     - 53.5
     - 54.3
     - failed, for want of the walk's and the top's databases

The tree step placed the buffer (``FLW-0963 Clock port clk_core buffered by BUFx6f_ASAP7_75t_R at (0.04, 78.73) for 2 loads``). On the tree's database, timed with placement parasitics and no wire RC, the root's input fell from 28.6/36.7 ps to 14.0/16.7 ps. The walk then routed, with setup +159.00 ps at SS and hold +2.71 ps at FF in the flow's final report, and five input ports (``beat_header[35]`` and others) at 163 to 167 ps against the base's 150 ps, which the walk's ECO mends. That ECO's detailed route stopped on ``[ERROR DRT-1231] Pin align_count\[5\]$_SDFF_PN0_/SE does not have access point``, a pin that the ECO had not touched, so the run ended there. The fix the tool notes give for this (remove every signal wire and route again) is in the revision's ECO but not in the walk's base ECO (flow/scripts/eco.tcl).

c1039fc takes the clock port buffer out again, so that the base is the walk that the first two clean runs built identically, and the clock root stays listed. A fourth run at 64088e5 was stopped one minute in, since it could not end within the time that remained, so the top still has no ``make signoff`` whose first sign-off passes.

Fourth clean run, at 3802720
----------------------------

A fourth ``make signoff`` ran in a fresh clone at 3802720 with an empty build folder, from 15:30 UTC on 2026-12-24, with nothing else of weight on the machine. It was started as ``make signoff RELEASE=1``, to be the release run as well. The lane's sign-off then stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``: 3802720 asked for ``--release`` beside ``--record``, which sign-off refuses. So, 26 minutes in, the clone's ``release_flag`` was emptied by hand, which makes every later sign-off of the run the plain one with ``--record``, as ``make signoff`` without RELEASE does at 3802720 and at 2ea8ee1, and the lane's sign-off was run again by hand (``make signoff-ard_lane``, its second row below). 2ea8ee1 corrects the flag: a release run compares with the committed record and writes none. No other file of the clone differed from 3802720, so every stage read that commit's files, whose layouts, checks and sign-off configurations are those of a615f61 too. The run is therefore not a release run.

.. list-table:: Phases (build/stage_times.tsv of the run, minutes from its start)
   :header-rows: 1

   * - phase
     - start
     - end
     - status
   * - syntheses, side by side
     - 0.0
     - 0.9
     - ok
   * - ard_lane placement, tree to GDS (19.4), abstract
     - 0.8
     - 24.3
     - ok
   * - ard_lane sign-off, as started
     - 24.3
     - 24.4
     - SIGNOFF ERROR (--release with --record)
   * - ard_lane sign-off, by hand
     - 27.7
     - 37.8
     - SIGNOFF PASS, 27 passed
   * - ard_lane revision (21.6) and its sign-off (9.6)
     - 24.3
     - 55.5
     - SIGNOFF PASS, 28 passed
   * - ard_walk placement (7.8), tree to GDS (32.6)
     - 0.9
     - 41.4
     - ok
   * - ard_walk ECO and abstract
     - 41.4
     - 54.9
     - ok
   * - ard_walk sign-off
     - 54.9
     - 78.5
     - SIGNOFF PASS, 27 passed
   * - ard_walk revision (67.3) and its sign-off (25.0)
     - 54.9
     - 147.3
     - SIGNOFF OPEN, 27 passed; electrical open (its clock root)
   * - koshi_ard placement
     - 54.9
     - 60.0
     - ok
   * - koshi_ard tree to GDS
     - 60.0
     - 98.0
     - ok
   * - koshi_ard ECO: clock, hold and setup steps
     - 98.0
     - 163.1
     - ok
   * - koshi_ard sign-off, its first
     - 163.1
     - 188.7
     - SIGNOFF PASS, 28 passed
   * - koshi_ard revision, first round
     - 163.1
     - 217.6
     - failed: one routing violation
   * - own checks
     - 217.6
     - 222.9
     - base all pass; the top's revision's three fail for want of its database

The run took 222.9 minutes, 3.7 hours, against the 6 hours allowed. The lane's, the walk's and the top's databases came out identical to those of the first clean run at every stage (``md5sum`` of each 6_final.def: the lane's routed, the walk's routed and after its ECO, the top's routed and after each of its three ECO steps), and sign-off gave every figure of runs/signoff.csv again to the last digit, so the base's figures of the first clean run stand for this one too ("Sign-off figures" above). The revised lane and walk came from the revision's scripts of 64088e5, read here for the first time with the base in the same run.

The top's sign-off ran once, on the database that the run made, and ended::

    SIGNOFF PASS koshi_ard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with the partitions' whole runs counted under levels. So the base passes sign-off at every level in one ``make signoff`` from a clean checkout, on committed files alone, and flat timing, the scan shift simulation, the four-state simulation and the level measures pass on its databases:

- ``FOUR-STATE PASS 4 runs``, every control output known from cycle 12;
- ``SCAN SHIFT PASS`` with 2, 4 and 12 chains; the top's chains hold 1,061 to 1,062 flops;
- ``MEASURE PASS`` at each level: SLVT 16.0%, 15.8% and 8.8% of cells; hold buffers 3.35%, 2.47% and 7.79% of cell area; every channel between the top's partitions 11.868 or 11.988 um against 12.0; ``clk_reg`` 25 ps after ``clk_core`` at SS and 8 ps before it at FF, within 30;
- ``FLAT PASS``: setup +13.7 ps at SS and hold +1.4 ps at FF in the functional mode, setup +3,918.9 ps and hold +1.4 ps in shift.

Sign-off's release bars were then run on the run's lane, walk and top, in folders of their own (``signoff run ... --release``, which compares the figures with the record that the run wrote): ``SIGNOFF PASS ard_lane: 28 passed`` and ``SIGNOFF PASS ard_walk: 28 passed``, with the record compared. The top's ended ``SIGNOFF PASS koshi_ard: 29 passed``. This is not the release run that release 1.0 asks for, which is a whole ``make signoff RELEASE=1`` once the top's revision routes within it.

The revision
^^^^^^^^^^^^

- ard_lane_rev: SIGNOFF PASS, 28 passed, with the figures of its second and third attempts (runs/revision.rst).
- ard_walk_rev: SIGNOFF OPEN, 27 passed, electrical open on its frozen clock root alone (130.9 ps at ``clkbuf_0_clk_core/A``); setup +159.98 ps at SS, hold +6.17 ps at FF with 10 ps of uncertainty, 4.39% of cells added or resized and 0.63% moved (runs/revision.rst, "Fourth clean run").
- koshi_ard_rev: its first round stopped with ``[ERROR FLW-0826] Revision: 1 routing violations are left``: an M2 spacing marker between ``net9108`` and the east edge of ``u_lane3`` at (65.394, 263.511), which both retries left (the first gave ``_43611_`` its SLVT master back and routed three nets again, the second one). The first round has no earlier clean database to fall back on, so the top's revision has no database in this run, and its sign-off, scan shift simulation, measure and flat timing failed for want of it. ``net9108`` is the same net that stopped the second round on the second and third attempts (runs/revision.rst).

The stage times of the run are in build/stage_times.txt; the table above gives each phase. The partitions' hand-off views (``make handoff-ard_lane handoff-ard_walk handoff-ard_lane_rev handoff-ard_walk_rev``) and the top's (``make handoff-koshi_ard``) were written from the run's databases in the run's clone while the top's revision ran; their sources.tsv says "with local changes", which is the emptied release flag of mk/signoff.mk.

Fifth clean run, at 301bc4e
---------------------------

A fifth ``make signoff`` ran in a fresh clone at 301bc4e with an empty build folder, from 13:26 UTC on 2026-12-25, with nothing else of weight on the machine (a CI run of ``.ci/run`` took its first 20 minutes at nice 10). It is the first whole run of the top's RTL of b31c1a5, its ECO scripts of e2b9d97 and the revision scripts of 3f6ac0c. The clone lay outside the project's usual folder, so sign-off's lock comparison had nothing to read and counts as not applicable in each verdict below (one check fewer than in the records of the other runs).

.. list-table:: Phases (build/stage_times.tsv of the run, minutes from its start)
   :header-rows: 1

   * - phase
     - start
     - end
     - status
   * - syntheses, side by side
     - 0.0
     - 1.0
     - ok
   * - ard_lane placement, tree to GDS, abstract
     - 0.9
     - 27.5
     - ok
   * - ard_lane sign-off
     - 27.5
     - 38.1
     - SIGNOFF PASS, 27 passed
   * - ard_lane revision and its sign-off
     - 27.5
     - 61.9
     - SIGNOFF PASS, 28 passed
   * - ard_walk placement, tree to GDS, ECO, abstract
     - 1.0
     - 62.3
     - ok
   * - ard_walk sign-off
     - 62.3
     - 88.8
     - SIGNOFF PASS, 27 passed
   * - ard_walk revision and its sign-off
     - 62.3
     - 175.8
     - SIGNOFF OPEN, 27 passed; electrical open (its clock root)
   * - koshi_ard placement
     - 62.3
     - 71.4
     - ok
   * - koshi_ard tree to GDS (detailed route 30.7)
     - 71.4
     - 124.8
     - ok
   * - koshi_ard ECO: clock, hold and setup steps
     - 124.8
     - 221.8
     - ok
   * - koshi_ard sign-off
     - 221.8
     - 257.0
     - SIGNOFF OPEN, 27 passed; mutants open
   * - koshi_ard revision, both rounds
     - 221.8
     - 293.8
     - ok
   * - koshi_ard revision sign-off
     - 293.8
     - 314.3
     - SIGNOFF OPEN, 26 passed; electrical, mutants and levels open
   * - own checks
     - 314.3
     - 325.5
     - ok: all passed

The run took 325.5 minutes, 5.4 hours. The top's steps ran slower than in the fourth run: the ECO took 97 minutes, and the top's routing 31, while the walk's revision and the top's sign-off and revision ran beside them.

Every sign-off of the run wrote runs/signoff.csv (``--record``), and the file came out byte-identical to the committed one at 301bc4e, for all six configurations. So the figures of the README, of runs/koshi_ard_port_clock.rst and of runs/revision.rst ("On the base with the ECO of e2b9d97") were made again from committed files alone. Some of them, read from the run's report.json:

- koshi_ard: setup +25.405 ps at SS in the functional mode, worst slew 148 ps at ``eco_split_clock4118727/A``, static IR drop 1.77% on VDD, 31,566 own cells. Mutants: 24 of 30 caught again with signoff 1.6d, and no survivor decided, so the 'tool:' row stays as it is.
- koshi_ard_rev: setup +33.99 ps at SS, hold +2.66 ps at FF. The same 6 pins are over 110 ps at SS, the worst ``place13535/A`` at 154.8 ps. The ECO's hold step read ``clk_reg`` 132.8 ps early at SS and 89.9 ps early at FF, and it put in the same three BUFx4 and two BUFx2. The revision's two rounds made the same 763 added and 656 resized cells, and moved the same 228.
- ard_walk_rev: the same 3 clock-root pins over 110 ps, the worst ``clkbuf_0_clk_core/A`` at 130.9 ps.

The own checks passed on the run's databases (``make -j4 checks check-flat-timing checks-rev check-flat-timing-rev check-mutant-proofs``):

- FOUR-STATE PASS, 4 runs;
- SCAN SHIFT PASS at every level and revision;
- MEASURE PASS at every level and revision. ``clk_reg`` from ``clk_core`` at the top's port registers read +17 / -13 ps at SS / FF on the base and +7 / -22 ps on the revision;
- FLAT PASS on the base and on the revision;
- the two mutant proofs passed. The harness's deliberately free ``test_mode`` variant failed, as the script expects, and is not counted.

Sixth clean run, with the walk's clock port buffered (trial)
------------------------------------------------------------

A sixth ``make signoff`` ran in a fresh clone with an empty build folder, from 15:16 UTC on 2026-12-26, to build every level on a walk whose base ECO puts a BUFx6f at its ``clk_core`` pin (runs/ard_walk_route.rst, "The clock port (trial at 2a79bd1, not in the flow)"). It started at 04dc7b3, and the clone was fast-forwarded while the partitions were placed and routed, before any stage read a changed file: to 90e2afe, whose walk ECO stopped on its own check (``FLW-0978``: ``insert_buffer`` appends a number to the name that it is given), then to 2a79bd1, which finds the buffer as the driver of its first load. A second ``make -j8 -k signed-ard_walk signed-koshi_ard signed-rev-ard_walk signed-rev-koshi_ard`` then took the walk on from its ECO, and the first make was stopped once the lane's revision had signed off. The walk's revision signed off with b72afb6's pending list, which had dropped the walk's revision's rows. Every other stage read the files of 2a79bd1. The clone lay outside the project's folder, so sign-off's lock comparison counts as not applicable.

.. list-table:: Phases (build/stage_times.tsv of the run, minutes from its start)
   :header-rows: 1

   * - phase
     - start
     - end
     - status
   * - syntheses, side by side
     - 0.0
     - 1.2
     - ok
   * - ard_lane placement, tree to GDS, abstract
     - 1.1
     - 25.1
     - ok
   * - ard_lane sign-off
     - 25.1
     - 35.8
     - SIGNOFF PASS, 27 passed
   * - ard_lane revision and its sign-off
     - 25.1
     - 59.7
     - SIGNOFF PASS, 28 passed
   * - ard_walk placement, tree to GDS
     - 1.2
     - 43.1
     - ok
   * - ard_walk ECO, first try (90e2afe)
     - 43.1
     - 43.9
     - failed: FLW-0978
   * - ard_walk ECO (2a79bd1), final report and abstract
     - 52.0
     - 69.8
     - ok
   * - ard_walk sign-off
     - 69.8
     - 96.8
     - SIGNOFF PASS, 27 passed
   * - ard_walk revision and its sign-off
     - 69.8
     - 182.3
     - SIGNOFF PASS, 28 passed
   * - koshi_ard placement
     - 69.8
     - 78.9
     - ok
   * - koshi_ard tree to GDS
     - 78.9
     - 132.5
     - ok
   * - koshi_ard ECO: clock, hold and setup steps
     - 132.5
     - 224.3
     - ok
   * - koshi_ard revision, first round
     - 224.3
     - 229.6
     - failed: script error
   * - koshi_ard sign-off
     - 224.3
     - 252.7
     - SIGNOFF FAIL, 24 passed: slack, clocks and electrical fail, mutants open
   * - own checks by hand: four-state, mutant proofs, scan shift and measures of the lane and the walk, base and revision (``make -j2``)
     - 164
     - 173
     - all passed

The walk's clock root met the 110 ps clock transition, and the walk and its revision passed sign-off (runs/ard_walk_route.rst, runs/revision.rst). The buffer took 27 ps off the walk's insertion at SS, so the top's tree and ECO met different views of the walk, and the top came out different from the fifth clean run's. Its ECO read ``clk_reg`` 176.2 ps early at SS and 111.2 ps early at FF at the port registers before its hold step (132.8 and 89.9 ps in the fifth run). Its sign-off failed three checks::

    FAIL  electrical   11 of 13 items passed, 140 s
            fail slew/func/SS: 1 pins over; worst u_dealer.capture_data[30]$_SDFF_PN0_/D 0.1597 ns (at most 0.15)
            fail slew/shift/SS: 1 pins over; worst u_dealer.capture_data[30]$_SDFF_PN0_/D 0.1597 ns (at most 0.15)
    FAIL  slack        38 of 39 items passed, 154 s
            fail hold/func/FF: -0.000581 ns (at least 0), s_axil_wdata[29] to u_register_file.write_data[29]$_SDFF_PN0_/D; 2 of 14658 endpoints miss, by 0.000759 ns in all
    FAIL  clocks       11 of 13 items passed, 472 s
            fail slew/func/TT: 72.312 ps (at most 60), u_merge.g_lane[3].u_buffer.entries[6][2]$_DFFE_PP_/CLK; 1 of 7027 pins over
            fail slew/shift/TT: 72.312 ps (at most 60), u_merge.g_lane[3].u_buffer.entries[6][2]$_DFFE_PP_/CLK; 1 of 7027 pins over

Sign-off's other figures of the top: setup +51.18 / +182.15 / +253.48 ps at SS / TT / FF and hold +7.48 / +0.80 / -0.58 ps in the functional mode, hold +22.68 / +14.31 / +4.83 ps in shift, IR drop 1.80%, 41,322 cells, power 134.25 mW at TT. Its verdict: ``SIGNOFF FAIL koshi_ard (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants``.

The top's revision stopped in its first round's hold step, after ``FLW-0813`` at ``u_register_file.write_data[4]``, with ``Error: revision_eco.tcl, 1097 domain error: argument not in valid range``, which Tcl gives for a result that is not a number. Neither was traced or mended here: the top's ECO steps take 92 minutes and its revision about 70, which left no room for another whole run in this session. The flow therefore keeps the walk without the buffer (eco.tcl and flow/scripts/ard_walk_eco_targets.tcl as at 04dc7b3), whose databases the fifth clean run made and whose figures runs/signoff.csv keeps; this run's sign-off records were not committed. The walk's clock port net stays a known issue in the README, and closing the top on a buffered walk is open.

In the same clone at 3ff71e4, ``make ard_walk-eco`` then ran the walk's ECO of 04dc7b3 again on the run's routed walk, and ``make signoff-ard_walk`` signed it off: detailed routing went from 143 violations to none in four passes, as in the walk's record (runs/ard_walk_route.rst), sign-off ended ``SIGNOFF PASS ard_walk: 27 passed`` with setup +165.24 ps at SS and hold +4.54 ps at FF, and its ``--record`` left runs/signoff.csv byte-identical to the committed one. Read on that sign-off's SS extraction, ``clkbuf_0_clk_core/A`` is at 130.1 ps, ``delaybuf_0_clk_core/A`` at 124.9 ps and the port at 92.9 ps.

Open
----

- No ``make signoff RELEASE=1`` has run. The revision is not signed off: the walk's revision is open on its clock root, and the top's on mutants and on the walk's revision (signoff/pending).
- The top's mutants check catches 24 of 30 and leaves six survivors undecided. This is a 'tool:' row, and signoff 1.6d gave the same result in the fifth clean run.
- The walk's port buffers still stand away from their pins, and the walk's ECO names its cells (runs/ard_walk_route.rst).
- The walk's clock port net is over 110 ps, and sign-off holds it to the data limit (README, "Known issues"). A buffer at the walk's clock port in its base ECO (2a79bd1) meets the limit and routed clean in the sixth clean run, but the top built on that walk missed sign-off and its revision stopped, so the flow does not keep it yet.
- Why the top's build differed from run K's was not traced. The first and the fourth clean runs built the same top.
