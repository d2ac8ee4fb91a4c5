.. ==========================================================================
.. interface.rst -- ports and registers of cortona_hdrc
.. ==========================================================================

======================
Cortona-HDRC Interface
======================

1. Ports
========

1.1 Port list
-------------

``cortona_hdrc`` has the ports listed below. Each port belongs to one clock
and one edge of the block. The delay column gives the largest external
delay of the port, counted from the mean clock arrival at the block's
registers. The smallest external delay is 0 ps on every port.

====================  ===  =====  ============  =====  ==========  ==========================================
Port                  Dir  Width  Clock         Edge   Delay (ps)  Meaning
====================  ===  =====  ============  =====  ==========  ==========================================
``clk``               in   1      --            north  --          Core clock, 1.188 GHz
``rst_n``             in   1      ``clk``       north  420         Core reset, active low
``axil_clk``          in   1      --            north  --          AXI4-Lite clock, ``clk`` divided by two
``axil_rst_n``        in   1      ``axil_clk``  north  760         AXI4-Lite reset, active low
``s_bl_tdata``        in   30     ``clk``       north  420         Base-layer pixel {Cr, Cb, Y}, 10-bit samples
``s_bl_tuser``        in   1      ``clk``       north  420         First pixel of a frame
``s_bl_tlast``        in   1      ``clk``       north  420         Last pixel of a line
``s_bl_tvalid``       in   1      ``clk``       north  420         Base pixel valid
``s_bl_tready``       out  1      ``clk``       north  420         Base pixel accepted
``s_el_tdata``        in   30     ``clk``       north  420         Residual {Cr, Cb, Y}, 10-bit codes
``s_el_tuser``        in   1      ``clk``       north  420         First residual of a frame
``s_el_tlast``        in   1      ``clk``       north  420         Last residual of a line
``s_el_tvalid``       in   1      ``clk``       north  420         Residual valid
``s_el_tready``       out  1      ``clk``       north  420         Residual accepted
``m_px_tdata``        out  36     ``clk``       south  380         Output pixel {Cr, Cb, Y}, 12-bit samples
``m_px_tuser``        out  1      ``clk``       south  380         First pixel of a frame
``m_px_tlast``        out  1      ``clk``       south  380         Last pixel of a line
``m_px_tvalid``       out  1      ``clk``       south  380         Output pixel valid
``m_px_tready``       in   1      ``clk``       south  380         Output pixel taken
``s_axil_awaddr``     in   12     ``axil_clk``  north  760         Write byte address
``s_axil_awvalid``    in   1      ``axil_clk``  north  760         Write address valid
``s_axil_awready``    out  1      ``axil_clk``  north  760         Write address accepted
``s_axil_wdata``      in   32     ``axil_clk``  north  760         Write data
``s_axil_wstrb``      in   4      ``axil_clk``  north  760         Write byte strobes, must be 0xF
``s_axil_wvalid``     in   1      ``axil_clk``  north  760         Write data valid
``s_axil_wready``     out  1      ``axil_clk``  north  760         Write data accepted
``s_axil_bresp``      out  2      ``axil_clk``  north  760         Write response, OKAY or SLVERR
``s_axil_bvalid``     out  1      ``axil_clk``  north  760         Write response valid
``s_axil_bready``     in   1      ``axil_clk``  north  760         Write response taken
``s_axil_araddr``     in   12     ``axil_clk``  north  760         Read byte address
``s_axil_arvalid``    in   1      ``axil_clk``  north  760         Read address valid
``s_axil_arready``    out  1      ``axil_clk``  north  760         Read address accepted
``s_axil_rdata``      out  32     ``axil_clk``  north  760         Read data
``s_axil_rresp``      out  2      ``axil_clk``  north  760         Read response, OKAY or SLVERR
``s_axil_rvalid``     out  1      ``axil_clk``  north  760         Read response valid
``s_axil_rready``     in   1      ``axil_clk``  north  760         Read response taken
``pt_in``             in   320    ``clk``       west   408         Pass-through bus from the west neighbour
``pt_out``            out  320    ``clk``       east   408         Pass-through bus to the east neighbour
``scan_en``           in   1      shift         north  1000        Scan shift enable, 0 in ``func``
``scan_in``           in   16     shift         north  1000        Scan chain inputs (420 ps in ``func``)
``scan_out``          out  16     shift         south  1000        Scan chain outputs (380 ps in ``func``)
====================  ===  =====  ============  =====  ==========  ==========================================

