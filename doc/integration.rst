Integration notes of koshi-ard
==============================

koshi-ard is handed to the chip as one hardened block, ``koshi_ard``, 134.352 by 333.078 um in ASAP7. It holds four decoder lanes (``ard_lane``) along its west edge and the reference walk (``ard_walk``) along its east edge, both hardened inside it, and the top's own logic in the channels and strips between them. It runs at 900 MHz on ``clk_core`` and makes its register clock itself. Compressed blocks and reference data come in on a 128-bit AXI4-Stream at the middle of the west edge, reads leave on a 256-bit AXI4-Stream at the north end of the east edge, and the registers sit on a 32-bit AXI4-Lite port on the north edge. Ports, formats, registers and reset behaviour are given in the Interface of koshi-ard, and the floorplan and its budgets in the Plan of koshi-ard.

We deliver two revisions of every view. The base revision is the standard SKU, signed off at 150 ps of data transition and 5 ps of hold uncertainty. The hold and transition revision is the long-life SKU, with 10 ps of hold uncertainty and 110 ps of data transition. Both have the same outline, pins, clock tree, macros and power grid, because the revision is a scripted ECO on each level's base database with those frozen.

Views
-----

``make handoff`` writes every view of every level and revision. ``make handoff-LEVEL`` writes one level from the database that its sign-off configuration names, and ``make handoff-LEVEL_rev`` writes it from the revision's database in build/LEVEL/rev with the revision's constraints. The top's targets make its partitions' views first, because the top's Liberty and constraints read the partitions by their Liberty of the same revision. A target whose database, extraction or constraints are missing stops with the missing file's name and writes nothing. The views go to build/handoff/LEVEL and build/handoff/LEVEL_rev (mk/handoff.mk, flow/scripts/handoff_views.tcl, flow/scripts/handoff_sdc.tcl), and sources.tsv there names the commit and every file they were written from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``LEVEL.gds``
     - a copy of the signed-off GDS
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model``, one openroad session a corner
   * - netlist for timing and simulation
     - ``LEVEL.v``
     - ``write_verilog`` without supply pins and without physical-only cells
   * - netlist for LVS
     - ``LEVEL_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - copies of the flow's final extraction
   * - constraints
     - ``LEVEL_func_ss.sdc`` and so on, for each mode (``func``, ``shift``) and corner
     - ``write_sdc`` from a session that has read the extraction and the mode's SDC at that corner

The LEF obstructs each layer that the level uses over its whole outline, so a router sees nothing of the level but its pins. The partitions' abstracts that the top's own flow reads leave M5 and M6 open, because the top draws its own obstructions there with an opening at every reserved track (Plan of koshi-ard, "Routing layers and the M6 reservation"). An integrator who read those would route over the partitions' M5 and M6 wires, so they are not handed off.

The Liberty views are written as the partitions' abstracts are for the top. Each session reads the flow's final SDC of the database without its port drivers, because ``write_timing_model`` counts the clock port's driving cell into every arc, and one corner only, because with several corners loaded the fast view gets the slow clock-to-output. Clocks are propagated with no source latency, so every arc carries the block's own insertion delay. That SDC is the functional mode with ``scan_en`` free, as the flow times it, and the models follow its exceptions. They hold none of the bypasses of ``test_mode``, so shift-mode timing of the chip needs the netlist and SPEF with the shift SDC. Uncertainty and the transition limit do not enter a model, so the revision's models differ from the base's only where its ECO changed cells and wires.

The netlists are written from the signed-off database. ``LEVEL.v`` has the logic cells only, as the flow's own final netlist has, and suits timing with the SPEF and gate-level simulation with the kit's models. ``LEVEL_pg.v`` adds the ``VDD`` and ``VSS`` pins of every cell and keeps taps, decaps and fill, for LVS and supply checks. The top's netlists instantiate ``ard_lane`` and ``ard_walk`` as modules of their own, so a flat netlist needs the partitions' netlists as well.

