.. ==========================================================================
.. integration.rst -- integration notes for the cortona_hdrc macro
.. ==========================================================================

===============================
Cortona-HDRC Integration Notes
===============================

1. Design
=========

``cortona_hdrc`` is a hard macro of 125.226 x 187.920 um on the ASAP7
kit, with a core of 122.418 x 183.600 um (Cortona-HDRC HDR Composer and
Tone Mapper, section 8.1). Four instances stand in a row and hand the
320-bit pass-through bus from west to east by abutment. Signals use M1
to M7, and the supplies are pins on the M9 straps of the block's mesh.

Every measured figure below names the run that gave it, as listed in
the run table. Runs 18 and 19 signed off the sixth pass (the fifth with
the ECO routing only the nets without wires), run 19 from an empty build
folder with the same figures, and the committed views are that pass's.

2. Views
========

2.1 Contents
------------

``make views`` writes the views of the routed block into
``build/cortona_hdrc/views``, and ``make signoff`` builds them as well.
The LEF abstract and the three Liberty models are committed under
``views/`` by ``make views-commit``, and the top reads those copies. The
table below lists the views.

===========================  ==============================================================
View                         Contents
===========================  ==============================================================
``cortona_hdrc.gds``         Layout, a copy of the flow's final GDS
``cortona_hdrc.lef``         Abstract from ``write_abstract_lef``, obstructions on M1 to M7
``cortona_hdrc.v``           Final netlist, scan chains and clock trees included
``cortona_hdrc_ss.lib``      Timing model at SS from ``write_timing_model``
``cortona_hdrc_tt.lib``      Timing model at TT
``cortona_hdrc_ff.lib``      Timing model at FF
``cortona_hdrc_*.spef``      Extracted parasitics, one file for each of SS, TT and FF
``cortona_hdrc_func.sdc``    ``func`` constraints with every value resolved
``cortona_hdrc_shift.sdc``   ``shift`` constraints with every value resolved
===========================  ==============================================================

Each Liberty model is written in a session that loads its own corner
only, because with several corners loaded the timer gives the fast model
the slow corner's clock-to-output. The models follow the ``func``
constraints with ``scan_en`` left free, so they hold the shift paths as
well. They leave out the input drivers and output loads of the
constraints, which the top supplies. The kit has one extraction rule
set, so the three SPEF files hold the same extraction. The SDC files give
each port delay as a number, counted from the register clock pin that
the mean clock arrival chose, and read no other file.

2.2 Rebuilding
--------------

The views are written from the routed database, netlist and GDS as they
stand, and ``make views`` runs no stage of the flow. A view is written
again when its inputs or the settings it reads change. After a new pass,
``make gds`` is followed by ``make views`` and ``make views-commit``.

2.3 ECO 1
---------

ECO 1 adds the narrow-range output (Cortona-HDRC HDR Composer and Tone
Mapper, section 11) to the routed block of release 1.2. Its block keeps
the macro name ``cortona_hdrc``, the outline, every pin and the clock
structure, so it replaces the released block in the row without a change
at the top. ``make eco1-views`` writes its views under the same names into
``build/cortona_hdrc_eco1/views``, and ``make eco1-views-commit`` copies
its LEF and Liberty models into ``views/eco1/``, apart from the released
ones in ``views/``. The top reads one set or the other. The committed
ECO views are those of the build that runs 26 and 27 signed off (commit
87cde40; ``make signoff`` and ``signoff run --release`` passed).

3. Pins
=======

3.1 Signal pins
---------------

The signal pins are placed by edge as the table below shows. Each pin is
0.4 um long from the die edge, as wide as the minimum width of its
layer, and centred on a routing track. The LEF abstract gives every
position.

=====  ===========================================================  ======  ===============================
Edge   Ports                                                        Layer   Placement
=====  ===========================================================  ======  ===============================
West   ``pt_in``                                                    M4, M6  Even over the core height, bit
                                                                            0 lowest, even bits on M4 and
                                                                            odd bits on M6
East   ``pt_out``                                                   M4, M6  At the height and on the layer
                                                                            of the ``pt_in`` bit of the
                                                                            same index
