.. ==========================================================================
.. 20_make_signoff_new_machine.rst -- make signoff on a new machine
.. ==========================================================================

=====================================================================
Run 20: ``make signoff`` From an Empty Build Folder on a New Machine
=====================================================================

The machine of runs 01 to 19 was replaced by a new one of the same kind
(15 cores, 48 GiB), with no build folder and none of the earlier runs'
results. ``make signoff`` was run as one command in the checkout of
commit 269dc94, whose build folder was a new, empty folder; the checkout
lay beside the locked limits, so ``lock`` was compared. For part of the
time the working tree also held the files of commit 8dacf72 (``make
unwire-probe``, which no stage reads), and two CI runs (on clean clones
of 269dc94 and eaa1781) and the probe of run 21 shared the machine. The
flow ran at its pinned thread counts (8, and 12 for detailed routing).

Flow
----

Stage times (``logs/times.txt``), 14,080 s (3 h 55 min) to GDS, against
7,203 s in run 19::

   synth 103 s, floorplan to pdn 125 s, scan swap and stitch 5 s,
   global_place 635 s, repair 560 s,
   detail_place 16 s, cts 962 s, global_route 1141 s, shift_hold 125 s,
   detail_route 7193 s, antenna 94 s, eco_extract 68 s, eco_func 2251 s,
   eco_shift 342 s, trim 216 s, fill 61 s, final 157 s, stream 26 s

Every stage took 1.5 to 2.3 times as long as in run 19, detailed routing
the most. The new machine's processors run at 2.0 GHz; the old one's
clock was not recorded.

The ECO's report equals run 19's but for its times: in ``func`` 208 of
75,344 nets with new wires (200 changed by the repair, 9 without wires
after the repair, of which run 21 reads the cause), violations 131 1 1 1
0, 1,812 s in detailed routing; in ``shift`` none. Before and after the
ECO: setup at SS -2.2 to +8.1 ps, hold at FF +3.0 to +8.0 ps, by the
flow's extraction.

The views that the run built (LEF, and Liberty at SS, TT and FF) equal
the committed ones byte for byte.

Sign-off
--------

::

   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_pixels_per_cycle=1 bench_latency_cycles=18 bench_max_latency_cycles=18 synth_cells=62054
            die_area_um2=23532 core_area_um2=22476 cell_area_um2=10263 wire_length_um=3.5158e+05 power_mw=50.577
            period_ns=0.8417 setup_slack_ns=0.011773 hold_slack_ns=0.006862 timed_endpoints=43383 exceptions=1
            excepted_endpoints=0 die_aspect=0.66638

``lock`` passed (2 of 2) and ``rebuilt`` passed (4 of 4). ``--record``
wrote the 16 figures to ``runs/signoff.csv``, which came out equal to
the committed file (run 19's), so ``record`` reads not applicable and
the file is unchanged. Setup +11.8 ps at SS, hold +6.9 ps at FF, static
drop and every other figure equal run 19's. The last check of the
sign-off run ended 2,332 s after its start (``rtl``).

Own checks
----------

``checks: 13 passed, 0 failed``, with run 19's figures: mean insertion
difference +5.51 ps SS, -1.97 ps TT, -6.86 ps FF against 12;
utilization 52.46%, SLVT share 9.80% (7,381 of 75,354 logic cells);
scan flush on 16 chains and 8,379 flip-flops; model check worst -0.8 ps
(AXI4-Lite, SS); abutment hold at FF +19.1 ps at 50 ps of skew, met up
to 69.1 ps. Every fault target failed its check, as it must.

Outcome
-------

The command exited 0 after 5 h 2 min of wall time (``/usr/bin/time``;
29.4 GB of peak resident memory). The committed files rebuild the sixth
pass on a new machine from an empty build folder, with the same ECO,
views, sign-off figures and own checks as runs 18 and 19; only the times
differ. The databases of run 19 were lost with the old machine, so they
were compared through the views, the ECO's report and the sign-off
figures, not byte for byte.