ASAP7 has one set of extraction rules, so the flow extracts one set of parasitics, and the three SPEF files are the same file under each corner's name. The corners differ only in the cells' Liberty. The top's SPEF holds the top's own nets, and a flat analysis reads each partition's SPEF under its instance (``read_spef -path u_lane0`` and so on).

The constraints of each mode and corner are written by ``write_sdc`` from an openroad session that has read the database, the extraction and then the mode's own SDC with that corner's Liberty, as sign-off reads them. The project's SDC places its port budgets with a helper of the sign-off tools that is not delivered, so the written SDC names the chosen reference register and gives every delay as a number, and reads without that helper. The helper takes the register nearest the clock's mean arrival at the session's corner, which is a different register at each corner, so each corner has its own file. A register chosen for all three corners at once would time the ports a few picoseconds away from sign-off. The first lines of each file give each clock's reference register and its mean arrival. Times are in ps and capacitances in fF, as in the kit's Liberty.

Figures of the views
^^^^^^^^^^^^^^^^^^^^

The partitions' figures come from the ``make signoff`` run from a clean checkout at 3802720 (runs/make_signoff.rst, "Fourth clean run"), which the rebuild at b31c1a5 repeated exactly, and the revised lane's and walk's from the same run (runs/revision.rst, "Fourth clean run"). The top's base figures come from its layout at b31c1a5, whose RTL holds the top's core logic in reset until the partitions leave it and carries the walk's rate (runs/koshi_ard_mend.rst), with the ECO scripts of e2b9d97 (runs/koshi_ard_port_clock.rst). The top's revised figures come from its revision on that base, which is not signed off (runs/revision.rst, "On the base with the ECO of e2b9d97").

.. list-table::
   :header-rows: 1

   * - figure
     - ``ard_lane``
     - ``ard_walk``
     - ``koshi_ard``
   * - setup slack at SS, base
     - +34.9 ps
     - +165.2 ps
     - +25.4 ps
   * - hold slack at FF, base (5 ps uncertainty)
     - +7.25 ps
     - +4.54 ps
     - +2.20 ps
   * - mean ``clk_core`` arrival at the port registers, SS / FF
     - 293 / 158 ps
     - 393 / 218 ps
     - 647 / 381 ps
   * - static IR drop, worst rail
     - 0.51% of 0.7 V
     - 0.32% of 0.7 V
     - 1.80% of 0.7 V
   * - setup slack at SS, revision
     - +23.5 ps
     - +160.0 ps
     - +34.0 ps
   * - hold slack at FF, revision (10 ps uncertainty)
     - +5.36 ps
     - +6.17 ps
     - +2.66 ps

Outline and pins
----------------

The top's core lies 1.944 um inside its east and west edges and 1.89 um inside its north and south edges, and that margin holds no cells. Every signal pin is a 0.384 um deep rectangle on the die edge, on every second track of its layer, and a run of pins is centred on the logic that serves it. The exact place of each pin is in the LEF.

.. list-table:: koshi_ard pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - centred at
   * - west
     - M4 and M6 in turn
     - ``s_axis_`` (132)
     - y = 151.5 um, the channel between ``u_lane1`` and ``u_lane2``
   * - north
     - M7
     - ``s_axil_`` (106)
     - x = 33.7 um, the middle of the lane column
   * - south
     - M7
     - ``clk_core``, ``rst_core_n``, ``rst_reg_n``, ``reg_phase``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (30)
     - x = 33.7 um, the middle of the lane column
   * - east
     - M4 and M6 in turn
     - ``m_axis_`` (291)
     - y = 310.2 um, the north strip, where the packer sits

The pins are placed by flow/scripts/top_pins.tcl. Within a run they follow the dictionary order of their names from south to north or from west to east, and on the south edge the clock, resets, ``reg_phase``, ``scan_en`` and ``test_mode`` come first, in the order of the table.

