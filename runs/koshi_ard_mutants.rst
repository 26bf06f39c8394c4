koshi_ard mutants
=================

``signoff run signoff/koshi_ard.toml --only mutants`` on the RTL of b31c1a5, which holds the top's core logic in reset until the partitions leave it and mends the top's link rates, catches 24 of the 30 mutants of the "all" draw (bar 26, 85%) and 17 of the 20 of the "control" draw (bar 14), with the twelve bench runs. The "all" draw misses its bar. Sign-off could not decide any survivor: each proof of the whole top stopped at its time limit, and its note says that survivors were not tried for differences that no output uses, because the design is too large. The six survivors of that draw are shown below to change no port value in the functional mode, by reasoning from the RTL, and the two that are new with b31c1a5 are also proved on small harnesses ("Proofs of two survivors"), so no functional test can catch them and the miss is listed in signoff/pending. On the RTL before b31c1a5 the same check caught 26 of 30 and 16 of 20.

``short_reset`` cuts a block short, so that its lane reports an error, and pulls ``rst_core_n`` low across two edges, then across three, in 16 trials each, a cycle later each time. ``ERROR_COUNT`` must read 0 after every trial, because the specification never counts an error of a discarded block. The first version, with three-edge resets only, caught the mutant that removes the lane error register's reset. With two-edge resets it also failed on the RTL itself (``ERROR_COUNT`` read 1 at the second trial): the lanes take the core reset two edges after the top's core domain, so after the shortest reset a lane still reported its error at the first edge out of reset. ard_core_control then kept the lane error register in reset for one more edge, and both sweeps passed. Since b31c1a5 the whole top's core logic stays in reset until the partitions leave it, which makes that hold-off unnecessary, and ``short_reset`` and ``core_reset`` also sweep core reset pulses of 700 ps that span no clock edge over a block with reads.

``feature_drain`` sends groups of four blocks (empty, empty, a workload block decoded by lane 2, empty) and holds ``m_axis_tready`` low a cycle longer in each group, so that the end of the feature buffer's drain slides over the cycle before the lane's next word. It caught a mutant of the buffer's bypass condition that drops a feature word.

Survivors
---------

For each survivor below, no port value that the specification defines can differ in the functional mode, so no test can catch it. The reasoning was worked through from the RTL, and the first two are proved as well (below). The first two are new with b31c1a5: the top's core logic now leaves its reset together with the partitions, two edges after they take it, so a partition's status outputs are already cleared when the top samples them for the last time in reset.

.. list-table::
   :header-rows: 1

   * - mutant
     - why every port stays equal
   * - ard_core_control.sv:48, ``lane_error`` without reset (all draw)
     - With ``test_mode`` low, ``lane_error`` samples ``lane_stat_error`` in every cycle. The lanes take the core reset from edge a + 5 and the top leaves it at edge b + 6 with b at least a + 1, so the register's last sample in reset (edge b + 5) comes after a lane edge in reset, where the lane's registered ``stat_error`` is 0. ``error_count`` is itself in reset until then.
   * - ard_fifo.sv:24, merge FIFO of lane 0 written with data bit 30 during reset (all draw)
     - The entries are only read after a push has written them (the head is loaded only while the count is not zero, and both pointers reset together), so a value written during reset never reaches the merge's head.
   * - ard_packer.sv:76, ``input_mask[0]`` stuck at 1 (all draw)
     - The walk registers ``beat_count`` and ``beat_data`` on the same edge and zeroes the data past the count, so a beat of count 0 always carries data 0 and the mask bit changes nothing.
   * - ard_walk_offsets.sv:36, threshold ``offset`` instead of ``offset + 1`` (all draw)
     - Only the window lane at the edit's own position changes its shift, and that lane's base and quality are always replaced by the substitution or insertion.
   * - ard_walk_sequencer.sv:181, ``header_taken`` set during a stall (all draw)
     - The register is read only while ``in_read`` is high. Nothing is popped during a stall, so on the next advance both versions load the same value.
   * - ard_walk_crossbar.sv:35, choice bit 22 of lane 10, group 4 (all draw)
     - That candidate is selected only at a shift of 75, and the shift is at most 4 + 4 x 16 = 68.
   * - ard_walk.sv:463, ``lane_valid`` without reset (control draw)
     - ``cross_valid`` clears at the walk's first reset edge and the reset lasts at least two edges, so ``lane_valid`` is 0 by its end. A beat also needs ``lane_emit``, which keeps its reset.
   * - ard_lane_context_store.sv:178, ``slot_state`` without reset in lane 1 (control draw)
     - Every block starts with ``init_go``, which loads all slots, and ``slot_dirty`` keeps its reset, so no stale slot is written back.
   * - ard_lane_feature_buffer.sv:67, ``emit_allowed`` without reset in lane 2 (control draw)
     - It differs only in the first cycle after reset, when the decoder has no block yet.

