.. ==========================================================================
.. 17_eco_ndr_trial.rst -- the ECO with the tree's rules off the kept nets
.. ==========================================================================

=======================================================================
Run 17: ECO Trial, Non-Default Rules Off the Kept Nets while Routing
=======================================================================

Run 16 found that each router session of the ECO holds the kept clock
wires to the clock tree's non-default spacing and moves some 300 nets
that the repair did not change. This trial tests the mend beside the
flow. ``make eco-ndr-trial`` (commit ad935a1) runs ``eco.tcl``
unchanged on a copy of the routed block (``5_3_antenna.odb`` of run 12,
equal to run 15's) in func and then shift, with ``detailed_route``
wrapped so that every net that has wires when the router starts loses its
non-default rule for that call and gets it back after
(``flow/scripts/eco_ndr_trial.tcl``). The flow's stages are unchanged.

ECO
---

The trial's report (``build/eco_ndr_trial/reports/5_eco.txt``), against
run 15's (the flow)::

   func   routing  208 of 75344 nets with new wires (208 changed by the repair), 75136 kept, 0 open
   func   routing  violations by iteration: 174 3 0               (flow: 693 511 510 4 0)
   func   routing  782 s in detailed routing, 891 s in all        (flow: 1666 s, 1762 s)
   func   after   ss  setup wns      7.9  hold wns     24.6
   func   after   ff  setup wns    154.2  hold wns      8.0        (flow: +7.8)
   shift  routing  2 of 75345 nets with new wires (2 changed by the repair), 75343 kept, 0 open
   shift  routing  violations by iteration: 2 0                   (flow: 449 432 432 16 0)
   shift  routing  795 s in detailed routing, 851 s in all        (flow: 1816 s, 1861 s)

169 nets with wires were routed without their rule in each session
(FLW-0073). The func repair changed the same 102 cells as the flow's
(same input); the shift repair changed 1 cell where the flow's changed 6,
as its input differs. ``make eco-wires OUT=build/eco_ndr_trial
WIRES_OUT=build/eco_wires_trial`` counts::

   func session: cells changed 102; nets 75344: 75136 kept, 208 with new wires on a changed cell, 0 with new wires on unchanged cells
   shift session: cells changed 1; nets 75345: 75343 kept, 2 with new wires on a changed cell, 0 with new wires on unchanged cells

Both sessions routed the changed nets and no other, and the ECO took 29
minutes in place of 60 (both "in all"). Each session's first iteration still visits the
whole die (about 6 minutes on 12 threads).

To GDS and sign-off
-------------------

``make eco-ndr-trial-signoff ECO_TRIAL_IN_PLACE=yes``, in a second clone
of 2a3464c whose build folder was a copy of run 12's with the trial's
output beside it, put the trial's last database and extraction in place
of the shift session's and rebuilt trim, fill, final, stream and the
views. Its first version (82c564d) also replaced the func session's
output, which is the shift stage's input, so the flow's shift session
began again on the trial's func database; it was stopped after 7
minutes, and 2a3464c replaces only the shift session's files. The trim stage set 2 of the 9 chain buffers slow and exchanged one
driver's flavour (26 pins over the slew limit to 0), as in the flow; its
report after the trim reads setup +11.8 ps at SS and hold +6.9 ps at FF
(flow: +12.2, +6.1). Sign-off, without ``--record``::

   SIGNOFF FAIL cortona_hdrc (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   figures: ... wire_length_um=3.5158e+05 power_mw=50.577 period_ns=0.8417 setup_slack_ns=0.011769
            hold_slack_ns=0.006861 ...

``rebuilt`` failed because the committed views are the fifth pass's (40
to 42 Liberty entries differ at each corner), as it must for a new
layout; every other check passed, and ``record`` passed against the
committed figures. Worst paths: setup +11.8 ps at SS (``rst_n`` to
``s_axil_arready``, as in the fifth pass), hold +6.9 ps at FF
(``curve_wr_addr[4]`` to a curve SRAM's address, an estimate; fifth pass
+6.1 ps).

Own checks: ``checks: 12 passed, 1 failed``. ``model-check`` failed for
the same reason as ``rebuilt``: it compares the committed Liberty views
with the block, and the pass-through arcs differ by up to +20.1 ps at SS
(AXI4-Lite -1.3 ps, the rest within 1 ps). The others passed, with mean
insertion difference +5.52 ps SS, -1.97 ps TT, -6.85 ps FF against 12 ps;
utilization 52.46%, SLVT share 9.79% (7,381 of 75,355 logic cells); scan
flush on 16 chains and 8,379 flip-flops; abutment timing met; every fault
target failed its check, as it must.

Outcome
-------

With the tree's rules off the kept nets while the router runs, the ECO
routes only the nets whose wires its repair removed, in less than half
the time, and the block it gives passes every sign-off check but
``rebuilt``, and every own check but ``model-check`` (both read the
committed views), with hold 0.7 ps better and setup 0.2 ps worse. The mend is
not in the flow: taking it in changes the layout, so the views must be
written from the new build and committed, and ``make signoff`` run again
from an empty build folder (about 3 hours with the faster ECO).

The trial ran at ad935a1 and its carry to sign-off at 2a3464c. The
trial's targets and ``eco_ndr_trial.tcl`` were removed at 8453d24, which
takes the mend into ``eco.tcl`` (run 18). ``make eco-wires``, which
counted the nets above with its scripts as they stood from d5839b4 to
2a3464c, was removed from the flow afterwards as well.
