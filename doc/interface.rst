Interface of koshi-ard
======================

This document gives what is seen at the ports and registers of the three levels: the top ``koshi_ard``, the decoder lane ``ard_lane`` and the reference walk ``ard_walk``. It is written so that a testbench can be built from it. Sizes, floorplan and clocking are derived in "Plan of koshi-ard".

Conventions
-----------

Bit 0 is the least significant bit. A byte stream is carried least significant byte first, so byte ``i`` of a word sits at bits ``[8i+7:8i]``. A base is a 2-bit code (A = 0, C = 1, G = 2, T = 3), and base ``i`` of a reference word sits at bits ``[2i+1:2i]``. Every port is sampled and driven on the rising edge of its clock. "Cycle" means a ``clk_core`` cycle unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - what it clocks
   * - ``clk_core``
     - top port
     - 1.111 ns (900 MHz)
     - lanes, walk, the top's data path
   * - ``clk_reg``
     - ``clk_core`` divided by two in ``ard_clock_div``
     - 2.222 ns (450 MHz)
     - register file and the AXI4-Lite port

``clk_reg`` is synchronous to ``clk_core``, and each of its rising edges coincides with a rising edge of ``clk_core``. The divider runs freely, during every reset too, so its phase after power-up is not fixed. ``reg_phase`` is high in each core cycle that ends on a rising edge of ``clk_reg``, so an AXI4-Lite master on ``clk_core`` can align its transfers. With ``test_mode`` high, ``clk_reg`` is ``clk_core`` itself.

Each reset pin is asserted asynchronously and released through a two-stage synchronizer on its own clock (``rst_core_n`` on ``clk_core``, ``rst_reg_n`` on ``clk_reg``). The synchronizer output then passes through two ordinary flops before any use, so that the distributed reset is both asserted and released on a clock edge. Every functional flop has a synchronous reset. Either pin may be a pulse of any width, even one that spans no clock edge, and the whole domain is then reset. The register domain takes its reset at the third ``clk_reg`` edge after ``rst_reg_n`` falls, and leaves it at the fifth edge after the pin rises, or the sixth when the synchronizer's first stage resolves late.

For ``rst_core_n``, let edge ``a`` be the last ``clk_core`` edge before the pin falls and edge ``b`` the first after it rises (``b = a + 1`` for a pulse that spans no edge). The top's core logic takes the reset at edges ``a + 3`` to ``b + 5``. The lanes and the walk get it from the top's reset tree and re-time it once inside (``rst_core_n`` of ``ard_lane`` and ``ard_walk``), so they take it at edges ``a + 5`` to ``b + 5``. Both run from edge ``b + 6``, or one edge later when the synchronizer's first stage resolves late, so no transfer crosses between the top and a partition while either side is in reset. For a pulse between edges 0 and 1, the top is reset at edges 3 to 6 and the partitions at edges 5 and 6, and both run from edge 7.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - register domain
   * - ``rst_core_n`` asserted
     - lanes, walk, dealer, merge and packer return to idle. ``s_axis_tready`` and ``m_axis_tvalid`` are low. Core counters clear. A partial output block is lost.
     - keeps its configuration. ``clk_reg`` keeps running. AXI4-Lite accesses complete. ``STATUS`` reads 0x4 (``core_reset`` alone) and the counters read 0.
   * - ``rst_reg_n`` asserted
     - finishes every block and reference packet it has accepted, with the active configuration. Accepts no new packet until the register domain is out of reset and ``CONTROL.enable`` is 1 again.
     - the counters and ``STATUS`` keep their values, and the other registers return to their reset values. Every AXI4-Lite ready and valid output is low from the edge at which the domain takes its reset.

Neither reset clears the reference window, and a reference packet cut off by a core reset may have written any of its words.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is low during a core reset, and ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low during a register reset. A handshake that would complete on the edge at which a domain takes its reset is discarded, as the master on that port is reset by the same signal. A reset ends once its pin has risen and its domain has taken the reset. An access presented from then on waits for the port's ready and is accepted normally.

Active configuration
^^^^^^^^^^^^^^^^^^^^

The core domain keeps one active copy of the configuration (``CONTROL.init_state`` and the quality map). It copies the register values into it in every cycle in which no packet is in flight in the core domain, that is, when the dealer, every lane, the merge, the walk and the packer are idle. A block is in flight until its last beat has left on ``m_axis`` (its last beats may wait in the output register slice). A packet is accepted only while the register domain is out of reset, ``CONTROL.enable`` is 1, and the active copy equals the registers. A packet whose header has been accepted is taken to its end, whatever ``CONTROL.enable`` does. So after a register write that changes the configuration, new packets wait until the accepted ones have finished, and every block is decoded and written with one configuration. No header is accepted at the ``clk_reg`` edge that takes a register write. A block whose header is accepted before that edge gets the old configuration, and one accepted after it the new. ``STATUS.config_pending`` shows the wait.

