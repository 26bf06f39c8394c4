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

Open
----

- The walk's and the top's transition misses and the top's hold miss stand in signoff/pending as the revision's first results. The next attempts are an ECO round on the routed revision, which times the edited nets on their new wires, a split that shares a net's loads out instead of taking them all, and a buffer at each far input pin of the walk.
- The top's hold buffers already take 7.79% of its cell area in the base. The revision cannot stay under 8% with hold buffers alone, so the base's share is to be cut at its cause, the skew between the top's clock branches.
- ``make signoff`` now builds the revision beside the base, but has not yet run end to end that way. Its sign-offs of the revision record into runs/signoff.csv.