On the north edge, ``clk`` stands at the centre, ``s_el`` and ``rst_n`` lie
west of it, and the other north ports lie east of it. Each ``pt_in`` bit
is placed at exactly the height of the ``pt_out`` bit of the same index,
so that instances abut.

Every input is driven by BUFx2_ASAP7_75t_R in the constraints. The outputs
carry 2 fF on ``pt_out`` and 4 fF elsewhere. Every output comes from a
register, and no output depends on an input in the same cycle. In the
``shift`` mode every port other than the scan ports keeps its functional
delay.

The pass-through path between two abutted instances runs from the
``pt_out`` register in one to the ``pt_in`` register in the next, and must
fit in 816.7 ps (the period less the setup uncertainty). Each instance
takes half, so the constraints use 408 ps of external delay on ``pt_in``
and ``pt_out``, which leaves less inside the block than the 380 ps budget
of the pin.

1.2 Clocks and resets at the ports
----------------------------------

Each rising edge of ``axil_clk`` lies within 30 ps of a rising edge of
``clk`` at the pins, and every second ``clk`` edge has such a partner. Both
resets are synchronous and active low. ``rst_n`` must stay low for at
least two ``clk`` cycles, and both resets are sampled on ``axil_clk``
(Cortona-HDRC HDR Composer and Tone Mapper, section 3.2). In this document
the core reset takes effect at edge R, the first ``axil_clk`` edge at which
``rst_n`` is low, and ends at edge E, the first ``axil_clk`` edge at which
it is high again. The AXI4-Lite reset takes effect at edge A and ends at
edge B in the same way.

1.3 Streams
-----------

The three streams follow AXI4-Stream. A transfer takes place at a ``clk``
edge at which ``tvalid`` and ``tready`` are both high. While ``tvalid`` is
low, ``tdata``, ``tuser`` and ``tlast`` are ignored.

Samples are packed as {Cr, Cb, Y}, with Y in the low bits. ``tuser`` marks
the first pixel of a frame and ``tlast`` the last pixel of a line. Both
input streams carry the same frames, element for element, and the block
pairs each base pixel with the residual at the same position. The
residuals may run up to 512 elements ahead of the base layer, and the base
layer may run ahead of the residuals by any amount.

The rules that set ``s_el_tready`` and ``s_bl_tready`` are given in the
specification (Cortona-HDRC HDR Composer and Tone Mapper, sections 4.1 to
4.3). ``m_px`` delivers one pixel for every pair sent on, in order, with
the markers of the pair. While ``m_px_tvalid`` is high and
``m_px_tready`` low, ``m_px_tdata``, ``m_px_tuser`` and ``m_px_tlast``
hold their values. Back-pressure on ``m_px_tready`` never stops the
pipeline and is passed on to ``s_bl_tready``.

1.4 AXI4-Lite
-------------

The AXI4-Lite port addresses 32-bit registers at byte addresses, and
address bits [1:0] are ignored. It serves one access at a time. While it
is idle, it starts a write when ``s_axil_awvalid`` or ``s_axil_wvalid`` is
high, and otherwise a read when ``s_axil_arvalid`` is high. The address
and the data of a write may arrive in either order or together. An access
runs to its response handshake before the next one starts, so a read
presented together with any part of a write waits for the write's
response to be taken.

Each ready output is registered. Outside a reset it rises in the cycle
after its valid is first seen, and it is high for one cycle per access.
A valid that waits behind another access is first seen at the
``axil_clk`` edge after that access's response handshake. The register
file on ``clk`` carries out the access, and the response shows one
``axil_clk`` cycle after the last handshake of the access. A response is
OKAY (0b00) or SLVERR (0b10), and a read answered with SLVERR returns 0.

1.5 Pass-through and scan
-------------------------

``pt_out`` shows ``pt_in`` as it was at the previous ``clk`` edge. The
pass-through registers have no reset, and neither reset stops them. In
the ``shift`` mode they lie on the scan chains like every other
flip-flop.

Every flip-flop of the block is on one of 16 chains, with ``scan_in[n]``
and ``scan_out[n]`` for chain n. The chains are stitched after placement,
and the RTL holds ``scan_out`` at 0.

2. Registers
============

2.1 Address map
---------------

The table below lists every register. Each field stands in the low bits
of its own register, and reads return it zero-extended, signed fields
included. Bits above the field are ignored on a write. Every address not
in the table is unmapped.

