.. ==========================================================================
.. 18_eco_mend.rst -- the ECO routes only the nets without wires
.. ==========================================================================

=====================================================================
Run 18: The ECO Routes Only the Nets Without Wires (Sixth Pass)
=====================================================================

Run 16 found why the ECO's router sessions moved some 300 nets that the
repair did not change, and run 17 tried the mend beside the flow. Commit
8453d24 takes it into ``eco.tcl``:

- before each router call, every net that has wires loses the clock tree's
  non-default rule (double spacing) and gets it back after the call
  (FLW-0073); a net without wires is routed with its rule;
- a master's shapes, which decide whether a cell counts as changed and
  whether legalization may move it, are its size, its pins and its
  obstructions on routing and cut layers only; the kit's LEF draws each
  threshold flavour's implant as obstructions (``LVTN``, ``SLVTP`` and
  the like), which had made every flavour exchange a change;
- the walk over a net's wire shapes is one file,
  ``flow/scripts/wire_shapes.tcl``, read by the ECO and by
  ``wire_dump.tcl``.

The trial targets of run 17 are removed. ``make gds views`` then ran on
run 12's build folder (whose stamps were current), from the ECO's
extraction onward; the block it gives is the sixth pass, and its views
and layout picture are committed with 8453d24. It took 32 min 50 s.

Stage times (``logs/times.txt``)::

   eco_extract 44 s, eco_func 1050 s, eco_shift 174 s, trim 118 s,
   fill 37 s, final 101 s, stream 13 s

against 40, 1891 and 1984 s for the three ECO stages of run 15.

ECO
---

The ECO's messages and report (``reports/5_eco.txt``)::

   func:  [INFO FLW-0022] 100 cells changed, 200 nets lose their wires.
          [INFO FLW-0024] 209 nets to route: 200 changed by the repair, 9 unwired by its undone trials.
          [INFO FLW-0073] 169 nets with wires routed without their non-default rule.
   shift: [INFO FLW-0022] 0 cells changed, 0 nets lose their wires.

   func   before  ss  setup wns     -2.2 tns       -2.2  hold wns     23.1 tns        0.0
   func   before  ff  setup wns    154.2 tns        0.0  hold wns      3.0 tns        0.0
   func   before  slew 26  capacitance 0
   func   routing  208 of 75344 nets with new wires (200 changed by the repair), 75136 kept, 0 open
   func   routing  violations by iteration: 131 1 1 1 0
   func   routing  818 s in detailed routing, 915 s in all
   func   after   ss  setup wns      8.1 tns        0.0  hold wns     24.6 tns        0.0
   func   after   ff  setup wns    154.2 tns        0.0  hold wns      8.0 tns        0.0
   func   after   slew 26  capacitance 0
   shift  routing  0 of 75344 nets with new wires (0 changed by the repair), 75344 kept, 0 open
   shift  routing  0 s in detailed routing, 50 s in all
   shift  after   ss  setup wns   2137.3 tns        0.0  hold wns     24.6 tns        0.0
   shift  after   ff  setup wns   2614.0 tns        0.0  hold wns      8.0 tns        0.0

Run 15's func session gave new wires to 523 nets (208 changed by the
repair) with violations 693 511 510 4 0, and its shift session to 290
(12 changed). ``make eco-wires`` on the new databases, with run 16's
markers::

   func session: cells changed 102; nets 75344: 75136 kept, 208 with new wires on a changed cell, 0 with new wires on unchanged cells
   shift session: cells changed 0; nets 75344: 75344 kept, 0 with new wires on a changed cell, 0 with new wires on unchanged cells

``wire_diff.py`` counts a cell as changed when its master's name
changes, the ECO when its shapes on routing and cut layers do: the two
differ by the repair's 2 flavour exchanges (``_107371_`` AND4x1 and
``_107409_`` NAND2x1, L to SL). Every net that got new wires lies on one
of the 102 cells, none on another. A count on the two dumps (a one-off
script, not committed) finds 8 of the 208 nets on the 2 exchanged cells
and on no other changed cell, one for each of their 5 and 3 pins: these
are 8 of the 9 nets that the ECO found without wires though no cell on
them counts as changed. The repair itself leaves the nets of an
exchanged cell without wires, so the mended master comparison does not
spare them a new route; where in the resizer their wires go was not
read. The ninth net got back the shapes it had.

