.. ==========================================================================
.. specification.rst -- Cortona-HDRC block specification
.. ==========================================================================

==========================================
Cortona-HDRC HDR Composer and Tone Mapper
==========================================

1. Design
=========

Cortona-HDRC rebuilds one vertical stripe of a dual-layer HDR picture and
maps it to the panel. A base-layer pixel (10-bit YCbCr 4:4:4) and its
enhancement-layer residual (three 10-bit codes) enter on two AXI4-Stream
ports. The base layer is reshaped, luma by a piecewise second-order
polynomial and chroma by a first-order multivariate regression with cross
terms. The residual is dequantized and added, and the composed 16-bit
sample is tone mapped through a 256-entry curve. The result leaves as
12-bit YCbCr on a third AXI4-Stream port at one pixel per clock.

Four instances abut in a row to carry the 8K 120 Hz pixel rate of
4.752 GHz including blanking, so each runs at 1.188 GHz. A 320-bit bus
from the video decoder to the memory controller crosses every instance from
west to east through one register stage.

The block is one flat level, ``cortona_hdrc``, built on the ASAP7 kit. It
has two modes, ``func`` and ``shift``. The table below gives its main
figures.

========================  ==============================================
Item                      Value
========================  ==============================================
Core clock                1.188 GHz (841.7 ps)
Throughput                1 pixel per ``clk`` cycle, sustained
Latency L                 18 cycles (limit 24)
Reshaping pieces          ``PIECES`` = 2 per channel
Coefficient registers     834 bits, each with a shadow and an active copy
Skew FIFO                 512 residuals, two fakeram7_128x64
Tone curve                256 entries, two fakeram7_256x32 (ping-pong)
Pass-through              320 bits, one cycle
Die                       125.226 um x 187.920 um (section 8.1)
========================  ==============================================

2. Units
========

The block is made of the units below, one module each.

===========================  =====================================================
Module                       Function
===========================  =====================================================
``cortona_hdrc``             Top level, pass-through register, marker pipeline
``cortona_skew_fifo``        512-residual FIFO on two SRAM banks, prefetch queue
``cortona_stream_align``     Pairing, marker check, credits, swap hold
``cortona_luma_reshaper``    Piecewise second-order luma polynomial
``cortona_chroma_reshaper``  Cross-term regression of Cb and Cr
``cortona_dequantizer``      Residual offset, deadzone, slope and clip (three)
``cortona_composer``         Residual add with 16-bit saturation (three)
``cortona_tone_mapper``      Tone curve banks, interpolation, chroma gain
``cortona_output_buffer``    Credited output queue driving ``m_px``
``cortona_axil_slave``       AXI4-Lite protocol, reset sampling
``cortona_register_file``    Registers, shadow and active banks, commit
``cortona_product``          Signed product, rounded and saturated, pipelined
``cortona_sram_128x64``      Wrapper of the FIFO macro
``cortona_sram_256x32``      Wrapper of the curve macro
``cortona_clock_gate``       Clock gate with test enable
===========================  =====================================================

Every port, with its clock, edge and external delay, and every register
are specified in Cortona-HDRC Interface, sections 1 and 2.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The SoC divides ``clk`` by two and delivers the result on ``axil_clk``. Each
rising edge of ``axil_clk`` lies within 30 ps of a rising edge of ``clk`` at
the pins. Both clocks are created on their ports and timed together, so
every path between the domains is a timed single-core-period path and no
synchronizer is needed. The 30 ps is added to the uncertainty between the
two clocks, for setup and hold, and so are 12 ps for the difference of the
two clock trees inside the block (section 8.4).

The table lists the clocks of each mode.

=======  ============  ====================  ============  ==============
Mode     Clock         Period                Uncertainty   Between clocks
=======  ============  ====================  ============  ==============
func     ``clk``       841.7 ps (1.188 GHz)  8 / 25 ps     50 / 67 ps
func     ``axil_clk``  1683.4 ps (594 MHz)   8 / 25 ps     50 / 67 ps
shift    both          5.0 ns (200 MHz)      8 / 25 ps     50 / 67 ps
=======  ============  ====================  ============  ==============

Uncertainties are given as hold / setup. Logic on ``clk`` cannot tell which
of its edges coincides with an ``axil_clk`` edge, so no one-cycle pulse
crosses between the domains. Every event crossing is a toggle, or a level
held until it is acknowledged.

3.2 Resets
----------

Both resets are active low and synchronous, since ASAP7 scan flip-flops
have no asynchronous reset. Datapath registers carry no reset. A reset
pin is sampled by a register on ``axil_clk``:

* the core reset (``rst_n``) must stay low for at least two ``clk`` cycles.
  It is sampled on every ``axil_clk`` edge, so it takes effect, and ends,
  on a ``clk`` edge that coincides with an ``axil_clk`` edge;
* the AXI4-Lite reset (``axil_rst_n``) is sampled on every ``axil_clk``
  edge.

A core reset alone does the following, and nothing else:

* flushes the skew FIFO, the pixel pipeline and the output buffer, and
  clears ``m_px_tvalid``;
* returns every coefficient register, shadow and active, to its reset
  value, returns the curve select to bank 0 and clears the commit,
  the swap hold and the status bits. The curve memories keep their
  contents;
* holds ``s_bl_tready``, ``s_el_tready``, ``s_axil_awready``,
  ``s_axil_wready`` and ``s_axil_arready`` low while it lasts. The stream
  ready outputs fall after the first ``clk`` edge at which ``rst_n`` is
  low, and a transfer accepted on that edge is flushed with the rest;
* completes an AXI4-Lite access that is in flight when it begins with
  SLVERR. A register write then changes nothing, but a curve write may
  already have been carried out in the bank that was idle (see below);
* puts both input streams into resynchronization (section 4.2), so
  that after the reset each stream is discarded up to its next ``tuser``.

After a core reset the SoC must restart both sources at the same frame.
The block cannot tell two frames apart, so a source that restarts later
than the other pairs the wrong frames until the next core reset.

