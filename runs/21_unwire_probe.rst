.. ==========================================================================
.. 21_unwire_probe.rst -- which edits on the routed block cost a net its wires
.. ==========================================================================

=====================================================================
Run 21: Why the ECO's Repair Leaves Nets Without Wires
=====================================================================

In runs 18 and 19 the ECO's ``func`` session found 9 nets without wires
after its repair beyond the 200 nets of the cells that the repair
changed (``FLW-0024``: "9 unwired by its undone trials"). Eight of them
lay on two cells that the repair had exchanged for their SLVT twin
(``_107371_``, AND4x1, and ``_107409_``, NAND2x1), which draw the same
pins and the same obstructions on routing and cut layers as the LVT
cells, so that the ECO does not count them as changed. Where the wires
went had not been read.

Probe
-----

``make unwire-probe`` (``flow/scripts/unwire_probe.tcl``, commit
8dacf72) opens the routed database before the ECO
(``5_3_antenna.odb`` of run 20, with its extraction at SS and FF and the
``func`` constraints, as the ECO's session does), takes the first 20
LVT cells in name order that have an SLVT twin and lie on no kept net,
and exchanges each for its twin in three ways, each in a session of its
own on the database as read. It counts the wired nets that lost their
wires::

   plain         20 cells L to SL,   40 nets on them:    0 lost their wires;    0 other nets lost theirs
   incremental   20 cells L to SL,   40 nets on them:   40 lost their wires;    0 other nets lost theirs
   undone        20 cells L to SL,   40 nets on them:   40 lost their wires;    0 other nets lost theirs

- ``plain``: ``replace_cell`` outside any global route. No net loses its
  wires, as in the trim stage, which exchanges flavours on the routed
  block.
- ``incremental``: the same exchanges between ``global_route
  -start_incremental`` and ``-end_incremental``. Every net of every
  exchanged cell loses its wires.
- ``undone``: each exchange taken back before ``-end_incremental``. The
  nets lose their wires all the same.

The probe ran at commit 8dacf72. ``make unwire-probe`` and
``unwire_probe.tcl`` were removed from the flow afterwards, since no
stage reads them. ``wire_shapes.tcl``, which the probe shared with the
ECO, stays.

Cause
-----

The incremental global router marks each net of a cell whose master
changes as dirty, and at the end of the incremental route it destroys
the wires of every dirty net before it compares the net's pins with
their former places; it keeps the net's guides when the pins have not
moved, but not its wires. In OpenROAD's source, ``GlobalRouter::
updateDirtyNets`` calls ``destroyNetWire`` for each dirty net without a
condition (read in a public copy of the source, whose version may differ
from the installed OpenROAD 26Q2; the probe's counts are the installed
tool's). The resizer runs its moves inside such an incremental route
whenever its parasitics come from global or detailed routing. A kept
flavour exchange therefore costs its cell's nets their wires. A trial exchange
that the resizer takes back may do so too, as in ``undone``; whether the
resizer's journal restores the wires of the trials it undoes was not
read.

So ``FLW-0024``'s "unwired by its undone trials" misnames most of the 9
nets of runs 18 to 20: 8 are the nets of the two kept flavour
exchanges. The ninth was not traced. The message is left as it is in
this pass, since any change to ``eco.tcl`` reruns the ECO and every stage
after it.

What it costs
-------------

Each such net is routed again by the ECO's detailed router, within its
guides, which are kept. In runs 18 to 20 that was 9 of 209 nets in the
``func`` session. The router's result is clean and the block passes
sign-off, so nothing was changed in the flow. Two mends were considered
and not built: exchanging flavours only outside the resizer (after its
repair, as the trim stage does), which would take flavour exchanges away
from the repair's choice of moves; and copying the old wires back onto
nets whose pins and cells are unchanged, from a second copy of the
database read into the session, which this probe did not try.
