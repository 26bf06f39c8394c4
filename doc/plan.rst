Plan of koshi-ard
=================

koshi-ard decodes the aligned reads of the genomic storage card controller. Compressed blocks and reference data arrive on a 128-bit AXI4-Stream. The top deals each block to one of four decoder lanes, and each lane turns its block into 64-bit feature words with the MQ binary arithmetic decoder of "FPGA Implementation of the JPEG2000 MQ Decoder", chapters 3 and 4. A merge in the top passes the features to the reference walk in block order. The walk holds a 32,768-base window, copies each read's span out of it, applies the read's edits and emits 32 bases with their qualities a cycle. The packer puts the reads onto a 256-bit AXI4-Stream, and the registers sit on a 32-bit AXI4-Lite port.

The design is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, as two hardened partitions inside the top. Ports, formats, registers, reset behaviour and the exact rate rules are given in the Interface of koshi-ard, and the sizes and margins below are derived from them.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - top
     - ``koshi_ard``
     - 1
     - 10,000 of its own
     - none
   * - lane
     - ``ard_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - one fakeregfile_128x64 (contexts), two fakeregfile_64x64 (code bytes, features)
   * - reference walk
     - ``ard_walk``
     - ``u_walk``
     - 20,000 at EDITS_PER_BEAT = 4
     - four fakeram_256x64 (window banks)

In all that is 4 x 22,000 + 20,000 + 10,000 = 118,000 cells and 16 macros. Cells are counted at the first synthesis of each level, with scan flops and clock gates. The level names are also the names of the sign-off configurations.

The estimates size the first floorplan. When a level's trial synthesis lands off its estimate, we correct the planned size here and resize the outline from it. A level is never padded to reach its estimate, and no function is cut to stay under it.

EDITS_PER_BEAT is planned at 4 and stays there. At 5, one beat could delete 80 bases, and its span of 31 + 32 + 80 = 143 window bases would no longer fit in the four words that the banks give in a cycle (see "Reference walk" below). A walk that misses its estimate therefore gets the estimate corrected, not another EDITS_PER_BEAT.

Trial synthesis
^^^^^^^^^^^^^^^

Synthesis of each level with the flow's settings (RVT, LVT and SLVT cells, an empty adder map, ``-noabc``), scan flops after the odb swap and the clock gates, gave the counts below, and the planned sizes are corrected to them. The lane came out at under half its estimate, because its buffers are macros and its decoder holds one group of eight contexts in flops. The walk and the top came out larger. In the walk the compaction crossbar, the edit queue and the per-lane offsets take most of the cells. In the top the link receivers, sized for their senders' ready latency, the merge's transfer register, and the packer's byte shifter, 72-byte store and beat buffer take most of them; its count is that of the RTL of b31c1a5. The walk was also synthesized at EDITS_PER_BEAT = 5 and 6 with a plain Yosys script (18,892, 23,069 and 26,899 cells at 4, 5 and 6), so 4 is the value nearest its estimate as well.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesis (planned size now)
     - flops
   * - lane
     - 22,000
     - 9,837
     - 959
   * - reference walk
     - 20,000
     - 31,107
     - 3,604
   * - top, own cells
     - 10,000
     - 37,713
     - 7,022

The whole design is then 4 x 9,837 + 31,107 + 37,713 = 108,168 cells and 16 macros.

Rates
-----

Lane
^^^^

A lane decodes one bin a cycle while its contexts stay in one group of eight. A renormalization that reads a byte costs one more cycle, and a change of group costs two, because the changed group is written back while the next one is read. The exact count is given in the Interface of koshi-ard, section "Decode rate", and its fixed start term is set here.

LANE_START_CYCLES is 6 cycles.

The lane bench prints ``lane_excess_cycles``, the cycles its blocks took beyond this count, which must be 0.

The block syntax (Interface of koshi-ard, "Lane syntax") gives each feature word a fixed number of bins and changes of group:

.. list-table::
   :header-rows: 1

   * - feature word
     - bins
     - changes of group
     - cycles before byte renormalizations
   * - read header
     - 34 (15 + 9 + 7 + 3)
     - 6
     - 46
   * - substitution
     - 15 (9 + 1 + 2 + 3)
     - 4
     - 23
   * - insertion
     - 16 (9 + 2 + 2 + 3)
     - 4
     - 24
   * - deletion
     - 18 (9 + 2 + 4 + 3)
     - 5
     - 28

A header changes group six times. Its start field runs through contexts 14 to 8 and then 7 to 0 (groups 1 and 0), its length through context 24 and then 23 to 16 (groups 3 and 2), its edit count through group 3 again and its quality tree through group 4. An edit with edit contexts from ``E`` = 8g begins its position delta in group g + 1 and finishes it in group g. Its type and base are in group g + 1, a deletion length in g + 2 and its quality in g + 3. The first bin of a block counts no change.

Block bound
^^^^^^^^^^^

The four lanes decode at full rate side by side only while a block holds at most 512 code bytes and gives at most 64 feature words, end of block included. The first limit is the byte buffer (a fakeregfile_64x64, 64 words of 8 bytes). When a block's whole code fits in it, the dealer can move on to the next lane at once. The second limit is the feature buffer (the other fakeregfile_64x64). With 64 words or fewer, a lane finishes its block while the merge is still taking the earlier blocks.

With this syntax the 64 words bind first. A read header carries 34 bins and an edit at most 18, and the MQ coder spends less than a bit on a bin once its contexts have adapted. Even at a full bit a bin, 63 read headers are 63 x 34 = 2,142 bins, or 268 bytes.

Worked example
^^^^^^^^^^^^^^

Take a block of nine reads of 150 bases with six substitutions each. It gives 9 + 54 + 1 = 64 feature words, right at the bound. Each read costs 34 + 6 x 15 = 124 bins and 6 + 6 x 4 = 30 changes of group, so the block has 1,116 bins and 269 changes. The reference model codes such a block, with random starts and bases, in 115 to 122 bytes (0.84 bit a bin) and counts about as many byte renormalizations. The lane then needs

    6 + 1,116 + 117 + 2 x 269 = 1,777 cycles

for the block, or 197 cycles a read. The four lanes finish four such blocks in that time, one every 444 cycles, which is 36 x 150 / 1,777 = 3.0 bases a cycle. For each block the walk emits 9 x 5 + 1 = 46 beats, and the merge feeds it one feature word a cycle, so the walk is busy for 64 of those 444 cycles. The output stream carries 9 x (8 + 150) = 1,422 bytes, or 45 beats of 32 bytes. The lanes set the rate, about a tenth of the 32 bases a cycle that the walk can emit.

Blocks above the bound
^^^^^^^^^^^^^^^^^^^^^^

A larger block decodes correctly at a lower rate. Suppose each block gives W feature words, W above 64, and takes T cycles in its lane. While the merge drains the earlier blocks, a lane can decode only the first 64 words of its block into its buffer. The rest waits until the merge reaches that lane and then comes at the lane's own pace. In a run of such blocks each one holds the output for about T x (W - 64) / W cycles, so the block rate is W / (W - 64) lanes' worth, at most four. Code bytes above 512 act the same way through the dealer, which waits at a lane until it has taken all but 512 bytes of a block of B bytes, and give B / (B - 512). The smaller figure sets the rate.

For example, a block of 100 reads with two substitutions each gives 301 feature words and 6,400 bins, about 670 bytes at 0.84 bit a bin. The words allow 301 / 237 = 1.27 lanes and the bytes 670 / 158 = 4.2, so the block runs at about 1.3 lanes, a third of the full rate. The top bench measures such blocks in its ``above_bound`` run.

Reference walk
^^^^^^^^^^^^^^

The walk emits one beat a cycle while each beat carries at most EDITS_PER_BEAT edits and its feature words arrive in time, and a beat with n edits above that takes ceil(n / EDITS_PER_BEAT) cycles (Interface of koshi-ard, "Rate and latency"). Within a block its supply is one feature word a cycle from a lane's buffer, which the merge groups into transfers of a read header and up to four edits. An edit that closes the transfer being formed (an edit of another beat, or one past EDITS_PER_BEAT edits) is taken in the same cycle and opens the next transfer, so the merge takes one word every cycle. A read therefore takes as many cycles as the larger of its beat count and its feature word count.