A curve write answered with SLVERR because a core reset began leaves
its entry unknown. The entry holds either the old or the new word, in
the bank that STATUS.CURVE_BANK did not name before the reset. The reset
returns the select to bank 0, so that bank stays idle if bank 0 was
active, and becomes active at once if bank 1 was. After such a reset,
software writes all 256 entries of bank 1 and commits with COEF and
CURVE set, and the SoC restarts the sources once the commit has been
answered. The first frame then reads bank 1, and bank 0 stays idle
until a curve update has written it in full (section 4.3). Frames that
start before the commit read bank 0, and their pixels are not defined
when bank 1 was active before the reset.

An AXI4-Lite reset alone drops the transfer in flight, returns the
AXI4-Lite channels to idle and holds the ready outputs low while it
lasts. A write in flight when it begins may or may not have taken
effect, and its response is dropped. The pixel path keeps running and
no other register changes.

Neither reset creates a register access. The request and response
toggles between the domains are masked while either reset is asserted,
and each receiving copy then follows its sending toggle, so no toggle
differs from its copy when the resets end.

Every bank clock gate is open while the core reset is asserted, so that
the gated registers see it. The edge-by-edge outcome of each reset at the
ports, and of the first access after it, is tabled in Cortona-HDRC
Interface, section 3.5.

3.3 Modes
---------

In ``shift``, ``scan_en`` is 1 and both clock pins carry the 200 MHz shift
clock. In ``func``, ``scan_en`` is held at 0 by case analysis. Every clock
gate takes ``scan_en`` on its test enable, so the chains shift through
gated registers. Every flip-flop of the block is on one of 16 chains,
with ``scan_in[n]`` and ``scan_out[n]`` for chain n. The RTL holds
``scan_out`` at 0, and the chains are stitched after placement.

4. Operation
============

4.1 Pixel flow
--------------

A residual is accepted on ``s_el`` whenever the skew FIFO has room. The
FIFO holds at least 512 residuals. ``s_el_tready`` stays high while fewer
than 512 are held, and may stay high for a few more. A base pixel is
accepted on ``s_bl`` when the residual at the head of the FIFO is present,
the output buffer has a free entry for the pair, no swap hold is in force
and no reset is asserted. The pair then enters the pipeline, and the
residual leaves the FIFO. While the base stream resynchronizes after a
mismatch (section 4.2), base pixels are accepted whether or not a
residual is present, and no base pixel is accepted while one with
``tuser`` waits for its residual.

The pipeline never stalls. A pair is accepted only against a free entry
of the output buffer, counted by a credit counter in the aligner, so
back-pressure on ``m_px_tready`` reaches the inputs and never the
pipeline. The credit returns through registers, so the output buffer
holds at least the pipeline latency plus the credit return delay
(section 6.3).

The latency L is the number of ``clk`` cycles from the edge at which a
base pixel is accepted (``s_bl_tvalid`` and ``s_bl_tready`` high) to the
edge after which its output shows ``m_px_tvalid`` high, with
``m_px_tready`` held high. L is fixed by the RTL at 18 and must not
exceed 24. It holds for every pixel, each frame's first included, except
a base pixel kept by a resynchronization (section 4.2), which waits for
its residual. With residuals ahead and ``m_px_tready`` high, one pixel is
accepted and one is delivered every cycle. A residual can be paired at
the latest six ``clk`` cycles after its acceptance, so one pixel per
cycle needs each residual accepted at least six cycles before its base
pixel.

Every port output comes from a register.

4.2 Marker check and resynchronization
--------------------------------------

The aligner compares ``tuser`` and ``tlast`` of each base pixel with those
stored with the residual it is paired with. On a mismatch the pair is
not sent on, STATUS.MISMATCH is set, and the aligner resynchronizes:

* when only the base pixel has ``tuser``, the base pixel is kept, and
  residuals are discarded up to the next one with ``tuser``;
* when only the residual has ``tuser``, the residual is kept, and base
  pixels are discarded up to the next one with ``tuser``;
* otherwise (``tuser`` equal, ``tlast`` different) both are discarded, and
  each stream up to its next element with ``tuser``.