============  =================  ======  ==========  ==================================
Address       Name               Access  Reset       Field
============  =================  ======  ==========  ==================================
0x000         ID                 RO      0x48445243  Constant
0x004         STATUS             RO/W1C  0           Section 2.3
0x008         COMMIT             RW      0           [1] CURVE, [0] COEF
0x00C         CHROMA_GAIN        RW      0           Signed 16-bit, 12 fraction bits
0x010         LUMA_SHIFT         RW      0           Unsigned 4-bit
0x014         CB_SHIFT           RW      0           Unsigned 4-bit
0x018         CR_SHIFT           RW      0           Unsigned 4-bit
0x01C         OUTPUT_RANGE       RW      0           [0] NARROW, section 2.6
0x020 + 4i    LUMA_PIVOT[i]      RW      0           Unsigned 10-bit, i < PIECES - 1
0x040 + 4i    CB_PIVOT[i]        RW      0           Unsigned 10-bit, i < PIECES - 1
0x060 + 4i    CR_PIVOT[i]        RW      0           Unsigned 10-bit, i < PIECES - 1
0x080 + 32c   DQ_OFFSET[c]       RW      0           Unsigned 10-bit code
0x084 + 32c   DQ_THRESHOLD[c]    RW      0           Unsigned 10-bit
0x088 + 32c   DQ_SLOPE[c]        RW      0           Signed 16-bit
0x08C + 32c   DQ_CLIP[c]         RW      0           Unsigned 16-bit
0x090 + 32c   DQ_SHIFT[c]        RW      0           Unsigned 4-bit
0x100 + 16p   LUMA_COEF[p][k]    RW      0           Signed 16-bit, at + 4k, k < 3
0x200 + 32p   CB_COEF[p][k]      RW      0           Signed 16-bit, at + 4k, k < 8
0x300 + 32p   CR_COEF[p][k]      RW      0           Signed 16-bit, at + 4k, k < 8
0x800 + 4a    CURVE[a]           WO      --          [31:16] slope G, [15:0] value V
============  =================  ======  ==========  ==================================

Channel c is 0 for Y, 1 for Cb and 2 for Cr. Pieces p run from 0 to
PIECES - 1, and the entries a of the curve window from 0 to 255. The
block is built with PIECES = 2, so the map holds 61 shadow registers, and
words such as 0x024, 0x10C, 0x240 and 0xC00 are unmapped. The meaning of
each coefficient is given in the specification (Cortona-HDRC HDR
Composer and Tone Mapper, section 5).

OUTPUT_RANGE exists from ECO 1 on. The block of release 1.2 holds the
other 60 shadow registers and answers an access to 0x01C with SLVERR,
as for any unmapped word.

2.2 Access
----------

A write is refused with SLVERR, and changes nothing, when:

* ``s_axil_wstrb`` is not 0xF;
* its address is unmapped, or is ID;
* it targets a shadow register or the curve window while STATUS.PENDING
  or STATUS.SWAP_HOLD is set;
* it targets COMMIT while STATUS.SWAP_HOLD is set, or on the edge at
  which the commit is sampled;
* a core reset begins while it is in flight (section 3.5), except that a
  curve write may then already have been carried out.

A read is refused with SLVERR and returns 0 when its address is unmapped
or lies in the curve window, or when a core reset begins while it is in
flight. Every other access is answered with OKAY.

A write to STATUS changes only MISMATCH, which a 1 in bit 8 clears. A
write to COMMIT is judged by bits [1:0] alone, so a write of 0x4 is a
write of 0. A nonzero write to COMMIT that is not refused replaces its bits and sets
STATUS.PENDING. A write of 0 to COMMIT withdraws a pending commit and
clears STATUS.LAST_SWAP. A write of 0 with no commit pending changes
nothing. A read of COMMIT returns the bits of a pending or sampled
commit, and 0 once it has ended in a swap or a withdrawal.

2.3 STATUS
----------

STATUS holds the bits below, and reads return 0 in the others.

===  ============  =========================================================
Bit  Name          Meaning
===  ============  =========================================================
0    PENDING       COMMIT is nonzero and not yet sampled
1    SWAP_HOLD     A commit is sampled, and the swap waits for the drain
2    LAST_SWAP     The last commit ended in a swap (1) or a withdrawal (0)
3    CURVE_BANK    The active curve bank
8    MISMATCH      A marker mismatch was found, cleared by writing 1
===  ============  =========================================================

PENDING and SWAP_HOLD are never set together.

2.4 Shadow and active registers
-------------------------------

