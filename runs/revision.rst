Hold and transition revision
============================

The long-life SKU takes a revision of every level with 10 ps of hold uncertainty in every mode at SS and FF (the base has 5 ps) and a 110 ps transition limit on data nets (the base has 150 ps). The revision is a scripted ECO, flow/scripts/revision_eco.tcl, on each level's signed-off base database, run by mk/revision_eco.mk in build/LEVEL/rev. Its constraints are the base SDCs with exactly those two figures changed (eco/revision_constraints.patch, ``make revision-constraints``), and each level's revision has its own sign-off configuration (signoff/LEVEL_rev.toml) with a ``[frozen]`` table on the base database and goals of at most 5% of the base's cells added or resized and 1% moved.

The ECO runs in two rounds since 99fa481. The first reads the base database with its extraction; the second reads the first's routed database with the flow's extraction of it, so that it times every edited net on its own wire, and counts its edits against the base. In each round the clock network is found by query and marked dont_touch. Data nets over the selection at SS (110 / 1.2 ps in the first round, 110 / 1.1 ps in the second, counting the driver's pin as sign-off does) get the smallest stronger cell of their family and threshold that brings them under 110 / 1.3 ps on their old wire (110 / 1.6 ps at an output port). Failing that, a buffer takes the farther half of the net's loads, and a net that an input or output port drives or ends in gets a buffer at the pin. In the second round a net of up to three loads gets a BUFx6f beside its driver that takes every load where the driver is over 110 / 1.3 ps at its own pin, and otherwise a BUFx6f near the middle of the way to its farthest load, outside every partition and macro and 2 um clear of their edges, that takes the loads at least as far; a wire that crosses a block for more than half its length gets the stronger driver that leaves it the lowest slew instead. Hold endpoints under the margin (8 ps in the first round, 5 ps in the second), in the flow's own session and in four measure sessions (each mode's revision SDC at SS and FF, one corner a session), first get slower or smaller twins on their early path where setup keeps 20 ps, a buffer on that path taking one of the library's hold buffers (HB1xp67 to HB4xp67) of no greater width, and then new hold buffers at the pin, the smallest HB cell whose delay covers what is left, or a BUFx2 where an HB cell would break the slew target. The nets that changed are routed again (at the walk every signal net, and in the top's first round every signal net but the untouched ones that reach a partition's pin), and the flow's final report follows each round, with the GDS after the second. A round whose edits left every wire in place routes nothing. After its route the second round extracts its database and times every data net in an OpenROAD session of its own; each data net still over 110 ps there goes through the slew edits once more, on its routed wire, and the nets that they touch are routed again and read again (section "Wires split along their length, read on the extraction").

The first run below used the earlier ECO: one round, a split buffer that took every load of its net, no buffer at the ports, BUFx2 as the only hold buffer, and the walk routing again only the nets that it touched.

First run
---------

The revision ran on the databases of the clean ``make signoff`` run (runs/make_signoff.rst), copied to a clone of 1b847ac, with the partitions' ECOs, abstracts and sign-offs side by side and the top's after them. The top's first try stopped on a hold buffer with infinite arrivals (2f014c5 skips those), and its second ran at 2f014c5.

