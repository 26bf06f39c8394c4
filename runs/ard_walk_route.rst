ard_walk routing and sign-off
=============================

The walk starts from the placement of ard_walk_place.rst, made again with the banks 0.48 um apart and the memories' own M5 straps (flow/scripts/walk_macros.tcl, flow/scripts/partition_pdn.tcl). Clock tree, routing and GDS are ``make ard_walk-final`` on 4 threads.

The first routed run of the walk, with abutted banks, kept three M4 spacing markers through 60 rounds of detailed routing (two hours), one at the lowest pin of each upper bank, where its wire passed within the spacing of the bank below. signoff's routing check failed on the same three, and with the banks apart this run's detailed routing ended clean after six rounds (11,899 markers after the first pass, 87 minutes in all).

The clock tree puts each bank's clock pin on its own buffer beside the pins, hung from the level of the register tree nearest the mean of the flops (between -8.6 and +14.0 ps of it). Timing repair after the tree added 1,228 hold buffers::

    [INFO FLW-0962] u_window.g_bank\[0\].u_bank.u_macro clocked from clknet_3_3_0_clk_core_regs, +3.2 ps from the mean of its 1640 flops.
    [INFO RSZ-0032] Inserted 1228 hold buffers.
    worst slack max 176.03
    worst slack min 9.72

``signoff run signoff/ard_walk.toml -j 4 --record`` on the routed database failed two checks, both at the edge of the walk::

    FAIL  electrical   11 of 13 items passed, 486 s
            fail slew/func/SS: 11 pins over; worst feat_ready 0.1662 ns (at most 0.15), beat_header[35] 0.1649 ns (at most 0.15)
    FAIL  slack        34 of 36 items passed, 488 s
            fail hold/func/FF: -0.003327 ns (at least 0), scan_in[3] to u_crossbar.candidates[0][157]$_SDFF_PN0_/SI; 1 of 7502 endpoints miss, by 0.003327 ns in all

Every other check passed, structure too once the feature-word bits that no walk logic reads were listed under ``[[allow]]`` with their reasons (the zero fields of the formats, the kind bits of the edit slots and the beat bits of slots 2 to 4).

ECO on the routed database
--------------------------

The two misses were mended by an ECO on the routed database (``make ard_walk-eco``, flow/scripts/eco.tcl). Its first trial ran slew and capacitance repair at the 20% margins of the global-route repair and hold repair at 10 ps, on the final extraction of each corner, then placement of only the new and resized cells, incremental global routing, detailed routing of the touched nets, fill, and the flow's final report and GDS. The repair found 88 slews within the margin and 49 hold endpoints under 10 ps, and added or moved 131 cells on 254 nets (at most 1.3 um of displacement). Detailed routing ended clean. Sign-off of the result passed hold, but 40 pins were then over the slew limit at SS, the worst 259 ps at the input of a buffer that the repair had inserted on a long wire, so the new wires ran longer than the repair's estimate::

    FAIL  electrical   9 of 13 items passed, 595 s
            fail slew/func/SS: 40 pins over; worst place10493/A 0.2589 ns (at most 0.15), wire15288/Y 0.2554 ns (at most 0.15)
    PASS  slack        36 of 36 items passed, 597 s

A second trial of the same stage with no margins (slew and capacitance margins 0, hold margin 2 ps) found the 11 slews and changed no cell, and found no hold miss at all, so nothing was routed and the trial was dropped. All 11 slews are at output ports (feat_ready and ten bits of beat_header, 150.3 to 166.2 ps), and the repair found them but changed none of their drivers. The flow's timing of the hold endpoint does not see the 3.3 ps that sign-off finds.

The round that is kept runs none of the flow's repairs. It makes only the edits that flow/scripts/ard_walk_eco_targets.tcl names, with their reasons. The drivers of the slow output ports become BUFx6f of their own Vt, and two BUFx2_ASAP7_75t_R go in series ahead of the SI pin. Every other cell is locked while the new and resized cells are legalized, the wires of their nets are removed, and incremental global routing, detailed routing, fill and global_connect follow. The flow's final report and GDS then run in build/ard_walk/eco, whose results are now the walk's database for sign-off.