The trim stage chose as before (2 of the 9 ``axil_clk`` chain buffers
slow, one driver's flavour exchanged, 26 pins over the slew limit to 0)
and reports setup +11.8 ps at SS and hold +6.9 ps at FF (run 15: +12.2,
+6.1).

Sign-off of this build
----------------------

The whole ``signoff run`` on this build (``-D out=build/cortona_hdrc``,
6 jobs, without ``--record``, in the project's own checkout, so with the
locked limits compared), with the committed views of 8453d24::

   SIGNOFF PASS cortona_hdrc: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: ... wire_length_um=3.5158e+05 power_mw=50.577 period_ns=0.8417 setup_slack_ns=0.011773
            hold_slack_ns=0.006862 timed_endpoints=43383 exceptions=1 excepted_endpoints=0 die_aspect=0.66638

``rebuilt`` and ``record`` passed (the latter against the figures of run
14 in ``runs/signoff.csv``). Worst paths and figures, against run 14 (the
fifth pass):

========================  ==========================================================  ==========
Item                      This build                                                  Run 14
========================  ==========================================================  ==========
setup, func, SS           +11.8 ps, ``dq_clip[16]`` to a composer's ``residual[15]``  +11.9 ps
hold, func and shift, FF  +6.9 ps, ``curve_wr_addr[4]`` to a curve SRAM's address     +6.1 ps
setup, shift, SS          +2,137 ps                                                   +2,137 ps
slew, SS                  312.7 ps worst, 0 pins over 320 ps                          312.7 ps
static drop, SS           0.73% VDD, 0.82% VSS                                        the same
power, SS, workload       50.577 mW                                                   50.578 mW
wire length               351,584 um                                                  351,623 um
========================  ==========================================================  ==========

The own checks of the routed block (``tests/run_checks.sh`` with the
list of ``make signoff``): ``checks: 13 passed, 0 failed``. Mean
insertion difference (``axil_clk`` less ``clk``) +5.51 ps SS, -1.97 ps
TT, -6.86 ps FF against 12 ps; ``clk`` registers latest 271.46 ps, skew
45.02 ps at SS, ``axil_clk`` 267.71 ps and 10.62 ps; utilization 52.46%,
SLVT share 9.80% (7,381 of 75,354 logic cells); scan flush on 16 chains
and 8,379 flip-flops; model check worst -0.8 ps (AXI4-Lite, SS);
abutment met at 50 ps of skew, hold at FF +19.1 ps, met up to 69.1 ps of
skew. Every fault target failed its check, as it must.

The flow's deck over the whole die
----------------------------------

``make klayout-drc DRC_JOBS=4`` (commit 62b0819, scripts as in run 13) on
this build's GDS, with the ``violations.txt`` of the sign-off run above
(same GDS), four windows at a time beside run 19, in 81 minutes::

   drc_windows: 54 windows, 3936 markers in their cores, 129559 in halos (counted by the neighbour), 256 inside cells
     in the die (core of a window):
       M1.S.2                        530  stock blocks break it too (sign-off's list)
       M1.S.4-5                        3  stock blocks break it too (sign-off's list)
       M1.S.6                        503  stock blocks break it too (sign-off's list)
       M4.S.3                         74  stock blocks break it too (sign-off's list)
       M4.S.4                         36  stock blocks break it too (sign-off's list)
       M4.S.5                        930  stock blocks break it too (sign-off's list)
       M5.S.5                         40  stock blocks break it too (sign-off's list)
       V1.S.4                       1820  stock blocks break it too (sign-off's list)
     inside cells (each copy of the cell):
       (the same ten rules and counts as on run 12's GDS)
   PASS: no marker of a rule outside sign-off's list of 17 stock rules

Against run 12's GDS (run 13: 3,975 markers in the cores; M4.S.5 946,
V1.S.4 1,828, M5.S.5 50), the sixth pass has fewer markers of the
routing rules that stock blocks break, and none of any other rule.

Outcome
-------

The ECO now routes the nets without wires and no other: 208 nets got new
wires in func (all on changed cells) and none in shift, where run 15's
sessions moved 315 and 278 nets on unchanged cells. The ECO takes 21
minutes in place of 65, and the block it gives passes the whole sign-off
with the locked limits and every own check, with hold at FF 0.7 ps better
and setup at SS 0.2 ps worse than the fifth pass. ``make signoff`` from an
empty build folder at 8453d24 is run 19.
