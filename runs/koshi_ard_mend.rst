koshi_ard reset and rate mend
=============================

Two defects of the top's RTL were seen at its ports on the RTL of 489968f, and b31c1a5 mends both. The partitions' RTL is unchanged, so their layouts were rebuilt only because the build folder was empty, and the top was laid out again.

Causes
------

A core reset pulse that spans no ``clk_core`` edge reset the top's core logic at edges 3 and 4 and the partitions at edges 5 and 6, through their re-timing flop. At edge 5 the top took what the partitions showed at edge 4: a beat of the discarded block in the packer's walk link, feature words in the merge's lane links, and busy and error status. A leaked block-end beat wrapped ``blocks_in_flight`` to 1,023, so the core never counted as idle again and a reference packet waited for ``walk_idle`` for ever.

The top carried about half the walk's rate. The merge's lane links and the packer's walk link held ready only while their six-entry buffer was empty, so each sender sent four transfers and then waited four cycles. The merge took an edit that closed a transfer only in the next cycle, and the packer spent one step on a read's 8-byte header and another on its first beat's bases.

Fix
---

- ard_reset_control ANDs the top's core reset with two flops that follow the partitions' reset, so the top is held in reset until the partitions leave it. For a pin that falls after edge a and rises before edge b, the top is reset at edges a + 3 to b + 5, the partitions at a + 5 to b + 5, and both run from b + 6. The lane error hold-off in ard_core_control is removed.
- Receivers sized from their sender's ready latency L: L + 2 transfers can still arrive after the occupancy that kept ready high, and a ready level of L + 2 keeps the sender at one transfer a cycle. The merge's lane buffers hold 10 words with ready up to 5 (lanes, L = 3), the packer's beat buffer 8 beats with ready up to 4 (walk, L = 2).
- The merge forms a transfer in registers of its own beside the walk link register, so an edit that closes a transfer is sent with it and opens the next in one cycle.
- The packer takes a first beat's header and bases as one piece of up to 40 bytes, shifts it to the end of up to 72 pending bytes, and sends one beat a cycle from their front.

A first version sized every top receiver for the longest ready latency that a partition link allows (11 entries in the merge, 10 in the packer). Its synthesis gave 41,350 cells and 5,444 um², against 28,376 cells and 3,729 um² before the mend, and the free rows of the top's north strip hold the packer. Sizing each receiver for its own sender, and writing the packer's shift as six stages of at most 32 bytes, gave 35,555 cells and 4,688 um² (Yosys, ``make koshi_ard-synth``). The first run of the bench on the staged shift failed in every run with wrong bytes from beat 2 on, because each stage shifted by eight times its byte count; the stage shift was corrected and the bench passed.

Bench
-----

The top bench gained three sweeps, written from the Interface: ``short_reset`` cuts a block of four reads with 700 ps core reset pulses that span no edge at 26 positions and checks every byte of the clean block after it and the counters; ``core_reset`` does the same at every edge across the block's last 18 beats and then writes ``QUALITY_MAP0`` and sends a reference packet and a block; ``above_bound`` sends six walk-bound blocks through the top with ``m_axis_tready`` held low until the lanes have decoded them, and prints ``top_walk_gap_cycles``, the largest number of cycles by which a block's first-to-last beat span exceeds the larger of the walk's need and its beat count by more than 4.

``signoff run signoff/koshi_ard.toml --only bench`` (Verilator):

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - short_reset
     - core_reset
     - top_walk_gap_cycles
   * - 489968f with the new bench
     - 12 of 15 items
     - leaks at 8 of 25 positions, READ_COUNT 3 for 2 reads
     - leaks at 3 of 18 positions, a hang at the block-end beat (STATUS 0x3)
     - 92 (spans 99, 130, 115, 134, 98 and 156 cycles)
   * - b31c1a5
     - 15 of 15 items
     - pass
     - pass
     - 0 (spans 49, 50, 40, 64, 35 and 60 cycles against bounds of 49, 49, 41, 64, 62 and 60)

With ``--only lock,design,bench,coverage,mutants`` on b31c1a5 the top's coverage is 99.72% of lines and 99.17% of branches, and its mutants check catches 24 of 30 in the "all" draw (bar 26) and 17 of 20 in the control draw (runs/koshi_ard_mutants.rst).

Placement trial
---------------

Before the partitions were routed, the top was placed on their placed abstracts (``PARTITION_VIEW_DIR=results``, in a work folder of its own). The placer gave::

    [INFO GPL-1002] Placed Cell Area             6059.5188
    [INFO GPL-1003] Available Free Area         11292.4433