Proofs of two survivors
-----------------------

The first two survivors of the table are also proved, each on a small harness that holds the original module and a mutated copy side by side on the same inputs, with SymbiYosys and the ``abc pdr`` engine. ``scripts/mutant_proofs/run.sh`` writes the mutated copy from the current RTL text at run time, and the proof fails if the text to replace is not found exactly once. ``make check-mutant-proofs`` prints one line per mutant, and a proof that fails, errors or ends undecided is reported as ``MUTANT PROOF FAIL``.

.. list-table::
   :header-rows: 1

   * - mutant
     - harness and assumptions
     - proved
   * - ard_fifo.sv:24, bit 30 of ``write_data`` unmasked in reset
     - ``ard_fifo`` with ``WIDTH`` 36 and ``DEPTH`` 10, as in the merge. Any initial state, ``reset_n``, ``push`` and ``push_data`` free in every cycle. ``pop`` only while ``count`` is not 0 or ``reset_n`` is low, which ``ard_merge`` ensures because ``head_load`` requires a nonzero ``buffer_count``.
     - From the cycle after the first edge with ``reset_n`` low, ``count`` is equal, ``head_data[30]`` is equal whenever ``count`` is not 0, and the other 35 bits of ``head_data`` are equal in every cycle.
   * - ard_core_control.sv:48, ``lane_error`` without reset
     - ``ard_reset_control`` (``clk_reg`` tied to the core clock) drives ``ard_core_control``. Each of the four lanes is modelled by its re-timing flop of ``lane_reset_n`` and a ``stat_error`` flop that is cleared while the re-timed reset is low and takes a free value otherwise. Every other input of ``ard_core_control`` is free, ``reg_reset_n`` included. ``rst_core_n`` is low in the first step, and ``test_mode`` is low.
     - After the third clock edge, every output is equal, ``error_count`` in one proof and the others in a second.

The reset synchronizer's flops keep their asynchronous clear. The proof runs with ``multiclock on``, so Yosys models the clear as in the RTL, and the clock, ``rst_core_n`` and ``test_mode`` may change in every step, between edges included. A reset pulse may therefore start and end between two edges or span any number of them. A late resolution of the synchronizer's first stage gives the same sequence as a pin released one edge later, which the free pin also produces, so only the analog behaviour of the flop is left out. The comparison starts after edge 3 because the flops of the reset path hold their power-up values until then. With the pin low before edge 1, the core control takes the reset from edge 3 on, as the Interface gives for ``a = 0``.

With ``test_mode`` free after power-up the proof fails, and this run is reported beside the check but not counted. In the counterexample ``test_mode`` toggles while the synchronizer still holds its reset, so ``core_held_n`` is low at a single edge. The core control then leaves reset before the lanes' ``stat_error`` has been cleared, and the mutant's ``error_count`` counts one error more than the RTL's. A pin pulse sampled at one edge while ``test_mode`` is high has the same effect.

``make bad-mutant-proofs`` runs the same harnesses on two changes that do reach an output, ``write_data[30]`` forced to 1 in every cycle and ``lane_error[0]`` stuck at 1 out of reset. Both fail with a counterexample, at frame 2 and frame 16, while the proofs of the untouched outputs pass.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-mutant-proofs``
     - ``MUTANT PROOF PASS`` for both mutants in 1 min 48 s, ``test_mode`` free ``FAIL`` (not counted)
   * - ``make bad-mutant-proofs``
     - ``MUTANT PROOF FAIL`` for both changes, in the ``bit_30`` and ``error_count`` proofs

The proofs cover the two modules with the harnesses above, not the top. The FIFO's condition on ``pop`` comes from reading ``ard_merge`` and is not proved, and a start from the all-zero state without a reset is not covered by the FIFO proof. The other four survivors of the "all" draw and the three of the "control" draw are still shown by reasoning only.
