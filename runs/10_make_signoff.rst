.. ==========================================================================
.. 10_make_signoff.rst -- make signoff from a clean checkout
.. ==========================================================================

===========================================
Run 10: ``make signoff`` From a Clean Checkout
===========================================

``make signoff`` was run as one command in a fresh clone of commit 75373ec,
whose build folder did not exist, with the flow's pinned thread counts (8,
and 12 for detailed routing). It built the block from synthesis to GDS,
built the views, ran the whole sign-off with ``--record``, and then every
own check of the routed block. It shared the machine with sign-off runs
on run 09's database and with CI.

Database
--------

The files compared by checksum equalled run 09's: the synthesized
netlist, the databases after the grid, global placement, timing repair,
global routing, the shift-mode hold repair, detailed routing and the trim
stage, and the final DEF and netlist. The databases after detailed
placement and the tree differ in their bytes, while the databases of the
later stages are equal. The SPEF files differ only in their date line,
and the GDS files only in the time stamps of their structures (978 bytes,
six in each structure header, same size). Its
detailed route took 55 minutes and ended on 0 violations, as run 09's did,
after the same count in its first iteration (14,992), and the trim stage
made the same choices (2 of 9 chain buffers slow, ``place19109`` to SL).
Run 10 thus rebuilt run 09's layout, on which release 1.0 was made.

Sign-off
--------

The whole sign-off run inside the command (``--record``) gave::

   SIGNOFF PASS cortona_hdrc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: setup_slack_ns=0.011739 hold_slack_ns=0.002943 power_mw=50.555 die_area_um2=23532
            cell_area_um2=10255 wire_length_um=3.5152e+05 die_aspect=0.66638

The lock check had nothing to compare, since the clone has no locked
limits beside it; run 09's runs in the project folder passed it. The
``rebuilt`` check found the committed LEF and Liberty equal to the views
that the command rebuilt. The figures written to ``runs/signoff.csv``
equal run 09's record.

Own checks
----------

The own checks that followed gave ``checks: 12 passed, 1 failed``:
``clock-check`` (the trees at SS, TT and FF, the difference within
12 ps), ``scan-flush`` (16 chains, 8,379 flip-flops), ``layout-check``
(52.43%, SLVT 9.81%), ``reset-check``, ``model-check`` and
``abutment-check`` passed, and so did the fault targets but one.
``clock-check-balance-fault`` failed: the checkout plants four buffers at
the ``axil_clk`` pin, which moved the FF difference only to +11.7 ps,
inside the budget, so the clock check rightly passed the fault there.
Commit 542e45d plants eight, and on run 09's database (the same layout)
the clock check then failed at SS, TT and FF (+105.1, +68.6 and
+47.1 ps), as the target requires. The command therefore exited 1. It
took 147 minutes from the empty build folder to the last check, while
other runs shared the machine.
