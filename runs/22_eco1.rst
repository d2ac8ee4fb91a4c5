.. ==========================================================================
.. 22_eco1.rst -- ECO 1, narrow-range output, on the released block
.. ==========================================================================

=================================================
Run 22: ECO 1, Narrow-Range Output, First Builds
=================================================

ECO 1 (specification, section 11) was built on the routed database of
release 1.2, the build of run 20 (commit 269dc94, whose released stages
equal those of every later commit). The patched RTL, model, bench and
cases were applied to a copy in ``build/eco1/src``, and ``make eco1-gds``
ran the ECO's stages in ``build/cortona_hdrc_eco1`` at the flow's thread
counts (8, and 12 for detailed routing). Three builds were made. Each
failed in a way that decided the next one.

First build: whole cones
------------------------

The first patch copied the whole fan-in cone of every changed endpoint
back to registers and ports::

   patch_cones: 5 new registers, 30 changed endpoints
   patch_cones: 546 cells added, 133 removed, 5 clock sinks added, 267 nets lose their wires

The detailed router stopped in its second iteration on a pin that lost
its access point::

   [ERROR DRT-1231] Pin u_chroma_reshaper.g_channel\[1\].piece_s1$_DFF_P_/SI does not have access point

A new inverter stood 0.16 um west of that flip-flop. The net of the pin
kept its wires, so the router had no access point for it when a later
iteration tore it up. The routing step now takes the wires of such a net
and starts again, as the block's own ECO does. The second try kept 518
violations from its second iteration to its 64th (165 shorts, 215
end-of-line keep-outs), most of them between new cells or wires and
start wires on M1 and M2 that ran over the new cells. The repair then
stopped at once::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_100444_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net19108

and the extraction showed -102.3 ps of setup at SS on ``rd_data[0]``,
whose copied read multiplexer ran through twelve gates of the smallest
size.

Second build: reused nets
-------------------------

Three changes followed. The copy stops at every net whose simulated
words equal a released net's, so the released gates of the read
multiplexer and of the chroma adders serve the new cones. Start nets
with wires on M1 and M2 over a new cell lose those wires before routing.
The repair marks no cell do-not-touch. It clones, removes and swaps the
pins of no cell instead, and start cells that it gives another outline
take their masters back::

   patch_cones: 240 cells added, 103 removed, 5 clock sinks added, 156 released nets reused, 257 nets lose their wires
   [INFO FLW-0091] 297 start nets with wires over new cells lose their wires.

The router cleared its 3,292 violations of the first iteration by the
sixth. The repair then stopped on a net whose route guides missed one of
its pins::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_100937_/Y' and net '_049776_' at grid (41325, 9405): found route to 14 pins, expected 15

That net was one that a copied cell now loaded. The patch had connected
the new pin without taking the net's wires, so its wires and guides did
not reach it. Every net that a copied cell loads now loses its wires and
is routed again.

Third build
-----------

The third build reused the same 240 copied cells and routed every net
that they load::

   patch_cones: 240 cells added, 103 removed, 5 clock sinks added, 156 released nets reused, 365 nets lose their wires
   [INFO FLW-0091] 269 start nets with wires over new cells lose their wires.
   [INFO FLW-0081] 874 nets without wires to route.

The router went from 3,497 violations in its first iteration to 0, and
no net was left without wires. The repair on the extraction stopped on
four nets whose guides missed a pin (RSZ-0074), each of which it then
left alone, and repaired the rest::

   [INFO FLW-0094] Net _049776_ and its driver are left out of the repair, their guides miss a pin.
   [INFO FLW-0090] 14 new sizes of start cells undone.
   [INFO FLW-0086] 136 nets changed by the repair lose their wires.
   [INFO FLW-0081] 165 nets without wires to route.

The repair's own estimate reached +6.0 ps of setup at SS, but 14 of the
sizes that reached it were on start cells and were undone. The ``shift``
repair found nothing to do. The flow's report (``reports/5_patch.txt``)
gives the timing by the flow's extraction.

=====================  ========  ============  =============
Figure                 Release   After patch   After repair
=====================  ========  ============  =============
Setup at SS (ps)       +11.8     -127.6        -66.3
Setup TNS at SS (ps)   0         -1,530.1      -460.2
Hold at FF (ps)        +6.9      +1.0          +5.7
Slew, capacitance      0, 0      0, 0          0, 0
=====================  ========  ============  =============

The worst path runs from ``g_chroma[1].scaled_s3[5]`` through the
released rounding and clamp gates (to 917 ps) and then five new gates of
the clip to ``tone_pixel[31]``. The clip was written after the clamp, in
the same register, so it lengthened a path that had about 140 ps to
spare by about 210 ps.

