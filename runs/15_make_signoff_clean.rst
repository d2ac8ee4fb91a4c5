.. ==========================================================================
.. 15_make_signoff_clean.rst -- make signoff from an empty build folder
.. ==========================================================================

=====================================================================
Run 15: ``make signoff`` From an Empty Build Folder at 5aa1de4
=====================================================================

``make signoff`` was run as one command in a fresh clone of commit
5aa1de4, which holds the fifth pass's views (committed at bd038f1) and
changes no flow file since 11826fa. The clone's build folder did not
exist. The flow ran at its pinned thread counts (8, and 12 for detailed
routing). For part of the time one router session of the analysis in run
16 (8 threads) shared the machine. The command exited 0 after 3 h 24 min
of wall time (``/usr/bin/time``; 31.8 GB of peak resident memory, in
the ECO's router).

Flow
----

Stage times (``logs/times.txt``), 9,757 s (163 minutes) to GDS::

   synth 69 s, floorplan to pdn 101 s, scan swap and stitch 4 s,
   global_place 452 s, repair 383 s,
   detail_place 13 s, cts 705 s, global_route 751 s, shift_hold 70 s,
   detail_route 2994 s, antenna 39 s, eco_extract 40 s, eco_func 1891 s,
   eco_shift 1984 s, trim 118 s, fill 32 s, final 95 s, stream 16 s

Each result was compared by checksum with run 12's (the build folder
that run 14 signed off):

- equal: the synthesized netlist, ``2_5_pdn.odb``, ``3_6_detail_place.odb``,
  ``5_1_global_route.odb``, ``5_1_shift_hold.odb``, ``5_2_detail_route.odb``,
  ``5_3_antenna.odb``, ``5_4_eco_func.odb``, ``5_5_eco.odb``,
  ``5_6_trim.odb``, ``5_7_fill.odb``, ``6_final.odb``, ``6_final.def`` and
  ``6_final.v``;
- equal but for their date lines: ``5_3_antenna.spef`` and ``6_final.spef``;
- equal but for the dates of its 163 library and structure records
  (compared record by record with the dates set to zero): ``6_final.gds``;
- different in 3 bytes of 42.7 MB: ``4_1_cts.odb``. What the bytes hold
  was not read; the global route that reads it gave an equal database.

The ECO's report (``reports/5_eco.txt``) equals run 12's line for line
but for its times: in ``func`` 523 of 75,344 nets with new wires (208
changed by the repair), violations by iteration 693 511 510 4 0; in
``shift`` 290 of 75,350 (12 changed), 449 432 432 16 0. Run 16 reads
which nets those are.

Sign-off
--------

::

   SIGNOFF PASS cortona_hdrc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_pixels_per_cycle=1 bench_latency_cycles=18 bench_max_latency_cycles=18 synth_cells=62054
            die_area_um2=23532 core_area_um2=22476 cell_area_um2=10263 wire_length_um=3.5162e+05 power_mw=50.578
            period_ns=0.8417 setup_slack_ns=0.011939 hold_slack_ns=0.006127 timed_endpoints=43383 exceptions=1
            excepted_endpoints=0 die_aspect=0.66638

``rebuilt`` passed: the views that the run built equal the committed
ones. ``lock`` was not applicable, because the clone lay in a folder with
no locked limits beside it. The locked limits were then put beside the
clone (a link, removed after), and ``signoff lock`` gave ``LOCK PASS``
(0 of 1 locked files missing or changed) and ``signoff run --only lock``
passed 2 of 2 items. The ``runs/signoff.csv`` written by ``--record``
equals the committed one (run 14), and so does every figure above.

Own checks
----------

``checks: 13 passed, 0 failed``, with the figures of run 14: mean
insertion difference +4.61 ps SS, -2.67 ps TT, -7.44 ps FF against 12;
``clk`` registers latest 271.65 ps, skew 45.25 ps at SS; utilization
52.46%, SLVT share 9.79% (7,381 of 75,360); scan flush on 16 chains and
8,379 flip-flops; model check worst -0.8 ps (AXI4-Lite, SS); abutment
timing met at 50 ps of skew. Every fault target failed its check, as it
must.

Outcome
-------

The committed flow rebuilds the signed-off fifth pass from an empty build
folder, and ``make signoff`` on it gives SIGNOFF PASS in ``func`` and
``shift`` at SS, TT and FF with every own check passing. The run took 3 h
24 min on this machine, 2 h 43 min of it to GDS, 65 minutes of that in
the ECO.
