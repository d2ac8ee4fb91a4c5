.. ==========================================================================
.. runs.rst -- table of the deciding runs
.. ==========================================================================

==========
Run Table
==========

Each deciding run of the block is listed below with the last stage it
reached. Setup figures are at SS and hold figures at FF, from the flow's
own reports unless the stage column names the sign-off command.
The area of run 01 is Yosys's cell area. The others count standard cells,
taps and macros, as utilization does in the specification. A dash marks a
figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 10 10 10 9 8 11 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 977cbc7
     - Synthesis
     - --
     - --
     - --
     - --
     - --
     - 9,671
     - Trial synthesis
   * - 02
     - 0850fb1
     - Detailed placement
     - -7.0
     - -377.9
     - -8.1 (ideal clocks)
     - --
     - --
     - 11,181.9
     - Trial placement
   * - 03
     - e82a6ab
     - Detailed routing, stopped in its second iteration
     - -34.6 (global route)
     - -13,962
     - -3.7
     - 0
     - 12,209 (first iteration)
     - 11,654.9
     - Clock tree of the first pass
   * - 04
     - d197f68
     - GDS, whole sign-off run
     - +4.5 (sign-off)
     - 0
     - -43.6 at SS, -32.3 at FF (sign-off)
     - 0
     - 0 router, 124 deck markers in 3 rules
     - 11,647.6
     - Second pass to GDS and whole sign-off
   * - 05
     - d197f68
     - ECO, stopped in detailed routing
     - --
     - --
     - -6.8 (flow's extraction, before)
     - --
     - 631,223 (first pass, 30%)
     - --
     - ECO on the routed block
   * - 06
     - 45e57ba
     - Power grid estimated at placement
     - --
     - --
     - --
     - --
     - --
     - --
     - Power grid estimated at placement
   * - 07
     - ff2b423
     - GDS, whole sign-off run before the ECO
     - -11.0 (sign-off)
     - -250.6
     - -0.3 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,712 (52.11%)
     - Third pass and its sign-off before the ECO
   * - 08
     - 195e6cc
     - ECO func session, detailed routing stopped (not converging)
     - +12.0 (resizer, before routing)
     - 0
     - met (resizer, before routing)
     - --
     - 2,180 (fifth iteration)
     - --
     - ECO on the routed third pass
   * - 09
     - 7e730df
     - GDS, whole sign-off run; then the trim stage's slew repair (75373ec)
     - +11.7 (sign-off)
     - 0
     - +2.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,783 (52.43%)
     - Fourth pass, trimmed on the routed block
   * - 10
     - 75373ec
     - ``make signoff`` from a clean checkout: GDS, views, whole sign-off run (PASS)
     - +11.7 (sign-off)
     - 0
     - +2.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,783 (52.43%)
     - ``make signoff`` from a clean checkout
   * - 11
     - 11826fa
     - ECO func session on run 09's database, then trim to GDS; sign-off ``--only`` slack, electrical, placement, routing, drc, lvs (PARTIAL, 6 passed)
     - +13.1 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - --
     - ECO on the routed fourth pass (third attempt)
   * - 12
     - 11826fa
     - ``make signoff`` from a clean checkout, ECO in the chain: GDS, views, whole sign-off run (FAIL on ``rebuilt`` alone: committed views were run 09's)
     - +11.9 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,791 (52.46%)
     - ``make signoff`` with the ECO in the chain
   * - 13
     - 11826fa
     - The flow's KLayout deck over the whole die of run 09 (54 windows), ``make klayout-drc``; then over run 12's die
     - --
     - --
     - --
     - --
     - 0 markers outside the 17 stock rules
     - --
     - The flow's KLayout deck over the die
   * - 14
     - bd038f1
     - ``make signoff`` on run 12's build with its views committed (SIGNOFF PASS, own checks 13 of 13); ``signoff run --release`` PASS (release 1.1)
     - +11.9 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,791 (52.46%)
     - ``make signoff`` on run 12's build
   * - 15
     - 5aa1de4
     - ``make signoff`` from an empty build folder: GDS, views, whole sign-off run (SIGNOFF PASS, own checks 13 of 13); every database equal to run 12's
     - +11.9 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,791 (52.46%)
     - ``make signoff`` from an empty build folder
   * - 16
     - c905e8c
     - Markers of a fresh router session on the routed block (509, all on the clock tree's non-default spacing; 0 with the rules off) and the nets that each ECO session moves
     - --
     - --
     - --
     - --
     - --
     - --
     - Markers of a fresh router session
   * - 17
     - 2a3464c
     - ECO trial with the tree's non-default rules off the kept nets while routing: only the changed nets routed (208 and 2); to GDS and sign-off (FAIL on ``rebuilt`` alone: committed views are the fifth pass's)
     - +11.8 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 52.46% utilization
     - ECO trial, non-default rules off the kept nets
   * - 18
     - 8453d24
     - ECO routes only the nets without wires (tree's non-default rules off the nets with wires while routing; masters compared on routing and cut layers): 208 nets in func, all on changed cells, 0 in shift; ``make gds views`` on run 12's build, whole sign-off run (SIGNOFF PASS, 30 passed) and own checks 13 of 13
     - +11.8 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 52.46% utilization
     - ECO routes only the nets without wires
   * - 19
     - 8453d24
     - ``make signoff`` from an empty build folder, sixth pass: GDS, views, whole sign-off run with the locked limits (SIGNOFF PASS, 29 passed), own checks 13 of 13; every database equal to run 18's; 2 h 39 min; release 1.2 (``--release``, 30 passed)
     - +11.8 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,791 (52.46%)
     - ``make signoff`` from an empty build folder, sixth pass
   * - 20
     - 269dc94
     - ``make signoff`` from an empty build folder on a new machine, sixth pass: GDS, views (equal to the committed ones), whole sign-off run with the locked limits (SIGNOFF PASS, 29 passed, figures equal to run 19's), own checks 13 of 13; 5 h 2 min
     - +11.8 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 11,791 (52.46%)
     - ``make signoff`` on a new machine
   * - 21
     - 8dacf72
     - Probe on run 20's database before the ECO (``make unwire-probe``): 20 flavour exchanges cost their 40 nets the wires inside an incremental global route, also when taken back, and none outside; the cause of 8 of the 9 nets that the ECO's repair leaves without wires
     - --
     - --
     - --
     - --
     - --
     - --
     - Why the ECO's repair leaves nets without wires
   * - 22
     - 6bb1d0d
     - ECO 1 on run 20's routed block (``make eco1-gds``), third build: 240 cells copied, 103 removed, 874 nets routed after the patch and 165 after the repair; views and the ECO configuration's whole sign-off run (SIGNOFF FAIL, 23 passed, 7 failed); scan flush, layout, floorplan and reset checks passed
     - -66.3 (sign-off)
     - -460.2 (flow)
     - +5.7 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers in 50 windows, 4 open clock leaves
     - 52.53% utilization
     - ECO 1, first builds
   * - 23
     - 7f404c6
     - ECO 1 with the mends of release 1.2 on the rebuilt release (``make eco1-gds``), first build: 516 cells copied, 372 removed, 1,659 nets routed after the patch; not signed off
     - -77.7 (flow)
     - -2,570.4 (flow)
     - +6.0 (flow)
     - 0
     - --
     - --
     - ECO 1 with the mends, first build
   * - 24
     - 143e06c
     - Release rebuilt from an empty build folder on a new machine (views equal, ``make signoff-block``: SIGNOFF PASS, 29 passed, own checks 13 of 13); ECO 1 through routing, views and its whole sign-off run (SIGNOFF FAIL, 22 passed; setup and port buffers open), own checks 7 of 7
     - -64.3 (sign-off)
     - -5,821.4 (flow)
     - +5.4 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers in 50 windows
     - 52.57% utilization
     - Release rebuilt, ECO 1 signed off on
   * - 25
     - 8c86981
     - ECO 1 built again with the port buffers read through their buffers: ``electrical`` passed, setup open (``signoff run --only electrical,slack``); views committed; whole sign-off run not made
     - -74.4 (sign-off)
     - -7,463.4 (flow)
     - +5.2 (flow)
     - 0
     - --
     - --
     - Release rebuilt, ECO 1 signed off on
   * - 26
     - 87cde40
     - ECO 1 with the pop's driver placed by its loads, start cells held at the size that fits, ``func2`` and the flavour trim: ``make signoff`` gave SIGNOFF PASS of the release (29 passed, own checks 13 of 13) and for the ECO 29 passed with only its stale pending row failing, own checks 7 of 7
     - +4.3 (sign-off)
     - 0 (sign-off)
     - +5.6 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers in 50 windows
     - 52.57% utilization
     - ECO 1's setup miss mended, its sign-off
   * - 27
     - 0e5ab63
     - ``make signoff`` again with the pending row removed: SIGNOFF PASS of both configurations (release 29 passed, ECO 30 passed) and their own checks (13 of 13, 7 of 7); ``signoff run --release`` of the ECO: SIGNOFF PASS, 31 passed
     - +4.3 (sign-off)
     - 0 (sign-off)
     - +5.6 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers in 50 windows
     - 52.57% utilization
     - ECO 1's setup miss mended, its sign-off