The port buffers stand 50 to 60 um from their pins on the left edge, so most of each port's load is wire, and 3 fF more wire adds about 20 ps of slew. On sign-off's parasitics of the old wires, BUFx4f would bring the worst of the 11 ports to 145 ps and BUFx6f to 127 ps. A first pass upsized exactly the 11 ports that sign-off listed, which came down to 71 to 99 ps. The router then took two untouched neighbours in the bundle on longer paths (beat_header[28] from 10.7 to 14.1 fF of wire, 133 to 155 ps, and beat_header[42] from 134 to 152 ps), and electrical failed on them. The kept pass upsizes every output port over 125 ps in either sign-off run, which is feat_ready, beat_data[102] and 23 bits of beat_header. The worst port after it is beat_header[59] at 121.9 ps, whose driver was not changed.

One BUFx2 adds 13.7 ps at FF and would have left the hold endpoint at +6 ps. Flat timing at the top reads a block's hold 4 to 6 ps worse than the block alone, so we put in two. On sign-off's parasitics and constraints the endpoint is now at +20.0 ps at FF, with +242 ps of setup at SS. The walk's worst hold stays lane_marks[7] at +4.5 ps at FF, as it was before the ECO.

The kept pass, from build/ard_walk/eco/logs/eco.log::

    [INFO FLW-0974] ECO: feat_ready driver output641 BUFx3_ASAP7_75t_R to BUFx6f_ASAP7_75t_R.
    [INFO FLW-0975] ECO: 2 BUFx2_ASAP7_75t_R ahead of u_crossbar.candidates[0][157]$_SDFF_PN0_/SI.
    max displacement            0.9 u
    [INFO FLW-0970] ECO: 27 new, resized or moved cells, 53 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing went from 143 violations after its first pass to none after the fourth, in 30 minutes on 4 threads, and no pin lost its access (no DRT-1231). The whole stage, with the final report and GDS, took 42 minutes. ``signoff run signoff/ard_walk.toml -j 3 --out build/signoff_walk_eco`` on the result passed every check and failed only on the four rows of signoff/pending, which it asked us to remove (45 minutes)::

    FAIL  electrical   13 of 15 items passed, 572 s
            fail pending/slew/func/SS: nothing fails under the pending row ard_walk:electrical:slew/func/SS: remove the row
    FAIL  slack        36 of 38 items passed, 573 s
            fail pending/hold/func/FF: nothing fails under the pending row ard_walk:slack:hold/func/FF: remove the row

With the rows removed, the recorded run (``signoff run signoff/ard_walk.toml -j 3 --record``) ends::

    PASS  electrical   13 of 13 items passed, 522 s
    PASS  slack        36 of 36 items passed, 523 s
    SIGNOFF PASS ard_walk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 42 minutes and wrote the walk's row of runs/signoff.csv.