The top's receivers are sized for this rate (Interface of koshi-ard, "Partition links"). Each of the merge's four lane buffers holds 10 words and keeps ``feat_ready`` high up to an occupancy of 5, the L + 2 of the lane's sender (L = 3). The packer's beat buffer holds 8 beats and keeps ``beat_ready`` high up to 4, the L + 2 of the walk's sender (L = 2). Each has room above that level for the L + 2 transfers that its sender can still send. The packer takes a read's 8-byte header together with its first beat's bases in one step and holds up to 72 bytes, so it emits one 32-byte beat a cycle and takes a read of one beat in one step. For short reads ``m_axis`` then sets the rate: a 32-base read is 40 bytes, one every 1.25 cycles.

The window is 1,024 words of 32 bases in four banks, with bank = word mod 4, so any four consecutive words lie in four different banks and are read in one cycle. A deletion removes at most 16 bases, so the four edits of a beat delete at most 64. A beat begins at most 31 bases into its first word and covers 32 output bases plus its deletions, which is at most 31 + 32 + 64 = 127 window bases, inside the 128 that four words hold. Each beat thus reads the four words from its first word in one cycle at any alignment. Insertions only shorten the span.

From the cycle in which the walk accepts a read's header with its first beat's edits to the cycle in which that beat leaves, at most 11 cycles pass when the walk is otherwise empty. We plan nine register stages, which leaves two cycles in reserve. The walk as built takes 8 cycles, because the bank reads need no window register at four edits a beat (Design review, DR3):

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - ``feat_`` input and transfer queue
     - 1
   * - cut into beat segments
     - 1
   * - window position and bank addresses
     - 1
   * - bank read, registered beside the banks
     - 1
   * - funnel shift of four words to the beat's span
     - 1
   * - compaction crossbar
     - 2
   * - substitutions, insertions and quality values
     - 1
   * - ``beat_`` output register
     - 1
   * - total
     - 9

The walk bench prints ``walk_latency_cycles``, which must be at most 11, and ``walk_gap_cycles``, which must be 0.

Floorplan
---------

Outlines
^^^^^^^^

The outlines are sized from the estimates at a starting utilization of 54% for a lane and 46% for the wire-bound walk, counting standard cells and macros over the core. We assume an average cell of 0.14 um². The kit's Liberty gives 0.365 um² for a scan flop (SDFHx1), 0.087 um² for a two-input gate, an AO21 or a BUFx2, 0.044 um² for an inverter and 0.131 um² for an XOR or an AO22. With about one cell in six a flop and the rest near 0.09 um², the mean is 0.136 um², which we round up for the larger drives that timing repair brings. The macro sizes are those of the kit's LEF views (fakeregfile_128x64 8.36 x 33.6 um, fakeregfile_64x64 8.36 x 28.0 um, fakeram_256x64 16.72 x 42.0 um).

.. list-table::
   :header-rows: 1

   * -
     - lane
     - reference walk
   * - standard cells
     - 22,000 x 0.14 = 3,080 um²
     - 20,000 x 0.14 = 2,800 um²
   * - macros
     - 280.9 + 2 x 234.1 = 749.1 um²
     - 4 x 702.2 = 2,809.0 um²
   * - core needed at the target
     - 3,829 / 0.54 = 7,091 um²
     - 5,609 / 0.46 = 12,193 um²
   * - core height
     - 58.86 um (218 rows)
     - 274.32 um (1,016 rows)
   * - outline
     - 120.04 x 59.94 um
     - 45.52 x 275.40 um
   * - core, 0.54 um inside the outline
     - 118.96 x 58.86 = 7,002 um²
     - 44.44 x 274.32 = 12,191 um²
   * - starting utilization
     - 54.7%
     - 46.0%

The lane's height is set by its west edge, which holds the byte and feature buffers one above the other (2 x 28.0 = 56.0 um of the 58.86 um core). Its width is then 7,091 / 58.86 = 120.5 um of core, and we round the outline to 120.04 um (2,223 placement sites), which gives 54.7%. The walk spans the height of the lane column, so its width follows from its area, 12,193 / 274.32 = 44.45 um of core. Repair and the clock tree usually add a tenth to a quarter of the cell area after the scan netlist, which takes a lane to about 59 to 66% and the walk to about 48 to 52%.

