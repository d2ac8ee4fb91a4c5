.. ==========================================================================
.. 07_third_pass.rst -- third pass to GDS and its sign-off before the ECO
.. ==========================================================================

==================================================
Run 07: Third Pass and Its Sign-off Before the ECO
==================================================

The third pass was built from synthesis by the flow of commit ff2b423 on
the frozen RTL and outline. It differs from the second pass in four ways.
Every stage reads the constraint files that sign-off reads for the mode
it repairs, so the scan inputs now have their budgets. A stage after
global routing repairs hold in shift mode. Electrical repair at placement
runs in shift mode, where ``scan_en`` is live, with 10% slew and
capacitance margins. The power grid is grid F3 of run 06.

Hold before repair
------------------

Run 04's timing reports were lost with the machine, so its 83 FF
endpoints could not be read again. The clock-tree stage of this pass
classifies the hold misses at FF after the tree is built and before its
repair (``reports/4_cts_hold_before.txt``), by launching and capturing
clock, with ports as their own class. The table lists them.

==========================================  ======  =========
Class                                       Misses  Worst ps
==========================================  ======  =========
clk to clk, scan inputs                     291     -23.4
clk to clk, data                            131     -18.4
port s_el_* to clk                          52      -18.3
axil_clk to clk, data                       29      -32.0
port s_axil_* to axil_clk                   8       -2.4
port scan_in to clk, scan inputs            7       -23.3
port scan_in to axil_clk, scan inputs       1       -37.0
clk to axil_clk, data                       1       -14.4
ports axil_rst_n and rst_n to axil_clk      2       -11.5
==========================================  ======  =========

Most misses lie between neighbouring scan flip-flops and on ordinary
paths of one clock, which any hold repair at FF mends. The scan inputs
were unrepaired in run 04 only because the flow had no budget for them.
The crossings from ``axil_clk`` to ``clk`` (the curve SRAM address and
data) are the ones that depend on the two trees (section 8.4 of the
specification). The stage after global routing found 48 more misses in
shift mode (``scan_en`` into ``axil_clk`` flip-flops, -37.4 ps) and mended
them with 14 buffers, after which neither mode had a hold miss at the
global-route estimate.

Stages
------

The table gives the flow's figures of each stage.

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Clock tree                          setup -1.9 ps, hold met
Global route, after repair          setup -9.2 ps (TNS -79 ps), hold -6.4 ps
Global-route overflow               0 (19.7% of the resources used)
Shift-mode hold, then func          hold met in both, setup -9.2 ps
Detailed route                      0 violations after 45 min on 12 threads
Own static drop estimate            1.34% VDD, 1.27% VSS
==================================  ==========================================

Global routing stopped twice in its incremental step with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (78, 73)
usage=65535`` once repair_design ran inside it. The slew repair now runs
on the placed tree ahead of routing.

Sign-off before the ECO
-----------------------

The whole sign-off run on this database, before the ECO stage existed in
the chain, gave::

   FAIL  slack   fail setup/func/SS: -0.011014 ns (at least 0), m_px_tready to
                 u_output_buffer.store[1][20]$_DFFE_PP_/D; 64 of 17061 endpoints miss
                 fail hold/func/FF: -0.00034 ns (at least 0), composed[40]$_SDFF_PP0_/QN to
                 u_tone_mapper.u_curve_bank1.u_sram/addr_in[0]; 2 of 17061 endpoints miss
   OPEN  electrical  fail slew/func/SS: 1 pins over; worst pt_out[302]$_DFF_P_/D 0.3345 ns
   PASS  drc, ir, lvs, routing, power, clocks, crossings, gatesim, equiv and the rest
   figures: power_mw=50.231 setup_slack_ns=-0.011014 hold_slack_ns=-0.00034 die_aspect=0.66638

The DRC and drop rows of the pending list failed only because nothing
failed under them any more, and they were removed. The static drop read
0.73% on VDD (4.59 mV) and 0.82% on VSS (5.19 mV), fed over the six M9
pins of each net. The deck found no marker of M6.W.2, V7.M7.EN.1 or
V0.M1.AUX.3 in its windows.

===========================  =======================  =======================
Figure                       Run 04                   Run 07, before the ECO
===========================  =======================  =======================
Setup WNS at SS              +4.5 ps                  -11.0 ps (64 endpoints)
Hold WNS                     -43.6 ps SS, -32.3 FF    -0.34 ps FF (2 endpoints)
Slew over the limit          15 pins                  1 pin
Static drop VDD / VSS        5.78% / 5.64%            0.73% / 0.82%
DRC rules failed             3                        0
Power at SS                  50.07 mW                 50.23 mW
===========================  =======================  =======================

The flow and sign-off compared
------------------------------

The flow's final report, which now reads the extraction into both corners,
first read this database 5.8 ps better than sign-off. The table compares
it, after the fix below, with sign-off on the same database.

===================  ================  ============  ============
Figure               Flow, before fix  Flow, fixed   Sign-off
===================  ================  ============  ============
Setup WNS at SS      -5.15 ps          -10.95 ps     -11.01 ps
Setup TNS            -5.2 ps           -246.8 ps     -250.6 ps
Hold WNS at FF       -5.05 ps          -0.34 ps      -0.34 ps
Hold TNS             -38.7 ps          -0.55 ps      -0.55 ps
===================  ================  ============  ============

Each port budget counts from a reference register chosen for the mean
clock arrival when the constraints are read. The flow read them before
the parasitics, so the timer chose ``u_register_file.g_shadow[38].value[0]``
at 238.9 ps, behind a clock gate, where sign-off, with its parasitics
read first, chose ``cr16[15]`` at 264.4 ps. Every input path then read
25.5 ps better in the flow, and the paths from ``m_px_tready`` were never
repaired. The final report and the ECO stage now read the parasitics
first, and so, since commit 15c6374, do the stages from the clock tree
to detailed routing, which read their estimate first. Those stages have
not yet been run in that order. Loaded so, the global-route database of
this pass reads setup at -12.75 ps (TNS -752 ps), where the stage had
reported -9.2 ps (TNS -79 ps). In the FF hold of the crossings, 40 ps apart in
run 04, the flow and sign-off now agree.

Own checks on this database: layout 52.11% utilization and 8.78% SLVT,
scan flush of 16 chains and 8,379 flip-flops passed. The clock check
failed on the difference of the trees' mean insertion (section 8.4),
+23.7 ps at SS, +13.3 ps at TT and +7.0 ps at FF against a budget of 0 ps.
The ``clk`` tree read 251.8 ps of mean insertion at SS and the
``axil_clk`` tree 275.5 ps, both within their limits.

On this database the fault targets of the own checks failed as they
must: ``clock-check-fault``, ``clock-check-balance-fault``,
``scan-flush-fault``, ``layout-check-fault``, and, on its views,
``model-check-fault``, ``abutment-check-fault-pin`` and
``abutment-check-fault-skew``. The views passed ``make model-check``
(worst difference 0.9 ps over 8,064 arcs) and ``make abutment-check``
with 50 ps of skew between neighbours.