.. image:: ard_walk_routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO (the walk's result)
   * - setup WNS at SS, sign-off (ps)
     - +165.3
     - +165.2
   * - hold WNS at FF, sign-off (ps)
     - -3.3 (one endpoint)
     - +4.5 (lane_marks[7], unchanged), the mended endpoint +20.0
   * - slew misses at SS
     - 11, worst 166 ps
     - 0, worst 121.9 ps
   * - cell area (um2)
     - 4,110.1
     - 4,112.0
   * - IR drop, VDD (mV, % of 0.7 V)
     - 2.3, 0.32%
     - 2.3, 0.32%
   * - power at TT, workload (mW)
     - 29.47
     - 29.48
   * - hold buffers (share of cell area), measure_level.sh
     - 1,393 (2.47%)
     - 1,393 (2.47%), without the two eco_hold buffers, which its hold<N> pattern does not match
   * - SLVT cells
     - 15.8%
     - 15.8%
   * - utilization, cells, taps and macros over the core
     - 47.3%
     - 47.4%
   * - clock latency and skew, sign-off (ps)
     - 378, 69
     - 378, 69
   * - port register insertion mean and skew at SS / FF, measure_level.sh (ps)
     - 392, 47 / 217, 45
     - 393, 47 / 218, 44

The routed abstract and timing views in build/ard_walk/routed were not written again from the ECO database, so the top still reads the walk from before the ECO until they are, and the top's flat timing was not rerun. The picture is of the routed database before the ECO, which differs only in 27 cells and the wires around them.

The clock port (trial at 2a79bd1, not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder puts the walk's two root buffers, ``clkbuf_0_clk_core`` and ``delaybuf_0_clk_core`` (BUFx24), about 80 um from the ``clk_core`` pin on the west edge. The port's own net carries that wire and both inputs behind the BUFx2 that the SDC gives every input, and the walk's signed-off database has three pins over the SDC's 110 ps on clock paths (``set_max_transition -clock_path 110``) at SS: ``clkbuf_0_clk_core/A`` at 130.1 ps (``scripts/revision_estimate.sh`` on the fifth clean run's database, runs/revision_estimate.rst), and on a clean build of 04dc7b3 ``clkbuf_0_clk_core/A`` at 130.1 ps and ``delaybuf_0_clk_core/A`` at 124.9 ps the worst two. Read as below on the walk that the flow builds again at 3ff71e4, they are 130.1 and 124.9 ps, and the port itself 92.9 ps. Sign-off's electrical check holds these pins to the 150 ps data limit, because the timer does not take them for clock pins, so it passes them. The README lists the miss under "Known issues".

At 2a79bd1 the walk's base ECO put a BUFx6f at the pin (``eco_clock_ports`` in flow/scripts/ard_walk_eco_targets.tcl and a clock port step in flow/scripts/eco.tcl). It drove both roots, its output net carried signal type CLOCK, and the revision froze it with the rest of the tree. The port's driving cell then saw the buffer's 1.1 fF input and a stub. The other edits of the ECO were unchanged. That ECO also caught a stop on a pin without an access point (DRT-1231) and then removed every signal wire but the clock nets' and routed every signal net again on the global route's guides; the run did not need it. The sixth clean run (runs/make_signoff.rst) built the walk with it. From build/ard_walk/eco/logs/eco.log of that run::

    [INFO FLW-0979] ECO: clock port clk_core buffered by BUFx6f_ASAP7_75t_R clkbuf_port_clk_core15284 at (0.04, 78.73) for 2 loads.
    max displacement            3.6 u
    [INFO FLW-0970] ECO: 28 new, resized or moved cells, 55 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.

Slews were read with sign-off's SS extraction and database of that run (build/signoff/ard_walk) and the functional SDC, in an OpenROAD session of their own; ``scripts/revision_estimate.sh ard_walk`` on the ECO's database found no clock net over 110 ps at SS, TT or FF in either mode. Sign-off figures are from its report.json, insertion from ``scripts/measure_level.sh``.

.. list-table:: The walk's clock port
   :header-rows: 1

   * - figure
     - ECO without the buffer (fifth clean run, the flow's walk)
     - ECO with the buffer (sixth clean run, 2a79bd1)
   * - clock-path pins over 110 ps at SS
     - 3
     - 0
   * - ``clkbuf_0_clk_core/A`` at SS (ps)
     - 130.1
     - 61.0
   * - ``delaybuf_0_clk_core/A`` at SS (ps)
     - 124.9
     - 48.4
   * - ``clk_core`` port at SS (ps)
     - 92.9 (3ff71e4)
     - 16.4
   * - worst pin on a clock net at SS (ps)
     - 130.1
     - 98.2 (``clkbuf_leaf_7_clk_core_regs/A``)
   * - port register insertion, mean at SS / FF (ps)
     - 393 / 218
     - 366 / 211
   * - sign-off setup WNS, func SS / TT / FF (ps)
     - +165.24 / +329.74 / +378.90
     - +172.95 / +332.54 / +381.84
   * - sign-off hold WNS, func SS / TT / FF (ps)
     - +19.05 / +17.42 / +4.54
     - +26.81 / +19.41 / +4.54
   * - worst data slew at SS (ps)
     - 149.9 (``place11115/A``)
     - 149.9 (``place11115/A``)
   * - power at TT (mW)
     - 29.48
     - 29.48
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed (lock not applicable outside the project's folder)

The buffer took 27 ps off the mean insertion at SS, since the roots' BUFx24 switch faster on a 61 ps input than on a 130 ps one. The top built on this walk's views missed three sign-off items, and its revision stopped on a script error (runs/make_signoff.rst, "Sixth clean run, with the walk's clock port buffered (trial)"), so the flow keeps the walk without the buffer, and eco.tcl and the walk's ECO targets are those of 04dc7b3 again. The picture is ``make ard_walk-eco-image`` on the sixth clean run's walk, with the clock port's two nets in a second colour:

.. image:: ard_walk_routed_eco.png

Port buffers at their pins (trial, not in the flow yet)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targeted ECO above names 25 port buffers and one scan flop's pin from one sign-off report, so it only repeats on an identical database, and the slews that it mends have a cause in the flow. Global placement (3_3) leaves each port buffer beside its port register: moving the buffer along the stretch between register and pin does not change the wirelength that the placer sees. For ``beat_header[28..43]`` and ``feat_ready`` the register, its inverter and the buffer sit together against the west edge 52 to 64 um along the edge from the pin (``beat_header[33]``: pin at y = 205.3 um, buffer at y = 144.1 um). The resize step does not move them and detailed placement moves them by at most 1 um. The ``feat_*`` input buffers stand up to 85 um from their pins, beside ``u_feed``. Macros, halos and density play no part: the banks are on the east edge, and the west rows are free.

A script run as the walk's PRE_DETAIL_PLACE_TCL was tried in build/ard_walk_pb. It finds each port buffer by query (the only cell on its port's net), moves it to the free site nearest its pin, repairs the register's side of the wire with ``repair_design``, places the buffers again at their final sizes and holds them while the other cells are legalized. Pins, outline, macros and LEF stay the same (the pin placement file and the global placement database were byte-identical on a rerun). The tree, global route and detailed route ran on 8 threads, as mk/route.mk now gives the walk.

.. list-table:: Walk port buffers, placement at SS with the budget's 10 fF (placement parasitics)
   :header-rows: 1

   * - figure
     - before
     - with the script
   * - output buffer to pin, worst / mean (um)
     - 63.9 / 15.1
     - 2.74 / 1.40
   * - input buffer to pin, worst / mean (um)
     - 85.5 / 20.3
     - 2.86 / 1.53
   * - worst output port slew (ps)
     - 163.9, 11 over 150
     - 85.0 (``scan_out[3]``), data outputs at most 68.8
   * - worst input port slew (ps)
     - 124.3
     - 16.0
   * - setup WNS (ps)
     - 228.8
     - 225.1

``signoff run --only timing -j 4`` on the routed trial, with no ECO: slack passes in both modes at every corner (setup +136.2 ps at SS, hold +4.74 ps at FF), the worst output port is 83.0 ps and the worst input 21.5 ps on sign-off's extraction, and ``scan_in[3]`` to ``u_crossbar.candidates[0][157]`` keeps +8.3 ps of hold at FF without the named hold buffers. Two checks fail::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _42709_/B 0.1559 ns (at most 0.15), _55315_/C 0.1533 ns (at most 0.15)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 138.8 ps (at most 60), advance$_SDFF_PN0_/CLK; 1 of 3604 pins over

The 15 pins are on three nets: the wire of the input buffer ``input96``, now at its feature pin, which runs 80 um to its loads; a 39-load net driven by a BUFx6f; and a 39 um bank write-data wire. The flow estimated all three at 118 to 120 ps after global route, against 151 to 156 ps extracted, about 30% low. The clock tree put the flop ``advance`` (y = 205 um) on a leaf buffer at (25.3, 90.0) whose 24 other sinks lie at y = 79 to 88 um; in the signed-off build it had a leaf of its own nearby. Why the tree grouped it so was not found.

A second trial with a 30% slew margin at global route added 670 buffers on 329 nets, but its reroute after the repair made the ``input96`` wire worse (140.7 ps estimated). It was stopped in its third detailed-routing round with 1,521 violations and left no result. Running ``repair_design`` with the same margin again on its finished global-route database mended that net.

The script is therefore not in the walk's flow, and the walk keeps its targeted ECO and its signed-off database. Stage times of the first trial: placement 571 s (3 threads), tree 503 s, global route 530 s, detailed route and fill 2,353 s, final report 230 s (8 threads), sign-off timing 633 s. Not run on the trial: GDS, drc, lvs, ir and the top's flat timing.
