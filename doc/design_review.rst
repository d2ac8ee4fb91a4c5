.. ==========================================================================
.. design_review.rst -- review findings on the block plan
.. ==========================================================================

========================
Cortona-HDRC Plan Review
========================

1. Scope
========

The plan was reviewed before design work against the requirements alone.
Each finding below is a failing case worked through the plan, with its
severity, the fix now in the specification (or the reason for none), and
the bench run or flow report that covers it. Bench runs are named by their
``+test`` argument. A second reading of the plan added the cases R-1 to
R-3, and R-4 was found in the frozen RTL. The plan of ECO 1 was reviewed
later against the requirements and the released specification and
interface (section 3).

2. Findings
===========

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a commit pending and frames back to back, ``s_bl_tready`` cannot
       react to ``s_bl_tuser`` in the cycle it arrives (420 + 420 + 25 ps
       leave -23 ps). Holding the first pixel after acceptance while the
       pipeline drains gives it about 34 cycles of latency.
     - high
     - The aligner takes the frame start from the ``tuser`` stored with the
       residual at the FIFO head and drops ``s_bl_tready`` before the
       frame's first base pixel. The hold and the swap act on one sample of
       the commit. Every port output comes from a register.
     - ``workload`` (latency of every pixel, each frame's first included,
       against 24)
   * - DR-2
     - One 4-bit shift over raw 10-, 20- and 30-bit terms leaves no usable
       cross-term correction: at gain 64 any nonzero y*cb*cr coefficient
       saturates.
     - high
     - Sample products are exact, and each coefficient product is rounded
       and saturated to the 10-bit term scale before the sum (section 5 of
       the specification).
     - model test of a gain of 64 with a 1% y*cb*cr term against a
       floating-point evaluation; bench vectors near full scale
   * - DR-3
     - With an output buffer of 18 entries and a credit that returns
       through registers, throughput is 18/19 with ``m_px_tready`` high.
     - medium
     - The buffer depth is derived from the latency plus the credit return
       delay.
     - ``workload`` (pixels_per_cycle = 1.0)
   * - DR-4
     - A commit that changes only coefficients flips the curve select to a
       bank never written.
     - medium
     - COMMIT has separate COEF and CURVE bits; the select flips only on a
       curve commit.
     - ``commit`` (curve A, then a coefficient-only commit)
   * - DR-5
     - A one-cycle pulse between ``clk`` and ``axil_clk`` is missed or seen
       twice, depending on the phase.
     - medium
     - Every event between the domains is a toggle or a held level.
     - ``commit`` (commit at both ``axil_clk`` phases, one swap each)
   * - DR-6
     - A core reset between two ``axil_clk`` edges lets a write complete
       into logic already in reset.
     - medium
     - The core reset is sampled on ``axil_clk`` and lasts at least two
       ``clk`` cycles, so the ready outputs drop on the edge where it takes
       effect. An access in flight completes with SLVERR.
     - ``core_reset``
   * - DR-7
     - Clock gates hide the synchronous reset from about 3,000 bank
       registers.
     - medium
     - Every bank clock gate is open during the core reset.
     - ``core_reset`` (banks at reset values after a reset alone)
   * - DR-8
     - With a commit every frame, a whole-run throughput figure falls to
       0.9995 because of the drain.
     - medium
     - pixels_per_cycle is counted from each frame's first output pixel to
       its last, with blanking longer than the drain.
     - ``workload``
   * - DR-9
     - A pending commit with no frames arriving locks software out of the
       shadow registers.
     - medium
     - A write of 0 to COMMIT withdraws a pending commit; a withdrawal on
       the edge of the sample is refused and the swap goes ahead.
     - ``commit``
   * - DR-10
     - With 380 ps outside each pass-through pin, two abutted instances may
       need 873 ps for one 816.7 ps path.
     - medium
     - The constraints use 408 ps on ``pt_in`` and ``pt_out``.
     - four-instance abutment timed from the Liberty models
   * - DR-11
     - An outline sized before scan and the clock tree lands at 62 to 74%
       utilization after routing.
     - medium
     - Utilization is defined on the routed block, and the outline is set
       from the first routed pass.
     - floorplan check in CI; utilization report of the routed block
   * - DR-12
     - The SoC's divider puts ``axil_clk`` up to 93 ps behind ``clk`` at
       the pins, which block sign-off cannot see.
     - medium
     - Integration requires the edges within 30 ps, and the constraints add
       30 ps of uncertainty between the clocks.
     - func setup and hold at SS and FF
   * - DR-13
     - The size ceiling of 100,000 cells lets a netlist of 150,000 pass, and
       the drop was judged at the typical corner.
     - high
     - The drop is judged at SS in ``func``. The cell count is reported at
       every synthesis against 50,000.
     - synthesis cell report; ir at SS
   * - R-1
     - After a core reset alone the FIFO is empty while both sources run, so
       base pixel 0 meets residual 200 and every later pair is off.
     - high
     - After a core reset each stream is discarded up to its next
       ``tuser``, and the SoC must restart both sources at the same frame
       (section 3.2 of the specification).
     - ``core_reset``
   * - R-2
     - A withdrawal or a commit change after the sample tears the
       coefficient set or loses a curve update.
     - high
     - From the sample to the swap the commit is frozen, and writes to
       COMMIT, the shadow registers and the curve window are refused.
     - ``commit``
   * - R-3
     - A reset of one domain alone makes a toggle differ from its copy, so a
       stale access is repeated.
     - high
     - While either reset is asserted, each receiving copy follows its
       toggle.
     - ``core_reset`` and ``axil_reset`` (after odd and even numbers of
       writes)
   * - R-4
     - A curve write in flight when a core reset begins is answered with
       SLVERR, as DR-6 requires, yet the register file may have carried
       it out. The entry then differs in the bank that was idle, which is
       bank 0, active at once, when bank 1 was active before the reset.
     - medium
     - No RTL change. The entry is unknown, and after such a reset
       software rewrites bank 1 and commits with COEF and CURVE set before
       the sources restart (section 3.2 of the specification).
     - ``core_reset``, whose run goes on with the case ``curve_reset``
       (the bank active before the reset stays whole, the other holds the
       old or the new word, at both selects)

