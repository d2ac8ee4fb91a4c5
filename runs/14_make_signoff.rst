.. ==========================================================================
.. 14_make_signoff.rst -- make signoff at commit bd038f1 on run 12's build
.. ==========================================================================

=============================================================
Run 14: ``make signoff`` on Run 12's Build, Views Committed
=============================================================

Commit bd038f1 adds to 11826fa the views that run 12 built (Liberty at
SS, TT and FF; the LEF was unchanged) and the records; it changes no
flow file. Run 12's build folder was copied into the project's build
folder, and ``make gds views`` then ran no stage, since no input of any
stage had changed. ``make signoff`` ran as one command in the project
folder (locked limits beside it), at 8 threads for sign-off, beside the
release run for part of the time, and took 39 minutes. It exited 0.

This run rebuilt nothing: the layout is run 12's, built by the same
command from an empty build folder at 11826fa. A run of the command from
an empty build folder at bd038f1 or later was not made.

Sign-off
--------

::

   SIGNOFF PASS cortona_hdrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_pixels_per_cycle=1 bench_latency_cycles=18 bench_max_latency_cycles=18 synth_cells=62054
            die_area_um2=23532 core_area_um2=22476 cell_area_um2=10263 wire_length_um=3.5162e+05 power_mw=50.578
            period_ns=0.8417 setup_slack_ns=0.011939 hold_slack_ns=0.006127 timed_endpoints=43383 exceptions=1
            excepted_endpoints=0 die_aspect=0.66638

The figures were written to ``runs/signoff.csv`` (``--record``). The worst
paths::

   setup/func/SS   +11.9 ps  rst_n to s_axil_arready$_SDFFE_PP0P_/D
   hold/func/FF     +6.1 ps  curve_wr_addr[4]$_DFFE_PP_/QN to u_tone_mapper.u_curve_bank1.u_sram/addr_in[4]
   hold/func/TT    +13.8 ps  cb_coef[197]$_DFF_P_/QN to cb_coef[98]$_DFF_P_/SI
   hold/func/SS    +24.6 ps  ..._total_s11[4]$_DFF_P_/QN to ...quad0_s10[8]$_DFF_P_/SI
   slew/func/SS    312.7 ps worst (_100446_/A), 0 pins over 320 ps
   drop            0.73% VDD, 0.82% VSS (at u_skew_fifo.u_fifo_bank0.u_sram)
   drc             clean on 50 of 247 windows; 74,899 markers in the 17 rules that stock blocks break
   power           50.58 mW at SS on the workload

The smallest hold slack now lies on a path into an SRAM's address, whose
timing rests on the macro's typical view (an estimate). The ``pt_in``
paths, at +2.9 ps in run 09, are no longer the worst.

Own checks
----------

``checks: 13 passed, 0 failed``::

   corner        clk ps    axil_clk ps    difference ps  budget ps
   SS            255.27         259.88             4.61         12
   TT            198.63         195.96            -2.67         12
   FF            167.23         159.79            -7.44         12
   clk registers latest 271.65 ps, skew 45.25 ps; axil_clk latest 267.20 ps, skew 10.63 ps (SS)
   utilization 52.46 %, SLVT share 9.79 % (7381 of 75360 logic cells)
   SCAN FLUSH PASS: 16 chains, 8379 flip-flops
   model check: worst -0.8 ps over 8,064 arcs (AXI4-Lite, SS)
   ABUTMENT TIMING PASS ff: hold slack 19.0 ps at 50 ps of skew, met up to 69.0 ps

and every fault target failed its check, as it must.

Release
-------

``signoff run --release`` on the same database, with its own output
folder, beside the command's own checks and the whole-die deck run::

   SIGNOFF PASS cortona_hdrc: 30 passed; not applicable: frozen, antenna, levels, faults

with the same figures, and ``record`` passed against the figures that
``--record`` had just written. This is release 1.1; release 1.0 was run
09's layout.
