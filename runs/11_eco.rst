.. ==========================================================================
.. 11_eco.rst -- ECO on the routed fourth pass, routing only what changed
.. ==========================================================================

=====================================================
Run 11: ECO on the Routed Fourth Pass (Third Attempt)
=====================================================

Cause of run 08's stop
----------------------

Run 08's record called its detailed routing non-converging, from the
violation counts 1,017, 582, 1,607, 1,165 and 2,180. Its router log
(``logs/eco_func_drt.log`` of that run) shows three router runs, not one:
each stopped at the start of its third iteration on a pin without access
point, and the ECO script then took that pin's net's wires and started the
router again from its first iteration::

   [INFO DRT-0199]   Number of violations = 1017.
   [INFO DRT-0199]   Number of violations = 582.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_register_file.g_shadow\[46\].value\[3\]$_DFF_P_/SE does not have access point
   [INFO FLW-0027] Rerouting net21695, whose pin u_register_file.g_shadow\[46\].value\[3\]$_DFF_P_/SE lost its access point.
   [INFO DRT-0199]   Number of violations = 1607.
   ...
   [ERROR DRT-1231] Pin u_register_file.g_shadow\[55\].value\[14\]$_DFF_P_/SI does not have access point

``net21695`` is a branch of the scan enable. The repair had given 48
cells a new master, 42 of them a new threshold flavour and some of them
scan flip-flops, and the script took the wires of every net on every such
cell, so whole scan enable branches and clock leaf nets were routed again
among fixed wires. Two faults of the script follow:

- A flavour exchange was counted as a change, though the kit draws the
  flavours of one cell with the same shapes (the trim stage relies on
  this).
- A new size for a cell on a clock or high-fanout net cost that whole net
  its wires.

Fix (commit 11826fa)
--------------------

``flow/scripts/eco.tcl`` now compares cells by the shapes that the router
sees (the master's size, pins and obstructions, its place and
orientation), so a flavour exchange keeps every wire. Clock nets and nets
of more than ``ECO_MAX_FANOUT`` (24) loads are marked do-not-touch for the
repair, so none is buffered or split, and a cell on one of them that the
repair gives other shapes takes its master back; the marks are removed
before the database is saved. The hold margin of the ECO is 8 ps, as
before routing. The ECO now runs in the chain to GDS after the antenna
check (func, then shift, each in its own session and each extracting its
result), and the trim stage reads its extraction.

Trial on run 09's database
--------------------------

The func session of the new script ran on run 09's routed database
(``5_3_antenna.odb`` and its extraction), at 8 threads for the router
instead of the flow's 12, beside other runs. Its report
(``reports/5_eco.txt``)::

   func   before  ss  setup wns     -2.2 tns       -2.2  hold wns     23.1 tns        0.0
   func   before  ff  setup wns    154.2 tns        0.0  hold wns      3.0 tns        0.0
   func   before  slew 26  capacitance 0
   func   routing  523 of 75344 nets with new wires (208 changed by the repair), 74821 kept, 0 open
   func   routing  violations by iteration: 693 511 510 4 0
   func   routing  2752 s in detailed routing, 2833 s in all
   func   after   ss  setup wns      7.9 tns        0.0  hold wns     24.6 tns        0.0
   func   after   ff  setup wns    153.6 tns        0.0  hold wns      7.8 tns        0.0
   func   after   slew 26  capacitance 0

and its log::

   [INFO FLW-0032] 1514 clock or high-fanout nets with 16531 cells are kept as they are.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 97 hold buffers.
   [INFO FLW-0035] 0 new sizes of cells on kept nets undone.
   [INFO FLW-0022] 102 cells changed, 208 nets lose their wires.

A comparison of the two databases (``openroad -python``) found 100 new
cells (97 hold buffers, 3 from the setup repair), 2 flavour exchanges,
no cell moved and none removed. Of the hold buffers, 22 drive scan inputs
(SI) and the others data paths; the endpoints that the repair's log names
are mostly the pass-through registers (``pt_out``), where run 09 had its
smallest hold slack (2.9 ps at FF in sign-off).

The router's first three iterations skip every net that has wires, and
routed the 209 nets without any; it stopped on no pin. It reported 693
markers after its first iteration, of which about 320 a fresh session of
the router also reports on run 09's untouched database (a probe run with
nothing changed, stopped at 60% of its first iteration). Where those lie
was not read; the router's fourth and fifth iterations cleared them by
moving the wires of 315 untouched nets, and the run ended with 0
violations, all nets routed and 74,821 of 75,344 nets with their wires
unchanged.

The slew misses (26 pins at SS on the extraction) lie on nets that the
ECO keeps (high-fanout nets), so the ECO does not repair them; the trim
stage that follows gives their drivers the fastest flavour, as on run 09.

The shift session was not run in the trial, to leave the machine to run
12, which runs both sessions in the chain.

============================  ==============  ===========
Figure (flow, extraction)     Before the ECO  After
============================  ==============  ===========
Setup WNS at SS (func)        -2.2 ps         +7.9 ps
Hold WNS at FF (func)         +3.0 ps         +7.8 ps
Nets routed again             --              523 of 75,344
Router violations             --              0
============================  ==============  ===========

The setup miss of -2.2 ps before the ECO is the one that run 09's trim
stage cleared by the axil_clk chain (the figures before the trim).

The trial's database then went through the trim, fill, final and stream
stages (with its func result in place of the ECO's output), and through
sign-off with ``--only slack,electrical,placement,routing,drc,lvs``::

   PASS  placement    4 of 4 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 186 s
   PASS  electrical   13 of 13 items passed, 612 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  routing      6 of 6 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1668 s
   figures: ... setup_slack_ns=0.013093 hold_slack_ns=0.006937
   SIGNOFF PARTIAL cortona_hdrc (not signed off): 6 passed; not run: ...

The trim set 2 of the 9 chain buffers slow and gave one driver (the same
``place19109`` as in run 09) its fastest flavour, after which no pin was
over the slew limit. Hold at FF rose from +2.9 ps (run 09) to +6.9 ps in
sign-off, setup at SS from +11.7 to +13.1 ps. This trial is not the
signed-off layout; run 12 builds the chain as committed.