Every RW register but COMMIT is a shadow register. A commit with COEF set
loads every active register from its shadow register in one cycle, at the
swap. Reads return the shadow values, and the active values are not
visible. A shadow value that is written but never committed does not
reach the pixels. A core reset clears both the shadow and the active
registers.

2.5 Curve banks
---------------

The curve is held in two banks of 256 entries, and STATUS.CURVE_BANK
names the one that the pixels read. CURVE[a] writes entry a of the other,
idle bank. A commit with CURVE set exchanges the two at the swap, so the
bank that was active becomes the idle bank and takes the next curve
writes. A commit without CURVE leaves the select alone.

Software writes all 256 entries of a bank before its first curve commit.
A bank that was never written holds unknown values, and so do the pixels
read from it. The banks keep their contents through both resets, so a
bank may be committed again without rewriting it, unless a core reset
refused a curve write. A core reset returns the select to bank 0.

2.6 Output range
----------------

The 12-bit output samples are formed as the specification gives
(Cortona-HDRC HDR Composer and Tone Mapper, section 5.7). With the
active NARROW at 0 they leave as formed, over the full range 0 to 4095.
With the active NARROW at 1, each sample is then clipped to the narrow
range, whose bounds are listed below.

======  ===========  ============
Sample  Lowest code  Highest code
======  ===========  ============
Y       256          3760
Cb, Cr  256          3840
======  ===========  ============

OUTPUT_RANGE is a shadow register (section 2.4). Its writes follow the
access rules of section 2.2, and NARROW reaches the pixels only through
a commit with COEF set.

3. Ordering and collisions
==========================

3.1 Writes against a commit
---------------------------

A commit is pending from the write that sets COMMIT to its sample, and
sampled from then to the swap (Cortona-HDRC HDR Composer and Tone Mapper,
section 4.3). The outcome of each write during a commit is given in the
table below, where OUTPUT_RANGE is one of the shadow registers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Write
     - When it is carried out
     - Response
     - Outcome
   * - Shadow register or curve window
     - Commit pending or sampled
     - SLVERR
     - Nothing changes.
   * - Shadow register or curve window
     - From the cycle after the swap or withdrawal
     - OKAY
     - Written. The curve window writes the bank that is idle after the
       swap.
   * - COMMIT, nonzero
     - Commit pending
     - OKAY
     - The new bits replace the old ones. The commit stays pending.
   * - COMMIT, 0 (withdrawal)
     - Commit pending
     - OKAY
     - No swap. COMMIT and PENDING clear, LAST_SWAP clears, and the frame
       runs on the registers already active.
   * - COMMIT, any value
     - On the edge of the sample, or while the commit is sampled, the edge
       of the swap included
     - SLVERR
     - Nothing changes. The swap follows with the bits sampled, and
       LAST_SWAP is set.
   * - COMMIT, 0
     - No commit pending or sampled
     - OKAY
     - Nothing changes, LAST_SWAP included.
   * - STATUS
     - Any time
     - OKAY
     - Only MISMATCH can change.

A withdrawal and a swap therefore never take effect on one edge. Whether
a write that is carried out close to the sample comes before it or after
it is free. Either the write is answered with OKAY and acts as above, or
it is answered with SLVERR and the swap takes place with the bits that
were sampled. The response always tells which. A read of STATUS that
meets the sample returns the state before or after it, never a mixture.

3.2 Commit against the frame start
----------------------------------

A commit whose write response has been received before the first base
pixel of a frame is presented takes effect at that frame. A commit written
later takes effect at that frame or at the next, and the order is free.
Every frame is processed with one set of active registers and one curve
bank, and a commit never takes effect in the middle of a frame. A write
of OUTPUT_RANGE therefore changes the range from the frame at which its
commit takes effect, and every pixel of a frame is clipped with that
frame's active NARROW, including the pixels still in the pipeline when
the next frame's swap takes place.

With a commit pending, ``s_bl_tready`` is low before the frame's first
base pixel until the swap. The swap takes place once the last base pixel
of the previous frame has been in the pipeline for 14 cycles, and the
frame's first base pixel can be accepted in the cycle after it. A pending
commit waits for as long as no frame start reaches the head of the skew
FIFO.

3.3 Curve writes against the bank flip
--------------------------------------

Curve writes are refused from the acceptance of a commit up to its swap,
so a curve write and the bank flip never meet. A curve write whose
response has been received is in the memory before any later access is
carried out. The bank that a curve write reaches is always the one that
STATUS.CURVE_BANK did not name when the write was carried out.

3.4 Marker mismatch between the streams
---------------------------------------

