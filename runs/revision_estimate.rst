Estimate of the hold and transition revision
============================================

The revision raises hold uncertainty from 5 to 10 ps on every clock in both modes and cuts the data transition limit from 150 to 110 ps, with setup as before (33 ps, 5% OCV). Its ECO works on each level's routed database with the clock tree frozen, and by the specification's ECO limits may add or resize at most 5% of a level's cells and move at most 1%. Hold buffers stay under 8% of cell area and SLVT under 35% of cells (the plan's "Timing budgets" and "Checks"). Before writing that ECO we wanted to know how far each signed-off database is from the revision, and whether the edits fit those budgets.

``scripts/revision_estimate.sh`` times the database that each level's sign-off configuration names:

- ard_lane: build/ard_lane/results/6_final.odb, the lane of runs/signoff.csv (ard_lane run 7 in runs.rst),
- ard_walk: build/ard_walk/eco/results/6_final.odb, the walk after its targeted ECO (ard_walk run 3 in runs.rst, also in runs/signoff.csv),
- koshi_ard: build/koshi_ard/eco/results/6_final.odb, run J after its three-step ECO at commit 9c8e9e6, with the partitions' routed views from build/ard_lane/routed and build/ard_walk/routed.

The constraints are those of commit 0662f76, whose functional SDC of the top declares setup from ``scan_in`` false since run J's sign-off. That moves no figure below.

The script runs one openroad session for each level, corner (fast, slow, typ) and mode, three sessions at a time on three threads each. A session reads the flow's Liberty for its corner, the flow's final extraction (6_final.spef), then the level's own sign-off SDC, and the extraction once more, as sign-off does. The hold figures are taken first with the SDC's uncertainty and again after every clock's hold uncertainty is raised by 5 ps. The slews are read against 110 ps, and the script fails unless its count of pins agrees with the timer's own ``report_check_types -max_slew`` at that limit. The sessions write under build/revision_estimate/LEVEL/CORNER_MODE, and a summary step joins them. The whole run took 6 minutes and ended::

    ESTIMATE koshi_ard hold_endpoints_revision 22
    ESTIMATE koshi_ard edits 109
    ESTIMATE koshi_ard edit_budget 1637
    ESTIMATE koshi_ard hold_buffer_share_after_pct 6.83
    ESTIMATE DONE ard_lane ard_walk koshi_ard

At the base uncertainty every hold and setup figure agrees with sign-off's own report to within 0.01 ps at every corner and in both modes (lane hold +7.25 ps at FF and setup +34.88 ps at SS, walk +4.54 and +165.24 ps, top +0.56 and +8.52 ps, top shift +1.66 ps at FF). The one exception is the top's functional setup at TT, +164.3 ps here against sign-off's +161.1 ps, which the estimate does not use. Every failing endpoint's slack in the revision is exactly its base slack less 5 ps, and no driver lacked parasitics.

Hold buffer and swap
--------------------

One hold buffer is costed as the median early delay of the level's own hold buffers in the same session, all BUFx2_ASAP7_75t_R: 12.1 ps at FF and 24.7 ps at SS in both partitions, 11.7 and 23.8 ps at the top. An endpoint counts as fixable by swaps when its setup slack at SS, in every mode, stays 30 ps above what the fix costs there. The session then tries cells of the failing early paths one Vt slower (SLVT to LVT or LVT to RVT) one at a time and reads the endpoint's slack again. At the top at FF the gain was 19.6% of the cell's delay on the path for LVT to RVT (15 cells) and 10.7% for SLVT to LVT (3 cells). An endpoint gets the fewest swaps that cover its deficit, and otherwise ceil(deficit / buffer delay) buffers. Each slew net over 110 ps counts as one resize or split.

ard_lane
--------

No hold endpoint fails in the revision. The worst stays +2.25 ps at FF, +5.68 ps at TT and +13.94 ps at SS, in both modes.

.. list-table:: ard_lane hold at FF
   :header-rows: 1

   * - mode
     - uncertainty (ps)
     - WNS (ps)
     - TNS (ps)
     - failing
     - 0 to -5
     - -5 to -10
     - -10 to -20
     - under -20
   * - func
     - 5
     - +7.25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - func
     - 10
     - +2.25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - shift
     - 5
     - +7.25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - shift
     - 10
     - +2.25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

.. list-table:: ard_lane slews at SS and edits
   :header-rows: 1

   * - figure
     - value
   * - data nets over 110 ps (110-120 / 120-130 / 130-150 / over 150)
     - 22 (12 / 6 / 4 / 0), 10 of them feat_data ports
   * - worst data net
     - 135.2 ps
   * - clock nets over 110 ps
     - 0
   * - setup WNS at SS, func (sign-off)
     - +34.88 ps (+34.885 ps)
   * - edits: swaps + hold buffers + slew nets
     - 0 + 0 + 22 = 22, 0.21% of 10,663 cells (budget 533)
   * - hold buffers, share of cell area
     - 594, 3.35% before and after (under 8%)
   * - SLVT
     - 16.0% of cells

