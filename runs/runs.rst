Runs
====

Each row is one run of the flow from synthesis, made with ``make LEVEL-place`` and NUM_CORES = 3. Slack is setup slack at the slow corner with ideal clocks, as the flow reports it after detailed placement. Overflow is the global placer's own routing estimate (overflowed tiles), and the global route column is a route of the placed database by hand, without a clock tree. Hold and DRC come after the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow, placer
     - overflow, global route
     - DRC
     - area (um2, die)
     - record
   * - ard_lane 1
     - placement
     - +79.9
     - 0
     - not run
     - 0.9%
     - not run
     - not run
     - 64.908 x 59.94
     - ard_lane_place.rst
   * - ard_lane 2
     - placement
     - +80.9
     - 0
     - not run
     - 0.9%
     - 0
     - not run
     - 63.45 x 59.94
     - ard_lane_place.rst
   * - ard_walk 1
     - placement
     - -30.5
     - -30.5
     - not run
     - 2.0%
     - not run
     - not run
     - 55.026 x 275.13
     - ard_walk_place.rst
   * - ard_walk 2
     - placement
     - +242.5
     - 0
     - not run
     - 2.0%
     - 0
     - not run
     - 55.026 x 275.13
     - ard_walk_place.rst
   * - koshi_ard A
     - stopped in scan stitch
     - none
     - none
     - not run
     - none
     - not run
     - not run
     - 134.352 x 302.94
     - koshi_ard_place.rst
   * - koshi_ard B
     - placement
     - +13.3
     - 0
     - not run
     - 74.5%
     - no capacity over the partitions
     - not run
     - 134.352 x 302.94
     - koshi_ard_place.rst
   * - koshi_ard C
     - placement
     - -7.7
     - -40.6
     - not run
     - 13.2%
     - not run
     - not run
     - 134.352 x 302.94
     - koshi_ard_place.rst
   * - koshi_ard D
     - placement
     - -26.0
     - -133.5
     - not run
     - 8.3%
     - 1,617
     - not run
     - 134.352 x 302.94
     - koshi_ard_place.rst
   * - koshi_ard E
     - placement
     - -47.7
     - -549.8
     - not run
     - 7.4%
     - 1,440
     - not run
     - 134.352 x 302.94
     - koshi_ard_place.rst
   * - koshi_ard F
     - placement
     - -26.9
     - -76.9
     - not run
     - 6.3%
     - 294
     - not run
     - 134.352 x 302.94
     - koshi_ard_place.rst

Clock tree and routing of the partitions
----------------------------------------

Each row starts from the placed database above and runs on 4 threads. Trials of the clock tree stop after its timing repair, where slack is on placement parasitics. Routed runs give sign-off's setup slack at SS and hold slack at FF on extracted parasitics. Area is the cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow, global route
     - DRC
     - area (um2, cells)
     - record
   * - ard_lane 3
     - clock tree, stock macro tree
     - +4.3
     - 0
     - +10.1
     - not run
     - not run
     - 1,329.3
     - ard_lane_cts.rst
   * - ard_lane 4
     - clock tree, register files on the nearest leaf
     - +18.4
     - 0
     - +10.0
     - not run
     - not run
     - 1,296.3
     - ard_lane_cts.rst
   * - ard_lane 5
     - GDS and sign-off, register file buffers up to the clock gate
     - +30.2
     - 0
     - +6.5
     - 0
     - 0
     - 1,280.1
     - ard_lane_route.rst
   * - ard_lane 6
     - GDS and sign-off, register file buffers below the clock gate, repair margins at global route
     - +23.2
     - 0
     - +7.6
     - 0
     - 0
     - 1,294.8
     - ard_lane_route.rst
   * - ard_lane 7
     - GDS and sign-off, M5 straps over the memories
     - +34.9
     - 0
     - +7.2
     - 0
     - 0
     - 1,292.2
     - ard_lane_route.rst (run 3)
   * - ard_walk 3
     - GDS and sign-off, banks 0.48 um apart, M5 straps over the banks
     - +165.3
     - 0
     - -3.3 (one endpoint)
     - 0
     - 0
     - 4,110.1
     - ard_walk_route.rst
   * - ard_walk 3, ECO
     - ECO on the routed walk, not kept
     - +127.3 (flow)
     - 0
     - passes
     - not run
     - 0
     - not measured
     - ard_walk_route.rst
   * - ard_walk 3, targeted ECO
     - GDS and sign-off, 25 port drivers upsized and two hold buffers on the routed walk, signed off
     - +165.2
     - 0
     - +4.5
     - not run
     - 0
     - 4,112.0
     - ard_walk_route.rst
   * - ard_walk 4, trial
     - detailed route and sign-off timing, port buffers placed at their pins, no ECO
     - +136.2
     - 0
     - +4.7
     - 0
     - 0
     - not measured
     - ard_walk_route.rst ("Port buffers at their pins")