After the first synthesis the outlines were resized from the real cell areas at the same utilizations. The lane keeps its height, which its west-edge register files set, and narrows. The walk keeps the height of the lane column and widens. The top's die follows from the partitions, the channels and the edge room.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization placed
   * - lane
     - 63.45 x 59.94
     - 53.9%
   * - reference walk
     - 55.026 x 275.13
     - 45.7%
   * - top
     - 134.352 x 333.078
     - 80.5%, partitions counted as macros

RTL freeze
^^^^^^^^^^

The RTL is frozen as of the commit that adds this section. Its last changes came from the first routed runs: the packer's skid register follows the slice input while it is empty, so that of its flops only ``skid_valid`` waits for the late ``m_axis_tready``. A later change to the RTL needs a reason from a report, a review or a failing test, and the benches' coverage (at least 90% of lines and branches at each level) runs in every landing check. The frozen outlines and their starting utilizations are those of the table above, with the lane at 54% and the walk at 46%, and the top's die set by the partitions and channels.

Die and channels
^^^^^^^^^^^^^^^^

The four lanes are stacked on the west side with ``u_lane0`` at the south, and the walk spans the east side. Partitions are placed on a 0.192 um grid (three M6 pitches and four M4 pitches), so that their pins and reserved M6 tracks fall on the top's tracks. With lanes 59.94 um tall, a lane pitch of 374 x 0.192 = 71.81 um gives channels of 11.87 um, the widest on that grid that stays within 12 um. The spine between the lane column and the walk is 11.99 um. These are the only channels between partitions.

Two strips run along the core's south and north edges, between the partitions and the core edge. The south strip (11.93 um) holds the clock divider, the resets and the scan ends. The north strip (41.83 um) holds the packer, the register file and the ``m_axis_`` pins. The first layout put the packer in the spine beside the walk's ``beat_`` pins, as planned, with the output stream crossing the walk on the reserved M6 tracks. Its global route kept 599 overflowed gcells after the clock tree, 311 of them in the spine and 173 over the walk. The packer turned out to be 2,670 um² of cells after placement (its cone of logic from ``beat_`` to ``m_axis_``), about four fifths of the spine's rows, so it spread the length of the spine and left no room for the buses that run north and south there. In the north strip it sits beside its output pins, and the output stream no longer crosses the walk. Only the 290 ``beat_`` nets run north, from the walk's west edge up the spine and over the lanes on M7.

.. list-table::
   :header-rows: 1

   * - instance or area
     - origin (um)
     - size (um)
   * - ``u_lane0`` to ``u_lane3``
     - 1.944, 13.824 + k x 71.808
     - 63.45 x 59.94
   * - ``u_walk``
     - 77.382, 13.824
     - 55.026 x 275.13
   * - south strip
     - 1.944, 1.89
     - 130.464 x 11.934
   * - north strip
     - 1.944, 289.188
     - 130.464 x 41.832
   * - die
     - 0, 0
     - 134.352 x 333.078

The top's cells took 4,234 um² after synthesis and scan (28,752 cells), three times the 1,400 um² of the first estimate. The strips, the channels and the spine hold about 12,570 um² of rows, so they start at about 34% and leave the rest to the buses. The input registers and the dealer sit in the middle channel (between lanes 1 and 2), where the ``s_axis_`` pins enter, and the merge in the spine beside the walk's ``feat_`` pins.

The spine is busiest beside lanes 1 and 2, where it carries the ``in_`` and ``feat_`` buses of the outer lane (67 + 66 nets) and its configuration, status, reset and scan wires, about 150 nets running north and south. Its 11.99 um hold 333 M3, 250 M5 and 187 M7 tracks, so these nets take about a fifth of them. The middle channel takes the 132 ``s_axis_`` pins on alternate M4 and M6 tracks, which offer 123 + 92 = 215 places.

Macros
^^^^^^

