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

The stages to global routing and the shift-mode hold repair gave files
identical to run 09's (``5_1_global_route.odb`` and
``5_1_shift_hold.odb`` by checksum). Its detailed route took 55 minutes and ended on 0 violations, as run 09's did, after the same count in its first iteration (14,992).

Sign-off
--------

The sign-off step had not ended when this record was written.

Own checks
----------

The own checks had not run when this record was written. The checkout
plants four buffers in ``clock-check-balance-fault``, which on run 09's
database stayed inside the 12 ps budget at FF (+11.7 ps), so that target
is expected to fail; commit 542e45d plants eight.
