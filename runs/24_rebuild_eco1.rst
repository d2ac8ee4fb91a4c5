.. ==========================================================================
.. 24_rebuild_eco1.rst -- release rebuilt, ECO 1 built and signed off on
.. ==========================================================================

=====================================================================
Run 24: Release Rebuilt on a New Machine, ECO 1 Through Its Sign-off
=====================================================================

Released block
--------------

On a new machine of the same kind, ``make gds views`` built release 1.2
from an empty build folder (commit b77f83d, whose released stages equal
those of commit 8453d24) in about 88 minutes at the flow's thread counts.
The LEF and the Liberty views at SS, TT and FF were equal byte for byte
to the committed ones. ``make signoff-block THREADS=4`` then gave::

   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: 13 passed, 0 failed

with the figures of run 19 (setup +11.8 ps at SS, hold +6.9 ps at FF).

ECO 1 builds
------------

The ECO's stages ran on that released database. Each build changed the
repair, and each was judged by the flow's report after routing
(``reports/5_patch.txt``), setup at SS:

- Run 23's repair on the patch of b77f83d, with a first pass that set
  the start cells do-not-touch: not finished, the resizer stopped
  (RSZ-3006, then ODB-0370).
- First pass with pin swaps and cloning, wider start cells undone (25):
  -114.9 ps.
- Changed nets estimated from the placement, wider start cells kept
  where they fit (12 kept, 10 undone): -63.9 ps.
- A second repair round after routing, in the same session: crashed.

The repair's own view at its end was -8.0 ps in the second build and
+2.5 ps in the third. In the second build the resizer took new and
changed nets by wire load (EST-0027), so it saw none of their wires. In
the second round of the fourth build, the resizer's parasitics update
after the first round's detailed route ended in a segmentation fault
(``grt::GlobalRouter::addDirtyNet``) at -40.6 ps of its progress.

The final build is the third, with the repair of commit 14d487d, made
again from its ``func`` step. The patch of commit b77f83d drove 3 pop
nets again, found 102 changed endpoints and the five new flip-flops,
copied 577 cells, reused 323 released nets and removed 409 gates; 1,724
nets were routed after the patch. Stage times: patch 43 s, place 855 s,
``func`` 833 s, ``shift`` 454 s.

Sign-off of the ECO
-------------------

``make eco1-views-commit`` wrote the views into ``views/eco1/``, and
``make eco1-signoff`` ran the whole ``signoff run`` of
``cortona_hdrc_eco1`` with ``--record`` at commit 143e06c::

   SIGNOFF FAIL cortona_hdrc_eco1 (not signed off): 22 passed; failed: equiv, rtl, routing, lvs, parasitics, electrical, rebuilt; open: slack

``equiv``, ``rtl``, ``routing``, ``lvs``, ``parasitics`` and ``rebuilt``
failed only on pending rows of run 22 that no longer fail. ``frozen``
and the goals passed: 667 cells added, 427 removed, 50 resized, 0 moved,
2,317 nets rerouted. Two items failed:

- ``slack`` setup/func/SS: -64.3 ps, ``s_bl_tuser`` to
  ``u_skew_fifo.next_data[19]``, 195 of 17,071 endpoints, 5.91 ns in
  all. The path runs through the new gate that drives the pop, three
  buffers of the repair and the start inverter ``_097453_`` (INVx1) to
  the FIFO's registers. Hold: +5.4 ps at FF.
- ``electrical`` port_buffers: new gates of the mended toggles read
  ``rst_n`` and ``axil_rst_n`` straight from the ports.

The own checks of the same command passed, 7 of 7 (clock tree, scan
flush on 16 chains and 8,384 flip-flops, layout, floorplan, timing
models, abutment and the copy's four-state check).

With ``signoff/pending`` reduced to those two rows, ``signoff run
--only rebuilt,parasitics,electrical,slack,equiv,lvs,routing`` gave
PASS for the rest and OPEN for the two listed items.

Consequences
------------

Commit 8c86981 has a copied cell that reads an input port take the
port buffer's output. On the patched database of the same released
block, no new gate then loads a port net (checked on the database; not
built through routing).

Run 25: the port buffers built
------------------------------

``make eco1-gds`` then ran again from the patch with the cone patch of
commit 8c86981, on the same released database. The patch copied 577
cells and removed 409 gates, as before, and no new gate loaded a port
net. The flow's reports gave -74.3 ps of setup at SS after the ``func``
repair (8 wider start cells undone, 11 kept) and -74.4 ps in the final
report (TNS -7,463.4 ps). Stage times: patch 49 s, place 854 s, ``func``
790 s, ``shift`` 161 s. ``signoff run --only electrical,slack`` on that
build passed ``electrical`` (the pending row of the port buffers then
failed as stale and was removed) and left setup at SS open: -74.4 ps,
``s_bl_tuser`` to ``u_skew_fifo.next_data[27]``, 196 of 17,071 endpoints
missing. ``make eco1-views-commit`` wrote its views into ``views/eco1/``.
Its whole sign-off run and own checks were not made.