Macros stay upright, in R0 or its mirror MY, because turned by 90 degrees their M4 pins and supply stripes would run parallel to the M5 straps. Each one sits flush with a partition edge, since the tap inserter skips row segments under 14 um, and turns its pins (all on one edge, on M4) toward the logic that uses them.

In a lane (Design review, DR5) the two fakeregfile_64x64 stand one above the other on the west edge, mirrored so their pins face east. They take 56.0 um of the 58.86 um core, and the 2.86 um between them lies inside their 2 um row halos, so no short row segment forms there. The fakeregfile_128x64 stands flush with the north edge, also mirrored, 18.5 um east of the buffer column. That gap is the 2 um halo on each side and a row segment of 14.5 um, long enough for taps.

In the walk the four fakeram_256x64 banks stand in one column flush with the east edge, upright so their pins face west, and centred on the ``feat_`` pins. They stand 0.48 um (ten M4 pitches) apart, because a bank's lowest pin lies 0.048 um above its bottom edge and the wire to it broke the M4 spacing to the bank below when they abutted. The column takes 4 x 42.0 + 3 x 0.48 = 169.4 um of the 274.32 um core, which leaves 53 um of full-width rows above and below it and a strip of 44.44 - 16.72 - 2.0 = 25.7 um beside it for the funnel and the crossbar.

Pins
^^^^

Pins on the east and west edges are on horizontal layers, and those on the north and south edges on M7, which is free over the partitions.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layer
     - pins
   * - lane
     - east, facing the spine
     - M4
     - all 149
   * - reference walk
     - west, facing the spine
     - M4
     - all 862
   * - top
     - west, middle channel
     - M4, M6
     - ``s_axis_`` (132)
   * - top
     - north, over the lanes
     - M7
     - ``s_axil_`` (106)
   * - top
     - south, over the lanes
     - M7
     - clock, resets, scan, test and ``reg_phase`` (30)
   * - top
     - east, north strip
     - M4, M6
     - ``m_axis_`` (291)

At two M4 pitches a pin, the lane's pins take 14.3 um of its 60 um edge and the walk's 82.8 um of its 275 um edge.

Routing layers and the M6 reservation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Partitions route signals on M1 to M6. Every third M6 track over a partition is blocked for the partition's router and left to the top, except where one of its M6 straps covers it. The top routes signals on M1 to M7, with M7 (vertical) for its north-south wiring in the spine and the reserved M6 tracks for its east-west buses over the partitions. M8 and M9 carry power only.

The output stream was planned to cross the walk on the reserved M6 tracks (Design review, DR8). With the packer in the north strip it leaves from the east edge of that strip on M4 and M6 instead, and the reservation carries the top's other east-west wires over the partitions.

The top draws the reservation as M6 obstructions over each partition with an opening at every reserved track. For the global router these are wide bands between the openings. M6's spacing table asks 0.072 um next to a shape wider than 0.033 um, against 0.032 um between min-width wires, so for the detailed router each track that a partition may use is blocked by a shape of one wire's width instead, which is the spacing that the partition's own wires will see in the layout.

Taps
^^^^

The tap inserter places a tap every 25 um along a row and skips segments under 14 um. The spine's rows beside the partitions are 11.86 um long and those in the 5 um strips on the east and west edges shorter still, so a script puts a tap cell into each row segment under 14 um, about 2,800 of them (0.03 um² each), and the floorplan check fails on a segment without one (Design review, R2-6).

Clocks and modes
----------------

``clk_core`` enters at the top port in the southern channel and clocks the lanes, the walk and the top's data path. ``clk_reg`` is made in ``ard_clock_div`` from a divide-by-two flop, a test bypass mux and an output buffer (BUFx4). The divider has no reset and runs through every reset, so its phase after power-up is free, and ``reg_phase`` tells the integrator which core edges are also ``clk_reg`` edges. The generated clock is created on the output of that buffer (``u_clock_div.u_clock_buffer/Y``), because the tree builder crashes on a clock created on the divider flop's own output.