and a timing session on the placed database (placement parasitics, ideal clocks, the flow's SDC) read setup +119.9 ps at SS, the worst path from the packer's buffer read pointer into its pending bytes, so the layout went ahead.

Layout run
----------

The build folder was empty, so every level was built again. The partitions ran by ``make -j8 -k signed-ard_lane signed-ard_walk signed-rev-ard_lane signed-rev-ard_walk`` (their layouts, sign-offs, revisions and revisions' sign-offs), and the top, once the walk's routed abstract was written, by ``make koshi_ard-place``, ``make koshi_ard-final``, ``make koshi_ard-eco`` and ``make signoff-koshi_ard``, with the committed thread counts. Wall times (build/stage_times.tsv):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - lane placement / tree to GDS / sign-off
     - 3.4 / 19.1 / 11.5
   * - lane revision / its sign-off
     - 23.2 / 9.4
   * - walk placement / tree to GDS / ECO and abstract / sign-off
     - 6.8 / 34.2 / 13.8 / 24.5
   * - walk revision / its sign-off
     - 66.8 / 24.1
   * - top synthesis, floorplan and placement
     - 8.4
   * - top tree to GDS
     - 43.6
   * - top ECO (clock, hold and setup steps)
     - 67.4
   * - top sign-off
     - 21.5

The partitions repeat their earlier sign-off figures exactly (runs/signoff.csv did not change): ard_lane SIGNOFF PASS, 28 passed; ard_walk SIGNOFF PASS, 28 passed; ard_lane_rev SIGNOFF PASS, 29 passed; ard_walk_rev SIGNOFF OPEN, only electrical on its frozen clock root. The own checks on them pass (SCAN SHIFT PASS, 2 and 4 chains; MEASURE PASS at both; FOUR-STATE PASS, 4 runs, every control output known from cycle 12).

The top's tree stage left the flow's hold repair at -425 ps on ``u_clock_div.reg_phase``, whose data comes from the divider flop on the ``clk_core`` port; the repair after the global route met it (+10.0 ps in the flow's timing, 145 hold buffers). The global route had no overflow (18.7% of the resources), and the detailed route was clean. The ECO's hold step left four M2 and M3 spacing markers through several iterations of its detailed route, which cleared them. Its setup step found 26 endpoints short by up to 14.5 ps, every one the reset tree from ``u_reset_control.core_held_n`` through the new AND gate into the packer's buffer entries (the FIFO clears its entries through the write data), and mended them with 70 SLVT swaps and 8 nets on M4 to M7.

The first sign-off of the top failed ``equiv`` and ``gatesim`` on the synthesized netlist only: build/koshi_ard/synth.v was the copy of a synthesis made before the packer's shift was corrected, because the top was started by ``make koshi_ard-place``, which synthesizes again but does not copy the netlist, where ``make signoff`` runs ``make koshi_ard-synth`` first. It was stopped, the netlist copied from results/1_2_yosys.v, and sign-off run again.

Sign-off of the top (build/signoff/koshi_ard/report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - before the mend (fourth clean run)
     - after
   * - setup, func, SS / TT / FF
     - +13.73 / +161.05 / +235.44 ps
     - +24.59 / +166.02 / +245.07 ps
   * - setup, shift, SS
     - +3,958.40 ps
     - +3,915.87 ps
   * - hold, func, SS / TT / FF
     - +16.39 / +7.29 / +1.38 ps
     - +11.03 / +3.26 / +1.27 ps
   * - hold, shift, SS / TT / FF
     - +20.29 / +9.99 / +1.38 ps
     - +13.46 / +15.16 / +4.99 ps
   * - static IR drop
     - 1.77%
     - 1.80%
   * - placed cells, own cells (buffers and ties aside)
     - 33,335
     - 40,465, 31,566
   * - cell area
     - 
     - 5,916.8 um²
   * - router violations, DRC
     - 0, 0
     - 0, 0

Every check passed but two. ``size`` failed: 31,566 own cells against 1.5 times the locked planned size of 20,000, which the plan's corrected size (37,713 cells in synthesis) exceeds; it is listed in signoff/pending. ``mutants`` stayed open on its pending row (runs/koshi_ard_mutants.rst). With the size row, sign-off was run once more for the record.

Own checks on the top's database: SCAN SHIFT PASS, 12 chains of 1,205 and 1,206 flops. FLAT PASS: func setup +24.6 ps at SS and hold +1.3 ps at FF, shift hold +4.5 ps at FF. ``scripts/measure_level.sh koshi_ard``: utilization 84.7%, channels 11.868 and 11.988 um, SLVT 7.6%, hold buffers 3.99% of cell area (7.79% before the mend), ``clk_core`` port registers 623 to 680 ps at SS and 364 to 405 ps at FF, and ``clk_reg`` against ``clk_core`` +32 ps at SS and -7 ps at FF, so MEASURE FAIL by 2 ps at SS against the 30 ps bar. The ECO's clock step balances the means over all registers of each clock (it read -124.0 ps at SS and -86.3 ps at FF and added three BUFx4 and two BUFx2 at the ``clk_reg`` root, expecting at most 16.3 ps), while the check compares the port registers. One BUFx2 fewer would give about +12 ps at SS and -18 ps at FF; that needs the ECO to run again and was not done in this run.

.. image:: koshi_ard_routed_mend.png

The second sign-off of the top, with the size row, ended SIGNOFF OPEN, 27 passed, open mutants and size, and wrote runs/signoff.csv. The top's revision on this base took 62.3 minutes for both rounds and is recorded in runs/revision.rst ("On the mended base").

``make -j2 handoff-koshi_ard handoff-koshi_ard_rev`` (15.6 minutes) wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level and revision from this session's databases into build/handoff. Their sources.tsv names b88ba03 "with local changes", which were the README, the records and signoff/pending, none of which the views read. No view has been read by another tool.
