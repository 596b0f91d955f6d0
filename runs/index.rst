Runs
====

Each row is one run of the flow on the full design. Slack is at SS for setup
and at FF for hold, in the func mode. Rows up to placement have ideal clocks
and placement parasitics, the clock tree row propagated clocks and placement
parasitics, the global route row the global route's estimate, and routed rows
the extracted parasitics of the final database, as the sign-off command reads
them. A row that differs says so. Figures that rest on the SRAMs'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - First synthesis, 16 queues
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 106,384 cells, 22,573 µm² with macros
   * - First synthesis, 8 queues
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 92,866 cells, 21,081 µm² with macros
   * - Timing-driven placement
     - stopped in global placement
     - none
     - none
     - none
     - none
     - none
     - core 295.97 x 147.96 µm
   * - CI flow, commit 5257dfd
     - global placement, no repair
     - core_clk -1009.6, io_clk +14.2, fab_clk -116.2
     - core_clk -3737.1, io_clk 0, fab_clk -0.1
     - core_clk -15.1, io_clk +9.1, fab_clk -2.7
     - density overflow 0.099, no route estimate
     - not routed
     - 95,258 cells, 13,284 µm² of cells, 52.8% placed
   * - Repaired placement, commit a8ab187
     - placement with repair
     - core_clk -439.4, io_clk -422.6, fab_clk -445.8 (``scan_en``)
     - core_clk -2172.6, io_clk -600.2, fab_clk -339.7
     - core_clk -15.1 (ideal clocks)
     - none in the route estimate
     - not routed
     - 105,652 instances, 23,643 µm², 54%
   * - Placement, commit fedc75f
     - placement with repair
     - core_clk +6.3, io_clk +200.4, fab_clk +47.2
     - 0, 0, 0
     - core_clk -14.7 (ideal clocks)
     - none in the route estimate
     - not routed
     - 108,570 instances, 23,906 µm², 54%
   * - Clock tree, flow of commit d1d8d53 on the placement of fedc75f
     - clock tree with repair
     - core_clk +7.6, io_clk +169.9, fab_clk +49.5
     - 0, 0, 0
     - core_clk -44.3, io_clk -12.4, fab_clk -21.4 (14,005 hold buffers)
     - not routed
     - not routed
     - insertion core_clk 354.5 ps, skew 58.3 ps (placement estimate)
   * - Global route, commit 80d6ae3
     - global route with repair
     - core_clk -13.2, io_clk +146.8, fab_clk +14.0
     - core_clk -0.05, others 0
     - core_clk -18.2, io_clk -19.2, fab_clk -25.5
     - 0 tracks, 0 in the band
     - not routed
     - 6,768 more hold buffers
   * - First routed run, commit 80d6ae3
     - GDS, full sign-off run
     - core_clk -33.6, io_clk +174.8, fab_clk +29.7
     - core_clk -0.13, others 0
     - core_clk -22.7, io_clk -31.6, fab_clk -30.9
     - 0
     - 0 router markers, signoff drc passed
     - 124,416 cells, 16,068 µm² of cells, 58% with macros

   * - Second routed run, commit 95e0995, clean checkout
     - GDS, full sign-off run
     - core_clk -30.6, io_clk +156.0, fab_clk +33.5
     - core_clk -1.04, others 0
     - core_clk -7.0 (sign-off, FF), io_clk +3.7, fab_clk +14.0
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 126,589 cells, 16,204 µm² of cells, 58.3% with macros
   * - Third routed run, commit 4134987, clean checkout
     - GDS, full sign-off run
     - core_clk -4.3, io_clk +173.1, fab_clk +10.6
     - core_clk -0.01, others 0
     - core_clk -19.6 (FF), io_clk -5.6, fab_clk +13.3
     - 0 tracks, 0 in the band
     - 1 router marker (M2 spacing), signoff drc passed
     - 125,787 cells, 58.9% with macros
   * - Fourth routed run, clean checkout built in steps up to commit 509707b
     - GDS, ECO stage, full sign-off run
     - core_clk -3.7, io_clk +165.7, fab_clk +56.6
     - core_clk -0.07, others 0
     - core_clk -2.5 (FF), io_clk +5.4, fab_clk +11.3
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 134,528 cells with taps and ties, 16,370 µm² of cells, 59% with macros
   * - Fifth routed run, clean checkout, e5d70d0 to the detailed route and 4a60c4c from the ECO on
     - GDS, ECO stage, full sign-off run
     - core_clk -0.9, io_clk +92.3, fab_clk +145.1
     - core_clk -0.001, others 0
     - core_clk -1.9 (FF), io_clk +10.5, fab_clk +12.2
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 129,945 placed cells, 16,485 µm² of cells, 59.7% with macros
   * - Sixth routed run, the fifth run's clone at 3ed2c40 from the ECO on
     - GDS, ECO stage, full sign-off run
     - core_clk +15.3, io_clk +91.5, fab_clk +145.0
     - 0
     - core_clk +6.2 (FF), io_clk +10.7, fab_clk +11.9
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 129,947 placed cells, 16,486 µm² of cells, 59.7% with macros
   * - Clean rebuild of 6f82c97, one ``make signoff``
     - GDS, ECO stage, full sign-off run, SIGNOFF PASS
     - core_clk +15.3, io_clk +91.5, fab_clk +145.0
     - 0
     - core_clk +6.2 (FF), io_clk +10.7, fab_clk +11.9
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 129,947 placed cells, 16,486 µm² of cells, 59.7% with macros
   * - Seventh routed run, spares, trunk rule, grid offsets; development build of 5aaf289 to c1b4318
     - GDS, ECO stage, full sign-off run with --record, SIGNOFF FAIL (faults only)
     - core_clk +13.0, io_clk +91.6, fab_clk +73.3 (ECO stage's extraction); sign-off +13.0
     - 0
     - core_clk +2.3 (FF), io_clk +9.5, fab_clk +12.0
     - 0 tracks, 0 in the band
     - route stage 36 rect-only markers, ECO 0, signoff drc passed
     - 132,737 placed cells, 16,769 µm² of cells, 60.4% with macros
   * - Metal-only ECO trial on the seventh block, ``dv_data[0]`` inverted
     - ECO route of 3 nets, GDS, base-layer check, trial sign-off
     - +13.0, worst clock
     - 0
     - +2.3, worst clock
     - not routed globally
     - 0 router markers, base layers equal
     - 294,267 instances with fill, spare_r0c01_inv2_1 used
   * - Metal-only ECO trial on release 1.1 with test spares, ``dv_data[0]`` inverted
     - ECO route of 3 nets, GDS, base-layer check
     - +15.4, worst clock
     - 0
     - +6.2, worst clock
     - not routed globally
     - 0 router markers, base layers equal
     - 292,227 instances with fill, 42 of them test spares
   * - Release 1.2, one ``make signoff`` from a clean checkout of 466e296
     - GDS, ECO stage, full sign-off run (views of the seventh block committed, so ``rebuilt`` failed), then ``--release`` and ``--record`` at f32c47e
     - core_clk +29.8, io_clk +96.6, fab_clk +75.2 (sign-off)
     - 0
     - core_clk +0.009 (FF, ``scan_in[0]``), io_clk +3.5, fab_clk +12.3
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 132,587 placed cells, 16,754 µm² of cells, 60.3% with macros
   * - Metal-only ECO trial on release 1.2, ``dv_data[0]`` inverted
     - ECO route of 3 nets, GDS, base-layer check, trial sign-off (fails only where the change shows)
     - +29.8, worst clock (stage's analysis and trial sign-off)
     - 0
     - +0.009 at FF (trial sign-off); +0.3, worst clock (stage's analysis, both corners in one session)
     - not routed globally
     - 0 router markers, base layers equal
     - 294,235 instances with fill, spare_r0c01_inv2_1 used
   * - Clean rebuild of f91568b, one ``make signoff``
     - GDS, ECO stage, full sign-off run, SIGNOFF PASS (31 passed)
     - core_clk +29.8, io_clk +96.6, fab_clk +75.2 (sign-off)
     - 0
     - core_clk +0.009 (FF, ``scan_in[0]``), io_clk +3.5, fab_clk +12.3
     - 0 tracks, 0 in the band
     - 0 router markers, signoff drc passed
     - 132,587 placed cells, the same database as release 1.2
   * - Release 1.3 ECO, first full edit (allocator copied whole)
     - edit, placement, repair, global route; detailed route stopped in its first pass
     - -42.8 with the 15 ps margin after repair (placement estimates for new nets)
     - not timed
     - +12.0 with the 12 ps margin after repair (placement estimates)
     - 19,449 edges after ten extra iterations
     - 85,420 violations in the first pass, stopped
     - 13,625 cells added, 8,111 removed
   * - Release 1.3 ECO, unit-boundary edit
     - edit, placement, repair, global route, detailed route (see the record)
     - +2.2 after repair (placement estimates for new nets)
     - 0
     - -2.1 at FF after repair (placement estimates)
     - 3,134 edges
     - see the record
     - 9,307 cells added, 6,253 removed
   * - Release 1.3 ECO, unit-boundary edit with padding
     - edit, placement, repair, global route; detailed route stopped at 70% of its first pass
     - -13.0 after legalizing (placement estimates for new nets)
     - 0.63 (placement estimates)
     - -2.1 at FF (placement estimates)
     - 2,021 edges
     - 29,664 violations in the first pass, stopped
     - 9,307 cells added, 6,253 removed
   * - Release 1.3 ECO, new cells by global placement, every signal net routed
     - placement, repair, global and detailed route, extraction
     - -111.6 at SS on the extraction (+13.2 on placement estimates)
     - 16.35
     - -8.5 at FF
     - 0 (every signal net)
     - 0
     - 9,307 cells added, 6,253 removed
   * - Release 1.3 ECO, second repair round and route
     - trees on new nets, repair, route of every signal net
     - -74.5 at SS on the extraction (-11.7 estimated)
     - 7.90
     - -6.3 at FF
     - 0
     - 0; the changed nets alone stayed at 383
     - 9,627 cells added
   * - Release 1.3 ECO, second round's swaps and fill (the block signed off before the last repair)
     - swaps of new cells, fill, GDS, views; sign-off started
     - -74.5 at SS (151 endpoints)
     - 2.94
     - -6.3 at FF (one macro pin)
     - 0
     - 0
     - 10,057 cells added, 6,252 removed
   * - Release 1.3 ECO, third repair round (not kept)
     - synthesized buffers removed, trees, repair, route of every signal net, swaps
     - -104.4 at SS, -90.9 after swaps (290 endpoints)
     - 5.01
     - +1.9 at FF
     - 0
     - 0
     - 10,068 cells open to the repair
   * - Release 1.3 ECO, last repair on the route's extraction, changed nets routed alone (not kept)
     - repair, route of the 159 changed nets with every other wire kept
     - +13.1 estimated
     - 0 estimated
     - +6.5 estimated
     - 0 (the kept wires not counted)
     - 96 markers after each of three tries, stopped
     - 90 buffers added
   * - Release 1.3 ECO, last repair, route of every signal net, swaps (the block of runs/release-1.3-eco.rst)
     - repair, route, 6 threshold swaps, fill, GDS, views
     - -2.6 at SS (4 endpoints; -11.1 before the swaps)
     - 0.007
     - +5.2 at FF
     - 0
     - 0
     - 90 buffers added
   * - Release 1.3, first RTL, whole flow (trial, stopped)
     - global route, stopped when the mended RTL was ready
     - +0.4 after the second setup repair of the global route, flow estimate
     - 0
     - +10.0 after the second hold repair
     - 0
     - not routed
     - 123,525 cells after the clock stage (14,777 hold buffers)
   * - Release 1.3, new freeze at 713c8ee, whole flow
     - final database, views, sign-off, and ``--release`` at aed2f22:
       SIGNOFF PASS (runs/release-1.3.rst)
     - +17.9 at SS (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0
     - 134,621 cells, 17,060 µm² of cells
   * - Release 1.4, new freeze at 76efd23, whole flow
     - final database, views, sign-off with ``--record`` (SIGNOFF PASS)
       and ``--release`` at c2f0e42: SIGNOFF PASS (runs/release-1.4.rst)
     - +23.6 at SS (sign-off; -5.9 before the ECO stage)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0
     - 135,260 cells, 17,102 µm² of cells
   * - Release 1.5, 16-entry outbound FIFO at 9c82110, whole flow (stopped after global route)
     - global route
     - -21.7 (estimate before its last repair)
     - -0.50
     - not judged
     - 0
     - not routed
     - latest core_clk sink 458.8 ps at SS on the global route's estimate
   * - Release 1.5, new freeze at 6e6682c with the west-zone blockage, whole flow
     - views
     - +14.9 (flow's extraction after the ECO stage)
     - 0
     - +5.7 at FF
     - 0
     - 0
     - latest core_clk sink 358.0 ps and skew 136.2 ps at SS, over the targets; not signed off
   * - Release 1.5, second whole-flow run: chain limit 84449fe, ECO stage's clock balancing e477b64
     - final database, views, sign-off with ``--record`` at da69a4d: SIGNOFF PASS (runs/release-1.5.rst)
     - +9.8 at SS (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     - 0
     - 0
     - 152,231 cells, 19,394 µm² of cells; core_clk 284.7 to 342.7 ps at SS
   * - Release 1.6, trunk rule at the minimum width at b7deaca, whole flow
     - final database, views, sign-off with ``--record``: 15 of 15 passed (runs/release-1.6.rst)
     - +2.4 at SS (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 151,541 cells, 19,350 µm² of cells; core_clk 281.2 to 342.4 ps at SS
   * - Release 1.6, release run from an empty build at c656022
     - final database, views, ``make signoff`` with ``--release``: SIGNOFF PASS, 31 passed, record 25 of 25; own checks 0 of 8 failed (runs/release-1.6.rst)
     - +2.4 at SS (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 151,541 cells, 19,350 µm² of cells; core_clk 281.2 to 342.4 ps at SS

The records beside this table give cause and fix: First synthesis and the
queue count, Global placement run time, Placement timing at global
placement, Placement repair and the scan enable tree, Placement timing after the RTL
timing changes, Clock tree (cell flavour and branch balancing), First
routed run, Power grid over the whole core, Clock trees below the branch
roots, ECO stage on the routed block, Second routed run, Third routed run, Fourth routed run, Fifth routed run, Sixth routed run, Clean rebuild of release 1.1, Surviving mutants, Metal-only ECO stage, Seventh routed run, Metal-only ECO trial, Release 1.2, Clean rebuild of release 1.2, Functional ECO stage for release 1.3, Release 1.3 as an ECO on release 1.2, Release 1.3, Release 1.4, Release 1.5 and Release 1.6. Routed figures come from the flow's own extraction.