The aligner compares ``tuser`` and ``tlast`` of each base pixel with those
of its residual (Cortona-HDRC HDR Composer and Tone Mapper, section 4.2).
The outcome of each comparison is given below. Each stream that
resynchronizes after a mismatch discards its elements as they arrive,
whatever the other stream does. A discarded base pixel is accepted and dropped, and
needs no credit. The base pixel with ``tuser`` that ends the base
stream's resynchronization waits until its residual is at the head of
the skew FIFO.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 27 27

   * - Markers (base, residual)
     - Sent on
     - MISMATCH
     - Base stream
     - Residual stream
   * - ``tuser`` and ``tlast`` equal
     - yes
     - unchanged
     - Continues
     - Continues
   * - ``tuser`` on the base pixel only
     - no
     - set
     - The pixel is kept and waits
     - Discarded up to the next residual with ``tuser``
   * - ``tuser`` on the residual only
     - no
     - set
     - Discarded up to the next pixel with ``tuser``
     - The residual is kept and waits
   * - ``tuser`` equal, ``tlast`` different
     - no
     - set
     - Both discarded, and each stream up to its next element with
       ``tuser``
     -

Pairing resumes with the two elements that carry ``tuser``, and the pair
they form is compared again. Elements discarded during a
resynchronization leave MISMATCH alone. When a write of 1 to
STATUS.MISMATCH meets a new mismatch on one edge, the mismatch wins and
the bit stays set.

3.5 Resets
----------

The table below gives what each reset does when it is asserted alone, in
mid-traffic, and how the block answers the first access after it ends.
Edges R, E, A and B are defined in section 1.2.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Item
     - ``rst_n`` alone
     - ``axil_rst_n`` alone
   * - ``s_bl_tready``, ``s_el_tready``
     - Low after the first ``clk`` edge at which ``rst_n`` is low. A
       transfer on that edge is accepted and flushed with the rest.
     - Unchanged
   * - ``m_px``
     - Pixels of earlier pairs may leave up to and including the ``clk``
       edge after R. ``m_px_tvalid`` is low after that edge, and no pixel
       of a pair accepted before the reset appears later.
     - Unchanged
   * - AXI4-Lite ready outputs
     - Low after R. A handshake at R itself completes.
     - Low after A
   * - AXI4-Lite access in flight
     - Completes with SLVERR. A register write changes nothing. A curve
       write may have been carried out all the same, in the bank that was
       idle, and software then rewrites bank 1 and commits it before the
       sources restart (Cortona-HDRC HDR Composer and Tone Mapper, section
       3.2). A write missing its address or data takes it after E and is
       then refused.
     - Dropped without a response. A write in flight at A may or may not
       have taken effect.
   * - Response already presented
     - Kept until taken, with its value. A response first shown at edge R
       carries SLVERR.
     - May be taken up to and including the ``axil_clk`` edge after A,
       and is then dropped. A response first shown at edge A counts as
       presented.
   * - Registers
     - Every RW register, COMMIT and STATUS return to 0. A pending or
       sampled commit ends without a swap, and CURVE_BANK returns to 0.
     - Unchanged. A pending commit survives and swaps as usual.
   * - Curve memories
     - Keep their contents
     - Keep their contents
   * - Skew FIFO, pipeline, output buffer
     - Emptied, with every credit returned. Both streams enter
       resynchronization.
     - Unchanged
   * - ``pt_out``
     - Unchanged
     - Unchanged
   * - First AXI4-Lite access after the end
     - A valid held through the reset sees its ready in the first
       ``axil_clk`` cycle after E, and a valid first presented in that
       cycle sees it in the next. The access is served with OKAY.
     - The ready outputs rise from the second ``axil_clk`` cycle after B,
       and the access is served with OKAY.
   * - First stream transfer after the end
     - ``s_el_tready`` is high from the second ``clk`` cycle after E.
       Residuals are discarded up to the first with ``tuser``.
       ``s_bl_tready`` stays low until that residual reaches the head of
       the skew FIFO, then base pixels are discarded up to the first with
       ``tuser``, which pairs with it.
     - Unchanged

Neither reset creates or repeats a register access, so every access after
a reset is carried out exactly once, whatever the number of accesses
before it.

3.6 Other meetings
------------------

A read and a write presented in one cycle are served write first, and a
read never overtakes a write (section 1.4). The order in which the two
input streams deliver corresponding elements is free within the 512
residuals that the skew FIFO holds, and the output does not depend on
it.
