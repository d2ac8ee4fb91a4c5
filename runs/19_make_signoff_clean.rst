.. ==========================================================================
.. 19_make_signoff_clean.rst -- make signoff from an empty build folder
.. ==========================================================================

=====================================================================
Run 19: ``make signoff`` From an Empty Build Folder at 8453d24
=====================================================================

``make signoff`` was run as one command in a fresh clone of commit
8453d24, which holds the sixth pass's flow and views (run 18). The
clone's build folder was an empty folder, and the clone lay beside the
locked limits, so ``lock`` was compared. The flow ran at its pinned
thread counts (8, and 12 for detailed routing). For part of the time the
flow's KLayout deck over the whole die (run 18, four windows at a time)
and a CI run on a clean clone of 7e14383 shared the machine. The command
exited 0 after 2 h 39 min of wall time (``/usr/bin/time``; 29.2 GB of
peak resident memory).

Flow
----

Stage times (``logs/times.txt``), 7,203 s (120 minutes) to GDS::

   synth 62 s, floorplan to pdn 82 s, scan swap and stitch 4 s,
   global_place 406 s, repair 366 s,
   detail_place 14 s, cts 656 s, global_route 757 s, shift_hold 80 s,
   detail_route 3099 s, antenna 36 s, eco_extract 34 s, eco_func 1138 s,
   eco_shift 193 s, trim 103 s, fill 47 s, final 114 s, stream 12 s

against 9,757 s in run 15, whose ECO stages took 3,915 s in place of
1,365 s. Each result was compared by checksum with run 18's build:

- equal: the synthesized netlist, ``2_5_pdn.odb``, ``4_1_cts.odb``,
  ``5_1_global_route.odb``, ``5_1_shift_hold.odb``,
  ``5_2_detail_route.odb``, ``5_3_antenna.odb``, ``5_4_eco_func.odb``,
  ``5_5_eco.odb``, ``5_6_trim.odb``, ``5_7_fill.odb``, ``6_final.odb``,
  ``6_final.def`` and ``6_final.v``;
- equal but for their date lines: ``5_3_antenna.spef`` and
  ``6_final.spef``;
- equal but for the dates of its 163 library and structure records
  (compared record by record with the dates set to zero):
  ``6_final.gds``;
- equal: the LEF and the three Liberty views that the run built, and the
  committed ones;
- different in 3 bytes: ``3_6_detail_place.odb``. What the bytes hold
  was not read; the tree stage that reads it gave an equal database. In
  run 15 it was ``4_1_cts.odb`` that differed in 3 bytes, with the
  databases after it equal.

The ECO's report equals run 18's but for its times: in ``func`` 208 of
75,344 nets with new wires (200 changed by the repair), violations 131
1 1 1 0, 900 s in detailed routing; in ``shift`` none.

Sign-off
--------

::

   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_pixels_per_cycle=1 bench_latency_cycles=18 bench_max_latency_cycles=18 synth_cells=62054
            die_area_um2=23532 core_area_um2=22476 cell_area_um2=10263 wire_length_um=3.5158e+05 power_mw=50.577
            period_ns=0.8417 setup_slack_ns=0.011773 hold_slack_ns=0.006862 timed_endpoints=43383 exceptions=1
            excepted_endpoints=0 die_aspect=0.66638

``lock`` passed (2 of 2), and ``rebuilt`` passed: the views that the run
built equal the committed ones. ``record`` reads not applicable, as
``--record`` wrote the 16 figures to ``runs/signoff.csv`` (committed
with this record; it differs from run 14's in cell area, hold, power,
setup and wire length). The figures equal run 18's: setup +11.8 ps at SS
(``dq_clip[16]`` to a composer register), hold +6.9 ps at FF
(``curve_wr_addr[4]`` to a curve SRAM's address, an estimate), slew
312.7 ps, static drop 0.73% and 0.82%, power 50.577 mW.

Own checks
----------

``checks: 13 passed, 0 failed``, on the same build as the sign-off,
with the figures of run 18: mean insertion difference +5.51 ps SS, -1.97
ps TT, -6.86 ps FF against 12; utilization 52.46%, SLVT share 9.80%
(7,381 of 75,354 logic cells); scan flush on 16 chains and 8,379
flip-flops; model check worst -0.8 ps (AXI4-Lite, SS); abutment hold at
FF +19.1 ps at 50 ps of skew, met up to 69.1 ps. Every fault target
failed its check, as it must.

Release
-------

``signoff run --release`` on the same build, in the same clone, with its
own output folder, after ``make signoff`` had ended::

   SIGNOFF PASS cortona_hdrc: 30 passed; not applicable: frozen, antenna, levels, faults

with the same figures, and ``record`` passed against the figures that
``--record`` had just written. This is release 1.2, the sixth pass;
release 1.1 was the fifth (run 14).

Outcome
-------

The committed flow rebuilds the sixth pass from an empty build folder,
and ``make signoff`` on it gives SIGNOFF PASS in ``func`` and ``shift``
at SS, TT and FF, with the locked limits compared and every own check
passing, in 2 h 39 min on this machine (3 h 24 min for the fifth pass in
run 15), 2 h 0 min of it to GDS, 22 minutes of that in the ECO.