The partitions' pins face the top's spine. Every lane pin (149) is on the lane's east edge on M4, placed by flow/scripts/lane_pins.tcl. Every walk pin (862) is on the walk's west edge on M4 (flow/scripts/walk_pins.tcl): the ``feat_`` pins at the middle of the edge beside the bank column, the ``beat_`` pins in its northern third, and the clock, reset, reference, configuration and test pins in its southern third, with each scan chain's two pins in its own quarter of the edge. These matter to the chip only when it reads the partitions' own views.

Routing layers and keep-outs
----------------------------

The top routes signals on M2 to M7 (``top_layer`` M7 in its sign-off configuration), with M7 for its north-south wiring, and carries power alone on M8 and M9 (``top_supply_layer`` M9). Its LEF therefore obstructs M1 to M9 over the whole outline, and the chip may route over the block on no layer. Wires reach the block only at its pins on the die edge.

Inside, each partition routes signals on M2 to M6 (``top_layer`` M6) and leaves every third M6 track to the top, except under its own M6 supply straps (flow/scripts/reserve_tracks.tcl). The top draws M5 and the rest of M6 over each partition as obstructions (flow/scripts/top_partitions.tcl), replaces the M6 ones for detailed routing by an obstruction one wire wide on each track that the partition may use (flow/scripts/top_detail_route_setup.tcl), and routes its east-west wires over the partitions on the reserved tracks. The global router takes M6 without the 25% reduction of the other layers, so that none of the reserved tracks is lost (flow/scripts/top_routing.tcl). Rows keep 2 um from the memories in the partitions and 1 um from the partitions in the top. None of this is visible in the top's LEF, and none of it constrains the chip.

Clocks
------

``clk_core`` is the only clock pin. It clocks the lanes, the walk and the top's data path at 900 MHz (1.111 ns). The block divides it by two in ``ard_clock_div`` into ``clk_reg`` (450 MHz), which clocks the register file and the AXI4-Lite port. ``clk_reg`` is synchronous to ``clk_core``, every rising edge of ``clk_reg`` falls on a rising edge of ``clk_core``, and paths between the two are timed as ordinary one-period paths. The block's tree holds the mean arrival of ``clk_reg`` at its port registers within 30 ps of ``clk_core``'s: +17 ps at SS and -13 ps at FF on the base layout (runs/koshi_ard_port_clock.rst).

The divider has no reset and runs through every reset, so its phase after power-up is not fixed. ``reg_phase`` is high in each core cycle that ends on a rising edge of ``clk_reg``. A master of the AXI4-Lite port that runs on ``clk_core`` must change its ``s_axil_`` outputs and sample the block's only on the core edges that end a cycle in which ``reg_phase`` is high (Interface of koshi-ard, "Clocks and resets"). With ``test_mode`` high, ``clk_reg`` is ``clk_core`` itself.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted asynchronously and released through a two-flop synchronizer on its own clock, and can come from any source. In the functional mode the wire from each pin to its synchronizer is bounded by one core period (1,111 ps, ``set_max_delay``) and has no hold check. Either pin may be a pulse of any width, even one that spans no clock edge, and its whole domain is reset. The register domain takes its reset at the third ``clk_reg`` edge after ``rst_reg_n`` falls and runs again from the fifth edge after it rises. For ``rst_core_n``, with edge a the last ``clk_core`` edge before the pin falls and edge b the first after it rises, the top's core logic takes the reset at edges a + 3 to b + 5, the lanes and the walk at edges a + 5 to b + 5, and both run again from edge b + 6. Either release comes one edge later when the first stage resolves late. Each reset acts on its own domain, and ``clk_reg`` keeps running through both. What each domain does in reset, and which handshakes are discarded, is given in the Interface of koshi-ard, "Clocks and resets".

In shift mode ``test_mode`` takes both reset pins around their synchronizers, so the tester drives them as data with the scan budgets below.

Port budgets
------------