ard_walk
--------

One endpoint fails, ``lane_marks[7]`` by 0.46 ps at FF in both modes, on a path with no cell to swap, so it takes one buffer. The walk's revision is mostly its slews: 219 data nets over 110 ps at SS, the worst 149.9 ps, 29 of them ports. Nine data nets are over 110 ps even at FF.

.. list-table:: ard_walk hold at FF
   :header-rows: 1

   * - mode
     - uncertainty (ps)
     - WNS (ps)
     - TNS (ps)
     - failing
     - 0 to -5
     - -5 to -10
     - -10 to -20
     - under -20
   * - func
     - 5
     - +4.54
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - func
     - 10
     - -0.46
     - -0.46
     - 1
     - 1
     - 0
     - 0
     - 0
   * - shift
     - 5
     - +4.54
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - shift
     - 10
     - -0.46
     - -0.46
     - 1
     - 1
     - 0
     - 0
     - 0

.. list-table:: ard_walk slews at SS and edits
   :header-rows: 1

   * - figure
     - value
   * - data nets over 110 ps (110-120 / 120-130 / 130-150 / over 150)
     - 219 (156 / 45 / 18 / 0)
   * - worst data net
     - 149.9 ps
   * - clock nets over 110 ps
     - 1, the clk_core port net at 130.1 ps
   * - setup WNS at SS, func (sign-off)
     - +165.24 ps (+165.24 ps)
   * - edits: swaps + hold buffers + slew nets
     - 0 + 1 + 220 = 221, 0.67% of 32,793 cells (budget 1,639)
   * - hold buffers, share of cell area
     - 1,395, 2.47% before and after
   * - SLVT
     - 15.8% of cells

The clk_core port net runs 10.7 fF of wire from the pin to the two BUFx24 at the root, behind the BUFx2 that the SDC puts at every port. The timer does not count this net's pins as clock pins, so sign-off held it to the data limit of 150 ps and passed it (its worst slew at SS is place11115/A at 149.9 ps, as here). In the revision the data limit is 110 ps too, and the net can't be mended without touching the frozen tree. The lane's port net passes.

koshi_ard
---------

In the revision 21 endpoints fail at FF in the functional mode (worst -4.44 ps, TNS -23.23 ps) and 11 in shift mode (worst -3.34 ps), 22 endpoints in all. Two also fail at TT (-1.96 ps), none at SS (+5.87 ps). They come in three groups:

- nine of the packer's buffer entries, fed by its input registers (worst -1.20 ps),
- eleven register file endpoints from s_axil_wdata, s_axil_wstrb and s_axil_bready (worst -4.44 ps at ``write_data[1]``),
- ``m_axis_tready`` into ``u_packer.m_axis_tkeep[5]`` (-3.34 ps in shift mode) and ``scan_en`` into a merge buffer's scan enable (-0.01 ps).

.. list-table:: koshi_ard hold at FF
   :header-rows: 1

   * - mode
     - uncertainty (ps)
     - WNS (ps)
     - TNS (ps)
     - failing
     - 0 to -5
     - -5 to -10
     - -10 to -20
     - under -20
   * - func
     - 5
     - +0.56
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - func
     - 10
     - -4.44
     - -23.23
     - 21
     - 21
     - 0
     - 0
     - 0
   * - shift
     - 5
     - +1.66
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - shift
     - 10
     - -3.34
     - -8.24
     - 11
     - 11
     - 0
     - 0
     - 0

.. list-table:: koshi_ard slews at SS and edits
   :header-rows: 1

   * - figure
     - value
   * - data nets over 110 ps (110-120 / 120-130 / 130-150 / over 150)
     - 86 (60 / 25 / 1 / 0)
   * - worst data net
     - 133.6 ps
   * - clock nets over 110 ps
     - 1, the trunk clknet_3_3_0_clk_core_regs at 112.0 ps (110.7 ps at FF)
   * - setup WNS at SS, func (sign-off)
     - +8.52 ps (+8.524 ps)
   * - edits: swaps + hold buffers + slew nets
     - 19 + 3 + 87 = 109, 0.33% of 32,744 cells (budget 1,637)
   * - hold buffers, share of cell area
     - 4,361, 6.83% before and after (3 new BUFx2 add 0.22 um²)
   * - SLVT
     - 8.8% of cells