``clk_reg`` is synchronous to ``clk_core``, and each of its edges falls on a core edge. Paths between the two domains are timed as ordinary paths of one core period, with no synchronizer and no exception. They carry the register values into the active configuration (Interface of koshi-ard, "Active configuration") and the status and counters back into the read data.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - ``clk_core``
     - ``clk_reg``
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - 1.111 ns (900 MHz)
     - 2.222 ns (450 MHz), divided
   * - shift
     - ``test_mode`` = 1
     - 10 ns (100 MHz)
     - ``clk_core`` through the bypass

In shift mode ``test_mode`` turns on the clock bypass and the reset synchronizer bypass. ``scan_en`` stays free, so the shift paths and the capture paths are both timed. In capture the bypassed ``clk_reg`` arrives earlier than in func mode by the divider flop's clock-to-output, about 80 ps at SS, and a path from ``clk_reg`` into ``clk_core`` loses that much hold margin. Shift mode times it at both corners (Design review, R2-5). The flow itself runs on the func constraints with ``scan_en`` left free, so that the scan enable net is buffered and the shift paths get hold repair.

Clock gating is coarse and explicit. Instances of ``ard_clock_gate`` (an ICGx1 with its SE pin on ``scan_en``) stop the decoder of an idle lane, the walk's pipeline and the packer, and ``scan_en`` opens all of them during shift.

At the top the tree balances the ``clk_reg`` sinks (register file, AXI4-Lite port flops and the register reset flops) against the ``clk_core`` sinks, since data crosses both ways within a core period. The divider sits next to the ``clk_core`` root in the southern channel, so ``clk_reg`` starts one flop delay behind, and its small tree, mostly in the northern channel, is buffered up to the insertion delay of the core tree. We aim for the mean arrivals of the two clocks at the top's port registers within 30 ps of each other, about one gate level; ``scripts/measure_level.sh`` checks that figure at SS and FF, and the top's ECO balances it. The partitions build their own trees. The top's tree allows for the insertion delay that each partition's timing view gives at its ``clk_core`` pin, so that the port flops on both sides of a boundary see the same edge. The tree builder can give macro clock pins a tree of their own and balance it afterwards. We keep the SRAM clock pins on the register tree instead, so that each SRAM is clocked together with the flops that feed it and read it.

Resets
------

Each reset pin is asserted asynchronously and released through ``ard_reset_sync``, two flops with an asynchronous reset on the domain's clock. Its output then passes two plain flops on the same clock before any use, so that the distributed reset is asserted and released on an edge (Design review, R2-3). These are the only flops with an asynchronous reset, and they sit in the southern channel. The core reset then goes through one more flop for each partition in the top, placed beside that partition's reset pin, and is re-timed by one flop inside the partition.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - flops
   * - synchronizer
     - the domain's clock
     - 2, asynchronous reset, off the scan chains
   * - plain stages
     - the domain's clock
     - 2
   * - partition feed (core only)
     - ``clk_core``
     - 1 for each partition
   * - re-timing inside each partition
     - ``clk_core``
     - 1

Either pin may be a pulse of any width, even one that spans no clock edge, and its whole domain is reset. The register domain takes its reset at the third ``clk_reg`` edge after ``rst_reg_n`` falls and runs from the fifth edge after it rises. For ``rst_core_n``, with edge a the last ``clk_core`` edge before the pin falls and edge b the first after it rises, the top's core logic takes the reset at edges a + 3 to b + 5 and the partitions, two flops further down, at edges a + 5 to b + 5. The top's core logic is held until the partitions leave the reset, so both run from edge b + 6 and no word crosses a boundary while either side is in reset. Every release comes one edge later when the pin rises too close to an edge for the first stage. What each domain does in reset is given in the Interface of koshi-ard, section "Clocks and resets".

Timing budgets
--------------

Sign-off is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV derates, early and late, on cells and nets. The SRAM views are typical only, so their cells carry a 10% derate, and the figures that rest on them are estimates. Setup uncertainty is 33 ps and hold uncertainty 5 ps. Max transition is 150 ps on data and 110 ps on clock nets. The ECO revision tightens hold uncertainty to 10 ps and the data transition to 110 ps on the frozen routed databases.