Each stream that resynchronizes after a mismatch discards its elements
as they arrive, whatever the other stream does. A discarded base pixel is accepted
(``s_bl_tready`` high) and dropped, and it needs no credit. The base
pixel with ``tuser`` that ends a resynchronization waits until its
residual is at the head of the FIFO. Pairing resumes with the two
elements that carry ``tuser``. A lost ``tuser`` cannot be told from
extra elements. The block then pairs each base frame with the residuals
of the next frame (a residual's ``tuser`` lost) or of the previous one
(a base pixel's), or stops taking base pixels while the residual source
cannot run a frame ahead, until a core reset with both sources
restarted at the same frame (section 3.2).

STATUS.MISMATCH is set one ``clk`` cycle after the edge at which the
pair is compared. It is set by the compared pair only, not by the
elements discarded after it, and a write of 1 that meets a new mismatch
leaves it set. After a core reset both streams are in
resynchronization, and base pixels are taken only once the residual
with ``tuser`` is at the head of the FIFO (Cortona-HDRC Interface,
section 3.5).

4.3 Bank swap
-------------

Software writes the shadow coefficient registers and the idle curve bank,
then writes COMMIT. The aligner knows that the next pair starts a frame
from the ``tuser`` stored with the residual at the FIFO head. When that
residual is at the head and COMMIT is nonzero, the aligner samples the
commit, holds ``s_bl_tready`` low, and waits until every earlier pixel has
passed the last stage that reads an active register, which is 14 cycles
after its acceptance (section 6.2). This drain fits in the vertical
blanking. In one cycle it then loads the active coefficients from the
shadow registers (COMMIT.COEF), flips the curve select (COMMIT.CURVE) and
clears the sampled bits of COMMIT. The frame's first pixel is accepted
after the swap, and its latency is L like any other.

From the sample to the swap the commit is frozen. Writes to COMMIT, to the
shadow registers and to the curve window are refused with SLVERR. While a
commit is pending and not yet sampled, writes to the shadow registers and
the curve window are also refused, and a write of 0 to COMMIT withdraws
it. A withdrawal that falls on the edge of the sample is refused, and the
swap goes ahead. STATUS.LAST_SWAP tells whether the last commit ended in a
swap (1) or a withdrawal (0). A nonzero write to COMMIT that is not
refused replaces its bits, and a write of 0 with no commit pending
changes nothing.

A commit whose write response has been received before the frame's first
base pixel is presented takes effect at that frame.

COMMIT has one bit for the coefficients and one for the curve, since the
curve banks are exchanged and not copied. The curve select flips only on
a curve commit. A curve update writes all 256 entries of the idle bank,
and a bank that was never written holds unknown values. The memories keep
their contents through both resets, so a bank may be committed again
without rewriting it, except after a core reset that refused a curve
write (section 3.2).

The active coefficient registers are clocked through clock gates whose
enable is the swap pulse or the core reset. With ``PIECES`` = 2 the swap
drives 14 gate enables instead of 834 register enables. Each of the 60
shadow registers is gated by its write decode or the core reset. The
register that ECO 1 adds is held without a clock gate (section 11.2).

5. Arithmetic
=============

5.1 Notation
------------

``rnd(p, s)`` rounds half up: it is ``floor((p + 2^(s-1)) / 2^s)`` for
s >= 1, and p for s = 0. For a signed p the floor is an arithmetic right
shift. ``satN(x)`` clamps x to the signed N-bit range
[-2^(N-1), 2^(N-1) - 1]. ``satu16(x)`` clamps x to [0, 65535]. Every
other sum and product is exact, and the tables below give the width in
which it is held.

Coefficients are signed 16-bit. Samples y, cb and cr are the unsigned
10-bit codes of the base pixel.

5.2 Piece select
----------------

Each channel has ``PIECES - 1`` pivots of 10 bits. The piece of a sample
x is the number of pivots that are at most x, so pivots in ascending
order give the usual piece index. The luma piece is chosen from y, the
Cb piece from cb and the Cr piece from cr.

5.3 Luma reshaper
-----------------

With the coefficients c0, c1 and c2 of the chosen piece, the luma
reshaper forms the quantities below.

=======  ==========================  ====================
Name     Value                       Format
=======  ==========================  ====================
y*y      exact                       unsigned 20-bit
c1*y     exact                       signed 26-bit
c2*y*y   exact                       signed 36-bit
t0       sat25(c0 * 1024)            signed 25-bit
t1       sat25(c1 * y)               signed 25-bit
t2       sat25(rnd(c2 * y*y, 10))    signed 25-bit
sum      t0 + t1 + t2                signed 27-bit
Y16      satu16(rnd(sum, s))         unsigned 16-bit
=======  ==========================  ====================

The shift s is LUMA_SHIFT.

5.4 Chroma reshaper
-------------------

Each chroma channel, Cb and Cr, has its own coefficients c0 to c7 for the
chosen piece, its own pivots and its own shift. The sample products are
formed once and shared by both channels. Each channel forms the
quantities below.

===========  ===============================  ====================
Name         Value                            Format
===========  ===============================  ====================
y*cb         exact (likewise y*cr, cb*cr)     unsigned 20-bit
y*cb*cr      exact                            unsigned 30-bit
c1*y         exact (likewise c2*cb, c3*cr)    signed 26-bit
c4*y*cb      exact (likewise c5, c6 terms)    signed 36-bit
c7*y*cb*cr   exact                            signed 46-bit
t0           sat25(c0 * 1024)                 signed 25-bit
t1           sat25(c1 * y)                    signed 25-bit
t2           sat25(c2 * cb)                   signed 25-bit
t3           sat25(c3 * cr)                   signed 25-bit
t4           sat25(rnd(c4 * y*cb, 10))        signed 25-bit
t5           sat25(rnd(c5 * y*cr, 10))        signed 25-bit
t6           sat25(rnd(c6 * cb*cr, 10))       signed 25-bit
t7           sat25(rnd(c7 * y*cb*cr, 20))     signed 25-bit
sum          t0 + ... + t7                    signed 28-bit
C16          satu16(rnd(sum, s))              unsigned 16-bit
===========  ===============================  ====================

The shift s is CB_SHIFT or CR_SHIFT. Every term is on the 10-bit term
scale, so the channel's shift acts on terms of one scale, and a
cross-term correction of 1% can be expressed at any gain that the shift
allows.

5.5 Dequantizer
---------------

Each channel has an offset O (10-bit code), a deadzone threshold T
(10-bit), a slope S (signed 16-bit), a shift D (4-bit) and a clip C
(unsigned 16-bit). From the residual code r it forms the quantities
below.

=====  ==========================================  ================
Name   Value                                       Format
=====  ==========================================  ================
d      r - O                                       signed 11-bit
z      d - T if d > T, d + T if d < -T, else 0     signed 11-bit
S*z    exact                                       signed 27-bit
v      sat17(rnd(S * z, D))                        signed 17-bit
e      min(max(v, -C), C)                          signed 17-bit
=====  ==========================================  ================

5.6 Composer
------------

Each composed sample is satu16(R16 + e), where R16 is the reshaped sample
of its channel and e its dequantized residual. The sum is held in signed
18 bits. Chroma samples are offset binary, with 32768 as zero.

5.7 Tone mapper
---------------

The curve has 256 entries, each a 16-bit value V (unsigned, low half of
the word) and a 16-bit slope G (signed, high half). From the composed
luma Y16, with a = Y16[15:8] and f = Y16[7:0], and from each composed
chroma sample C16 with the chroma gain K (signed 16-bit, 12 fraction
bits), the tone mapper forms the quantities below.

=============  ===================================  ================
Name           Value                                Format
=============  ===================================  ================
G[a]*f         exact                                signed 24-bit
i              rnd(G[a] * f, 8)                     signed 16-bit
V[a] + i       exact                                signed 18-bit
Yt             satu16(V[a] + i)                     unsigned 16-bit
C16 - 32768    exact                                signed 16-bit
K*(C16-32768)  exact                                signed 32-bit
q              sat17(rnd(K * (C16 - 32768), 12))    signed 17-bit
Ct             satu16(32768 + q)                    unsigned 16-bit
=============  ===================================  ================

The value i never needs saturation. The 12-bit output of each sample x
(Yt, and Ct of each chroma channel) is min(4095, rnd(x, 4)).

5.8 Worked example
------------------

With all pivots 1023, luma c0 = 0, c1 = 16384, c2 = 0 and LUMA_SHIFT = 8,
the luma reshaper gives Y16 = 64 * y, which maps the 10-bit code onto the
16-bit scale. With Cb c2 = 16384, the other Cb coefficients 0 and a shift
of 8, Cb16 = 64 * cb, which is 32768 at cb = 512. A chroma gain of 4096
leaves chroma unchanged.

6. Pipeline and latency
=======================

6.1 Stages
----------

Pipeline registers are numbered from the aligner's pair register, so a
pair accepted at the end of cycle 0 sits in register k during cycle k.
The table below follows a pair through every unit, register by register.
A product is spread over two to four registers, of which the last rounds
and saturates.

.. list-table::
   :header-rows: 1
   :widths: 8 32 32 28

   * - Reg.
     - Luma and tone curve
     - Cb and Cr
     - Residual codes
   * - 1
     - Aligner pair register
     - Aligner pair register
     - Aligner pair register
   * - 2
     - Piece select, y*y partial products
     - Piece select, cross-product partials
     - Y: z. Cb, Cr: delay
   * - 3
     - y*y
     - y*cb, y*cr, cb*cr
     - Y: S*z, stage 1. Cb, Cr: delay
   * - 4
     - t2 stage 1
     - y*cb*cr partial products
     - Y: S*z, stage 2. Cb, Cr: delay
   * - 5
     - t2 stage 2, t1 stage 1
     - y*cb*cr
     - Y: S*z, stage 3. Cb, Cr: delay
   * - 6
     - t0, t1, t2
     - t7 stage 1
     - Y: rounding half added. Cb, Cr: z
   * - 7
     - Pair sums, rounding half
     - t7 stage 2, t4 to t6 stage 1
     - Y: shift. Cb, Cr: S*z, stage 1
   * - 8
     - Sum
     - t7 stage 3, t4 to t6 stage 2, t1 to t3 stage 1
     - Y: sat17. Cb, Cr: S*z, stage 2
   * - 9
     - Shift, satu16: Y16
     - t0 to t7
     - Y: clip, e. Cb, Cr: S*z, stage 3
   * - 10
     - Composer: luma sample, curve address
     - Pair sums
     - Cb, Cr: rounding half added
   * - 11
     - Curve macro read
     - Quad sums, rounding half
     - Cb, Cr: shift
   * - 12
     - Read data register
     - Sum
     - Cb, Cr: sat17
   * - 13
     - Bank select: V, G
     - Shift, satu16: C16
     - Cb, Cr: clip, e
   * - 14
     - G*f stage 1
     - Composer: chroma samples
     -
   * - 15
     - i
     - Chroma gain stage 1
     -
   * - 16
     - V + i, 12-bit format
     - Chroma gain stage 2
     -
   * - 17
     - Delay
     - q
     -
   * - 18
     - Delay
     - 12-bit format
     -
   * - 19
     - Output register
     - Output register
     -

The output register is loaded at the end of cycle 18, 18 edges after the
acceptance edge, so L = 18. The six cycles below the limit of 24 are kept
for stages that timing closure may need. The luma path has two spare
registers (17 and 18), where a stage can be added without changing L.

6.2 Register reads
------------------

The swap must wait until the last pair of a frame has read every active
register. The table below gives the cycle in which each active register
is read.

=====  =====================================================================
Cycle  Active registers read
=====  =====================================================================
1      Pivots of every channel, Y DQ_OFFSET and DQ_THRESHOLD
2      LUMA_COEF c2, Y DQ_SLOPE
3      LUMA_COEF c1
4      LUMA_COEF c0, chroma c7, Y DQ_SHIFT
5      Chroma c4 to c6, Cb and Cr DQ_OFFSET and DQ_THRESHOLD
6      LUMA_SHIFT, chroma c1 to c3, Cb and Cr DQ_SLOPE
7      Chroma c0
8      Y DQ_CLIP, Cb and Cr DQ_SHIFT
10     CB_SHIFT, CR_SHIFT, curve select
12     Cb and Cr DQ_CLIP
14     CHROMA_GAIN, and OUTPUT_RANGE from ECO 1 on (section 11.2)
=====  =====================================================================

The last read is in cycle 14, so the swap takes place at the earliest at
the end of cycle 14 of the last pair, and the drain is 14 cycles.

6.3 Output buffer credits
-------------------------

A credit is taken when a pair is accepted in cycle 0. Its pixel can leave
the output register at the end of cycle 19, the credit return is
registered in cycle 20, and the credit can be spent again in cycle 21. A
credit therefore goes round in 21 cycles, and the aligner holds 21
credits, one for each entry of the output buffer (the output register
and 20 stored entries). With fewer, the rate falls to 20/21 of a pixel
per cycle even with ``m_px_tready`` held high.

7. Memories
===========

The kit's 128x64 and 256x32 macros each have one read-write port. The table
lists the four macros.

=================  ===============  ==============  =========================================
Instance           Macro            Size (um)       Use
=================  ===============  ==============  =========================================
``u_fifo_bank0``   fakeram7_128x64  16.72 x 21.60   Skew FIFO, even words
``u_fifo_bank1``   fakeram7_128x64  16.72 x 21.60   Skew FIFO, odd words
``u_curve_bank0``  fakeram7_256x32  8.36 x 42.00    Tone curve bank 0, V low and G high half
``u_curve_bank1``  fakeram7_256x32  8.36 x 42.00    Tone curve bank 1
=================  ===============  ==============  =========================================

A FIFO entry holds a 30-bit residual with its ``tuser`` and ``tlast``, 32
bits in all. The 512 entries of the skew take 16,384 bits, which is two
macros of 128 words of 64 bits, with two entries in each word. Entry e
lies in bank e[1], word e[8:2] and half e[0], so consecutive words
alternate between the macros. At one residual per cycle each macro then
sees at most one write and one read in every four cycles, and one port
suffices. A write wins a conflict for a macro, and a six-entry prefetch
queue hides the read latency from the aligner.

A curve entry holds a 16-bit value and a 16-bit slope, so one bank of
256 entries fills one 256x32 macro. The two banks are used ping-pong.
The active bank is only read and the idle bank is only written, so each
needs one port.

The kit ships only typical timing views for these macros, so every figure
that rests on them is an estimate, and a 10% derate applies to them at
sign-off. Each macro is counted at 3 mW in the drop analysis.

8. Floorplan and clocking
=========================

8.1 Outline
-----------

The outline is 2:3, width to height, at 52% utilization. Utilization
counts every standard cell of the routed block (taps, tree, scan and
repair cells included, fill and decap excluded) and the macros, over the
core area. The outline was first estimated from the synthesized netlist,
allowing for the growth of each flip-flop into its scan version and 12%
for taps and repair. At RTL freeze it was derived again from the area of
the first full pass after routing (run 03), as the table below shows,
and it is fixed in the flow's settings from then on.

=================================================  ==================
Step                                               Value
=================================================  ==================
Standard cells of the routed first pass            10,230.4 um2
Macros                                             1,424.5 um2
Routed area                                        11,654.9 um2
Core area at 52%                                   22,413.3 um2
Core height at 2:3, on the 2.16 um grid            183.600 um
Core width, on the 0.054 um site                   122.418 um
Utilization at this outline                        51.9%
Margin, west and east / north and south            1.404 / 2.160 um
Die                                                125.226 x 187.920 um
=================================================  ==================

The first outline, from synthesis, was 120.960 x 181.440 um of core, on
which the routed first pass reached 53.1%.

8.2 Edges and macros
--------------------

Pixels flow from north to south, and the pass-through runs from west to
east.

::

               north: s_el, rst_n | clk | s_bl, axil, scan_in
      +-------------------------------------------------------+
      |  [FIFO bank0]>     aligner, FIFO control  <[FIFO bank1] |
      |               AXI4-Lite, register file                  |
      |      luma reshaper | chroma cross products              |
    W |          chroma regression, both channels               | E
      |            dequantizers, composers                      |
      |  [curve0]>          tone mapper             <[curve1]   |
      |                    output buffer                        |
      +-------------------------------------------------------+
                      south: m_px, scan_out

The 320 ``pt_in`` pins are spread evenly over the core height on the west
edge, alternating between M4 and M6, and each ``pt_out`` pin stands at
exactly the height of its ``pt_in`` pin on the east edge. On the north
edge, ``clk`` stands at the centre, ``s_el`` and ``rst_n`` to the west of
it, and ``s_bl``, ``axil_clk``, ``axil_rst_n``, ``s_axil``, ``scan_en``
and ``scan_in`` to the east. ``m_px`` and ``scan_out`` are spread along
the south edge. North and south pins are on M5.

The FIFO macros are placed flush with the north core edge and the curve
macros flush with the south core edge, 5 um in from the west and east
core edges. Every macro pin lies on one edge of the macro, so the western
macro of each pair is mirrored about its vertical axis and both face the
centre. The mirror keeps each pin on its M4 track. Each macro has a halo
and a placement blockage of 2 um. Macro obstructions cover M1 to M4 only,
so M5 to M7 pass over them.

8.3 Power grid
--------------

The static drop must stay within 2% per rail at SS, which is 12.6 mV at
0.63 V. Run 04 drew 50.1 mW at SS, and sign-off adds 3 mW to each SRAM,
so the block draws about 62 mW, or 99 mA on each rail, over 22,476 um2 of
core. That is 4.4 uA/um2 on average, and an SRAM draws several times as
much over its own area. The grid is sized for 80 mW, which leaves room
for the hold buffers and repairs of later passes.

The kit gives the rails 70 ohm/um (M1) and 46 ohm/um (M2) and each cut of
V1 to V3 17.2 ohm, so most of the drop lies in the rails and in the
single-cut stacks from the rails to M5 (runs, record 06). The pitch of the
M5 straps sets both the rail length between two stacks and the current of
each stack, and it is therefore the densest. Each layer joins only the
next one, so that no via stack leaves a landing on M6 or M7 wider than the
straps that meet there. The table lists the grid.

=====  ======================  ===========  ==========================
Layer  Width and spacing (um)  Pitch (um)   Use
=====  ======================  ===========  ==========================
M1     0.018                   0.27 (rows)  Rails of the cells
M2     0.018                   0.27 (rows)  Rails, joined to M1
M5     0.120, 0.072            2.16         Vertical straps
M6     0.288, 0.096            2.7          Horizontal straps
M7     0.544, 0.100            5.4          Vertical straps
M8     1.6, 1.0                10.8         Mesh, supply pins
M9     1.6, 1.0                20.871       Mesh, supply pins
=====  ======================  ===========  ==========================

The M9 pitch is a sixth of the die's width, so that the straps of four
abutted instances continue at one pitch, and the chip's grid lands on
them. M8 and M9 carry only the supplies. Over each SRAM, M5 straps at a
2.16 um pitch join the macro's M4 supply pins, and M6 and M7 straps of
0.544 um at a 2.7 um pitch carry its current up to M8. Tap cells stand
every 25 um.

The flow's own estimate (``make ir-estimate``) scales the timer's
instance power to the sign-off figure and solves each rail fed over the
M9 straps. It read this grid at 1.15% on VDD and 1.13% on VSS at 50.1 mW
(record 06), and the grid of run 04 at 7.68%, which sign-off read at
5.78%. The drop grows in proportion to the current, so by the estimate
the grid holds 2% up to about 100 mW, and at 80 mW it reads 1.5%.
Sign-off read the routed grid at 0.73% on VDD and 0.82% on VSS at
50.2 mW (run 07), and at the same figures at 50.6 mW on the fourth pass
(run 09), on the fifth (run 14) and on the sixth (run 18).

8.4 Clock trees
---------------

The core clock tree starts from the ``clk`` pin at the north centre, and
the ``axil_clk`` tree from its pin east of it. Their insertion delays must
stay within 350 ps and 420 ps at SS, and the skew of each within 80 ps.
Every path between the domains is timed within one core period, so the
tree with the smaller mean latency is delayed at its root until the two
means agree. Each SRAM clock pin hangs on the nearest leaf net of its own
register tree, so that the macro is clocked with the registers it
exchanges data with.

The delay at the root of the ``axil_clk`` tree is a chain of small
buffers, mostly cell delay, while the ``clk`` tree has large buffers and
long wires. Cell delay scales more between corners than wire delay, so the
difference of the two trees' mean insertion falls from SS to FF. On the
third pass's routed block it was 23.7 ps at SS, 13.3 ps at TT and 7.0 ps at
FF, a fall of about 17 ps. No choice of chain length makes it zero at both
ends; centred, it stays within about 9 ps.

The chain alternates two threshold flavours of one buffer footprint. A
flavour can be exchanged without moving a cell or a wire, so the chain is
trimmed twice: after legalization of the tree, and on the extraction of
the routed block after the ECO. Each trim sets as many
buffers to the slower flavour as makes the larger of the differences at SS
and FF smallest. One exchange moves the difference by about 3 ps at SS and
1 ps at FF. On the fourth pass the trim on the extraction set 2 of the 9
buffers slow, and the difference read +5.5 ps at SS, -2.0 ps at TT and
-6.9 ps at FF (run 09); on the fifth, after the ECO, again 2 of 9, and
+4.6 ps, -2.7 ps and -7.4 ps (run 14); on the sixth, again 2 of 9, and
+5.5 ps, -2.0 ps and -6.9 ps (run 18).

The hold uncertainty between the clocks is the ordinary 8 ps with the
30 ps at the pins and an allowance for the trees' difference added, and
the timer applies it to the crossings in place of the 8 ps, not on top of
it; the setup uncertainty between the clocks carries the same allowance.
The table derives the budget for the mean insertion delay of the
``axil_clk`` registers less that of the ``clk`` registers, which holds at
SS, TT and FF.

=========================================  ======
Item                                       Hold
=========================================  ======
Uncertainty between the clocks             50 ps
Edges apart at the pins                    30 ps
Ordinary hold uncertainty                  8 ps
Budget for the difference of the trees     12 ps
=========================================  ======

The budget covers the centred difference of about 9 ps and one trim step
at SS. The timer sees the difference too, because the clocks are
propagated at every corner, and it shows in the slack of the crossings;
the allowance keeps a crossing that is repaired at one corner met at the
others while the difference moves within the budget.

Cells use LVT, with SLVT on at most 25% of cells for the SoC's standby
leakage.

9. Sizes and margins
====================

9.1 Cell count
--------------

The first estimate was 45,500 cells at four pieces before scan and the
clock tree, against a target of about 50,000 placed cells. The first synthesis
of the full RTL gave the counts below.

======  ==========  ===========  ===============
PIECES  Cells       Flip-flops   Cell area (um2)
======  ==========  ===========  ===============
4       66,279      9,737        10,219
2       62,553      8,379        9,671
======  ==========  ===========  ===============

Both lie above 50,000, so ``PIECES`` is 2, the setting nearest the target.
The chroma reshaper holds about 34,000 of the cells, most of them in its
16 coefficient products and their pipeline registers. The sign-off limit
keeps a ceiling of 100,000 cells, and the count is reported at every
synthesis against 50,000. These figures are synthesis figures.

9.2 Coefficient registers
-------------------------

With ``PIECES`` = 2 the coefficient set holds 834 bits: 96 of luma
coefficients, 512 of chroma coefficients, 30 of pivots, 12 of reshaper
shifts, 168 of dequantizer settings and 16 of chroma gain. The shadow and
active copies hold 1,668 flip-flops. The active copy is split into 14
groups of at most 60 bits, each behind one clock gate. With four pieces
the set would hold 1,502 bits in 24 groups.

9.3 Period budget
-----------------

Every budget below counts from the mean clock arrival at the registers
and takes the setup uncertainty off the period. The table gives the time
left inside the block for each kind of path in ``func``.

=================================================  ============  ========
Path                                               External      Inside
=================================================  ============  ========
``clk`` register to ``clk`` register               --            816.7 ps
``axil_clk`` register to ``axil_clk`` register     --            1658.4 ps
Between ``clk`` and ``axil_clk`` registers         --            774.7 ps
Stream input to register                           420 ps        396.7 ps
Register to ``s_bl_tready``, ``s_el_tready``       420 ps        396.7 ps
``m_px_tready`` to register, register to ``m_px``  380 ps        436.7 ps
``pt_in`` to register, register to ``pt_out``      408 ps        408.7 ps
``rst_n`` to ``clk`` register                      420 ps        396.7 ps
``rst_n`` to ``axil_clk`` register                 420 ps        354.7 ps
AXI4-Lite port to register, register to port       760 ps        898.4 ps
=================================================  ============  ========

A ready output that answered ``tuser`` in the same cycle would need
420 + 420 + 25 = 865 ps against a period of 841.7 ps. Every port output
therefore comes from a register, and the aligner takes the frame start
from the residual already in the FIFO. A product of 16 by up to 30 bits
is spread over two to four stages, so that each stage fits in the
816.7 ps.

10. Verification
================

10.1 Model and cases
--------------------

A bit-exact Python model of the datapath, the register file and the
aligner comes before the RTL, with its own unit tests (``make
model-test``). A generator writes the testbench cases from the model into
``tests/cases``, each as a script of stream and register operations, the
stimulus words and the expected output pixels.

10.2 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
model, by a different author from the RTL. It compares every output
pixel, response and read value with the case, and fails on a watchdog.
Each run is selected by its ``+test`` argument, as listed below.

================  ========================================================================
Run               What it does
================  ========================================================================
``workload``      Frames with a full commit before each and a blanking gap between them,
                  no back-pressure. Prints ``FIGURE pixels_per_cycle`` and
                  ``FIGURE latency_cycles``.
``backtoback``    Frames back to back with a coefficient commit before each frame start
``stalls``        Random valid and ready on all three streams, commits of every kind
                  (seeds 1 and 2)
``skew``          Residuals 512 ahead with commits on the way, then the base layer ahead
``commit``        Register map, refusals, replacement, withdrawal, a coefficient-only
                  commit that keeps the curve, one swap per commit at both phases
``race``          COMMIT writes, withdrawals and STATUS reads swept across the sample
``mismatch``      Every marker mismatch, resynchronization, MISMATCH clear
``core_reset``    Core reset mid-frame after odd and even numbers of writes, with a
                  commit pending, then a frame at reset values, then the case
                  ``curve_reset``: curve writes met by a core reset at both curve
                  selects, and writes of 0 to COMMIT with nothing pending
``axil_reset``    AXI4-Lite reset mid-frame while pixels flow; the commit survives
``passthrough``   Random data on ``pt_in``, checked on ``pt_out`` one cycle later
``arith``         Saturating and full-scale coefficient sets, every term near its limit
================  ========================================================================

``pixels_per_cycle`` is counted from each frame's first output pixel to
its last, and ``latency_cycles`` is the largest latency of any pixel that
met no back-pressure. The limits hold them to at least 1.0 and at most 24.

10.3 Sign-off
-------------

The ``signoff`` command runs the testbench on the RTL and the netlists,
with line and branch coverage and mutants (``make bench-check`` for the
RTL part). It judges the level ``cortona_hdrc`` in both modes at SS and
FF with 5% OCV, together with the port budgets, the drop and the layout
checks.

10.4 Own checks
---------------

The project's own scripts cover what the command does not measure. The
reset check is also run on RTL with a response flag left without reset,
and the floorplan check on a block with one macro moved off its edge, and
both must fail there.

========================  =========================  ===================================================
Check                     Target                     What it checks
========================  =========================  ===================================================
Four-state reset          ``make reset-check``       Icarus simulation of the RTL with unknown inputs;
                                                     no control output is unknown after either reset
Scan flush                ``make scan-flush``        Shifts patterns through every chain of the final
                                                     netlist
Clock tree                ``make clock-check``       Insertion delay and skew of both trees at SS, TT and
                                                     FF on the routed block, without OCV, against 350,
                                                     420 and 80 ps at SS, and the difference of the
                                                     trees' mean insertion against section 8.4
Layout                    ``make layout-check``      Utilization of 52% within 2 points, SLVT share at
                                                     most 25%
Floorplan                 ``make floorplan-check``   Outline, macro edges and orientation, pin sides,
                                                     routing layers and chains of the placed block
Timing models             ``make model-check``       Every port arc of the Liberty views at SS, TT and
                                                     FF within 10 ps of the block's own timing
Abutment                  ``make abutment-check``    Pins of the LEF view against their twins, and the
                                                     pass-through between four abutted instances
========================  =========================  ===================================================

Each own check has a second target that builds a bad input and requires
the check to fail on it: ``clock-check-fault`` delays one leaf net of the
``clk`` tree, ``clock-check-balance-fault`` delays the ``axil_clk``
root, ``scan-flush-fault`` cuts a chain, moves a flip-flop to the
other clock and ties a scan enable low, and ``layout-check-fault`` swaps a
third of the cells to SLVT and grows the core, ``model-check-fault``
moves one arc of a model by 15 ps, and ``abutment-check-fault-pin`` and
``abutment-check-fault-skew`` move one pin by a track and exceed the
allowed skew. ``make signoff`` builds the views and runs every own check
after the command.

10.5 RTL freeze
---------------

The RTL is frozen as of commit 0850fb1, whose RTL the full passes of the
block were built from. Neither the placed nor the routed passes called
for an RTL change, since the clock insertion delay that the first pass
missed was mended in the flow. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the outline of
section 8.1 stays fixed.

11. ECO 1, narrow-range output
==============================

11.1 Change
-----------

The panel's timing controller takes narrow-range video, so the block can
clip its 12-bit output to the narrow range of ITU-R BT.2100 (Table 9,
12-bit narrow range). The change is a functional ECO on the routed block
of release 1.2. The released RTL, bench, cases and flow stay as they are
and keep building and signing off the released block.

The register OUTPUT_RANGE at 0x01C holds the bit NARROW (Cortona-HDRC
Interface, section 2.6). It is a shadow register with an active copy
that loads at a swap with COMMIT.COEF set, and a core reset clears both
copies. With the active NARROW at 1, each 12-bit sample of section 5.7
is clipped to the bounds below. With NARROW at 0 the output is equal to
that of release 1.2.

======  ===========  ============
Sample  Lowest code  Highest code
======  ===========  ============
Y       256          3760
Cb, Cr  256          3840
======  ===========  ============

The same patch mends two faults of release 1.2 (section 11.6). Latency,
throughput, ports, pins, the outline, the SRAMs, the clock structure and
the modes are unchanged, and every limit of the block applies as before.

11.2 Pipeline
-------------

A swap can load the active registers while the last pixels of the old
frame are still in registers 15 to 18, since the drain is set by the last
active read, CHROMA_GAIN in cycle 14 (section 6.2). The active NARROW is
therefore read in cycle 14 beside CHROMA_GAIN and carried in a one-bit
delay line (registers 15 to 17) to the clips, so every pixel of a frame
is clipped with that frame's setting. The table gives the registers that
change.

=====  ===================================  =====================================
Reg.   Luma                                 Cb and Cr
=====  ===================================  =====================================
15     NARROW delay                         Chroma gain stage 1, NARROW delay
16     V + i, 12-bit format                 Chroma gain stage 2, NARROW delay
17     Narrow-range clip (was a delay)      q, NARROW delay
18     Delay                                12-bit format and narrow-range clip
=====  ===================================  =====================================

The luma clip takes the first of the two spare luma registers, so it adds
no gate to the format path of register 16. The chroma clip shares
register 18 with the clamp, and its bounds are decided from the rounded
value beside the clamp, not from the clamped sample, since the clamp path
has little time to spare (run 22). OUTPUT_RANGE is held in two
flip-flops outside the coefficient bank and its clock gates, so the bank
layout of section 9.2 and its 14 active groups are unchanged. The ECO
adds five flip-flops, all on ``clk``: the shadow and active NARROW and
the three delay registers.

11.3 Method
-----------

The ECO follows the released flow's database and changes it only where
the function changed. The patched RTL is synthesized with the block's own
script. Both synthesized netlists are then simulated on the same 131,072
random patterns at every register, macro, clock gate and port, which keep
their RTL names. An endpoint whose words differ has changed. Its fan-in
cone is copied from the new netlist into the released ``6_final.odb``,
and the copy stops at every net whose words equal those of a net of the
released netlist, since that net still stands in the routed block under
its synthesized name. Gates that then drive nothing are removed.

A changed signal with many loads, such as the skew FIFO's pop, changes
every register that it feeds, and copying their cones would replace most
of the logic around it. Before the copy, the patch therefore looks for
released nets with two loads or more whose words equal those of a new
net on every pattern where no endpoint changed. It tries them from the
inputs outwards and takes one only if fewer endpoints then differ and
none that was equal begins to differ. Such a net keeps its loads and is
driven by a copy of the new net's gate, and its old driver is removed
with whatever of its cone nothing else loads. Synthesis splits a signal
with many loads into several nets, and each of them is driven again.

The new cells start at the mean place of the cells that they join, where
a net of more than 40 pins counts only for the cell that drives it, and
are legalized with every start cell locked. Each new flip-flop hangs on the
clock leaf of the nearest ungated ``clk`` flip-flop and is stitched into
that flip-flop's chain just ahead of it, so no chain mixes the clocks.
Start nets whose pins changed, or whose wires on M1 and M2 run over a new
cell, lose their wires. Only nets without wires are routed, with the
clock tree's non-default rule taken off the nets that keep theirs, as in
the block's own ECO. The repair on the extraction at SS and FF, in
``func``, again in ``func2`` on the extraction of ``func``'s routed
result, and then in ``shift``, may size, buffer and exchange threshold
flavours, and removes no cell. In ``func`` and ``func2`` a first setup
pass may also swap like pins and clone gates; the second, with hold, does
neither. A start cell that the repair gives a wider outline keeps it, or
else the widest narrower size of its own or the repair's cell family,
only where that outline, from the same origin, stays in the core and
overlaps no other start cell or macro with the placement padding of both,
so no start cell moves; new cells in its way are legalized again. The
second pass then runs again, up to three times, with the start cells that
did not keep the repair's size held at the size that fits, so that it
mends their paths by other means. The nets that the repair makes or
changes are estimated from the placement, and the rest keep the
extraction. On the extraction of the routed block after ``shift``, each
combinational cell on a path under the setup margin at SS then takes the
SL flavour of its own cell, with the same outline and pins, so no cell
moves and no wire changes; a round of such exchanges that would bring
hold at FF under its margin is taken back. The block is then filled,
extracted and streamed out, and the views are written from it.

11.4 Targets
------------

The patch of run 26 drives 3 released nets again (the pop) and finds 102
changed endpoints and the five new flip-flops. The endpoints are 27 bits
of the clipped samples (9 of Y in register 17 and 9 of each chroma
channel in register 18), 53 registers of the skew FIFO's head and queue
that still differ behind the pop, 15 aligner registers, the four toggles,
and bit 0 of the read data, the read error and the write error. Their
copied cones and the new drivers hold 577 cells, and 323 nets of the
released netlist are reused. The copy removes 409 released gates. After
the patch 1,718 nets have no wires and are routed. The same patch in
run 24, which placed a new cell by its inputs alone where it drove a net
of more than 40 pins, left 1,724.

The ECO's own targets stand as goals in its sign-off configuration. The
ceilings allow half again of the copied cells and of the routed nets for
the repair.

===============  ======  ===========================================
Figure           Bound   Derivation
===============  ======  ===========================================
cells_moved      0       Start cells are locked in every legalization
cells_added      866     577 copied cells, and 289 for the repair
nets_rerouted    2,586   1,724 nets routed after the patch, and 862
===============  ======  ===========================================

11.5 Verification
-----------------

The ECO's bench is the released one with two changes in its patch. A
run may name the folder of its cases (``+cases``), so that the bench of
the patched copy reads the cases that the patched model wrote, and the
run ``passthrough`` becomes ``narrow`` followed by ``passthrough``,
since sign-off takes at most 12 runs. For the same reason the runs of
section 11.6 follow ``skew`` and ``mismatch``. The case ``narrow`` toggles NARROW
by commits across ten frames in mid-stream, drives each bound and its
neighbours on every channel to which it applies, lets the swap fall 14
cycles after the last base pixel of a frame whose last pixels hold
full-scale samples, writes OUTPUT_RANGE under PENDING and under
SWAP_HOLD, and resets the core alone and the AXI4-Lite side alone around
the register. The cases ``commit`` and ``core_reset``, which sweep every
word, and the model's unit tests are written again from the patched
model. CI runs the patched model's tests, the ECO configuration's
``lock``, ``design`` and ``bench`` checks, and the runs of section 11.6
on the RTL of release 1.2, each of which must fail there. Its coverage
and mutants run in ``make signoff``.

11.6 Mends of release 1.2
-------------------------

The aligner of release 1.2 takes no base pixel during a resynchronization
until the residual with ``tuser`` is at the head of the FIFO. After a
mismatch with ``tuser`` equal and ``tlast`` different, a residual source
that runs less than a frame ahead of the base layer then never delivers
that residual, and the block stops until a core reset. The ECO's aligner
keeps ``s_bl_tready`` free of the residual stream while the base stream
resynchronizes after a mismatch, and keeps the base pixel with ``tuser``
until its residual is at the head (section 4.2). After a core reset it
waits for the residual with ``tuser`` as before.

The request and acknowledge toggles between the AXI4-Lite slave and the
register file have no reset in release 1.2. Each copy follows its toggle
during either reset, which is enough in silicon, but in a four-state
simulation toggle and copy both start unknown and the first access is
never answered. The ECO clears the request toggles while either reset
pin is low and the acknowledge toggles while either reset register is
high. The copies still follow their toggles, so neither reset alone
creates or repeats an access (section 3.2).

The mends add about 20 cells and no flip-flop. Their tests are ECO
runs of the bench and the ECO's four-state check, listed below.

====================  ==========================================================
Test                  Stimulus and checks
====================  ==========================================================
``resync_lockstep``   Frames of 6 x 3, residual i+1 presented only once base
                      pixel i is taken, ``tlast`` flipped on residual 2. Pixels
                      0 and 1 and every pixel of the next frame leave, MISMATCH
                      is set and stays clear once cleared, and both streams
                      drain.
``resync_lead``       A frame of 100 x 12 with the residuals at most 512
                      ahead and ``tlast`` flipped on residual 150, then a frame
                      of 20 x 2, checked as above.
Four-state check      A write and a read of CHROMA_GAIN after the power-up
                      resets, after ``rst_n`` alone and after ``axil_rst_n``
                      alone, in mid-traffic. Each response is OKAY, shows one
                      ``axil_clk`` cycle after the last handshake and returns
                      the value written, and every control output is known.
====================  ==========================================================