North  ``s_el_*``, ``rst_n``                                        M5      West of the centre
North  ``clk``                                                      M5      Centre of the core
North  ``s_bl_*``, ``axil_clk``, ``axil_rst_n``, ``s_axil_*``,      M5      East of the centre, in this
       ``scan_en``, ``scan_in``                                             order
South  ``m_px_*``, ``scan_out``                                     M5      Even over the core width
=====  ===========================================================  ======  ===============================

3.2 Abutment
------------

The four instances stand side by side, unmirrored, one die width
(125.226 um) apart. Each ``pt_out`` pin then meets the ``pt_in`` pin of
the same bit of the east neighbour at the common edge, at the same
height, on the same layer and with the same size, so the bus needs no
routing between instances. The ``pt_in`` pins of the western instance
and the ``pt_out`` pins of the eastern one are routed at the top.

The path from the ``pt_out`` register of one instance to the ``pt_in``
register of the next must fit in 816.7 ps, the period less the setup
uncertainty, and each instance takes 408 ps of it (section 5). The
``clk`` pins of neighbouring instances may be skewed by at most 50 ps
either way. On the views of the sixth pass, four instances in a row met
hold at FF up to 69.1 ps of skew (19.1 ps of hold slack at 50 ps, run
18), and the allowance keeps 10 ps for each of the two models in a path
(``make abutment-check``).

3.3 Supply pins
---------------

VDD and VSS are pins on the straps of the M9 mesh, which run from north
to south. The chip's mesh lands on these straps. Each strap is 1.6 um
wide, the two straps of a pair are 1.0 um apart, the pairs repeat every
20.871 um, and the centre of the first strap lies 3.6 um from the west
core edge (the flow's ``M9_WIDTH``, ``M9_SPACING``, ``M9_PITCH`` and
``M9_OFFSET``). The pitch is a sixth of the die's width, so the straps of
abutted instances continue at one pitch. M8 straps of the same width
repeat every 10.8 um from west to east and are pins too, and the rest of
the grid is given in section 8.3 of the specification.

The block's own share of the static drop, from its M9 pins to the cells
at SS in ``func``, was 0.73% on VDD (4.6 mV) and 0.82% on VSS (5.2 mV) in
run 18, against the specification's 2% per rail. The chip's grid must
keep its own drop to the M9 straps within the rest of its budget.

4. Clocks and resets
====================

``clk`` runs at 1.188 GHz (841.7 ps). The SoC divides it by two onto
``axil_clk``, and each rising edge of ``axil_clk`` must lie within 30 ps
of the coincident rising edge of ``clk`` at the pins. The constraints add
the 30 ps to the uncertainty between the clocks, so the block's timing
holds only while the SoC keeps to it, and add 12 ps more for the
difference of the block's two trees (specification, section 8.4): 50 ps
for hold and 67 ps for setup between the clocks. In ``shift`` both pins
carry the 200 MHz shift clock.

The block's own trees reached its registers with the insertion delays
(latest register) and skews below at SS in run 18 (``make clock-check``).
The Liberty models include them. The mean insertion of the ``axil_clk``
registers lay 5.5 ps after that of the ``clk`` registers at SS, and 2.0 ps
and 6.9 ps before it at TT and FF, within the 12 ps of the
specification's budget; the crossings' timing includes it.

============  =================  ==========  =======  ======
Clock         Insertion delay    Limit       Skew     Limit
============  =================  ==========  =======  ======
``clk``       271.5 ps           350 ps      45.0 ps  80 ps
``axil_clk``  267.7 ps           420 ps      10.6 ps  80 ps
============  =================  ==========  =======  ======

Both resets are active low and synchronous, and both pins are sampled on
``axil_clk``. ``rst_n`` resets the core and must stay low for at least
two ``clk`` cycles. ``axil_rst_n`` resets the AXI4-Lite port alone. After
a core reset the SoC restarts both input sources at the same frame. When
the core reset refused a curve write, the sources restart only once
software has rewritten the curve bank 1 and committed it (Cortona-HDRC
HDR Composer and Tone Mapper, section 3.2).

5. Port budgets
===============

Each external delay is counted from the mean clock arrival at the
block's registers. The SoC's part of a path must fit in the external
delay, and the block keeps the period less the setup uncertainty and
the external delay. The smallest external delay is 0 ps on every port,
and the SoC's paths must not undercut it.
The constraints drive every input by BUFx2_ASAP7_75t_R and load
``pt_out`` with 2 fF and every other output with 4 fF. The table below
gives the budgets of the ``func`` and ``shift`` constraints, which the
sign-off configuration checks.

