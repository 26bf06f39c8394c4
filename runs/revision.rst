Hold and transition revision
============================

The long-life SKU takes a revision of every level with 10 ps of hold uncertainty in every mode at SS and FF (the base has 5 ps) and a 110 ps transition limit on data nets (the base has 150 ps). The revision is a scripted ECO, flow/scripts/revision_eco.tcl, on each level's signed-off base database, run by mk/revision_eco.mk in build/LEVEL/rev. Its constraints are the base SDCs with exactly those two figures changed (eco/revision_constraints.patch, ``make revision-constraints``), and each level's revision has its own sign-off configuration (signoff/LEVEL_rev.toml) with a ``[frozen]`` table on the base database and goals of at most 5% of the base's cells added or resized and 1% moved.

The ECO works in this order. The clock network is found by query and marked dont_touch. Data nets over 110 / 1.2 ps at SS get the smallest stronger cell of their family and threshold that brings them under 110 / 1.3 ps on their old wire (110 / 1.6 ps at an output port), or a buffer half-way to their far loads. Hold endpoints under 8 ps, in the flow's own session and in four measure sessions (each mode's revision SDC at SS and FF, one corner a session), first get slower or smaller twins on their early path where setup keeps 20 ps, and then BUFx2 hold buffers at the pin. The touched nets are routed again (at the top every signal net, as in its base ECO), and the flow's final report and GDS follow.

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
- The clock root, which the revision freezes: ``clk_core`` at 122.5 ps and ``clkbuf_0_clk_core/A`` at 128.7 ps (signoff/pending, clock_net_slew).

The rest are nets that the router lengthened after the ECO had timed them on their old wires. This is the first of the attempts at the walk's transition target, and it stands in signoff/pending.
