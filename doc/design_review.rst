Design review
=============

The plan was reviewed twice before design work, each time against the statement of work and the plan alone. The reviewers worked concrete cases through it and reported only faults that they could show. Every finding below held, and the plan and the specification were changed for it. The last column names the test or run that covers the case now. The benches run in CI on every landing (sign-off's bench check at each level), and the own scripts run in ``make signoff``. Where a test has not been run yet on the current design, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - ``s_axil_rvalid`` is 1 with ``rready`` low when ``rst_reg_n`` falls. The divider was held during the reset, so ``clk_reg`` made no edge, and the synchronous-reset flops kept ``rvalid`` at 1 and kept the old configuration. At power-up the same flops stayed X.
     - high
     - ``clk_reg`` runs during either reset, ``rst_reg_n`` is synchronized on ``clk_reg``, and a handshake on the edge at which the reset takes effect is discarded. The second review removed the divider hold altogether (R2-2).
     - top bench runs ``reg_reset`` and ``core_reset`` (CI); four-state reset simulation (``make check-four-state``, FOUR-STATE PASS in all four release orders and divider phases at 704a3f7)
   * - DR2
     - A 511-base read with four edits in each of its 16 beats is 65 feature words. At one word a cycle its last beat leaves near cycle 65, and a read whose next word comes 20 cycles after its header cannot close its first beat in 11 cycles.
     - high
     - The walk's ``feat_`` port takes a read header and up to EDITS_PER_BEAT edits a cycle, the header carries the edit count, and the merge groups each beat's words.
     - walk bench runs ``stream`` (``walk_gap_cycles`` 0) and ``latency`` (``walk_latency_cycles`` 8), in CI
   * - DR3
     - A read at window base 1,055 (offset 31 in word 32) with 80 deleted bases in its first beat needs bases 1,055 to 1,166, up to word 36, which is in bank 0 again. Four fetched words give wrong bases or a stall.
     - high
     - The first fix was a five-word window register. The second review bounds a deletion edit to 16 bases (R2-1), so four edits delete at most 64 bases and a beat's span of at most 127 bases always lies in four consecutive words, one in each bank. The walk therefore reads, for each beat, just the words that the beat reaches, and keeps no window register at EDITS_PER_BEAT = 4.
     - walk bench run ``deletions`` (offset 31 with 64 deleted bases, and beats of 5, 6 and 8 deletions), in CI
   * - DR4
     - The lane's byte buffer fills at edge t, the dealer sees it two registers later and stops at t+3, and four words already in flight are written into a full buffer. A registered ``m_axis_tready`` alone sends a beat twice or drops one.
     - high
     - L + 2 transfers of a sender with ready latency L can still arrive after the last fill level that kept ready high, so every receiver on a partition link drops ready while it still has room for L + 2 more from its sender. ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` drive two-entry register slices.
     - lane bench run ``backpressure``; top bench runs ``backpressure`` and ``above_bound``, in CI
   * - DR5
     - 33.6 + 28.0 + 28.0 = 89.6 um of regfiles in one column against a 60 um lane edge. Turned by 90 degrees, their M4 pins and stripes run parallel to the M5 straps.
     - high
     - The two 64x64 stand on the west edge (56 um) and the 128x64 flush with the north edge at least 15 um east of them, all upright and facing east.
     - floorplan check on the placed lane in CI, which must also fail on a copy with the 128x64 turned; the routed lane's picture (runs/ard_lane_routed.png)
   * - DR6
     - Block k loads group 5 as initial states, changes only context 40, writes it back with a mask of byte 0 and sets valid. Context 41 then reads block k-1's state, and the decode diverges.
     - high
     - The first write-back of a group in a block writes all eight bytes, later ones use the write mask.
     - lane bench run ``dr6``, in CI
   * - DR7
     - A block of 100 reads gives 301 feature words. A lane stalls 64 words ahead of the merge, and the other 237 words are decoded by one lane while the merge waits, about 1.3 lanes of throughput.
     - medium
     - The specification states the bound for full four-lane rate (512 code bytes and 64 feature words a block) and derives a larger block's rate from it.
     - top bench runs ``workload`` (at the bound) and ``above_bound``, in CI
   * - DR8
     - M7 runs north and south and M8 is power only, so the 291 east-west nets from the packer to the east pins have only M6 over the walk.
     - medium
     - The output stream was to cross the walk on the reserved M6 tracks. The packer now stands in the north strip, so the stream leaves from the east edge of that strip on M4 and M6 and crosses no partition, and the reserved M6 tracks carry the top's other east-west wires (Plan, "Routing layers and the M6 reservation").
     - the top's global route of run J (no overflow, 14.6% of the resources) and its detailed route, clean; sign-off's routing and drc checks on run J after its ECO (runs/koshi_ard_route.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Back-to-back one-beat reads, each at offset 31 with one 96-base deletion, span 159 bases, which is five words. The four single-port banks give four words a cycle, and the previous read uses all four in the cycle before, so about one cycle in five carries no beat.
     - high
     - A deletion edit removes 1 to 16 bases, and several deletions can share a position, so a longer gap is still one gap. Four edits then span at most 31 + 32 + 64 = 127 bases, which four words hold.
     - walk bench run ``stream`` (reads at offset 31 with four 16-base deletions), in CI
   * - R2-2
     - Both resets are asserted at power-up and the divider is held. The host releases ``rst_reg_n`` first, but its synchronizer runs on the stopped ``clk_reg``, so AXI4-Lite hangs until ``rst_core_n`` is released. Both resets asserted in mid-traffic also stop ``clk_reg`` before ``awready`` or ``bvalid`` can fall.
     - high
     - The divider is never held. Its power-up phase is free, and ``reg_phase`` reports it. The four-state simulation deposits a start value in the divider flop.
     - four-state reset simulation (``make check-four-state``, each release order, divider deposited at 0 and at 1; FOUR-STATE PASS at 704a3f7); top bench runs ``reg_reset`` and ``both_resets`` (both pins fall together in traffic, released together or in either order, and a workload block decodes correctly afterwards), in CI
   * - R2-3
     - ``rst_reg_n`` falls 10 ps before a ``clk_reg`` edge. The synchronizer output falls at once and reaches the register file's D inputs through the reset logic, so some configuration bits reset at that edge and some do not, while the core domain samples them.
     - high
     - Each synchronizer output passes two more plain flops on its own clock before any use, so the distributed reset is asserted and released on an edge.
     - sign-off's crossings check on the top (reset scheme), passed in the whole sign-off run of run J after its ECO; top bench runs ``core_reset`` and ``reg_reset``, in CI
   * - R2-4
     - Blocks 0 to 3 are in the lanes when ``rst_reg_n`` is asserted alone. If each unit captured the configuration at its own block start, the walk would take blocks 1 to 3's quality map after the registers were reset.
     - high
     - The core domain keeps one active configuration and copies the registers into it only when no packet is in flight. New packets wait while a change is pending.
     - top bench runs ``config_change`` and ``reg_reset``, in CI
   * - R2-5
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) the bypassed ``clk_reg`` arrives about one divider delay earlier than in func mode, and a ``clk_reg`` to ``clk_core`` path can break hold. Neither mode timed it, because shift mode held ``scan_en`` at 1.
     - medium
     - Shift mode sets only ``test_mode`` by case analysis, so capture paths are timed for hold with the bypassed clock too.
     - sign-off's shift-mode slack at SS and FF, passed on run J after its ECO (hold +1.7 ps at FF in the flat timing too); the constraints are read by the early check in CI
   * - R2-6
     - The 12 um spine holds the merge and packer in rows at most 12 um long, which get no well taps beside the partitions.
     - medium
     - A script places a tap cell in every row segment of the spine, and the floorplan check fails on a segment without one.
     - floorplan check on the placed top (``make check-floorplan``; ``scripts/check_floorplan.sh`` fails on a row segment without a tap); sign-off's placement check on run J after its ECO, and its early run in CI (tap distance)

Findings at closure
-------------------

These came from reading the signed-off design of the first full pass (run J after its three-step ECO, the lane and the walk of runs/signoff.csv). Each row changed the design's constraints or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Flat timing missed hold by 6.9 ps at FF on input ports that sign-off meets. The port budgets' reference register came from the mean clock arrival over every register that the flat session sees, and so from inside the walk.
     - medium
     - The flat session takes the reference registers that a session of the top with the partitions' views chooses, as sign-off does.
     - ``scripts/flat_timing.sh`` on run J after its ECO (FLAT PASS); ``make bad-flat-hold`` (the pre-ECO top fails)
   * - C2
     - With the right reference, ``scan_in[11]`` missed setup by 16.3 ps at SS in the functional mode into a walk scan flop's SI pin, through the walk's hold buffers and under a 5% derate that the walk's Liberty view does not carry. No data crosses that path while ``scan_en`` is 0.
     - low
     - Setup from ``scan_in*`` is declared false in the top's functional SDC, and hold stays timed. The flat session checks that every endpoint of ``scan_in*`` is an SI pin held at SE = 0.
     - ``scripts/flat_timing.sh`` (12 of 12 endpoints held on run J); ``make bad-flat-scan`` (an SDC without the ``scan_en`` case analysis fails); sign-off's exceptions check
   * - C3
     - ``make signoff`` ran the top only after both partitions' layouts and every sign-off only after every layout, on 4 threads each but the top's route. By the stages' logged times that comes to about eight hours on 15 cores.
     - medium
     - The partitions and the top's synthesis run side by side, the walk routes on 8 threads, and each partition's sign-off runs while the top builds. Every phase's wall time goes to build/stage_times.tsv.
     - not yet run end to end (runs/make_signoff.rst)
   * - C4
     - The walk's output ports reached 166 ps at SS with the budget's 10 fF, because global placement left their buffers 50 to 64 um from the pins, and the ECO that mends them names cells of one database.
     - medium
     - A placement step puts every port buffer at the free site nearest its pin. On a trial it brought the worst output to 83.0 ps routed, but the rebuilt walk missed the data slew limit on 15 internal pins and the clock-pin slew on one flop, so the step is not in the flow yet.
     - trial in runs/ard_walk_route.rst ("Port buffers at their pins"); the walk's signed-off database still carries the targeted ECO
   * - C5
     - Two clock nets exceed the 110 ps clock transition on the signed-off databases, the walk's clk_core port net (130.1 ps) and the top's trunk ``clknet_3_3_0_clk_core_regs`` (112.0 ps). Sign-off holds them to the data limit, since the timer does not take their pins for clock pins.
     - medium
     - The top's trunk is no longer over 110 ps on its base layout with the ECO of e2b9d97. A BUFx6f at the walk's clock pin, put in by the walk's base ECO at 2a79bd1, brought the walk's root input to 61.0 ps at SS in the sixth clean run, but the top built on that walk missed three sign-off items, so the flow keeps the walk without it and its net stays a known issue in the README.
     - ``scripts/revision_estimate.sh`` (runs/revision_estimate.rst, runs/koshi_ard_port_clock.rst); runs/ard_walk_route.rst, "The clock port (trial at 2a79bd1, not in the flow)"
   * - C6
     - A fresh top (run K) missed functional-mode setup by 27.8 ps at SS into ``scan_out[3]``. The last flop of that chain stood 128.7 ps ahead of the port registers' mean, and the ECO's hold step delayed its clock by three BUFx4 to meet the port skew, which used up the path's setup margin. ``scan_out`` is read only in shift mode.
     - low
     - Setup into ``scan_out*`` is declared false in the top's functional SDC, as from ``scan_in*``, and hold stays timed. Shift mode times the port for setup and hold at both corners.
     - sign-off's slack and exceptions checks on the clean run (runs/make_signoff.rst); the port's definition in Interface, top ports