Every port is registered inside the block, except the ready inputs of the output channels (``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``), which drive register enables. The budgets below are the time that the chip may spend outside the block in the functional mode. The block's own timing drives each input with a BUFx2_ASAP7_75t_R and loads each output with 10 fF, so the chip's drivers must be at least that strong and its loads at most that large.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max (ps)
     - outside, min (ps)
     - inside (ps)
   * - ``s_axis_``
     - ``clk_core``
     - 500
     - 0
     - 578
   * - ``m_axis_``
     - ``clk_core``
     - 555
     - 0
     - 523
   * - ``s_axil_``
     - ``clk_reg``
     - 890
     - 0
     - 1,299
   * - ``reg_phase``
     - ``clk_core``
     - 555
     - 0
     - 523
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 555, hold only
     - 0
     - 523
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - 1,111 to the synchronizer
     - no check
     -

The inside figure is the period less the outside budget and the 33 ps of setup uncertainty. In shift mode every port gets 5,000 ps of the 10 ns test period outside, with 0 ps as its minimum.

A budget counts from the mean arrival of the clock edge at the block's registers of that clock, not from the ``clk_core`` pin. Each hand-off SDC names the register nearest that mean at its corner and gives the mean in its first lines. Sign-off holds every register on a port path within 5% of the period of that mean at every corner (55.6 ps for ``clk_core`` in the functional mode). In the base layout the top's ``clk_core`` port registers are clocked 624 to 680 ps after the edge at ``clk_core`` at SS and 364 to 405 ps after it at FF (runs/koshi_ard_port_clock.rst).

Seen from the chip, take ``t`` as the time at which an edge reaches the ``clk_core`` pin and ``M`` as the block's mean insertion delay at the corner, which the SDC of that corner gives. Data launched on that edge into ``s_axis_`` must reach its pins by ``t + M + 500 ps`` and must not change there before ``t + M``. An ``m_axis_`` output launched on that edge is valid at its pin by ``t + M + 523 ps`` and keeps its old value until ``t + M``, which leaves a chip register clocked at ``t + M + 1,111 ps`` 555 ps for its wire and setup. A chip register on such a link that is clocked earlier or later than the block's registers moves that difference from one side of the link's budget to the other, between setup and hold, so the chip's tree should give the block's ``clk_core`` pin its edge ``M`` ahead of the chip's registers on these links. Timing of the chip with the block's Liberty, or with its netlist and SPEF under the hand-off SDC, takes all of this into account by itself.

Scan and test mode
------------------

Scan is full. Every flop is on a chain except the two stages of each reset synchronizer and the clock divider's flop. The block has 12 chains, ``scan_in[k]`` to ``scan_out[k]``. Each runs through some of the top's flops and then one partition chain, eight of them lane chains and four walk chains. In the layout at b31c1a5 the chains hold 1,205 to 1,206 flops each, against 2,000 allowed, and every chain shifted in simulation (runs/koshi_ard_mend.rst). The scan flops have an inverted output only, so a bit that passes an odd number of flops leaves its chain inverted, and the pattern tools must read each chain's inversions from the netlist. The chain order is in build/LEVEL/results/scan_chains.tsv, written by flow/scripts/scan_stitch.tcl.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - ``clk_reg``
   * - functional
     - 0
     - 0
     - 1.111 ns
     - divided, 2.222 ns
   * - shift and capture
     - 1
     - 1 to shift, 0 to capture
     - 10 ns (100 MHz)
     - ``clk_core`` through the bypass

``scan_en`` drives the SE pin of every scan flop and opens every clock gate. ``test_mode`` turns on the bypass of the divider and of both reset synchronizers. In the functional mode ``scan_in`` and ``scan_out`` are timed for hold only, because no scan flop samples its SI pin while ``scan_en`` is 0 and ``scan_out`` is read only in shift mode. In shift mode both are timed fully against the 10 ns period. ``test_mode`` and ``scan_en`` must be held at 0 in functional use.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no switched domain. Its supply pins are its M9 straps, 2 um wide, in VSS and VDD pairs 4 um apart at a pitch of 25 um. Below them are M8 straps of each rail every 12.5 um, M7 straps at 10.8 um with three of each rail over each partition's centre, M5 and M6 straps in the channels and M1 and M2 rails in the rows. Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on its M6 straps, which the top's M7 straps join (flow/scripts/partition_pdn.tcl, flow/scripts/top_pdn.tcl).