.. list-table:: Edits against the base (``scripts/revision_count.sh``, and sign-off's ``[frozen]`` figures)
   :header-rows: 1

   * - level
     - base cells
     - added
     - resized
     - added or resized
     - moved
     - clock tree changed
   * - ard_lane
     - 10,663
     - 157
     - 149
     - 306 (2.87%)
     - 42 (0.39%)
     - no
   * - ard_walk
     - 32,793
     - 702
     - 559
     - 1,261 (3.85%)
     - 181 (0.55%)
     - no
   * - koshi_ard
     - 33,335
     - 771
     - 485
     - 1,256 (3.77%)
     - 239 (0.72%)
     - no

.. list-table:: Sign-off of the revision, against the base of the clean run
   :header-rows: 1

   * - figure
     - ard_lane base / revision
     - ard_walk base / revision
   * - verdict
     - PASS / PASS (28 passed)
     - PASS / FAIL (electrical)
   * - setup WNS, func SS (ps)
     - +34.88 / +29.83
     - +165.24 / +159.97
   * - hold WNS, func and shift FF (ps), base at 5 ps and revision at 10 ps of uncertainty
     - +7.25 / +3.83
     - +4.54 / +5.31
   * - hold WNS, func and shift SS (ps)
     - +18.94 / +29.63
     - +19.05 / +16.06
   * - data pins over 110 ps at SS
     - 100 on the base / 0 (worst 99.0 ps)
     - 216 after the ECO, worst 145.4 ps
   * - static IR drop
     - 0.51% / 0.51%
     - 0.32% / 0.32%
   * - cells, SLVT share, hold-buffer share of cell area
     - 10,663, 16.0%, 3.35% / 10,820, 15.8%, 3.63%
     - 32,793, 15.8%, 2.47% / 33,495, 15.5%, 2.73%
   * - wall time: ECO with measure and report / sign-off (minutes)
     - 13.7 / 11.3
     - 28.6 / 25.2

The lane's revision passes every check, ``[frozen]`` included.

The walk's revision passes timing in both modes at every corner, but 216 data pins stay over 110 ps at SS::

    FAIL  electrical   7 of 13 items passed, 486 s
            fail slew/func/SS: 216 pins over; worst _37900_/A1 0.1454 ns (at most 0.11), _37114_/A1 0.1452 ns (at most 0.11)

Three causes were read off the result, with the flow's extraction, which gives the same slews as sign-off's:

- The ECO's split buffer carries every load of the net that it splits. On the walk one BUFx6f split was left driving 57 loads, which reach 145.4 ps. The worst 58 pins are on that net.
- Five of the walk's input ports (``feat_data[301]`` at 131.5 ps, ``feat_data[123]``, ``beat_header[30]``, ``feat_data[32]``, ``feat_data[109]``) are driven by the budget's BUFx2 outside the walk, and their input buffers stand 50 to 64 um from the pins. The ECO has no driver to size and no load to split there. A buffer at the pin would serve, and the base's port buffers at their pins (runs/ard_walk_route.rst) would remove the cause.
- The clock root, which the revision freezes: ``clk_core`` at 122.5 ps and ``clkbuf_0_clk_core/A`` at 128.7 ps (README, "Known issues").

The rest are nets that the router lengthened after the ECO had timed them on their old wires. This is the first of the attempts at the walk's transition target, and it stands in signoff/pending.

The top's first revision
^^^^^^^^^^^^^^^^^^^^^^^^

The top's revision read the revised partitions' views and GDS. It took 28 minutes and its sign-off 22 (the failed first try aside). It resized 331 drivers and split 250 nets for slew, and put in 190 slower twins and 521 hold buffers on 453 endpoints, with 3.77% of the base's cells edited and 0.72% moved. Sign-off ended ``SIGNOFF FAIL koshi_ard_rev: 26 passed; failed: slack, electrical, levels``::

    FAIL  slack        35 of 39 items passed, 94 s
            fail hold/func/FF: -0.013371 ns (at least 0), u_packer.input_data[155]$_SDFF_PN0_/QN to u_packer.u_buffer.entries[0][155]$_DFFE_PP_/D; 113 of 11204 endpoints miss, by 0.24 ns in all
            fail hold/func/TT: -0.009746 ns (at least 0), ...; 8 of 11204 endpoints miss
    FAIL  electrical   7 of 13 items passed, 86 s
            fail slew/func/SS: 17 pins over; worst u_dealer.capture_data[35]$_SDFF_PN0_/D 0.1406 ns (at most 0.11), u_dealer.capture_data[2]$_SDFF_PN0_/D 0.124 ns (at most 0.11)
    FAIL  levels       1 of 2 items passed, 0 s
            fail ard_walk: build/signoff/ard_walk_rev/report.json says FAIL

Setup kept +11.31 ps at SS, and the static IR drop stayed 1.77%. The worst hold path, read at FF against the base, shows the cause. The slew step split the net of the packer's input register ``u_packer.input_data[155]`` and took its next buffer from BUFx5 to BUFx12f, which made the path into the buffer entry 23 ps faster (arrival 378.2 ps against 401.3 ps). The hold step's search did not list the endpoint. A second try (9193fb9) searched the arrivals afresh before the hold step, on the guess that they were stale after the slew step's trial swaps, but it listed the same 538 endpoints and gave the same counts of twins and hold buffers, so it was stopped before routing and reverted (516aaac). The likely cause, not yet shown, is that a split net keeps its old wire's parasitics in the ECO's session until it is routed, so the session times the launching flop with its old load. Timing the edited nets from placement estimates, or a second ECO round on the routed revision, would see it. These are the first and second attempts at the top's revised hold. The own measure adds a second miss: the hold buffers take 8.45% of the top's cell area, over the 8% bar, since the base already carries 7.79%. The scan shift simulation passes on the revised netlists of all three levels, and the lane's and the walk's measures pass.

Own checks on the revision
^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``REVISION=rev``, on the revised databases of the first run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - SCAN SHIFT PASS at every level (lane 2 chains, walk 4, top 12)
   * - level measures
     - lane and walk pass; the top fails on its hold buffers, 8.45% of cell area against under 8% (SLVT 8.4%, ``clk_reg`` +19 ps at SS and -13 ps at FF from ``clk_core``)
   * - flat timing
     - FLAT FAIL: func SS setup +11.3 ps and hold +0.4 ps, FF hold -13.4 ps in both modes on the same 113 packer endpoints that the top's sign-off finds, and no other miss across the partitions' boundaries
   * - edits against the base (``scripts/revision_count.sh``)
     - REVISION COUNT PASS at every level, no clock-tree cell, clock net or macro changed

Second attempt: two rounds
--------------------------

The second attempt ran the two-round ECO (99fa481 and the fixes after it, to 12354af) on the same base databases, in the clone that held the first run, with the first run's results set aside. A fresh ``make signoff`` at add5f05 ran beside it (runs/make_signoff.rst), so the machine carried 20 to 30 threads on 15 cores, and the wall times below are about twice an unloaded machine's.

.. list-table:: Edits of each round (the ECO's log, flow/scripts/revision_eco.tcl)
   :header-rows: 1

   * - level, round
     - data nets selected
     - drivers resized
     - nets split (of them at a port)
     - hold endpoints
     - twins (of them a buffer to HB2xp67 or HB1xp67)
     - new hold buffers
     - nets routed again
   * - ard_lane, 1
     - 167 over 91.7 ps
     - 77
     - 97 (0)
     - 104 under 8 ps
     - 101 (73)
     - 14 (13 HB1xp67, 1 BUFx2)
     - 518 touched
   * - ard_lane, 2
     - 0 over 100 ps
     - 0
     - 0
     - 1 under 5 ps
     - 2 (0)
     - 0
     - the 4 nets of the two twins
   * - ard_walk, 1
     - 1,076 over 91.7 ps
     - 543
     - 533 (8 input and 8 output ports)
     - 192 under 8 ps
     - 101 (87)
     - 100 HB1xp67
     - every signal net
   * - ard_walk, 2
     - 109 over 100 ps
     - 30
     - 79 (0)
     - 0 under 5 ps
     - 0
     - 0
     - every signal net

Trials before the results below, each fixed before the next:

- The walk's first round with only the touched nets routed again stopped on ``DRT-1231`` (no access point at ``u_crossbar.group_select[1][9]$_SDFF_PN0_/D``), so the walk now routes every signal net again, as the top does.
- The lane's first trial of both rounds ended ``SIGNOFF FAIL``, electrical only, on one pin: a new HB1xp67 ahead of a register file's ``ren_in`` (5 fF) read 121.9 ps at its own output, where the macro's pin read 91.5 ps. The ECO's slew query read loads only; it now reads the driver's pin too, and a hold buffer that would break the target becomes a BUFx2. That trial's other figures: setup +24.18 ps at SS, hold +5.66 ps at FF, 2.67% edited, 0.36% moved.
- The lane's second round changed no net, and the router's own routed test then failed it, since the router had not run. A round now routes whenever a net has lost its wire: the global router's incremental end takes the wires of the nets at a resized cell even where the twin has the same footprint (four nets here).
- The top's second round ended with one M2 spacing violation between an untouched net (``net9108``) and the edge of ``u_lane3``, which every iteration of the router left. The nets that the router's report names now lose their wires and are routed again, twice at most.

.. list-table:: Sign-off of the second attempt (figures from each run's report.json)
   :header-rows: 1

   * - figure
     - ard_lane
     - ard_walk
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 27 passed; electrical open (signoff/pending)
   * - setup WNS, func SS / TT / FF (ps)
     - +23.54 / +346.33 / +396.27
     - +163.83 / +331.33 / +379.91
   * - setup WNS, shift SS (ps)
     - +4,376.50
     - +4,072.36
   * - hold WNS at SS / TT / FF, both modes (ps, 10 ps uncertainty)
     - +28.14 / +15.91 / +5.36
     - +15.22 / +14.46 / +5.31
   * - worst slew at SS
     - 97.5 ps (``eco_revision_split3590/A``), none over 110 ps
     - 6 pins over 110 ps: the clock root, ``clkbuf_0_clk_core/A`` 129.7 ps, ``delaybuf_0_clk_core/A`` 124.6 ps and the port ``clk_core`` 123.5 ps, and three data pins, ``_40646_/B`` 117.0 ps, ``eco_revision_split15983/A`` 116.5 ps and ``_39842_/Y`` 116.0 ps (the flow's report)
   * - cells added / resized / moved against the base
     - 111 / 180 / 41: 2.73% edited, 0.38% moved
     - 712 / 667 / 207: 4.21% edited, 0.63% moved
   * - cells, cell area, SLVT, hold buffers
     - 10,774, 1,311.0 um2, 15.8%, 3.37%
     - 33,505, 4,237.8 um2, 15.5%, 2.54%
   * - static IR drop
     - 0.51%
     - 0.34%
   * - wall time, both rounds with reports / sign-off (minutes, loaded machine)
     - 22.5 (round 1 about 14, round 2 8.5) / 9.1
     - 70.5 / 24.1

The lane's revised layout is runs/ard_lane_rev_routed.png, the routing picture of the flow's final report (final_routing.webp.png, written by the stock final report of OpenROAD-flow-scripts) copied as it is. The lane's revision passes every check, as in the first run, now with more hold margin at FF (+5.36 ps against +3.83 ps) and a smaller hold-buffer share (3.37% against 3.63%), for 11 ps of setup at SS (+23.54 ps against +29.83 ps): the 73 buffers on early paths that became HB2xp67 are slower at SS too.

The walk's data transition went from 216 pins over 110 ps to three, and the rest of its sign-off passes. The three data pins are nets that the second round split or that its reroute of every signal net moved. ``eco_revision_split15983`` took one of the two loads of a net at 102.1 ps whose driver could not be sized, and its input still read 116.5 ps once routed: a split half-way along a weak driver's wire is not enough, and a buffer beside the driver would be. The clock root stays over 110 ps: the port net carries 10.7 fF of wire from the pin to the root buffers, driven by the budget's BUFx2, and the revision freezes the tree, so only the base can mend it (README, "Known issues"). This is the second attempt at the walk's transition target.

The top's second attempt
^^^^^^^^^^^^^^^^^^^^^^^^

The top's first round read the partitions' revised views and ran clean to the flow's final report in 34 minutes: 333 drivers resized (150 to be moved), 250 nets split, 529 hold endpoints under 8 ps, 430 twins (315 of them a buffer on an early path that became HB2xp67), 236 new HB1xp67 on 233 endpoints, 1,219 cells edited (3.66%) and 222 moved (0.67%), with every signal net routed again. Its hold buffers then took 7.98% of the cell area, against 8.45% after the first attempt's one round. Timed with the revision SDCs on the flow's extraction (the measure sessions of the second round, build/koshi_ard/rev/measure):

.. list-table::
   :header-rows: 1

   * - figure, after the top's first round
     - func SS
     - func FF
     - shift FF
   * - setup WNS
     - +9.75 ps
     - +240.70 ps
     -
   * - hold WNS (10 ps uncertainty)
     - +20.66 ps
     - -8.60 ps, 16 endpoints, into the packer's buffer entries
     - -8.60 ps
   * - data pins over 110 ps
     - 22, worst 132.3 ps at a split buffer's input
     - 5
     -

The second round found 172 hold endpoints under 5 ps and 43 data nets over 100 ps, and put in 111 twins, 78 HB1xp67, 18 resized drivers and 25 splits (4.26% edited and 0.69% moved in all). It did not reach a routed database. Three tries ended with one routing violation each, all at the same place beside the east edge of ``u_lane3``, where the lanes' output pins stand:

- every signal net routed again: a metal spacing marker on M2 between ``net9108`` and ``u_lane3``, left by the router's last iterations, by a reroute of ``net9108`` alone and by a reroute after the one edit on that net (``_43606_``, made RVT) was undone (0abd2db);
- only the touched nets routed again (12354af): a short on M3 between ``net9108`` and the lane's output ``lane_feat_data[237]``, at x = 65.52 um, through the same two retries.

Within 4 um of the marker the round changed one cell, ``place9073``, from BUFx5 LVT to its RVT twin in place; the global router's incremental end then takes the wires of its nets. The cause is not yet found, and the unclean database is kept in the build folder (6_1_fill_unclean.odb) for that. So the top's revision has no second sign-off run, and the first attempt's sign-off stands for it in signoff/pending. This is the third attempt at the top's revised hold and the second at its transition and hold-buffer figures, and none of the three is met by a signed-off database.

Own checks on the second attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the lane's and the walk's revised databases: SCAN SHIFT PASS (2 and 4 chains), MEASURE PASS (SLVT 15.8% and 15.5%, hold buffers 3.37% and 2.54%) and REVISION COUNT PASS (291 and 1,379 cells added or resized, 41 and 207 moved, no clock cell, clock net or frozen object changed). The top's own checks and flat timing did not run, for want of its database. ``make handoff-ard_lane_rev handoff-ard_walk_rev`` wrote every view of the two revised partitions; their LEF files are identical to the base's.

Third attempt
-------------

Two changes to the second round, both in 64088e5, and a trial that did not land:

- **A buffer beside a weak driver.** In the second round, a net of up to three loads that is still over the selection on its routed wire, and whose driver cannot be sized, gets a BUFx6f beside its driver that takes every load (``eco_revision_drive``), instead of a split half-way to its farther loads. The walk's second round, run again with it on the same first-round database (the second attempt's, in a clone of 64088e5 with that database copied in), put 72 such buffers in and 7 splits, with the same count of edits as before (79 added, 30 resized; 4.21% edited in all, 0.63% moved).
- **The first round's database stands where the second cannot route.** A second round that still leaves routing violations after its retries writes its unclean database aside and copies its input, the first round's routed and clean database, as its result, with a line in revision_edits.tsv saying that none of its edits is kept.
- **Trial, not landed: neighbours routed again.** Each retry also removed the wires of every net whose pins lie within 2 um (first retry) or 5 um (second) of the marker. On the top's second round (the same database as the second attempt, without the buffer beside the driver) the retries routed 224 and then 484 nets again, and the same M3 short between ``net9108`` and ``lane_feat_data[237]`` at (65.52, 262.08) came back each time. The wires that the DEF shows for the two nets do not overlap there (M3 at x = 65.529 um and 65.457 um), so the marker's cause is still not found, and the trial was taken out.

ard_walk_rev
^^^^^^^^^^^^

``signoff run`` on the walk's new second round ended::

    SIGNOFF OPEN ard_walk_rev (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
    OPEN  electrical   11 of 13 items passed, 278 s
            fail slew/func/SS: 3 pins over; worst clkbuf_0_clk_core/A 0.1274 ns (at most 0.11), delaybuf_0_clk_core/A 0.1225 ns (at most 0.11)

The three pins are the clock root that the revision freezes (``clkbuf_0_clk_core/A``, ``delaybuf_0_clk_core/A`` and the port ``clk_core``), in both modes; no data pin is over 110 ps, against three at 116.0 to 117.0 ps on the second attempt. From sign-off's report.json (``scripts/signoff_summary.py``): setup +163.03 / +329.63 / +378.63 ps at SS / TT / FF and +4,075.89 ps in shift at SS; hold +15.49 / +14.51 / +5.93 ps in both modes with 10 ps of uncertainty; static IR drop 0.33%; 33,505 cells. Its layout picture was replaced by the fourth clean run's (below). The clock root is the base's (README, "Known issues").

koshi_ard_rev
^^^^^^^^^^^^^

The top's second round was not run again with 64088e5 for want of time; what that commit does when the round cannot route was applied by hand in the revision's clone: the first round's 6_final.odb was copied to the second round's 6_1_fill.odb, and ``make`` ran the flow's final report and GDS and ``make signoff-koshi_ard_rev`` on it. Sign-off then reads, on the first round's database::

    SIGNOFF OPEN koshi_ard_rev (not signed off): 26 passed; open: slack, electrical, levels; not applicable: lock, antenna, rebuilt, faults, record

From report.json: setup +9.75 / +167.12 / +240.70 ps at SS / TT / FF and +3,935.37 ps in shift at SS; hold +20.66 / +1.30 / -8.60 ps (func), IR drop 1.77%, 33,821 cells. Its layout is runs/koshi_ard_rev_routed.png, the routing picture of that final report, copied as it is. The open checks:

- slack OPEN: hold -8.60 ps at FF in both modes, on 16 of 11,204 endpoints (func), from ``u_packer.input_data[121]`` into ``u_packer.u_buffer.entries[5][121]``, 37.2 ps in all; against -13.37 ps on 113 endpoints after the first attempt;
- electrical OPEN: 22 data pins over 110 ps at SS, worst 132.3 ps at ``eco_revision_split18303/A`` (against 17, worst 140.6 ps, after the first attempt), 3 at TT and 5 at FF;
- its hold buffers take 7.98% of the cell area by the ECO's own count after the first round (``FLW-0801``), under the bar of 8% by 0.02 points.

This is the third attempt at the top's revised hold and transition, and none of the three is met. What limits it: the hold misses are into the packer's buffer entries, where the base already carries most of the top's hold buffers (7.79% of cell area), and the second round that would add 78 HB1xp67 there stops on one routing violation beside ``u_lane3``.

Fourth clean run
----------------

The fourth clean run (runs/make_signoff.rst, "Fourth clean run, at 3802720") built both rounds at every level beside the base, with the scripts of 64088e5, for the first time in one ``make signoff``. Its base databases are identical to those of the first clean run, which the earlier attempts read.

- **ard_lane_rev**: SIGNOFF PASS, 28 passed, with the figures of the second and third attempts: setup +23.54 ps at SS, hold +5.36 ps at FF, 2.73% of cells added or resized and 0.38% moved; MEASURE PASS (SLVT 15.8%, hold buffers 3.37%) and SCAN SHIFT PASS (2 chains).
- **ard_walk_rev**: its first round put in 712 cells and resized 643, its second 59 and 28, with 49 buffers beside a weak driver (``FLW-0840``): 1,440 cells edited (4.39%) and 207 moved (0.63%), against budgets of 1,639 and 327. Sign-off::

      SIGNOFF OPEN ard_walk_rev (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
              fail slew/func/SS: 3 pins over; worst clkbuf_0_clk_core/A 0.1309 ns (at most 0.11), delaybuf_0_clk_core/A 0.1257 ns (at most 0.11)

  Setup +159.98 / +333.96 / +375.75 ps at SS / TT / FF and +4,077.94 ps in shift; hold +15.54 / +14.60 / +6.17 ps in both modes; IR 0.32%; 33,564 cells. No data pin is over 110 ps; the three pins are the frozen clock root again, 3.5 ps slower than on the third attempt, whose second round read another first round. MEASURE PASS (SLVT 15.5%, hold buffers 2.54%) and SCAN SHIFT PASS (4 chains). Its layout is runs/ard_walk_rev_routed.png, the flow's final report's routing picture (final_routing.webp.png) of this run, copied as it is.
- **koshi_ard_rev**: the first round made 486 cells and resized 735 (3.66%), moved 222 (0.67%), and routed every signal net again, as on the third attempt. Detailed routing then left one M2 spacing marker between ``net9108`` and the east edge of ``u_lane3``, at (65.394, 263.511) - (65.407, 263.529), through its iterations and both retries, and the round stopped (``FLW-0826``). The third attempt's first round, from the same base and scripts of the same round but the second attempt's walk views, had routed clean. ``net9108`` runs from ``place9110`` at (66.7, 254.1), beside the lane's east edge, up that edge to eight OR2x2 loads at y = 290.25, above the lane; the marker lies where its M2 reaches the edge of the lane's M2 obstruction, which stands at x = 65.394, between two M3 tracks. On the third attempt's unclean second round, the short marker with ``lane_feat_data[237]`` lay on that net's M3 wire at x = 65.529 under ``net9108``'s M5 wire, and no M3 shape of ``net9108`` is at the marker in the DEF.

So this run has no revised top; the top's revision stands on the third attempt's database (above), which keeps its figures and its misses.

A trial on that round's unclean database (6_1_fill_unclean.odb), in an OpenROAD session of its own on 12 threads: routing obstructions 0.04 um wide on M2 and M3 outside each of the four edges of each of the five partitions (40 in all), the wire of ``net9108`` removed, the incremental global route and ``detailed_route -droute_end_iter 30``. The router's first pass over the die found 63 violations, the strips against wires that stood in them, and its optimisation iterations ended with none, in 9 minutes. So the cause lies at the edge of the lane's M2 obstruction, 0.027 um west of the first M3 track outside the lane (x = 65.421 um, read from the tracks of the DEF): the marker's 0.013 um gap to the edge, under M2's 0.018 um spacing, fits the M2 of a via on that track. That reading comes from the coordinates, not from the router's own account. The revision's retries now end, at the top (``REVISION_EDGE_STRIP`` = 0.04 in mk/revision_eco.mk), with a third try that adds those strips and routes the named nets again, and takes the strips out before the database is written. The trial's database was not carried on through the flow. The scripted third try was then run once, outside ``make signoff``, as the top's first round of the fourth clean run with the script of 1aab723 and the run's inputs (build/koshi_ard/rev1_strip of the run's clone, 12 threads, 73 minutes): the first route and both earlier retries left the same marker, the third try put in the 40 strips and routed ``net9108`` again, and the marker stayed, so the round stopped (``FLW-0826``). The trial differs from the script in one known way: it ran the incremental global route around the wire's removal, which gave the net new guides, where the script's retries route on the old ones. The third try is kept, and its guides are the next thing to change; it has not cleared the marker within the flow.

Open
----

- The top's revision has no database from a ``make signoff``: in the fourth clean run its first round stopped on one M2 spacing marker beside ``u_lane3``, and on the second and third attempts its second round stopped beside the same edge. It stands on the third attempt's first-round database (hold -8.60 ps at FF on 16 endpoints, 22 data pins over 110 ps, hold buffers 7.98%). The third retry with routing obstructions outside the partitions' edges cleared the first round's marker in a trial with new global-route guides, but not as scripted, on the old guides.
- The walk's clock root (README, "Known issues") and the top's hold-buffer share are the base's: the revision freezes the tree, and the base's 7.79% leaves it 0.21 points. Both are to be mended in the base: a root buffer at the walk's clock pin (tried in cdbdb4b; the walk's base ECO then stopped on DRT-1231, runs/make_signoff.rst), and the top's hold repair with the library's hold buffers (HB1xp67 to HB4xp67 give 1.2 to 2.6 times a BUFx2's delay at 0.8 to 1.4 times its area).
- The top's revised hand-off views have not been written.

On the mended base
------------------

The top was laid out again on the RTL of b31c1a5 (runs/koshi_ard_mend.rst), and its revision ran on that base's ECO database with the scripts of 3f4fe3c, whose third routing retry routes the named nets globally again before the detailed route. The partitions' revisions were rebuilt in the same session from the same databases and repeat their figures above (ard_lane_rev SIGNOFF PASS, 29 passed; ard_walk_rev SIGNOFF OPEN on electrical alone).

Round 1 gave 168 cells their slower twins, added 237 HB1xp67 hold buffers and split or resized drivers for slew: 700 cells added and 627 resized (3.28%), 214 moved (0.53%). Every signal net was routed again, and the detailed route ended clean. Round 2 read round 1's extraction, found 70 data nets over 100 ps and 11 hold endpoints under 5 ps, and added 54 cells and resized 27, routing only the touched nets; its detailed route also ended clean, so no retry ran. Against the base: 754 cells added and 646 resized (3.46%), 222 moved (0.55%); 41,219 cells, 6,026.3 um², SLVT 7.4%, hold buffers 4.16% of cell area.

``make signoff-koshi_ard_rev`` (a first run stopped on the pending rows that this base no longer needed and was run again with them corrected): SIGNOFF OPEN, 26 passed; open electrical, size, mutants and levels.

.. list-table::
   :header-rows: 1

   * - figure
     - third attempt, base before the mend
     - on the mended base
   * - setup, func, SS / TT / FF
     - +9.75 ps at SS
     - +39.69 / +183.23 / +251.30 ps
   * - hold, func and shift, SS / TT / FF (10 ps uncertainty)
     - -8.60 ps at FF on 16 endpoints
     - +29.19 / +13.66 / +0.29 ps (func), +27.27 / +18.34 / +0.29 ps (shift)
   * - pins over 110 ps at SS
     - 22, worst 132.3 ps
     - 4: ``eco_split_clock5618742/A`` 124.9 ps, ``place13613/A`` 119.0 ps, ``u_lane3/in_data[55]`` 118.3 ps, ``eco_split_clock4618732/A`` 112.8 ps
   * - edited / moved
     - 3.66% / 0.67%
     - 3.46% / 0.55%
   * - hold buffers
     - 7.98%
     - 4.16%

The revision's own session had read none of the nets that it split over 110 ps, so the four pins are nets that it did not take on or that its estimate put under the limit. Own checks on the revised top: SCAN SHIFT PASS (12 chains), MEASURE PASS (``clk_reg`` +20 ps at SS and -16 ps at FF against ``clk_core`` at the port registers; SLVT 7.4%, hold buffers 4.16%), FLAT PASS (setup +28.6 ps at SS, hold +0.3 ps at FF).

On the base with the ECO of e2b9d97
-----------------------------------

The top's base was built again from the same routed top with the ECO of e2b9d97, which balances ``clk_reg`` at the port registers (runs/koshi_ard_port_clock.rst), and its revision ran on it. The partitions' revisions were not run again: their databases are those of the section above, and the script change below does not reach them (they route again only touched nets, or every signal net, as before).

First try, scripts of 3f4fe3c (``make koshi_ard-revision``, 12 threads, 72 minutes until it stopped). Round 1 made 710 cells and resized 636 (3.33%), moved 221 (0.55%), and routed every signal net again. Detailed routing left one M2 metal spacing marker between ``lane_feat_data[104]`` and the east edge of ``u_lane1``, at (65.394, 117.711) - (65.407, 117.729), the same place against a lane's edge as the marker of the fourth clean run (x = 65.394 to 65.407, there beside ``u_lane3``). The net runs from the lane's output pin ``feat_data[40]`` to the top's buffer ``place14465``, 1.2 um east of the lane; the round had touched neither. All three tries left the marker: a reroute of the net, a second one, and the 40 edge strips with the net routed globally again. The round stopped (``FLW-0826``) with no database, and no sign-off ran on it.

Every routing marker that the top's revision has left stood beside a lane's output pins, on nets whose base wires were clean. The first round now keeps the wires of the nets that it did not touch and that reach a partition's pin, and routes every other signal net again (``REVISION_REROUTE=partition`` in mk/revision_eco.mk); should the router stop, as it did on the walk with only touched nets routed again (DRT-1231), it removes the rest of the signal wires and routes every net again.

Second try, scripts of 3f6ac0c (``make koshi_ard-revision``, 12 threads, 58 minutes, the partitions' revisions not run again). Round 1 made the same edits (710 added, 636 resized, 221 moved), removed 39,246 signal wires and kept 1,085, and its detailed route ended clean, as did round 2's: 53 cells added and 30 resized, among them 48 BUFx6f beside the drivers of nets from 101 to 154 ps, and 5 HB1xp67. Against the base: 763 added and 656 resized (3.51%), 228 moved (0.56%); 41,228 cells, 6,027.4 um².

``make signoff-koshi_ard_rev`` (12 threads, 20.5 minutes): SIGNOFF OPEN, 27 passed; open electrical, mutants and levels (the walk's revision). Size passed against the planned 37,713 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - on the base before this ECO (scripts of 3f4fe3c)
     - on the base with the ECO of e2b9d97 (scripts of 3f6ac0c)
   * - setup, func, SS / TT / FF
     - +39.69 / +183.23 / +251.30 ps
     - +33.99 / +170.45 / +242.99 ps
   * - hold, func and shift, SS / TT / FF (10 ps uncertainty)
     - +29.19 / +13.66 / +0.29 ps (func), +27.27 / +18.34 / +0.29 ps (shift)
     - +30.70 / +14.52 / +2.66 ps (func), +26.90 / +19.84 / +2.66 ps (shift)
   * - pins over 110 ps at SS
     - 4, worst 124.9 ps
     - 6: ``place13535/A`` 154.8 ps, ``u_lane2/in_data[27]`` 132.6 ps, ``eco_split_clock4518731/A`` 130.5 ps, ``eco_split_hold318769/A`` 128.3 ps, ``u_lane3/in_data[18]`` 128.0 ps, ``eco_split_clock4618732/A`` 118.4 ps
   * - edited / moved
     - 3.46% / 0.55%
     - 3.51% / 0.56%
   * - static IR drop, worst rail
     - 1.80%
     - 1.80%
   * - hold buffers, SLVT
     - 4.16%, 7.4%
     - 4.17%, 7.4%

The two worst pins are the loads of one net, ``eco_revision_drive19609_net``, which round 2 gave to a BUFx6f placed beside its old driver (``eco_revision_drive19611``); the new buffer drives the whole wire, so the wire's own slew stays. ``eco_split_hold318769/A`` sits on another such net. The round's estimate, made without the new wires, left 2 nets over 110 ps (FLW-0827), and the extraction found six pins. The ``eco_split_clock`` cells are the base ECO's splits of data nets. Own checks on the revised top: MEASURE PASS (``clk_reg`` +7 ps at SS and -22 ps at FF from ``clk_core`` at the port registers; hold buffers 4.17%, SLVT 7.4%), SCAN SHIFT PASS (12 chains), FLAT PASS (setup +28.6 ps at SS, hold +2.7 ps at FF in func).

.. image:: koshi_ard_rev_routed_port_clock.png

Wires split along their length, read on the extraction
------------------------------------------------------

The cause of the six pins above, read on that revision's database with sign-off's SS extraction and Liberty and the functional revision SDC, in an OpenROAD session of its own:

- ``place13535/A`` (154.8 ps) and ``u_lane2/in_data[27]`` (132.6 ps) are the two loads of ``eco_revision_drive19609_net``, the output of the BUFx6f that round 2 put beside the driver of ``net13534``. That driver, a BUFx12 at (67.6, 94.3), had 35.6 ps at its own pin and 107.3 ps at its farther load, 125 um away; the new buffer drove the same wire again (28.5 fF, 2,709 ohm).
- ``u_lane3/in_data[18]`` (128.0 ps) and ``eco_split_clock4618732/A`` (118.4 ps) sit on the BUFx6f beside the drivers of ``net13554`` (a BUFx12, 21.3 ps at its pin and 147.7 ps at its farther load, 107 um away) and of ``net11514`` (a BUFx4, 72.3 and 129.8 ps, 72 um).
- ``eco_split_hold318769/A`` (128.3 ps) sits on the BUFx6f beside the driver of ``net11556``, a BUFx3 that was itself over the target at its pin (93.0 ps), on a wire of 77 um.
- ``eco_split_clock4518731/A`` (130.5 ps) is the load of ``net11513``, which round 2 did not touch. Its resistance is the same in the two rounds' extractions (1,777 ohm), and its capacitance went from 16.5 fF to 22.0 fF beside round 2's new wires.

So the two lane input pins have the cause of the worst pin: where the driver meets the target at its own pin and its loads do not, the slew comes from the wire, and a buffer beside the driver drives that wire whole again. ``u_lane3/in_data[55]``, over 110 ps in the run before, was not examined; that database was replaced.

Several of these wires cross a lane. The lanes' abstracts block M1 to M4 over their whole area, so a net from the channel above a lane to the one below runs 60 to 75 um on M3 in the strip of 1.9 um between the die's west edge and the lanes (``net11429`` at x = 0.5 um), and a buffer meant for the middle of it has no row there.

The change to the second round (9e8e4fc and 2455914, flow/scripts/revision_eco.tcl):

- A net of up to three loads that no stronger driver brings under 110 / 1.3 ps keeps the buffer beside its driver where the driver is over that target at its own pin (``FLW-0840``). Where the driver meets it, a BUFx6f goes near the middle of the way from the driver to the farthest load and takes every load at least as far (``FLW-0844``). A middle point inside a partition or macro moves along that line to the nearest point outside, within the middle half; a point within 2 um of a block's edge moves out to 2 um. Where no such point exists, the wire crosses a block, and its driver takes the stronger cell that leaves the net the lowest slew (``FLW-0850``), or keeps its cell where none lowers it (``FLW-0851``).
- After its route the round writes its database, extracts it and times every data net in an OpenROAD session of its own, with the revision's flow SDC at both corners. ``FLW-0827`` counts the data nets over 110 ps there and ``FLW-0846`` names them. Each goes once through the edits above, a resized driver now held to 100 ps on the routed wire, and the nets that the edits touch are routed again and read again. Where that route stops or leaves a violation, the database from before the pass stands.
- The second routing retry takes out a split buffer that drives a net named in the route's report and gives its loads back to its input net, which is routed again on new global-route guides (``FLW-0854``).

Three findings shaped the last two items. The extractor rewrites the wires that it reads into ordered paths: the lane's second round, with the extraction in the ECO's own session, wrote a database whose GDS differed from the earlier one on M2 to M5 (KLayout XOR, 9,180 differences on M2), where the flow's final report extracts only after it has written its database. The ECO's timer did not take a second extraction: on a trial below it read a net at 121.7 ps after the pass, its slew before the pass, where a session of its own read 42.5 ps on the same database and extraction; so there is one pass, chosen on the first extraction, which the ECO's session reads as a session of its own does. And the route of the top's run with 9e8e4fc left one M2 spacing marker between a new net and ``u_lane2``'s east edge, at (65.394, 189.531), through the first route and all three retries, so that round 2 fell back to its input with none of its edits (``FLW-0839``). The net's buffer stood at (66.7, 186.6), 1.3 um from the edge; the round's drivers 2.2 um from that edge route clean.

Trials
~~~~~~

On the round-1 database of the run above (the scripts of 3f6ac0c), round 2 alone, 4 threads, outside ``make``:

- Every such net split half-way: after the route 3 data nets over 110 ps, worst 125.8 ps. The buffers of ``net11557`` and ``net11450``, meant for the middle of wires across ``u_lane1``, stood at (7.7, 81.8) and (14.7, 84.3), beside their loads below the lane.
- With the check for blocks: 10 drivers of such wires sized up to BUFx24, 2 wires split along their length and 1 left (``net11429``, already a BUFx24); after the route 2 data nets over, 121.7 ps on the buffer beside ``net11556``'s driver (a wire across ``u_lane1``) and 112.5 ps on ``net11429``. The pass gave that buffer a BUFx24. Its load and ``net11429``'s then read 42.5 and 35.3 ps in a session of its own on the pass's database and extraction.

The partitions' second rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran again on its first round's database of the fifth clean run, in that run's clone, with ``make LEVEL-revision`` and the first round's database taken as it was (``make -o``), since the change reaches the second round only.

- **ard_lane_rev** (9e8e4fc, 4 threads): no data net over 100 ps, so no split, and 0 data nets over 110 ps on the extraction. Its routes in the DEF are identical to the fifth clean run's, net for net, with the same edits table, and its revised abstract (LEF and the three Liberty views) is byte-identical. ``make signoff-ard_lane_rev``: SIGNOFF PASS, 28 passed, with every figure of runs/signoff.csv as before.
- **ard_walk_rev** (8 threads, with the script between the first form of the split and 9e8e4fc: it differs from 2455914 in the check for blocks, the 2 um clearance, the reading in a session of its own, the pass and the retry, none of which acts on the walk, whose one split stands 4.7 um from its nearest macro and which had no net over 110 ps and no routing marker): of the 49 nets that the last run gave a buffer beside the driver, one, ``net13017`` (a BUFx5 at 60.7 ps at its pin and 109.4 ps at its loads, 75 um away), now has its buffer along the wire, at (33.0, 125.0), 37.3 um from the driver. The round still put in 59 cells and resized 28 (4.39% against the base in all, 0.63% moved), routed every signal net again, and read 0 data nets over 110 ps on its extraction. Its abstract was written again (the Liberty views differ, the LEF does not).

``make signoff-ard_walk_rev``: SIGNOFF OPEN, 27 passed; electrical open on the same three pins of the frozen clock root, ``clkbuf_0_clk_core/A`` at 130.4 ps (130.9 ps before), no data pin over.

.. list-table:: The walk's revision
   :header-rows: 1

   * - figure
     - fourth and fifth clean runs (scripts of 64088e5)
     - this run
   * - setup, func, SS / TT / FF
     - +159.98 / +333.96 / +375.75 ps
     - +159.48 / +331.38 / +375.49 ps
   * - hold, func and shift, SS / TT / FF (10 ps uncertainty)
     - +15.54 / +14.60 / +6.17 ps
     - +15.18 / +14.32 / +6.20 ps
   * - pins over 110 ps at SS
     - 3, all on the clock root, worst 130.9 ps
     - 3, all on the clock root, worst 130.4 ps
   * - edited / moved
     - 4.39% / 0.63%
     - 4.39% / 0.63%

The walk's setup and its hold at SS and TT are up to 2.6 ps and 0.4 ps lower than before; every figure meets its target.

The top's revision
~~~~~~~~~~~~~~~~~~

``make koshi_ard-revision`` (12 threads) in the fifth clean run's clone, on the walk's new views, the lane's views being those of that run. Round 1 ran with 9e8e4fc, whose first round 2455914 repeats: 2455914 changes the second round's splits and the second routing retry, and the first round's route needed no retry. Round 1 made 712 cells and resized 636 (3.33%), moved 220 (0.54%), removed 39,247 signal wires, keeping those of the untouched nets at the partitions' pins, and routed clean.

Round 2 with 9e8e4fc stopped as told above: its route kept the marker beside ``u_lane2`` through three retries, and it fell back to its input. Round 2 with 2455914 read 77 data nets over 100 ps and put in 36 buffers beside a driver, 3 along a wire (each moved 1.2 or 1.3 um from a lane's edge), 9 drivers of wires across a lane sized up to BUFx24, 28 other drivers sized up, and left ``net11429`` (a BUFx24 already, 107.7 ps) as it was; no hold endpoint was under 5 ps. Its route ended clean without a retry. The extraction read one data net over 110 ps, ``eco_revision_drive19581_net`` at 118.4 ps, the buffer beside ``net11556``'s driver, whose wire crosses ``u_lane1``. The pass gave that buffer a BUFx24 (102.0 ps on the old wire), routed its two nets again, and the second reading found no data net over 110 ps. Against the base: 751 cells added and 653 resized (3.47%), 229 moved (0.57%); 41,216 cells, 6,029.0 um², SLVT 7.4%, hold buffers 4.16% of cell area. The ECO took 23 minutes, its final report and GDS 4.

``make signoff-koshi_ard_rev`` (12 threads): SIGNOFF OPEN, 27 passed; open mutants and levels (the walk's revision). A first run failed electrical on its pending row alone, since no pin was over 110 ps under it; the row is gone from signoff/pending. A second run followed ``make signoff-ard_lane_rev``, since the top's power check counts each partition with its own sign-off run, and the lane's had not run on its database of this session (the figures below are the second run's).

.. list-table::
   :header-rows: 1

   * - figure
     - revision scripts of 3f6ac0c (the section above)
     - second round of 2455914
   * - setup, func, SS / TT / FF
     - +33.99 / +170.45 / +242.99 ps
     - +35.37 / +172.77 / +246.12 ps
   * - hold, func and shift, SS / TT / FF (10 ps uncertainty)
     - +30.70 / +14.52 / +2.66 ps
     - +22.81 / +13.05 / +5.96 ps
   * - pins over 110 ps, SS / TT / FF
     - 6 / 5 / 4, worst 154.8 ps
     - 0 / 0 / 0, worst ``place13626/A`` at 108.6 / 104.7 / 103.4 ps
   * - edited / moved
     - 3.51% / 0.56%
     - 3.47% / 0.57%
   * - static IR drop, worst rail
     - 1.80%
     - 1.80%
   * - hold buffers, SLVT
     - 4.17%, 7.4%
     - 4.16%, 7.4%
   * - ``clk_reg`` from ``clk_core`` at the port registers, SS / FF
     - +7 / -22 ps
     - +17 / -14 ps

Own checks on the revised top: MEASURE PASS (``clk_reg`` within 30 ps at both corners; SLVT 7.4%, hold buffers 4.16%), SCAN SHIFT PASS (12 chains), FLAT PASS (setup +28.6 ps at SS, hold +5.4 ps at FF, both modes). On the walk's: MEASURE PASS (SLVT 15.5%, hold buffers 2.54%), SCAN SHIFT PASS (4 chains); on the lane's: MEASURE PASS (SLVT 15.8%, hold buffers 3.37%), SCAN SHIFT PASS (2 chains).

``signoff run signoff/koshi_ard.toml --only mutants`` (signoff 1.6d, 3 threads, 8.6 minutes) on the base tried the 'tool:' mutants row again: 24 of 30 caught in the "all" draw, no survivor decided, so the row stays.

The layouts: runs/koshi_ard_rev_routed_wire.png and runs/ard_walk_rev_routed_wire.png, the flow's final report's routing pictures (final_routing.webp.png) of these runs, copied as they are.

.. image:: koshi_ard_rev_routed_wire.png

Sixth clean run: the walk's clock port buffered in the base (trial)
-------------------------------------------------------------------

The sixth clean run of ``make signoff`` (runs/make_signoff.rst) built the walk with a BUFx6f at its ``clk_core`` pin, put in by the walk's base ECO at 2a79bd1 (runs/ard_walk_route.rst, "The clock port (trial at 2a79bd1, not in the flow)"), which the flow does not keep. The revision freezes that buffer and its net with the rest of the tree (``FLW-0802``: 187 clock nets and 186 clock cells dont_touch). Both rounds ran with the revision scripts of 2455914 in ``make``, on 8 threads, in 84 minutes with its abstract:

- Round 1 put in 713 cells and resized 603 (4.01% of the 32,794 base cells) and moved 193 (0.59%).
- Round 2 read 94 data nets over 100 ps, put in 66 cells and resized 29, routed every signal net again, and its routed extraction read no data net over 110 ps at either corner, so no repair pass ran (``FLW-0827``).
- Against the base: 779 added and 626 resized (4.28%), 203 moved (0.62%).

``make signoff-ard_walk_rev``: SIGNOFF PASS, 28 passed. Its frozen check reads 0 changes to the clock tree, logic, ports, pins and outline.

.. list-table:: The walk's revision
   :header-rows: 1

   * - figure
     - second round of the section above (root not buffered)
     - sixth clean run (root buffered in the base)
   * - setup, func, SS / TT / FF
     - +159.48 / +331.38 / +375.49 ps
     - +174.11 / +331.17 / +379.80 ps
   * - hold, func and shift, SS / TT / FF (10 ps uncertainty)
     - +15.18 / +14.32 / +6.20 ps
     - +24.62 / +13.11 / +6.33 ps
   * - pins over 110 ps at SS
     - 3, all on the clock root, worst 130.4 ps
     - 0; worst ``_37622_/A2`` at 104.2 ps
   * - pins over 110 ps at TT / FF
     -
     - 0 / 0; worst ``clkbuf_leaf_7_clk_core_regs/A`` at 98.4 / 100.8 ps
   * - edited / moved
     - 4.39% / 0.63%
     - 4.28% / 0.62%
   * - hold buffers, share of cell area (``measure_level.sh``)
     - 2.54%
     - 2.53%
   * - static IR drop
     - 0.32%
     - 0.33%

On that walk the revision passes sign-off. The flow keeps the walk without the buffer, since the top built on it missed sign-off (runs/make_signoff.rst, "Sixth clean run, with the walk's clock port buffered (trial)"), so ``ard_walk_rev:electrical`` and the top's revision's ``levels`` row stay in signoff/pending. The top's revision in the same run stopped in its first round on a script error, and has no database from that run.
