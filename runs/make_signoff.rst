make signoff from a clean checkout
==================================

``make signoff`` takes every level from synthesis to GDS, ECOs included, then runs ``signoff`` on each level and the project's own checks on sign-off's databases. It has not yet run end to end from a clean checkout. This record gives its schedule and the stage times measured so far, so that the whole run can be planned to fit about six hours on 15 cores.

Schedule
--------

mk/signoff.mk runs the levels side by side (``make -j6`` over phony targets, each ORFS stage on its own pinned thread count):

- the lane (placement on 3 threads, tree to GDS on 4), the walk (placement on 3, tree, routes and ECO on 8) and the top's synthesis start together,
- each partition's sign-off starts as soon as its routed abstract is written (``-j 4``), while the top builds,
- the top's floorplan waits for both routed abstracts, then placement, tree, routes and its three ECO steps (routes on 12 threads), then its sign-off (``-j 12``),
- the own checks run last, four at a time: flat timing, the scan shift simulation and the measures of each level, and the four-state simulation.

Every phase appends its start, end and exit status to build/stage_times.tsv, and ``scripts/stage_times.sh`` tabulates them with each ORFS stage's own elapsed time into build/stage_times.txt.

Stage times measured so far
---------------------------

None of these comes from one run of ``make signoff``. They are the flow's logged elapsed times of the builds named in each row, made stage by stage with the same targets and thread counts unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - phase
     - minutes
     - from
   * - lane, synthesis to GDS (4 threads from the tree on)
     - 43
     - build of runs/signoff.csv's lane
   * - lane sign-off, ``-j 4``
     - 14
     - runs/ard_lane_route.rst
   * - walk, synthesis to GDS on 4 threads
     - 111 (detailed route 75)
     - build of runs/signoff.csv's walk
   * - walk, tree to ECO GDS on 8 threads (tree 8.6, global route 9.7, detailed route 40.3, report 4.3, ECO 22 with its route 16, ECO report 3.4)
     - 89
     - rebuild of the signed-off walk from its placement at 862e6fe, under a load of 12 to 20 from other runs
   * - walk sign-off, ``-j 3``
     - 42 to 45
     - runs/ard_walk_route.rst
   * - top, floorplan to GDS (12 threads for the routes)
     - 79 (detailed route 47)
     - run J (runs/koshi_ard_route.rst)
   * - top, ECO clock, hold and setup steps
     - about 110 (detailed routes 32, about 30 and 19)
     - run J
   * - top sign-off, ``-j 12``
     - 43 (drc 42)
     - run J after its ECO
   * - flat timing, 4 sessions and their reference sessions
     - 7
     - 704a3f7 on run J
   * - own checks, the rest
     - under 10
     - scan shift simulation of the top about 6, measures about 1 each, four-state under 1

The walk's rebuild on 8 threads gave a DEF identical to the signed-off walk's, before its ECO and after it (header lines aside), and the same slack in the flow's final report (setup +165.24 ps, hold +4.54 ps), so the thread count moves the walk's runtime and not its result. Its detailed route took 40 minutes against 75 on 4 threads.

Along the critical path (walk, top, top sign-off, checks) these add up to about 1.8 + 3.2 + 0.7 + 0.2 = 5.9 hours. The partitions' sign-offs and the top's synthesis lie off that path.

A trial of the top's half on the partitions of runs/signoff.csv (a clean clone, the top from its synthesis on, ``make koshi_ard-place``, ``koshi_ard-final`` and ``koshi_ard-eco``) ran beside the walk's rebuild and other work, under a load of 12 to 35 on 15 cores, so its times are upper bounds: placement 9.6 minutes, tree to GDS 73 minutes (detailed route 46, clean), ECO clock step 53 minutes. Its results are in the section below.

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

Open
----

- No end-to-end run. The session that schedules it must start it first, since it takes about six hours.
- The top's three ECO steps are the longest part of the path, each with a detailed route of the whole top, and on run K the hold step left an output setup miss of 27.8 ps into ``scan_out[3]`` that the setup step is not built to close.