Nineteen endpoints take one swap each to a slower Vt and keep at least 30 ps of setup. The three that need a buffer are ``write_data[1]`` and ``write_data[17]`` (-4.44 and -2.62 ps, more than their paths' swaps give) and ``m_axis_tkeep[5]`` in shift mode.

Clock branches of the top
-------------------------

The top's 4,361 hold buffers are counted by the registers that they feed. The packer's entries take 885 and its other registers 358, the dealer 1,149, the register file 753, the merge 639 and the core control 420, so the packer's registers take 28% of them, not most. At FF the packer's gated branch reaches its flops 62.3 ps after its input registers on the free clock (107.9 ps at SS). The dealer's and the merge's flops spread over 102 and 118 ps, as widely as the packer's two branches stand apart, which points to the balance of the top's own tree rather than to the packer's gate alone. We did not trace each buffer to its path or mode.

.. list-table:: Clock arrival at the top's registers (ps, min / mean / max)
   :header-rows: 1

   * - registers
     - count
     - FF
     - SS
   * - clk_core port registers
     - 428
     - 373.7 / 387.5 / 421.4
     - 637.7 / 662.2 / 699.4
   * - clk_reg port registers
     - 87
     - 372.6 / 375.3 / 378.9
     - 676.7 / 679.5 / 684.0
   * - packer, gated branch
     - 2,673
     - 373.4 / 391.9 / 424.5
     - 650.8 / 674.2 / 723.8
   * - packer input registers
     - 302
     - 318.7 / 329.6 / 370.5
     - 553.2 / 566.3 / 627.6
   * - dealer
     - 478
     - 319.1 / 385.5 / 421.1
     - 555.9 / 647.9 / 694.2
   * - merge
     - 1,318
     - 309.7 / 383.0 / 427.2
     - 544.7 / 638.6 / 704.7
   * - core control
     - 204
     - 314.6 / 352.0 / 373.0
     - 551.0 / 604.3 / 623.0
   * - register file (clk_reg)
     - 142
     - 372.6 / 375.4 / 378.9
     - 676.7 / 679.8 / 684.0

Insertion delay at the port registers is 387.5 ps at FF and 662.2 ps at SS on average for clk_core, with 47.7 and 61.7 ps between the first and the last.

Conclusion
----------

By this estimate the revision fits its budgets at every level, with the tree as it stands. The lane needs only its 22 slew nets. The walk needs one hold buffer and 220 slew edits, 0.67% of its cells. The top needs 19 swaps, 3 hold buffers and 87 slew edits (0.33%), and its hold buffers stay at 6.83% of cell area. No level's hold is bound by setup, and no cell goes to SLVT.

The two clock nets over 110 ps are the exception, because the ECO may not touch the tree: the walk's clk_core port net (130.1 ps) and the top's trunk clknet_3_3_0_clk_core_regs (112.0 ps). Both already exceed the specification's 110 ps clock limit in the base, where sign-off holds them to the data limit. They should be mended in the base first, the walk by putting its root buffers at the clock pin and the top by splitting that trunk as the clock step did for its neighbours, or the revision's [frozen] table must name them. The top's clock balance (the packer's two branches, and the dealer and merge spreads) is the likely cause of most of its hold buffers. The revision does not need it fixed, since it adds 3 buffers. We would fix it in the base only if the ECO's reroute moves the packer's clock leaves. In run J's first ECO a trunk split clocked the packer's input registers 30.7 ps earlier, and its entries then missed hold by 36.0 ps.

Failing inputs
--------------

The script was run on a folder holding only a link to the lane's database::

    $ scripts/revision_estimate.sh ard_lane /tmp/rev/bad_missing/6_final.odb
    ESTIMATE FAIL ard_lane: no /tmp/rev/bad_missing/6_final.spef
    (exit 1)

With the lane's extraction less its first 300 nets, every session failed and the run exited 1::

    ESTIMATE FAIL 300 loaded drivers without parasitics (see .../ard_lane/fast_shift/unannotated.txt)
    ESTIMATE FAIL ard_lane fast_shift session (see .../ard_lane/fast_shift/session.log)
    ESTIMATE FAIL 6 sessions failed

Earlier versions of the script failed on their own faults, and the script caught each one. An openroad crash (signal 11) while reading a freed path end was reported as a failed session. A slew count that missed the ports was stopped by the check against the timer (90 pins against 100 on the lane).

Not measured
------------

No edit was made, placed or routed, so the estimate says nothing about cells moved (the 1% limit), the wires of new buffers, or slews and setup after the edits. Splits in the walk's wire-bound crossbar are the likeliest to move neighbours. Swaps are costed from 18 sampled cells at the top and none in the partitions, which needed no swap. Buffers are counted one endpoint at a time. The extraction is the flow's 6_final.spef, not sign-off's own, although the base figures agree. The flat timing of the revision across the hierarchy was not run. A block's hold reads 4 to 6 ps worse there than alone (runs/ard_walk_route.rst), so the lane's +2.25 ps and the walk's other endpoints may fail inside the top. The partitions' timing views were not written again for the revision. Sign-off itself was not run on any revised constraint.