Top level: koshi_ard
--------------------

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk_core``
     - input stream data
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk_core``
     - input stream handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - packet kind, read on the first beat: 0 block, 1 reference
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk_core``
     - output stream data
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk_core``
     - valid bytes of the beat
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk_core``
     - output stream handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a block
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``clk_reg``
     - write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``clk_reg``
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``clk_reg``
     - write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``clk_reg``
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``clk_reg``
     - read data channel
   * - ``reg_phase``
     - out
     - 1
     - ``clk_core``
     - high in each core cycle that ends on a rising edge of ``clk_reg``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk_core``
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - ``clk_core``
     - scan chains (``scan_out`` is driven only after scan insertion, and is valid only in shift mode)

Every output comes straight from a flop. Every input goes straight into a flop, except the ready inputs of output channels. ``m_axis_tready`` drives the enables of a two-entry register slice, and ``s_axil_bready`` and ``s_axil_rready`` the enable of their channel's response register, which holds one response because each AXI4-Lite channel takes one access at a time. All three streams keep the AXI rules: valid, once high, stays high with its payload unchanged until the handshake.

Input stream
^^^^^^^^^^^^

A packet is a run of beats ended by ``s_axis_tlast``. Its first beat is a header. ``s_axis_tuser`` on the first beat gives its kind and is ignored on later beats.

