.. ==========================================================================
.. 12_make_signoff_eco.rst -- make signoff with the ECO in the chain
.. ==========================================================================

=====================================================================
Run 12: ``make signoff`` From a Clean Checkout, ECO in the Chain
=====================================================================

``make signoff`` was run as one command in a fresh clone of commit
11826fa, whose build folder did not exist, at the flow's pinned thread
counts (8, and 12 for detailed routing), while the whole-die deck run
(run 13) and other runs shared the machine.

Flow
----

The databases up to the antenna check equal run 09's by checksum (the
synthesized netlist, ``5_2_detail_route.odb``, ``5_3_antenna.odb``), as
the flow before the ECO is unchanged. The ECO's func database equals
that of run 11's trial, which ran its router on 8 threads instead of 12.
Stage times (``logs/times.txt``)::

   synth 63 s, floorplan to pdn 96 s, global_place 464 s, repair 401 s,
   detail_place 15 s, cts 818 s, global_route 724 s, shift_hold 85 s,
   detail_route 3653 s, antenna 38 s, eco_extract 42 s, eco_func 2402 s,
   eco_shift 2431 s, trim 105 s, fill 34 s, final 115 s, stream 15 s

192 minutes of stage time to GDS, 81 of them in the ECO. The ECO's
report (``reports/5_eco.txt``)::

   func   before  ss  setup wns     -2.2 tns       -2.2  hold wns     23.1 tns        0.0
   func   before  ff  setup wns    154.2 tns        0.0  hold wns      3.0 tns        0.0
   func   before  slew 26  capacitance 0
   func   routing  523 of 75344 nets with new wires (208 changed by the repair), 74821 kept, 0 open
   func   routing  violations by iteration: 693 511 510 4 0
   func   routing  2144 s in detailed routing, 2244 s in all
   func   after   ss  setup wns      7.9 tns        0.0  hold wns     24.6 tns        0.0
   func   after   ff  setup wns    153.6 tns        0.0  hold wns      7.8 tns        0.0
   func   after   slew 26  capacitance 0
   shift  before  ss  setup wns   2137.4 tns        0.0  hold wns     24.6 tns        0.0
   shift  before  ff  setup wns   2614.3 tns        0.0  hold wns      7.7 tns        0.0
   shift  before  slew 26  capacitance 0
   shift  routing  290 of 75350 nets with new wires (12 changed by the repair), 75060 kept, 0 open
   shift  routing  violations by iteration: 449 432 432 16 0
   shift  routing  2212 s in detailed routing, 2279 s in all
   shift  after   ss  setup wns   2137.3 tns        0.0  hold wns     24.6 tns        0.0
   shift  after   ff  setup wns   2614.2 tns        0.0  hold wns      7.9 tns        0.0
   shift  after   slew 26  capacitance 0

The func session inserted 97 hold buffers and made 2 flavour exchanges
(the setup repair added 3 more cells); the shift session inserted 6 hold
buffers. Each session's router first reports some 430 to 690 markers,
though the database it reads was left with none by the router before (a
fresh session on run 09's untouched database reported about 320 by 60%
of its first iteration, run 11). The router clears them in its fourth and
fifth iterations, moving the wires of about 300 nets that the repair did
not change. Where those markers lie, and why a fresh router session sees
them, was not read.

The trim stage then set 2 of the 9 chain buffers slow (difference +5.0 ps
at SS, -7.0 ps at FF) and gave one driver (``place19109``) its fastest
flavour; its report after the trim reads setup +12.2 ps at SS, hold
+6.1 ps at FF, no pin over the slew limit.

A weakness found afterwards: the ECO compares masters by all their LEF
shapes, and the kit's LEF draws the threshold implant (LVTN/LVTP against
SLVTN/SLVTP) as obstructions, so the 2 flavour exchanges counted as
changed cells and their nets were routed again. The script's comment
says that a flavour exchange keeps every wire; in this run it did not
for those 2 cells. Comparing only routing and cut layers would mend it;
that was not done, so that the committed flow still rebuilds this
layout.

Sign-off
--------

The whole sign-off run inside the command (``--record``) read the views
just built against the committed ones, which were run 09's (the layout
before the ECO), and so failed ``rebuilt``::

   FAIL  rebuilt      1 of 4 items passed, 2 s
        fail views/cortona_hdrc_ff.lib: 337 entries differ from build/cortona_hdrc/views/cortona_hdrc_ff.lib: ...

and gave::

   SIGNOFF FAIL cortona_hdrc (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... power_mw=50.578 period_ns=0.8417 setup_slack_ns=0.011939 hold_slack_ns=0.006127 ... die_aspect=0.66638

Every other check passed, slack, electrical, drc (50 of 247 windows), lvs
and ir among them. The lock check had nothing to compare in the clone.

The own checks that followed gave ``checks: 12 passed, 1 failed``:
``model-check`` compares the committed models with the block, and the
committed models were run 09's::

   pass-through     5760    -23.1    -15.8    -11.9  ss pt_in[98] setup fall against clk
   MODEL CHECK FAIL: ss pt_in[101] hold fall against clk: model 177.7 ps, block 158.8 ps, differ by +18.9 ps

The ECO's hold buffers on the ``pt_in`` paths moved those arcs by up to
23 ps. The command exited 2. Both failures come from committing the flow
change (commit 11826fa) without views of the layout that it builds; the
layout itself met every check.

The views of this build were then committed (commit bd038f1), and run 14
ran ``make signoff`` on this build folder at that commit, which changes
no flow file.