3. ECO 1, narrow-range output
=============================

ECO 1 adds a shadow register, OUTPUT_RANGE, whose NARROW bit clips each
output sample to the narrow range, and makes the change on the routed
block of release 1.2. The table lists the findings of the review of its
plan. E-3 is a case that was tried and found not to be a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - NARROW goes from 0 to 1 with a commit for the next frame. The swap
       loads the active registers at the end of cycle 14 of the frame's
       last pair, while the last pixels are still in registers 15 to 18.
       A clip that reads the active NARROW there clips them with the next
       frame's setting, and a Y of 4095 in the last pixel leaves as 3760.
     - high
     - The active NARROW is read in cycle 14 or earlier and carried beside
       the samples to the clip in a one-bit delay line, as the curve
       select is.
     - the bench case ``narrow`` (commit on the last pixel of a frame
       holding a full-scale sample)
   * - E-2
     - The ``core_reset`` case expects SLVERR at 0x01C. The ``commit`` case
       writes random data to every word and commits, so NARROW is set
       whenever bit 0 is 1 and the stored full-range pixels no longer
       match. The model test expects 0x01C to be refused.
     - medium
     - The affected cases and the model test are regenerated from the
       patched model in the ECO's copy of the project, and the released
       cases stay for the released block. The interface no longer names
       0x01C among the unmapped words.
     - the bench of the configuration ``cortona_hdrc_eco1``, with
       ``commit``, ``core_reset`` and ``narrow`` regenerated from the
       patched model
   * - E-3
     - ``signoff help project`` reads as if each configuration had to
       include a locked limits file of its own name.
     - not a fault
     - None needed. The configuration ``cortona_hdrc_eco1`` includes the
       block's locked limits, and no second limits file is locked.
     - ``signoff run --only lock`` on ``cortona_hdrc_eco1``, which passed
   * - E-4
     - The scan chains are built on one clock root each. The new shadow
       flip-flop on ``clk`` lies among the AXI4-Lite slave's registers,
       whose nearest chain is on ``axil_clk``, and stitched into that
       chain it fails the scan flush check.
     - medium
     - Each new flip-flop is stitched into the nearest chain of its own
       clock root.
     - ``make scan-flush`` on the ECO's routed block
   * - E-5
     - The released configuration's ``[[rebuilt]]`` names
       ``views/cortona_hdrc_*.lib``. ECO views named
       ``views/cortona_hdrc_eco1_ss.lib`` would match it, and as the
       released build has no such file, ``rebuilt`` would fail for
       ``cortona_hdrc``.
     - low
     - The ECO's views are committed in ``views/eco1/``.
     - the released configuration's whole run in the same ``make
       signoff``
