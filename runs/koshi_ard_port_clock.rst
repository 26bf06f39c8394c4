koshi_ard: clk_reg balanced at the port registers, and the corrected planned size
=================================================================================

The top's layout of the RTL of b31c1a5 (runs/koshi_ard_mend.rst) left two sign-off items around it: sign-off's size check, against a locked planned size of 20,000 cells, and the project's ``clk_reg`` measure. Both were taken up in one change (e2b9d97 and the commit of this record), one run of the top's three-step ECO from its routed database, and sign-off again of the top and of its revision. The partitions and the top's routed database before the ECO were not run again.

Planned size
------------

The locked limits of the top now plan 37,713 cells, the synthesis of b31c1a5 (Plan of koshi-ard, "Trial synthesis"), and the revision's limits give the same size. ``signoff run signoff/koshi_ard.toml --only size,lock`` on the old layout: size PASS, 31,566 cells against at most 56,570, so the rows ``koshi_ard:size`` and ``koshi_ard_rev:size`` were removed from signoff/pending.

clk_reg against clk_core
------------------------

The rule (Plan of koshi-ard, "Clocks"; integration notes, "Clocks") is the mean arrival of ``clk_reg`` at the top's port registers within 30 ps of ``clk_core``'s. Two things stood apart from it on the layout of b31c1a5:

- ``scripts/measure_level.sh`` compared the means over all registers, not over the port registers, although its run record and the README named the port registers. It read +32 ps at SS and -7 ps at FF over all registers; the same layout gives +23 ps and -11 ps at the port registers (both read again in this session with the corrected measure, which prints both).
- The ECO's hold step set the ``clk_reg`` root from the means over all registers too, with fixed steps from run J's extraction (BUFx4 31 ps at SS and 16 ps at FF, BUFx2 20 ps and 11 ps). It read -124.0 ps at SS and -86.3 ps at FF, put three BUFx4 and two BUFx2 at the root, and expected +9 ps and -16 ps. The chain added 156 ps at SS and 79 ps at FF instead: timed on the extraction, each BUFx4 took 33 to 34 ps at SS, a BUFx2 driving a BUFx2 25.6 ps and the BUFx2 that drove the root's BUFx24 31 ps.

The mend (e2b9d97):

- One procedure counts the port registers (flow/scripts/port_registers.tcl), for the level measure, the ECO's measure, the ECO's steps and the revision estimate. The level measure checks the port registers' figure and prints the all-register figure beside it for information.
- The ECO's measure (scripts/top_eco_measure.sh, one corner a session) gives the port registers' offset, and tries the root's steps on the database in memory, which it does not write: a BUFx4 driving the root's loads, a second BUFx4 ahead of it, a BUFx2 ahead of both. The hold step adds BUFx4 nearest the root's loads and BUFx2 ahead of them, in that order, so each buffer drives what it drove in the trial.
- ``make bad-measure-clock`` runs the level measure on the clock step's database, before the hold step sets ``clk_reg``: MEASURE FAIL, -133 ps at SS and -90 ps at FF.

The ECO run
-----------

``make koshi_ard-eco`` at e2b9d97 on the routed top of b31c1a5, 8 threads, 67 minutes for the three steps. The clock step's DEF came out byte-identical to the previous run's, as none of its edits read the offset. The hold step's measure on it:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_reg from clk_core at the port registers
     - tried steps: BUFx4, further BUFx4, BUFx2
   * - SS
     - -132.8 ps
     - 36.62, 33.04, 24.21 ps
   * - FF
     - -89.9 ps
     - 18.88, 17.06, 12.11 ps

The hold step chose three BUFx4 and two BUFx2 again (FLW-0983: +18.3 ps at SS and -12.7 ps at FF expected). Its other edits were those of the previous run (18 data nets split, 2 BUFx4 ahead of a port register's clock pin, 11 BUFx2 after ``rst_core_n``'s input buffer, 61 hold buffers on 43 endpoints; 102 new, resized or moved cells), and the setup step again moved 70 cells to SLVT and routed 8 nets again.

``scripts/measure_level.sh koshi_ard`` on the new database: ``clk_reg`` +17 ps at SS and -13 ps at FF from ``clk_core`` at the port registers (over all registers +26 and -9 ps), MEASURE PASS; utilization 84.7%, SLVT 7.6%, hold buffers 3.99% of cell area.

.. image:: koshi_ard_routed_port_clock.png

Sign-off of the top
-------------------

``make signoff-koshi_ard`` (12 threads, 25.6 minutes): SIGNOFF OPEN, 28 passed, open mutants alone (24 of 30, its 'tool:' row; the survivors and the time-outs are those of runs/koshi_ard_mutants.rst). Size passed: 31,566 cells against at most 56,570.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of b31c1a5, previous ECO
     - this ECO
   * - setup, func, SS / TT / FF
     - +24.59 / +166.02 / +245.07 ps
     - +25.41 / +168.10 / +244.11 ps
   * - setup, shift, SS
     - +3,915.87 ps
     - +3,917.0 ps
   * - hold, func, SS / TT / FF
     - +11.03 / +3.26 / +1.27 ps
     - +12.59 / +4.10 / +2.20 ps
   * - hold, shift, SS / TT / FF
     - +13.46 / +15.16 / +4.99 ps
     - +20.35 / +18.08 / +4.90 ps
   * - worst slew, SS
     - not in its record
     - 148 ps (``eco_split_clock4118727/A``), limit 150 ps
   * - static IR drop, VDD / VSS
     - 1.80%
     - 1.77% / 1.80%
   * - placed cells, own cells, cell area
     - 40,465, 31,566, 5,916.8 um²
     - 40,465, 31,566, 5,916.8 um²
   * - clk_reg from clk_core at the port registers, SS / FF
     - +23 / -11 ps (+32 / -7 ps over all registers)
     - +17 / -13 ps (+26 / -9 ps over all registers)

Own checks and the clock nets
-----------------------------

On the new base database: SCAN SHIFT PASS (12 chains, longest 1,206 flops, 1,246 shift cycles), MEASURE PASS (above), FLAT PASS (``scripts/flat_timing.sh`` with the partitions' netlists and parasitics: func setup +25.4 ps at SS, hold +2.2 ps at FF; shift hold +20.4 ps at SS and +4.5 ps at FF). ``scripts/revision_estimate.sh koshi_ard`` (2.5 minutes) found no clock net over 110 ps at SS, TT or FF, where run J's layout had the trunk ``clknet_3_3_0_clk_core_regs`` at 112.0 ps; the slowest pin at SS, ``eco_split_clock4118727/A`` at 148 ps, is on a data net that the clock step split (the step names its buffers after itself), and a separate read of every input pin over 110 ps at SS with the clocks that reach it found no clock pin among them. The same estimate puts the revision at 174 edits (0.43%), 16 hold endpoints under the revision's margin and 158 data nets between 110 and 148 ps at SS.

Hand-off views
--------------

``make handoff-koshi_ard handoff-koshi_ard_rev`` at 4f41d55 (14 minutes, 2 jobs) wrote the GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level and revision into build/handoff, the top's from this database and its revision's from the database of runs/revision.rst ("On the base with the ECO of e2b9d97"). No view has been read by another tool.