.. list-table:: Block header beat (``tuser`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - block number
   * - ``[31:16]``
     - read count (0 to 65,535)
   * - ``[47:32]``
     - code length in bytes (0 to 65,535)
   * - ``[127:48]``
     - ignored

The beats after a block header carry the MQ code, 16 bytes a beat. Code byte ``j`` is byte ``j mod 16`` of beat ``1 + j / 16``. Bytes past the code length are ignored, and a code shorter than its length reads as 0xFF past its end, as the MQ decoder supplies 0xFF at the end of the code.

.. list-table:: Reference header beat (``tuser`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - ``[9:0]``
     - first word address (a word is 32 bases)
   * - ``[26:16]``
     - word count (0 to 1,024)
   * - ``[127:27]`` and ``[15:10]``
     - ignored

Each later beat carries two words of 32 bases: bits ``[63:0]`` go to the next word address and ``[127:64]`` to the one after it. Addresses wrap from 1,023 to 0. Words past the word count are ignored. A packet that ends before its word count writes the words that arrived, and counts one error.

A reference packet is written into the walk only after every read of earlier blocks has left the walk, and later packets wait until it is written, so each block reads the window as the stream left it.

Output stream
^^^^^^^^^^^^^

Each block becomes one packet on ``m_axis``, ended by ``m_axis_tlast``. It holds the block's reads in order, each as an 8-byte read header followed by one byte for each base, packed back to back across beats. The read header is the read header feature word (below), least significant byte first. A base byte holds the base in ``[1:0]`` and its quality value in ``[7:2]``. ``m_axis_tkeep`` is all ones on every beat but the last, on which it marks the valid bytes as a run from byte 0, and the bytes it leaves out are 0. A block whose bytes end on a beat boundary ends with that full beat, which carries ``m_axis_tlast``. A block with no reads gives one beat with ``m_axis_tkeep`` = 0 and ``m_axis_tlast`` = 1. Blocks leave in the order of the input stream.

Base ``p`` of a read is the reference base at the read's current window position, unless an edit at position ``p`` says otherwise. Its quality bin is that of the last edit at position ``p``, or else the read's default. The quality value is ``QUALITY_MAP`` at that bin, as held in the active configuration.

Register map
^^^^^^^^^^^^

Addresses are byte addresses, and bits ``[1:0]`` of an address are ignored. Every response is OKAY. A write to a read-only or unmapped address changes nothing, and an unmapped address reads as 0. ``s_axil_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B415244
     - constant
   * - 0x004
     - ``VERSION``
     - RO
     - 0x0001_00EE
     - ``[7:0]`` EDITS_PER_BEAT (``EE``), ``[31:16]`` version 1
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` enable, ``[13:8]`` init_state
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` core_busy, ``[1]`` config_pending, ``[2]`` core_reset, ``[7:4]`` lane_busy
   * - 0x010
     - ``QUALITY_MAP0``
     - RW
     - 0
     - quality values of bins 0 to 3 at ``[5:0]``, ``[13:8]``, ``[21:16]``, ``[29:24]``
   * - 0x014
     - ``QUALITY_MAP1``
     - RW
     - 0
     - quality values of bins 4 to 7, laid out alike
   * - 0x020
     - ``BLOCK_COUNT``
     - RO
     - 0
     - blocks sent on ``m_axis`` (beats with ``tlast``)
   * - 0x024
     - ``READ_COUNT``
     - RO
     - 0
     - reads whose last byte has been sent on ``m_axis``
   * - 0x028
     - ``ERROR_COUNT``
     - RO
     - 0
     - malformed events (below)
   * - 0x02C
     - ``REFERENCE_COUNT``
     - RO
     - 0
     - reference packets, short and empty ones included

Unused bits of every register read as 0. The counters are 32-bit, wrap, and are cleared by a core reset. A core reset discards the packets in flight with all their events, so an error of a discarded block is never counted, even when its lane reports it in the cycle of the reset edge. ``STATUS.core_busy`` is 1 while any packet is in flight in the core domain, and ``STATUS.core_reset`` while the top's core logic is in reset. ``STATUS`` bit 4 + i (``lane_busy`` bit i) is 1 while lane i holds a block, and the k-th block after a core reset goes to lane k mod 4, counting from 0.

``init_state`` is the probability state index given to every context at block start. Values 47 to 63 act as 46.

AXI4-Lite behaviour
^^^^^^^^^^^^^^^^^^^

A write is taken when both its address and its data have arrived (``awready`` and ``wready`` rise together, for one cycle, when both valids are high and no response is waiting), and one write response follows. A read is taken when no read data is waiting, and its data follows with ``rvalid``. Each channel takes at most one access at a time.

Where a read and a write of the same address are taken on the same ``clk_reg`` edge, the read returns the value from before the write. A read taken on any later edge returns the written value. A read of a core counter returns its value at the edge that takes the read.

Malformed input
^^^^^^^^^^^^^^^

Each of these counts one in ``ERROR_COUNT`` and leaves the output defined:

- a reference packet that ends before its word count;
- a block whose input ends before its code length (the missing bytes read as 0xFF);
- an edit whose position is at or past its read's length (the edit is dropped by the walk, and the base is not changed).

Extra beats, past a code length or a word count, are discarded without an error.

Feature words
-------------

A lane turns each block into feature words. ``[63:62]`` gives the kind.

.. list-table:: Read header (kind 01)
   :header-rows: 1

   * - bits
     - field
   * - ``[61:47]``
     - start position in the window (0 to 32,767)
   * - ``[46:38]``
     - length in bases (0 to 511)
   * - ``[37:31]``
     - edit count (0 to 127)
   * - ``[30:28]``
     - default quality bin
   * - ``[27:0]``
     - 0

.. list-table:: Edit (kind 10)
   :header-rows: 1

   * - bits
     - field
   * - ``[61:53]``
     - position in the read (0 to 511)
   * - ``[52:51]``
     - type: 0 substitution, 1 insertion, 2 deletion
   * - ``[50:49]``
     - base (substitution and insertion, else 0)
   * - ``[48:45]``
     - deletion length minus one (deletion, else 0)
   * - ``[44:42]``
     - quality bin
   * - ``[41:0]``
     - 0

.. list-table:: End of block (kind 11)
   :header-rows: 1

   * - bits
     - field
   * - ``[61:46]``
     - block number
   * - ``[45:30]``
     - read count
   * - ``[29:0]``
     - 0

Edits of a read come in the order of their positions, which never fall. Several deletions can share a position, and at most one substitution or insertion follows them there. A read is built from the window as follows, with ``r`` the window position (starting at the read's start position) and ``p`` the read position from 0 to length minus one. For each ``p``, every deletion at ``p`` first adds its length to ``r``. Then the base is the edit's base for a substitution or insertion at ``p``, else the window base at ``r``, and its quality bin is that of the last edit at ``p`` (a deletion's too), else the read's default. Then ``r`` advances by one unless the edit at ``p`` is an insertion. Window positions wrap modulo 32,768. A deletion removes 1 to 16 bases, so a longer gap is coded as several deletions at one position. An edit at or past the read's length is dropped.

Lane syntax
-----------

The lane decodes each block with the MQ decoder of JPEG 2000 Part 1, Annex C, as "FPGA Implementation of the JPEG2000 MQ Decoder" presents it in chapter 3: registers A, C (32 bits, a carry out of it is lost) and CT, the 47-state probability table, a stuffed bit after 0xFF, and a byte above 0x8F after 0xFF read as a marker (the decoder then adds 1 bits and does not advance). INITDEC and DECODE are the standard's. Every context starts at probability state ``init_state`` with MPS 0.

Fields are binarized as follows. A fixed-length field is decoded most significant bit first, and bit ``i`` of the field uses the field's first context plus ``i``, so a 15-bit start uses contexts 14 down to 0. A tree field of ``n`` bits starts at node 1 and goes to node ``2k + bin``, with the context of node ``k`` at offset ``k - 1``.

.. list-table:: Block syntax, in decoding order
   :header-rows: 1

   * - field
     - binarization
     - contexts
   * - for each read: start
     - 15 bits, fixed
     - 0 to 14
   * - length
     - 9 bits, fixed
     - 16 to 24
   * - edit count
     - 7 bits, fixed
     - 25 to 31
   * - default quality bin
     - 3-bit tree
     - 32 to 38
   * - for each edit: position delta
     - 9 bits, fixed
     - E + 0 to E + 8
   * - type
     - bin ``t0`` (0 substitution), then for 1 bin ``t1`` (0 insertion, 1 deletion)
     - E + 9, E + 10
   * - base (substitution or insertion)
     - 2-bit tree
     - E + 11 to E + 13
   * - deletion length minus one (deletion)
     - 4 bits, fixed
     - E + 16 to E + 19
   * - quality bin
     - 3-bit tree
     - E + 24 to E + 30

``E`` is ``40 + 32c``, where ``c`` is the read's default quality bin, so each bin has its own 32 edit contexts and the block uses contexts 0 to 295. The position of the first edit of a read is its delta. After a deletion, the next position is the previous one plus the delta, and after a substitution or insertion it is the previous one plus one plus the delta, so two substitutions or insertions never share a position. The running position is kept unclamped for the next delta, and only the edit word clamps a position past 511 to 511, and such an edit is always dropped, because no read is longer than 511 bases. After the last read the lane writes the end-of-block word.

Contexts are kept eight to a group, and group ``g`` holds contexts ``8g`` to ``8g + 7``. A "change of group" is a bin whose context is in another group than the previous bin's context in the same block.

Lane: ard_lane
--------------

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized in the top
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - block word link from the dealer
   * - ``in_data``
     - in
     - 64
     - block words
   * - ``in_last``
     - in
     - 1
     - last word of a block
   * - ``feat_valid``, ``feat_ready``
     - out, in
     - 1, 1
     - feature word link to the merge
   * - ``feat_data``
     - out
     - 64
     - feature words
   * - ``cfg_init_state``
     - in
     - 6
     - initial probability state, held steady while the lane is busy
   * - ``stat_busy``
     - out
     - 1
     - a block is in the lane
   * - ``stat_error``
     - out
     - 1
     - one-cycle pulse for each malformed event of the lane
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains

The first word of a block on ``in_data`` is its header: ``[15:0]`` block number, ``[31:16]`` read count, ``[47:32]`` code length, ``[63:48]`` 0. Code words follow, with code byte ``j`` in byte ``j mod 8`` of word ``1 + j / 8``, and ``in_last`` marks the block's last word. The dealer makes these words from the input beats, the low half of each beat first. Bytes past the code length are discarded as they arrive. If ``in_last`` comes before the code length is reached, the lane pulses ``stat_error`` and reads 0xFF for the rest.

For each block the lane writes the read header word of each read once its quality bin is decoded, each edit word once its quality bin is decoded, and the end-of-block word after the last read. It pulses ``stat_error`` for each edit whose position (before clamping) is at or past its read's length.

Decode rate
^^^^^^^^^^^

The lane's cycle count for a block is exact. With ``feat_ready`` high and the block's words arriving on consecutive cycles, its end-of-block word is presented on ``feat_data`` exactly

    LANE_START_CYCLES + bins + byte_renormalizations + 2 x group_changes

cycles after the later of the cycle in which its header word arrives and the cycle in which the previous block's end-of-block word was presented. ``bins`` counts the bins decoded, ``byte_renormalizations`` the DECODE calls whose renormalization calls BYTEIN at least once, and ``group_changes`` the changes of group as defined above. LANE_START_CYCLES is given in "Plan of koshi-ard", section "Rates".

Reference walk: ard_walk
------------------------

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized in the top
   * - ``feat_valid``, ``feat_ready``
     - in, out
     - 1, 1
     - grouped feature link from the merge
   * - ``feat_data``
     - in
     - 64 x (EDITS_PER_BEAT + 1)
     - slot 0 at ``[63:0]``: read header or end of block; slots 1 to EDITS_PER_BEAT: edits
   * - ``feat_slot_valid``
     - in
     - EDITS_PER_BEAT + 1
     - one bit for each slot
   * - ``feat_beat_end``
     - in
     - 1
     - the last edit of this transfer is the last edit of its beat
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - window writes from the top
   * - ``ref_addr``
     - in
     - 10
     - word address of ``ref_data[63:0]``; ``ref_data[127:64]`` goes to the next address
   * - ``ref_data``
     - in
     - 128
     - two reference words
   * - ``ref_word_valid``
     - in
     - 2
     - one bit for each word
   * - ``beat_valid``, ``beat_ready``
     - out, in
     - 1, 1
     - output beat link to the packer
   * - ``beat_data``
     - out
     - 256
     - up to 32 base bytes, byte 0 first
   * - ``beat_count``
     - out
     - 6
     - valid bytes, a run from byte 0 (0 to 32)
   * - ``beat_first``, ``beat_header``
     - out
     - 1, 64
     - first beat of a read, with its read header word
   * - ``beat_last``
     - out
     - 1
     - last beat of a read
   * - ``beat_block_end``
     - out
     - 1
     - end of a block: a beat of its own, with ``beat_count`` 0
   * - ``cfg_quality_map``
     - in
     - 48
     - quality value of bin ``b`` at ``[6b+5:6b]``, held steady while the walk is busy
   * - ``stat_busy``
     - out
     - 1
     - a read or block end is in the walk
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

A transfer on ``feat_`` carries either an end-of-block word in slot 0 alone, or a read header in slot 0 with edits of one beat in slots 1 up, or edits of one beat alone. The edits of a transfer fill slots from 1 upwards, all have the same beat (position / 32), and keep their order. The merge puts a read's header into the same transfer as its first edits when they fit. A read of length 0 gives one beat with ``beat_first``, ``beat_last`` and ``beat_count`` 0. The top writes the window only while the walk is idle, and a read accepted after a write sees the written words.

Rate and latency
^^^^^^^^^^^^^^^^

With ``beat_ready`` high, a beat with at most EDITS_PER_BEAT edits leaves in the cycle after the previous beat whenever all its feature words have been offered in time. A beat with ``n`` edits, ``n`` above EDITS_PER_BEAT, takes ``ceil(n / EDITS_PER_BEAT)`` cycles. Because a deletion removes at most 16 bases, a beat with at most four edits spans at most 31 + 32 + 64 = 127 window bases from the start of its first word, which four words always hold. From the cycle in which the walk accepts a read's header with its first beat's edits to the cycle in which the read's first beat leaves takes at most 11 cycles when the walk is otherwise empty.

Partition links
---------------

``in_``, ``feat_``, ``ref_`` and ``beat_`` are registered on both sides of each boundary, so the round trip is four cycles. On these links ``valid`` alone marks a transfer, and ``ready`` is a stop level. A sender may assert ``valid`` in cycle ``t`` only if ``ready`` was high in cycle ``t - L``, where ``L`` is the sender's fixed ready latency, from 1 to 4. A receiver accepts every transfer, and ``L + 2`` transfers can still arrive after the last occupancy that let ``ready`` stay high, so it drops ``ready`` while it still has room for ``L + 2`` more from its sender (six at ``L = 4``). A receiver that drains one transfer a cycle keeps its sender running at that rate only if it holds ``ready`` high up to an occupancy of at least ``L + 2``.

The receivers of the ``in_``, ``feat_`` and ``beat_`` links are sized as in the table. The walk's ``feat_`` receiver is sized for any sender, and its ready level is below the merge's ``L + 2``, so after ``beat_ready`` has held the walk the merge's transfers resume with a gap of a few cycles.

.. list-table::
   :header-rows: 1

   * - link
     - sender, ``L``
     - receiver
     - entries
     - ``ready`` high up to
   * - ``in_``
     - dealer, 2
     - lane byte buffer
     - 64 words, 8 block headers
     - 58 words and 2 headers
   * - ``feat_`` of a lane
     - lane, 3
     - merge lane buffer
     - 10
     - 5
   * - ``feat_`` of the walk
     - merge, 2
     - walk feature queue
     - 7
     - 1
   * - ``beat_``
     - walk, 2
     - packer beat buffer
     - 8
     - 4
