.. ==========================================================================
.. 09_fourth_pass.rst -- fourth pass to GDS, trims on the extraction
.. ==========================================================================

==================================================
Run 09: Fourth Pass, Trimmed on the Routed Block
==================================================

The fourth pass was built by the flow of commit 7e730df in the build
folder of the third pass, from the first stage whose inputs had changed
(floorplan), on the frozen RTL and outline. It differs from the third pass
in five ways:

- every stage after the clock tree loads its parasitics before the
  constraints (run 07), so each port budget takes the reference register
  that sign-off takes;
- the ``axil_clk`` root delay alternates BUFx2 in the SL and L flavours,
  and is trimmed by exchanging flavours after the tree's legalization and
  on the routed block's extraction (specification, section 8.4);
- the uncertainty between the clocks carries 12 ps for the trees'
  difference (hold 50 ps, setup 67 ps);
- ``repair_design`` places a repeater every 80 um at most
  (``MAX_WIRE_UM``), for the 120 um pass-through net that broke the slew
  limit in run 07;
- repairs leave 5 ps of setup and 8 ps of hold margin (run 07's worst hold
  path read 5.3 ps better in the flow's estimate than at sign-off).

Tool errors on the way
----------------------

The tree stage stopped in ``repair_timing`` with ``[ERROR EST-0104]
inconsistent parasitics state`` after the trim had exchanged the chain's
masters. A scratch session on run 07's database showed the same error
without a new estimate after the exchanges and none with one, so the
stage now estimates again after the trim. The global-route stage then
stopped with the same error, though it too estimated again after its
trim, which ran ahead of the incremental route; that trim was removed
(``global_route.tcl`` says why). Each stop cost the stage's run time, about
20 minutes.

Hold before repair
------------------

The tree stage classifies the hold misses at FF after the tree is built and
before its repair (``reports/4_cts_hold_before.txt``). With 50 ps between
the clocks, the crossings read worse than in run 07.

==========================================  ======  =========
Class                                       Misses  Worst ps
==========================================  ======  =========
clk to clk, scan inputs                     278     -20.6
clk to clk, data                            130     -18.8
port s_el_* to clk                          55      -20.6
axil_clk to clk, data                       36      -42.9
port rst_n to axil_clk                      21      -18.6
port scan_in to clk, scan inputs            8       -21.8
port s_axil_araddr to axil_clk              7       -2.5
clk to axil_clk, data                       3       -36.4
port axil_rst_n to axil_clk                 1       -11.6
port scan_in to axil_clk, scan inputs       1       -50.6
==========================================  ======  =========

Stages
------

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Tree, trim after legalization       8 of 9 chain buffers slow; +8.0 ps SS,
                                    -7.6 ps FF (placement estimate)
Tree, repair                        setup and hold met; 1,531 hold buffers,
                                    1,749 cells resized (1,441 by Vt)
Global route, after repair          setup and hold met; 386 hold buffers;
                                    overflow 0, 19.7% of the resources used
Shift-mode hold                     41 endpoints, 16 buffers; met
Detailed route                      0 violations after 51 min on 12 threads
Trim on the extraction              2 of 9 slow; setup -2.2 ps to +11.7 ps
==================================  ==========================================

The trim on the extraction moved the chain from 8 to 2 slow buffers: the
trees' difference at SS reads 17 ps higher on the extraction than on the
tree stage's estimate, as it read 10 ps higher than the global-route
estimate on the third pass. Its trials, with the difference of the means
as the flow measures them (derated, at SS and FF)::

   trial:  0 of  9 slow, difference   -0.5 ps at SS,   -8.5 ps at FF
   trial:  9 of  9 slow, difference   27.6 ps at SS,    0.5 ps at FF
   trial:  2 of  9 slow, difference    5.8 ps at SS,   -6.5 ps at FF
   chosen:  2 of  9 slow, difference    5.8 ps at SS,   -6.5 ps at FF

Before the trim one crossing path missed setup at SS by 2.2 ps; after it
the worst setup slack was +11.7 ps and hold +3.0 ps at FF.

Sign-off
--------

The whole sign-off run on this database, before the slew repair below
existed (commit 7e730df), gave::

   OPEN  electrical  fail slew/func/SS: 26 pins over; worst _100446_/A 0.3436 ns (at most 0.32)
                     fail slew/shift/SS: the same 26 pins
   FAIL  slack       fail pending/setup/*: nothing fails under the pending row
                     fail pending/hold/*: nothing fails under the pending row
   FAIL  record      die_aspect not in runs/signoff.csv; hold recorded as -0.043569
   PASS  the other 27 checks, drc, ir, lvs, equiv, gatesim, crossings among them
   figures: setup_slack_ns=0.011739 hold_slack_ns=0.002943 power_mw=50.555 die_aspect=0.66638

Setup and hold were met at every corner in both modes: setup +11.7 ps at
SS (``dq_clip[16]`` to a composer register), hold +2.9 ps at FF
(``pt_in[130]`` to its pass-through register). The static drop read
0.73% on VDD and 0.82% on VSS, the deck's sampled windows were clean, and
the run was not recorded (``--record``), hence the record check.

The 26 slew pins are the loads of one net: ``place19109``, a BUFx2 (L)
that ``repair_design`` put in at placement, drives 34 AND3 and NAND2
inputs of the curve-write logic over about 25 um. Its routed slew was
343.6 ps at SS against 320 ps, though the repairs before routing, with a
10% margin, passed it. The trim stage now also gives the driver of each
net over the slew limit the fastest flavour of its footprint (commit
75373ec), which changes no wire. On this database it exchanged that one
buffer for BUFx2 (SL), and sign-off's slack and electrical groups
(``--only electrical,slack``) then passed with the worst slew at 312.7 ps;
only the pending rows, now removed, failed.

The flow and sign-off compared
------------------------------

===================  ==========================  ============
Figure               Flow, trim stage (after)    Sign-off
===================  ==========================  ============
Setup WNS at SS      +11.7 ps                    +11.739 ps
Hold WNS at FF       +3.0 ps                     +2.943 ps
Slew pins over, SS   26 before, 0 after          26, 0 after
===================  ==========================  ============

Sign-off after the slew repair
------------------------------

With the trim stage's slew repair (commit 75373ec) rebuilt into this
build folder (trim, fill, final and stream stages only), the views
recommitted and the pending rows removed, the whole sign-off run with
``--record`` (commit 961b9f0) gave::

   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: setup_slack_ns=0.011739 hold_slack_ns=0.002943 power_mw=50.555
            die_area_um2=23532 cell_area_um2=10255 wire_length_um=3.5152e+05 die_aspect=0.66638

A second draw of the deck's windows (``--only drc --seed 1``) was clean
too: two draws of 50 windows each, out of the die's 247, were clean on
this database. The release run on this
database (``signoff run --release``, commit dfafbf9, with these figures
recorded) gave ``SIGNOFF PASS cortona_hdrc: 30 passed`` with the same
figures: release 1.0.

Clock trees
-----------

``make clock-check`` on this database: the ``clk`` tree reached its
latest register at 271.5 ps at SS with 45.0 ps of skew, the ``axil_clk``
tree 267.6 ps with 10.6 ps. The difference of the registers' mean
insertion (``axil_clk`` less ``clk``) was +5.46 ps at SS, -2.00 ps at TT
and -6.88 ps at FF, within the budget of 12 ps at each (run 07: +23.7,
+13.3 and +7.0 ps).

The whole-die run of the flow's KLayout deck over run 07's routed GDS
(``make klayout-drc``, three threads, started during this pass) was
stopped after about 2 hours 25 minutes: its log had stood still for
about 2 hours 20 minutes at rule WELL.GATE.EX.2, a flat check of the N-well against
every gate of the die. No marker was written. The whole-die check of
the grid therefore rests on the grid's own run (run 06) and the sampled
windows of each sign-off run.
