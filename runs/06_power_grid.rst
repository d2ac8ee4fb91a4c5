.. ==========================================================================
.. 06_power_grid.rst -- static drop of the grid, estimated at placement
.. ==========================================================================

===========================================
Run 06: Power Grid Estimated at Placement
===========================================

Run 04 read a static drop of 5.78% on VDD and 5.64% on VSS at SS, worst at
the north-west FIFO SRAM, against 2%. Its drop maps were lost with the
machine, so the grid was judged again by the flow's own estimate
(``make ir-estimate``, flow/scripts/ir_estimate.tcl) on the third pass's
detail-placed database, before routing. The estimate scales the timer's
instance power at SS to the sign-off figure of run 04 (50.1 mW), adds
3 mW to each SRAM as sign-off does, and solves each rail in OpenROAD's
analyze_power_grid, fed over the M9 straps. On the run 04 grid it read::

   Worstcase IR drop: 4.84e-02 V
   Percentage drop  : 7.68 %

so it overstates sign-off's figure by a third, which leaves margin in
every grid judged by it.

With only the macros' power and the run 04 grid, the FIFO SRAMs alone
dropped 17.7 mV. The SRAM's current left its M5 straps through the M6
straps, which had no path up except over the M5 straps outside the macro
and the stacks from M5 to M8. The first new grid gives M7 straps of its
own, joins each layer only to the next, and lays dense M6 and M7 straps
over each macro. The macros alone then dropped 3.4 mV.

Breakdown
---------

The share of each layer was read by making it ideal (its resistance set
to nearly zero) in one run each, on the first new grid (M5 at 5.4 um,
M6 at 5.4 um, M7 at 10.8 um, M8 at 10.8 um, M9 at 20.871 um). The table
gives the VDD drop of each run.

===============================================  ==========
Layers made ideal                                VDD drop
===============================================  ==========
None                                             3.96%
M1 and M2 rails                                  2.10%
V1 to V4, the stacks from the rails to M5        2.48%
M5 straps                                        2.33%
M6 straps and V5                                 2.66%
M7 straps and V6                                 3.38%
M8 and M9 straps, V7 and V8                      3.82%
===============================================  ==========

The drop lies in the rails, the single-cut stacks from the rails to M5 and
the M5 and M6 straps. The pitch of the M5 straps sets both the length of
rail between two stacks and the current of each stack, so it was halved
and more. The mesh on M8 and M9 carries little of the drop.

Grids tried
-----------

The table lists each grid with the estimate of both rails.

=====  =====  =====  =====  =====  ======  =======  =======
Grid   M5     M6     M7     M8     M9      VDD      VSS
=====  =====  =====  =====  =====  ======  =======  =======
04     5.4    5.4    --     21.6   21.6    7.68%    8.17%
A      5.4    5.4    10.8   10.8   20.871  3.96%    3.92%
E1     2.7    5.4    10.8   10.8   20.871  2.89%    2.56%
E2     2.7    2.7    10.8   10.8   20.871  1.78%    1.72%
F1     2.16   5.4    5.4    10.8   20.871  1.51%    1.66%
F2     2.16   2.7    10.8   10.8   20.871  1.70%    1.59%
F3     2.16   2.7    5.4    10.8   20.871  1.15%    1.13%
=====  =====  =====  =====  =====  ======  =======  =======

Pitches are in um. Grid 04 has no M7 straps and joins M5 to M8 by stacks.
Grid F3 was chosen. Its M9 pitch is a sixth of the die's width, so that
the straps of abutted instances continue at one pitch.

The routed figure of grid F3 is recorded with the pass that routes it.

Design rules of the grid
------------------------

The grid of the pass, streamed from the power-grid stage with the taps
and macros, was run through the flow's KLayout deck over the whole die
(``make klayout-drc``, in 20 um tiles on 4 threads, 32 minutes)::

   V2.M3.AUX.2                 35316
   V4.M5.AUX.2                 74184
   V5.M6.AUX.2                 22280
   V6.M7.AUX.2                 99505
   V7.M8.AUX.2                120540
   total                      351825

Every marker is of one kind, a cut narrower than the strap above it,
which every cut on a supply strap wider than the minimum is, the stock
grid's M5 and M6 straps included. No marker of M6.W.2 or V7.M7.EN.1
remains. Each layer now joins only the next, so no stack from M5 to M8
leaves an M6 landing as tall as the M8 strap (M6.W.2 caps M6 at 640 nm)
or a V7 cut on an M7 landing too narrow to enclose it (V7.M7.EN.1).
Sign-off's deck, on its sample of windows of the routed block, found no
marker (run 07).