Of the 1,111 ps period, the uncertainty (33 ps), a flop's clock-to-output (about 95 ps for SDFHx1 at SS), its setup (about 35 ps) and some 30 ps of skew leave about 920 ps. A loaded gate with its wire costs 37 to 45 ps at SS with the derate, so the RTL is pipelined for 20 to 25 gate levels a cycle.

.. list-table:: Top ports, func mode
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - ``s_axis_``
     - ``clk_core``
     - 500
     - 578
   * - ``m_axis_``
     - ``clk_core``
     - 555
     - 523
   * - ``s_axil_``
     - ``clk_reg``
     - 890
     - 1,299
   * - ``reg_phase``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 555
     - 523
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - at most 1,111 to the synchronizer, no hold check
     -

The inside figure is the period less the outside delay and the setup uncertainty, for example 1,111 - 555 - 33 = 523 ps. In func mode only hold is timed at ``scan_in`` and ``scan_out``, since no scan flop samples its SI pin while ``scan_en`` is 0 and ``scan_out`` is read only in shift mode. Port delays count from the mean clock arrival at the port flops, and each port is driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF. The ``s_axis_``, ``m_axis_`` and ``s_axil_`` figures are the specification's, and the rest are ours. In shift mode each port gets half of the 10 ns period outside.

Every partition port is registered on both sides of its boundary, so a crossing is one flop-to-flop path split between two levels. Each partition takes 555 ps outside its ports either way, which leaves 523 ps inside. Inside, a pin reaches its first flop through an input buffer and a short wire, about 100 ps. Outside, the longest link is the ``in_`` bus from the dealer in the middle channel to the far end of the east edge of lane 0 or lane 3. That is about 140 um down the spine, or 270 um when the driving flop sits at the west end of the channel. A repeated wire costs about 80 ps for each 100 um at SS, since a BUFx4f driving 100 um of wire (about 0.18 fF/um) takes some 65 ps and the wire's own RC adds about 15 ps on M4. The worst link then costs 95 ps of clock-to-output, 2.7 x 80 x 1.05 = 227 ps of wire and 30 ps of skew, 352 ps in all, which leaves about 200 ps of the 555. The walk's links to the merge and the packer are only a few micrometres long.

An SRAM read takes 218 ps in the typical view and 240 ps with the 10% derate, about a fifth of the period. The walk registers each bank's output beside the bank, and the lane's context store feeds only the group registers, so an SRAM-launched path holds wire and at most a mux. SRAM inputs need 50 ps of hold at all corners. Against a flop's 40 ps clock-to-output at FF, that takes about one hold buffer (HB4xp67, 0.102 um²) on each input. A lane has 428 SRAM inputs and the walk 296, which is 44 um² and 30 um² of buffers, under 1.5% of either level's cell area against the 8% allowed for hold buffers.

Power grid
----------

Each level has a separate grid, and the static drops add from the bumps down to a cell inside a partition. The specification allows 3% per rail, 18.9 mV of 0.63 V at SS. We give the top 2% (12.6 mV) from the bumps to the partitions' supply pins and each partition 1% (6.3 mV) from its pins to its cells.

.. list-table::
   :header-rows: 1

   * - level
     - rails and straps
     - supply connection
   * - lane, reference walk
     - M1 and M2 rails on each row, M5 straps (0.12 um) and M6 strap pairs (0.288 um) at a 5.4 um pitch, M5 straps at 1.35 um over the macros, whose M4 stripes join them
     - supply pins on the M6 straps
   * - top
     - M1 and M2 rails in its rows, M5 and M6 straps in the channels, M7 straps at 10.8 um and three a rail over each partition's centre, M8 straps at 12.5 um, M9 strap pairs at 25 um
     - bumps on M9

A memory's current enters its M4 stripes only where an M5 strap crosses them. At the core's 5.4 um pitch a fakeregfile_64x64 (8.36 um wide) is crossed by two straps of each net, and the lane's feature buffer dropped 1.0001% through them, so the macro grid puts M5 straps at a quarter of that pitch over every memory.