========================================  ============  ===========  ============  ===========
Ports                                     Clock         func (ps)    shift (ps)    Block, func
========================================  ============  ===========  ============  ===========
``pt_in``, ``pt_out``                     ``clk``       408          408           408.7 ps
``s_bl_*``, ``s_el_*``, both directions   ``clk``       420          420           396.7 ps
``m_px_*``, both directions               ``clk``       380          380           436.7 ps
``rst_n``                                 ``clk``       420          420           354.7 ps
``s_axil_*``, ``axil_rst_n``              ``axil_clk``  760          760           898.4 ps
``scan_in``                               ``clk``       420          1000          396.7 ps
``scan_out``                              ``clk``       380          1000          436.7 ps
``scan_en``                               ``clk``       held at 0    1000          --
========================================  ============  ===========  ============  ===========

``rst_n`` is sampled on ``axil_clk``, so its path inside the block takes
the uncertainty between the clocks. In run 18 every port budget was met
at SS, TT and FF in both modes. The smallest hold slack of the block,
6.9 ps at FF, lies on a path from a register to a curve SRAM's address,
whose timing rests on the macro's typical view; the ``pt_in`` inputs,
at 2.9 ps in run 09, gained hold buffers in the ECO and are no longer the
worst. Flat timing at the top may read hold inside a block 4 to 6 ps
worse than the block alone, which the abutment check (section 3.2) does
not cover.

6. Scan
=======

Every flip-flop is on one of 16 chains, and chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains are stitched after
placement by location, in strips of eight rows walked from north to
south. ``scan_en`` high shifts the chains, and every clock gate opens on
it. Shift runs at 200 MHz on both clock pins, with 1.0 ns outside on
each scan port. In ``func``, ``scan_en`` must be held at 0.

The table lists the chains of the routed netlist of run 09, as the scan
flush (``make scan-flush``) traced them; the ECO adds no flip-flop, and
the scan flush of run 18 passed on the same 16 chains and
8,379 flip-flops. The scan flip-flops have only an
inverted output, so a chain inverts when it holds an odd number of them.

===================  =========  =======  ==========
Chains               Clock      Length   Inverting
===================  =========  =======  ==========
0 to 7               clk        553      yes
8 to 11, 13 to 15    clk        552      no
12                   axil_clk   91       yes
===================  =========  =======  ==========

ECO 1 stitches each of its five new flip-flops into the ``clk`` chain of
the nearest ungated ``clk`` flip-flop, just ahead of it, so the
``axil_clk`` chain keeps its 91 flip-flops. In the ECO's builds of runs
24 and 26 the scan flush passed on 16 chains and 8,384 flip-flops, with
the lengths below, where the chains not listed are as in the table above.
Each new flip-flop adds one inversion to its chain.

=====  =====  ======  ==========
Chain  Clock  Length  Inverting
=====  =====  ======  ==========
4      clk    554     no
5      clk    554     no
7      clk    555     yes
8      clk    553     yes
=====  =====  ======  ==========

7. Estimates and open points
============================

The flow's KLayout deck ran over every part of the die of the sixth
pass, in 54 windows with a 2 um halo (``make klayout-drc``, run 18), and
found no
marker of a rule outside those that sign-off lists as broken by stock
blocks too. Sign-off itself runs the deck on a sample of windows (50 of
247 in each run).

7.1 Estimates
-------------

The kit gives only typical views of the four SRAM macros. The timing at
SS and FF of every path into or out of a macro rests on those views,
with a derate of 10%, and is an estimate. So are the power of 50.6 mW at
SS on the workload (run 18) and the static drop, which counts each macro
at 3 mW.

7.2 Not checked
---------------

The following was not checked in run 18:

* LVS at transistor level. Sign-off traces the metal to the pins only.
* The 30 ps between the clock pins and the skew between neighbouring
  instances, which the block's sign-off takes as given.
* Hold at the top with flat timing. The block's smallest hold slack is
  6.9 ps at FF, into a curve SRAM's address (section 5).
