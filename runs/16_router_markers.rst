.. ==========================================================================
.. 16_router_markers.rst -- what the ECO's router sessions see, and move
.. ==========================================================================

======================================================================
Run 16: Markers of a Fresh Router Session, and the Nets the ECO Moves
======================================================================

Each router session of the ECO (runs 11, 12 and 15) reports some 450 to
690 markers after its first iteration, on a database that the session
before had left clean, and clears them by moving the wires of nets that
the repair did not change. This run reads where those markers lie and
which nets are moved. Both targets ran at commit c905e8c (``make
router-markers`` came in at cc7c26b and ``make eco-wires`` at c905e8c).
They read the build of run 12, whose databases equal run 15's, and save
nothing back to the flow.

Markers on the untouched database
---------------------------------

``make router-markers`` reads ``5_3_antenna.odb`` (the routed block
before the ECO), keeps every wire and runs the detailed router's first
two iterations on 8 threads (31 min, 24.9 GB at peak). Its summary
(``build/router_markers/summary.txt``)::

   markers 509, 509 with a net that carries a non-default rule (156 such nets of 169)
      147  M2   Metal Spacing    CLOCK/NDR + POWER
      102  M2   Metal Spacing    CLOCK/NDR + GROUND
       93  M1   Metal Spacing    CLOCK/NDR + POWER
       73  M1   Metal Spacing    CLOCK/NDR + GROUND
       42  M2   Metal Spacing    CLOCK/NDR + SIGNAL
       20  M1   Metal Spacing    CLOCK/NDR + cell
       18  M1   Metal Spacing    CLOCK/NDR
        8  M2   Metal Spacing    CLOCK + CLOCK/NDR
        4  M1   Metal Spacing    CLOCK/NDR + SIGNAL
        1  M2   Metal Spacing    CLOCK/NDR
        1  M3   Metal Spacing    CLOCK/NDR + POWER

Both iterations report 509. Every marker has on one side a net of the
clock tree that carries one of the tree builder's non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_76``: the layers' own widths and twice their
spacing, 36 nm on M1 to M3); 416 of them lie between such a net and a
supply net, all but one on M1 or M2. A second run with the 169 nets'
rules taken off first (``make router-markers MARKERS_NDR=clear
MARKERS_OUT=build/router_markers_clear``, 7 min)::

   markers 0, 0 with a net that carries a non-default rule (0 such nets of 169)

and the router stopped after its first iteration. The markers are the
tree's own double spacing, which the fresh session holds the kept wires
to. Sign-off's ``routing`` check holds those nets to the LEF's spacing
(its note), and the flow's KLayout deck finds no spacing marker over the
whole die (run 13), so none of the 509 breaks a rule of the kit. Why the
session that routed the tree left these spacings was not read.

Nets with new wires in each ECO session
---------------------------------------

``make eco-wires`` writes every routable net's wire shapes from
``5_3_antenna.odb``, ``5_4_eco_func.odb`` and ``5_5_eco.odb``, and
counts the nets whose shapes differ: on a cell that the session added,
removed or resized, or on unchanged cells (moved by the router alone),
the latter also by whether an old or new shape lies within 0.3 um of one
of the 509 markers (``build/eco_wires/summary.txt``)::

   func session (5_3_antenna to 5_4_eco_func), markers of build/router_markers
   cells changed 102; nets 75344: 74821 kept, 208 with new wires on a changed cell, 315 with new wires on unchanged cells
      153  CLOCK/NDR near a marker
      135  SIGNAL near a marker
       27  CLOCK near a marker
   markers read 509, radius 0.3 um
   shift session (5_4_eco_func to 5_5_eco)
   cells changed 6; nets 75350: 75060 kept, 12 with new wires on a changed cell, 278 with new wires on unchanged cells
      127  SIGNAL
      123  CLOCK/NDR
       28  CLOCK

The counts equal the ECO's own report (523 and 290 nets with new wires,
208 and 12 changed by the repair). Each of the 315 nets that the func
session moved on unchanged cells lies within 0.3 um of a marker; at 0.1
um, 305 do. No marker report was made for the shift session's input, so
its 278 are not placed.

Outcome
-------

The ECO does not route the changed nets alone because its router
sessions hold the kept clock wires to the tree's non-default spacing,
which those wires do not keep, mostly beside the supply on M1 and M2.
Taking the rules off the nets whose wires are kept, for the router
session only, would leave the session no marker to clear on the kept
wires (0 in the second run).
That mend changes the layout, and so the views and the signed-off pass;
it was not made here.

The two readers were then made to share the report reader (d5839b4),
and both summaries read again from the same files gave the same lines.
Both scripts fail on input that they cannot read: ``router_markers.py``
exited 1 on a report with one bounding box made unreadable, and on a
missing report; ``wire_diff.py`` exited 1 on a dump with a line that does
not parse. ``router-markers`` with ``MARKERS_NDR=bogus`` stopped with
FLW-0070.

Both targets and the four scripts that only they ran
(``router_markers.tcl``, ``router_markers.py``, ``wire_dump.tcl`` and
``wire_diff.py``) were removed from the flow afterwards. No stage, check
or view read them.