The top's bumps sit on its M9 straps, VDD and VSS in alternate rows 25 um apart, so that each rail has a bump every 50 um in both directions, 21 VDD and 18 VSS bumps on the 134 x 333 um die. The M9 straps come in pairs, a VSS strap and a VDD strap 4 um apart under each column of bumps, and a bump's 16 um pad covers both straps of its column and joins only its own rail's strap. The IR analysis feeds each bump at five points along that strap (scripts/bump_points.py writes them for the sign-off configuration). The first column stands at x = 26.3 um, 7.4 um west of the lanes' centres, which is as far east as it can go with the third column's pads still on the die.

The sign-off analysis draws each partition's current at one point on each of its M6 supply pins, at the partition's centre, so the top concentrates metal there. Three M7 straps of each rail at a 1.08 um pitch stand over each partition's centre, and M8 has a strap of each rail every 12.5 um. With one M7 strap a rail over the centres, M8 straps every 25 um and the bumps 13 to 25 um from the lanes' centres, run I dropped 3.44% (VDD) and 3.67% (VSS), most of it along M8 from the bump columns to the lanes and along the lanes' own M6 pins.

For the IR analysis each fakeregfile_128x64 draws 2.5 mW, each fakeregfile_64x64 1.5 mW and each fakeram_256x64 3 mW. At 0.63 V that is 8.7 mA for a lane's three macros and 19 mA for the walk's four, 34 mW or 54 mA for all 16. The cells' power comes from the activity of the top bench's workload run. The IR check is fed at the bump points, because a grid fed over all its top straps would hide most of the drop.

Scan
----

Scan is full. Every flop except the reset synchronizer stages is on a chain, at all three levels. Synthesis maps plain flops to DFFHQN, and an odb script swaps each one for the SDFH of the same drive and threshold after the floorplan, because the flow's ``scan_replace`` crashes on ASAP7. A second script stitches the chains by location after global placement. SDFH has only a QN output, so every flop inverts, and a bit that passes an odd number of flops leaves inverted. Each partition declares ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in its RTL, so that its LEF and RTL agree. Each of the top's 12 chains runs through some of the top's flops and then through one partition chain, eight lane chains and four walk chains in all.

No chain may hold more than 2,000 flops. The flop counts below are estimates, taken as one cell in six in a lane and one in four in the walk and the top, which hold wide pipeline and stream registers.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops (estimate)
     - flops a chain
   * - lane
     - 2
     - 3,700
     - 1,850
   * - reference walk
     - 4
     - 5,000
     - 1,250
   * - top
     - 12
     - 2,500 of its own
     - about 1,860

At the top, the stitch fills the chains to a common length. The walk chains first take 600 of the top's flops each to reach the lane chains' 1,850, and the last 100 spread over all twelve, so the longest chain is (8 x 1,850 + 4 x 1,250 + 2,500) / 12 = 1,858 flops, 7% under the limit. If a level's trial synthesis gives more flops than its chains can hold, we add chains to it here and in the interface. A full load of 2,000 bits takes 20 us at 100 MHz.

Checks
------

``signoff`` is the sign-off. It runs on each partition and then on the top, and judges function, timing in both modes at both corners, layout, the power grid and static IR drop. The project's own scripts measure the targets that it does not:

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - measured by
   * - starting utilization
     - 54% lane, 46% walk
     - floorplan check on each placed level
   * - channels between partitions
     - at most 12 um
     - floorplan check on the placed top
   * - macro keep-outs and orientations, pin sides, routing layers, a tap in every short row segment
     - as planned above
     - floorplan check
   * - SLVT cells
     - at most 35% of each level's cells
     - cell count on each routed level
   * - hold buffers
     - under 8% of each level's cell area
     - cell count on each routed level
   * - clock skew and insertion delay
     - mean arrival of ``clk_reg`` at the top's port registers within 30 ps of ``clk_core``'s
     - level measure of the routed top at SS and FF
   * - timing across the hierarchy
     - setup and hold slack at least 0 in both modes
     - flat timing of the routed top with the partitions' netlists and parasitics
   * - scan chains
     - counts above, at most 2,000 flops, each chain shifts
     - chain check and a shift simulation through each chain
   * - reset
     - no control output unknown after reset
     - short four-state simulation in Icarus, with a start value deposited in the divider flop

A check that cannot run counts as failed, and what was not run is said in the run records.
