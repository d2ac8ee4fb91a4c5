.. ==========================================================================
.. 26_eco1_closure.rst -- ECO 1's setup miss mended, its sign-off
.. ==========================================================================

===========================================================
Runs 26 and 27: ECO 1's Setup Miss Mended, and Its Sign-off
===========================================================

The machine of runs 24 and 25, with the build folder of run 25: release
1.2 built at commit b77f83d (views equal to the committed ones) and ECO 1
built at commit 8c86981. Every stage ran at the flow's thread counts (8,
and 12 for detailed routing); the scratch timing sessions named below ran
at 4 threads on copies of the build's databases and are not part of the
flow.

The pop path of run 25
----------------------

Timing of run 25's final database with sign-off's SS extraction gave
-74.4 ps and 190 of the 196 failing endpoints from ``s_bl_tuser``. All
ran through the pop's new NAND gate (``eco1_cell_2``), three buffers of
the repair and the start inverter ``_097453_`` (INVx1, 8 loads, 13.7 fF,
106 ps of slew). With that inverter alone exchanged in the timer for
INVx2 the worst slack was -40.3 ps, and for INVx3 -31.2 ps.

Two causes were found:

- The patch placed ``eco1_cell_2`` at x = 62.9 um, where its loads lie
  around x = 35 um. Its output net has 44 pins and the placement rule
  left nets of more than 40 pins out, so the gate stood at the mean of
  its inputs, one of them the ``core_reset`` register at x = 82.9 um.
- The resizer took ``_097453_`` to ``CKINVDCx10``, a clock inverter 1.188
  um wide, and the repair gave back INVx1 after its last pass since that
  outline did not fit beside the cell. The family fallback first written
  for it looked only at the sized master's family (``CKINVDC``), and so
  found nothing. The exchange through the database also left the timer
  with only pin capacitance on that net (12.7 fF in the repair's session
  against 18.5 fF estimated and 18.9 fF extracted), so the repair's last
  view (+5.0 ps) did not show the loss.

Run 26: builds of this session
------------------------------

``flow/scripts/patch_cones.py`` counts a net of more than 40 pins for
the cell that drives it: ``eco1_cell_2`` then starts at x = 45.9 um.
The patch is otherwise the same (577 cells added, 409 removed, 323
released nets reused, 1,718 nets routed in the place step).

The first build of this session (patch placement as above, the family
fallback on the sized master's family only, and a second round
``func2``) routed at -110.7 ps after ``func`` and -94.4 ps after
``func2``, with ``_097453_`` at INVx1 driving 16 loads (244 ps of slew);
it was stopped before ``shift``.

``flow/scripts/patch_repair.tcl`` then takes the start master's family
too, estimates the nets of every exchanged cell again
(``est::estimate_parasitic_net``), and runs the second pass again, up to
three times, with the cells that did not keep the repair's size held
do-not-touch. A scratch session of that repair on the place step's
database ended at +5.3 ps in its own view, with ``_097453_`` at INVx2 and
8 start cells at a narrower size of their family. The second build
(commit 87cde40 but for the trim) gave, in the flow's report::

   func   swaps   ss  setup wns      5.0
   func   after   ss  setup wns     -8.2 tns      -33.3  hold wns     24.6
   func2  swaps   ss  setup wns      5.8
   func2  after   ss  setup wns     -0.4 tns       -0.4  hold wns     24.6
   func2  after   ff  setup wns    152.8 tns        0.0  hold wns      5.6

``signoff run --only slack`` on that build gave -0.867 ps at SS on one
endpoint (``s_bl_tvalid`` to ``u_skew_fifo.next_data[19]``), through a
new AO21x1 of the L flavour.

``flow/scripts/patch_trim.tcl`` then became the step between ``shift``
and fill. On that database it exchanged 8 new cells for their SL
flavour in two rounds and stopped with two endpoints under 5 ps and no
cell left to exchange; hold at FF stayed at +5.6 ps.

Build of commit 87cde40
-----------------------

``make eco1-gds`` ran from the place step (``patch_route.tcl`` had
changed) and gave the same figures as above in every step, then::

   trim   before  ss  setup wns     -0.4 tns       -0.4  hold wns     24.6
   trim   round 1: 5 endpoints under 5 ps; 6 cells to SL: eco1_cell_670 eco1_cell_672 eco1_cell_716 eco1_cell_740 eco1_cell_762 eco1_cell_764
   trim   round 2: 3 endpoints under 5 ps; 2 cells to SL: eco1_cell_648 eco1_cell_650
   trim   round 3: 2 endpoints under 5 ps, no cell to exchange
   trim   after   ss  setup wns      4.8 tns        0.0  hold wns     24.6
   trim   after   ff  setup wns    154.5 tns        0.0  hold wns      5.6

Step times: place 824 s, ``func`` 810 s, ``func2`` 852 s, ``shift``
145 s, trim 48 s, fill 14 s, final 75 s, stream 10 s. In ``func`` the
repair kept 7 wider start cells in place and gave 8 a narrower size of
their family; the repeated pass then kept 12 and narrowed none. In
``func2`` the resizer stopped on three nets whose route guides missed a
pin (RSZ-0074, ``_047794_``, ``_053330_`` and ``eco1_net_5``); each was
left out with its driver. ``make eco1-views-commit`` wrote the views
into ``views/eco1/`` (commit c358c55).

Run 26: make signoff
--------------------

``make signoff`` on that build folder (both configurations side by side)
gave::

   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: 13 passed, 0 failed
   SIGNOFF FAIL cortona_hdrc_eco1 (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record
   checks: 7 passed, 0 failed

The ECO's one failure was its pending row: "nothing fails under the
pending row cortona_hdrc_eco1:slack:setup/func/SS: remove the row".
Setup at SS was +4.345 ps (``s_bl_tvalid`` to
``u_skew_fifo.queue_valid[5]``), hold +5.594 ps at FF in both modes,
``frozen`` passed with 0 changes to ports, pins, outline, placement and
clock tree, and the goals gave 0 start cells moved, 668 cells added and
2,288 nets rerouted. The own checks of the ECO's build passed (clock
tree, scan flush on 16 chains and 8,384 flip-flops with the chain
lengths of run 24, layout, floorplan, model, abutment, four-state). The
row was removed from ``signoff/pending`` and ``runs/signoff.csv`` took
the run's figures (commit 0e5ab63).

Run 27: make signoff and the release run
----------------------------------------

With the row removed (commit 0e5ab63), ``make signoff`` ran again as one
command on the same build folder, every stage up to date, and gave::

   SIGNOFF PASS cortona_hdrc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: 7 passed, 0 failed
   checks: 13 passed, 0 failed

The first line of checks is the ECO's, the second the release's. The
figures written to ``runs/signoff.csv`` equalled run 26's. The command
took about 35 minutes, beside a ``signoff run --release`` of the ECO at 4
threads, which did not finish: it ended with no verdict and no report,
after its first five groups; the cause was not traced.

``signoff run signoff/cortona_hdrc_eco1.toml --release -j 8`` on the
same build, alone on the machine (about 21 minutes), then gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cortona_hdrc_eco1: 31 passed; not applicable: antenna, levels, faults

with ``record`` comparing the figures against ``runs/signoff.csv``.