The place step was built with ``patch_route.tcl`` of commit 86ca7fc, and
the repair steps with that of commit 6bb1d0d, which only adds the
RSZ-0074 loop to the repair, a procedure that the place step does not
call. The place stage's stamp was written again by hand for the new
script so that the routed database was kept. A clean ``make signoff``
rebuilds every stage, so this shortcut stands only for this run.

Sign-off of the third build
---------------------------

The views were written from the build (``make eco1-views``), and the
configuration ``cortona_hdrc_eco1`` was run whole, with the locked
limits compared, beside the locked lock. Its ``--record`` rows were not
kept, since the build does not sign off. The verdict::

   SIGNOFF FAIL cortona_hdrc_eco1 (not signed off): 23 passed; failed: equiv, rtl, routing, lvs, parasitics, slack, rebuilt

The checks that failed, with the cause found for each:

========================  ==============================================  =============================================
Check                     Sign-off's line                                 Cause
========================  ==============================================  =============================================
slack                     setup/func/SS: -0.066274 ns, 18 of 17071        Chroma clip in series after the clamp
                          endpoints miss
routing, lvs, parasitics  4 nets open: clknet_leaf_520_clk_regs           Each new flip-flop's CLK pin was joined to a
                          (``narrow_s16``/CLK does not reach clkload106)  leaf net that kept its wires
                          and 3 more
equiv                     21 of 8383 registers' next states differ        ``tone_pixel[32]`` is ``$_SDFF_PP1_`` in the
                          (``m_px_tdata[32]``, ``store[*][32]``)          new netlist and ``$_SDFF_PP0_`` in the block,
                                                                          so it has no partner
rtl                       43 of 8741 registers' next states differ        ``tone_pixel[32]`` as for equiv, and 40
                                                                          ``chroma_code`` registers unmatched, which
                                                                          were not traced
rebuilt                   no file build/cortona_hdrc_eco1/views/          Views were not yet written when the run
                          cortona_hdrc.lef                                started
========================  ==============================================  =============================================

Among the 23 that passed are ``frozen`` (ports, pins, pin order,
outline, placement and clock tree, with the 103 removed gates and the 5
new sinks listed), the goals (0 start cells moved, 260 cells added
against 360, 1,097 nets rerouted against 1,100), ``bench`` and
``gatesim`` (16 and 24 items), ``coverage`` (100% lines, 99.5%
branches), ``mutants`` (100%, and 100% in control), ``crossings``,
``drc`` on 50 sampled windows, ``ir`` (0.82%), ``clocks`` and ``power``
(50.6 mW). Hold was +5.7 ps at FF in both modes. The own checks on the
same build passed for the scan flush (16 chains, 8,384 flip-flops, the
axil_clk chain unchanged at 91), the layout (52.53% utilization, 9.84%
SLVT), the floorplan, the four-state reset of the patched RTL and the
clock trees (``clk`` latest register 274.9 ps and skew 46.0 ps at SS,
``axil_clk`` 268.1 ps and 10.9 ps, their mean difference +3.1, -4.0 and
-8.6 ps at SS, TT and FF against 12 ps). The clock check reads the
database's connections, so the four open leaf wires did not show there.
The model check of the build's own views passed (worst 0.8 ps over 8,064
arcs), once it read the ``[[allow]]`` entries from the included file
that the configurations now share, and so did the abutment check at 50
ps of skew. The released block's model check passed with the same fix.

Fixes taken into the next build
-------------------------------

Commit 5ab29f2 takes in three fixes. The chroma clip's bounds are now
decided from the rounded value, beside the clamp, and no longer from the
clamped sample. The patch routes the clock leaf of every new flip-flop
again. It also gives each register whose inferred kind changed the new
netlist's name, which renames 14 registers (``tone_pixel[20]``,
``tone_pixel[32]`` and the 12 bits of ``luma12_s7``). The patch of the
new RTL copies 198 cells and removes 110, and the goals follow it
(specification, section 11.4). A ``frozen`` run on that patch alone,
before routing, counted the renamed registers as removed start cells and
as added clock sinks, so both names stand under ``except``. The bench
passed on the new RTL with the regenerated cases (``signoff run --only
design,bench`` on a patched copy), and so did the early sign-off of its
synthesized netlist.

Not checked
-----------

No build of commit 5ab29f2 has been routed and signed off. The whole-die
deck was not run on the ECO's block. ``make signoff`` with the ECO in it has not run as one
command, and the released block's whole sign-off run was not repeated
after its configuration was split into a shared file.