The top's runs after placement start from the placement of the run in koshi_ard_route.rst (frozen RTL, scan chains stitched, routed partition views; run G on the first floorplan, run H on the one with the north strip), on 4 threads for the tree and the global route and 8 for detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow, global route
     - DRC
     - area (um2, cells)
     - record
   * - koshi_ard G
     - global route, stopped in the repair's incremental reroute
     - -20.5 (clock tree)
     - -1,255
     - -43.4
     - 599
     - not run
     - 4,814.3 (clock tree)
     - koshi_ard_route.rst
   * - koshi_ard H
     - detailed route, stopped in round 16
     - -25.8 (clock tree, functional SDC)
     - -478
     - +9.0 (flow, clock tree)
     - 0
     - 314 after round 15
     - 4,502.7 (clock tree)
     - koshi_ard_route.rst
   * - koshi_ard H, routed
     - detailed route clean after 8 rounds (track-wide partition obstructions), GDS, first sign-off runs
     - -3.8 (sign-off)
     - -4.2
     - -10.3 at FF
     - 0
     - 0
     - 4,544.4
     - koshi_ard_route.rst
   * - koshi_ard H, ECO round 2
     - scripted ECO on the routed top, whole sign-off run recorded (open: hold, shift-mode divider skew, IR, equivalence of the partitions' scan inputs)
     - +3.6
     - 0
     - -23.1 at FF
     - 0
     - 0 (routing check); DRC as recorded
     - 4,543.5
     - koshi_ard_route.rst
   * - koshi_ard I, routed
     - rebuilt partitions, new grid and chain order, divider off the chains; detailed route clean, GDS; sign-off timing, IR and equivalence before the ECO (equiv and rtl pass, IR 3.44% / 3.67%); ECO not made
     - -27.6 (sign-off)
     - -195.9
     - -19.5 at FF; -106.8 removal in shift mode
     - 0
     - 0 (router); sign-off DRC not run
     - 4,601.9
     - koshi_ard_route.rst
   * - koshi_ard J, routed
     - grid with M8 straps every 12.5 um, three M7 straps a rail over each partition's centre and M9 pairs under bump columns beside the lanes; detailed route clean, GDS; sign-off IR before the ECO 1.76% / 1.77%
     - not run
     - not run
     - not run (the ECO's measure: -6.7 at FF)
     - 0
     - 0 (router)
     - 4,616.9
     - koshi_ard_route.rst
   * - koshi_ard J, ECO
     - scripted ECO (321 cells), clock wires kept, routed clean; whole sign-off run recorded (SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical; IR 1.76% / 1.77%)
     - -12.6
     - -12.6
     - -36.0 at FF; -8.1 removal in shift mode
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,643.7
     - koshi_ard_route.rst
   * - koshi_ard J, two-step ECO
     - clock step (48 cells) and hold step (395 cells) on run J's routed top, each routed clean; whole sign-off run recorded (SIGNOFF OPEN, only slack open: two port paths)
     - -9.6
     - -9.6
     - +0.56 (both modes, every corner; removal and output hold met)
     - 0
     - 0 (router); sign-off drc DRC_RESULT, lvs pass
     - 4,656.5
     - koshi_ard_route.rst
   * - koshi_ard J, three-step ECO
     - setup step on the hold step's database: 9 cells to SLVT, 7 nets routed again on M4-M7, no cell moved, routed clean; whole sign-off run recorded (SIGNOFF PASS, 28 passed)
     - +8.5
     - 0
     - +0.56 (both modes, every corner)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,656.5
     - koshi_ard_route.rst
   * - koshi_ard K, trial
     - fresh build on the present partitions with the scan_in exception, stopped after the ECO's hold step; sign-off timing on it
     - -27.8 (output setup into scan_out[3])
     - -34.6
     - +0.17
     - 0
     - 0 (router)
     - not measured
     - make_signoff.rst
   * - clean run, make signoff at c36b094
     - every level from synthesis to sign-off in one ``make signoff`` from an empty build folder: lane and walk identical to their signed-off databases, SIGNOFF PASS; the top after its three-step ECO SIGNOFF PASS (28 passed) once its crossings entry for ``scan_in`` was added (8ac57d5); own checks all pass
     - +13.7 (top); lane +34.9, walk +165.2
     - 0
     - +1.38 (top); lane +7.25, walk +4.54
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,695.8
     - make_signoff.rst ("Clean run")
   * - ard_lane revision 1
     - hold and transition revision on the clean run's lane: 306 cells edited (2.87%), 42 moved (0.39%); SIGNOFF PASS (28 passed)
     - +29.8
     - 0
     - +3.83 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 1,313.7
     - revision.rst
   * - ard_walk revision 1
     - the same on the walk: 1,261 cells edited (3.85%), 181 moved (0.55%); SIGNOFF FAIL, electrical only (216 data pins over 110 ps)
     - +160.0
     - 0
     - +5.31 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,220.0
     - revision.rst
   * - koshi_ard revision 1
     - the same on the top with the revised partitions: 1,256 cells edited (3.77%), 239 moved (0.72%); SIGNOFF FAIL (slack, electrical, levels); hold buffers 8.45%
     - +11.3
     - 0
     - -13.37 (113 endpoints at FF)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,782.5
     - revision.rst
   * - koshi_ard revision 2
     - a fresh arrival search before the hold step: the same 538 endpoints and edit counts as revision 1, stopped in detailed routing
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - revision.rst
   * - ard_walk revision 2
     - two-round ECO, first round with the touched nets only routed again: stopped on DRT-1231 at a flop's D pin
     - not measured
     - not measured
     - not measured
     - not run
     - stopped
     - not measured
     - revision.rst
   * - ard_lane revision 2
     - two-round ECO: SIGNOFF FAIL, electrical only (one HB1xp67 output at 121.9 ps ahead of a register file pin)
     - +24.2
     - 0
     - +5.66 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 1,310.8
     - revision.rst
   * - ard_lane revision 3
     - two-round ECO with the driver's pin in the slew query: 291 cells edited (2.73%), 41 moved (0.38%); SIGNOFF PASS; hold buffers 3.37%
     - +23.5
     - 0
     - +5.36 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 1,311.0
     - revision.rst
   * - ard_walk revision 3
     - two-round ECO, every signal net routed again in each round: 1,379 cells edited (4.21%), 207 moved (0.63%); SIGNOFF OPEN, electrical (the frozen clock root and three data pins over 110 ps); hold buffers 2.54%
     - +163.8
     - 0
     - +5.31 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,237.8
     - revision.rst
   * - koshi_ard revision 3
     - two-round ECO on the revised partitions: first round routed clean (1,219 cells edited, 3.66%; 222 moved, 0.67%; hold buffers 7.98%); second round stopped on one routing violation beside u_lane3 in each of three tries
     - +9.75 (flow, after round 1)
     - 0
     - -8.60 (flow, FF, after round 1)
     - 0
     - 1 (router, round 2)
     - not measured
     - revision.rst
   * - ard_walk revision 4
     - second round again on revision 3's first-round database, with a buffer beside each weak driver of up to three loads (64088e5): 1,379 cells edited (4.21%), 208 moved (0.63%); SIGNOFF OPEN, electrical (the frozen clock root only, up to 127.4 ps); no data pin over 110 ps
     - +163.0
     - 0
     - +5.93 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,237.8
     - revision.rst
   * - koshi_ard revision 4
     - revision 3's second round routed again with neighbours within 2 and 5 um of the marker (trial, not landed): the same short stayed; revision 3's first-round database then signed off as the round's result (64088e5): SIGNOFF OPEN, slack, electrical, levels
     - +9.75
     - 0
     - -8.60 (FF, 16 endpoints)
     - 0
     - 1 (router, round 2); sign-off drc and lvs pass on round 1
     - 4,759.9
     - revision.rst
   * - fourth clean run, make signoff at 3802720
     - every level and its revision from synthesis in one ``make signoff`` from an empty build folder, 222.9 minutes: base databases identical to the first clean run's; SIGNOFF PASS at the lane, the walk and the top (the top on its first sign-off, 28 passed); own checks on the base all pass; lane revision SIGNOFF PASS, walk revision SIGNOFF OPEN (electrical, its frozen clock root); the top's revision stopped in its first round on one routing violation
     - +13.7 (top); lane +34.9, walk +165.2
     - 0
     - +1.38 (top); lane +7.25, walk +4.54
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,695.8
     - make_signoff.rst ("Fourth clean run")
   * - ard_walk revision 5
     - both rounds in the fourth clean run (scripts of 64088e5): 1,440 cells edited (4.39%), 207 moved (0.63%); SIGNOFF OPEN, electrical on the frozen clock root alone (130.9 ps); hold buffers 2.54%
     - +160.0
     - 0
     - +6.17 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,246.0
     - revision.rst ("Fourth clean run")
   * - koshi_ard revision 5
     - first round in the fourth clean run: 1,221 cells edited (3.66%), 222 moved (0.67%); stopped on one M2 spacing marker between net9108 and u_lane3's edge through both retries; no database
     - not reached
     - 
     - not reached
     - 0
     - 1 (router, round 1)
     - 
     - revision.rst ("Fourth clean run")
   * - koshi_ard L, mended RTL at b31c1a5
     - the top laid out again on the rebuilt partitions (identical to the fourth clean run's), after its three-step ECO: every sign-off check passes but size (31,566 own cells against 30,000) and mutants (24 of 30), both listed; own checks pass but the clk_reg offset at SS (+32 ps, bar 30)
     - +24.6
     - 0
     - +1.27
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 5,916.8
     - koshi_ard_mend.rst
   * - koshi_ard revision 6
     - both rounds on the mended base (koshi_ard L, scripts of 3f4fe3c): 1,400 cells edited (3.46%), 222 moved (0.55%), both routes clean without a retry; SIGNOFF OPEN: electrical (4 pins over 110 ps, worst 124.9 ps), size and mutants as the base's, levels
     - +39.7
     - 0
     - +0.29 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 6,026.3
     - revision.rst ("On the mended base")
   * - koshi_ard M, ECO of e2b9d97 on koshi_ard L's routed top
     - the three-step ECO again, with clk_reg balanced at the port registers from steps tried on the database: +17 ps at SS and -13 ps at FF (was +23 and -11 there, +32 and -7 over all registers); SIGNOFF OPEN, 28 passed, open mutants alone (24 of 30), size passing against the planned 37,713 cells; own checks pass
     - +25.4
     - 0
     - +2.20
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 5,916.8
     - koshi_ard_port_clock.rst
   * - koshi_ard revision 7
     - on koshi_ard M: first with the scripts of 3f4fe3c, round 1 stopped on one M2 spacing marker at u_lane1's edge through all three tries; then with 3f6ac0c (round 1 keeps the untouched partition-pin nets' wires) both rounds routed clean: 1,419 cells edited (3.51%), 228 moved (0.56%); SIGNOFF OPEN: electrical (6 pins over 110 ps, worst 154.8 ps), mutants as the base's, levels
     - +34.0
     - 0
     - +2.66 (10 ps uncertainty)
     - 0
     - 0 (router, second try); sign-off drc and lvs pass
     - 6,027.4
     - revision.rst ("On the base with the ECO of e2b9d97")
   * - ard_walk, sixth clean run (trial at 2a79bd1)
     - the fifth clean run's walk with a BUFx6f at its clk_core pin, put in by the base ECO: clock root input 61.0 ps at SS (130.1 without it), no clock-path pin over 110 ps; SIGNOFF PASS, 27 passed; not kept in the flow, since the top built on it missed sign-off
     - +173.0
     - 0
     - +4.54
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,112.1
     - ard_walk_route.rst ("The clock port (trial at 2a79bd1, not in the flow)")
   * - ard_walk revision 6
     - both rounds on the walk above (scripts of 2455914): 1,405 cells edited (4.28%), 203 moved (0.62%); SIGNOFF PASS, 28 passed, no pin over 110 ps (worst 104.2 ps at SS); hold buffers 2.53%
     - +174.1
     - 0
     - +6.33 (10 ps uncertainty)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 4,247.5
     - revision.rst ("Sixth clean run: the walk's clock port buffered in the base (trial)")
   * - koshi_ard N, sixth clean run
     - the top from synthesis on the views of the walk above, with its three-step ECO; SIGNOFF FAIL: electrical (one data pin at 159.7 ps), slack (hold -0.58 ps at FF on two register-file inputs), clocks (72.3 ps at TT at one flop); mutants open; its revision's first round stopped on a script error (NaN in revision_eco.tcl); not kept
     - +51.2
     - 0
     - -0.58
     - 0
     - 0 (router)
     - 5,986.2
     - make_signoff.rst ("Sixth clean run, with the walk's clock port buffered (trial)")