The IR analysis feeds the block at its bumps, so the chip's bumps must stand where it assumed them. Each bump is a 16 um pad over one pair of M9 straps, joined to its own rail's strap only. The bump columns are at x = 26.3, 76.3 and 126.3 um, with VDD at y = 13 + 50k um (21 bumps) and VSS at y = 38 + 50k um (18 bumps), so that each rail has a bump every 50 um in both directions. The analysis draws each bump's current at five points, 3 um apart, along its rail's strap, which are listed in signoff/koshi_ard.bumps.toml (scripts/bump_points.py).

The specification allows 3% of static IR drop a rail. Since the drops of the levels add, it is shared out: 2% for the top, from the bumps to the partitions' supply pins, and 1% inside each partition, from its pins to its cells (Plan of koshi-ard, "Power grid"). Sign-off reads each level's drop against the 0.7 V typical supply, with the memories at their stated power and the cells' activity from the top bench's workload. The recorded figures are in the table under "Figures of the views".

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - SKU
     - hold uncertainty
     - data transition
     - views
   * - base
     - standard
     - 5 ps
     - 150 ps
     - build/handoff/LEVEL
   * - hold and transition
     - long-life
     - 10 ps
     - 110 ps
     - build/handoff/LEVEL_rev

Both revisions keep 33 ps of setup uncertainty and 110 ps on clock nets. The revision's ECO adds or resizes at most 5% of a partition's cells and moves at most 1%, so its views differ from the base's in cells and wires only. Its outline, pins, supply straps and bumps are those of the base. A chip that carries the long-life SKU takes every view of the revision, and the two revisions' views must not be mixed.

Open items
----------

- The partitions' base is signed off. The top's base at b31c1a5 passes every sign-off check but one, which stays open: its mutants check catches 24 of 30 with six survivors that change no port value in the functional mode. The hold and transition revision is not signed off: its lane passes sign-off, its walk leaves only its frozen clock root over 110 ps, and its top meets setup, hold and transition and is open on the base's mutants item and on the walk's revision (runs/revision.rst). Release 1.0 has not been made.
- The walk's ``clk_core`` port net exceeds the 110 ps clock transition at SS (130.1 ps at ``clkbuf_0_clk_core/A``). Sign-off holds it to the 150 ps data limit in the base, because the timer does not take its pins for clock pins. The top has no clock net over 110 ps in its base layout. A buffer at the walk's clock pin meets the limit but is not in the flow yet (README, "Known issues").
- The walk's port buffers stand up to 64 um from their pins. A placement step that puts them at their pins was tried and is not in the flow yet.
- The memories are the kit's fakeram and fakeregfile macros. Their Liberty is typical only and carries a 10% derate in every timing, so figures that rest on them are estimates. The kit gives them no layout, so their cells in the GDS are empty.
- ``make handoff-ard_lane handoff-ard_walk handoff-ard_lane_rev handoff-ard_walk_rev`` and ``make handoff-koshi_ard`` wrote every view of the base levels and of the revised partitions from the fourth clean run's databases, in that run's clone at 3802720 (runs/make_signoff.rst). The partitions' databases now repeat that run. ``make handoff-koshi_ard handoff-koshi_ard_rev`` at 4f41d55 then wrote every view of the partitions and the top with the ECO of e2b9d97 from the databases of runs/koshi_ard_port_clock.rst, and ``make handoff-ard_walk_rev handoff-koshi_ard_rev`` at 2455914 wrote the views of the three revisions from the databases of runs/revision.rst ("Wires split along their length, read on the extraction"), and no view has yet been read by a tool other than the one that wrote it.
- The chain order file and a scan description for the pattern tools are not among the hand-off views.
