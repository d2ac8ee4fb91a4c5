.. ==========================================================================
.. 23_eco1_mends.rst -- ECO 1 with the mends of release 1.2, first build
.. ==========================================================================

========================================================
Run 23: ECO 1 with the Mends of Release 1.2, First Build
========================================================

ECO 1's patches of commit 7f404c6, which carry the mends of release 1.2's
two faults (specification, section 11.6), were built through routing on
the routed database of release 1.2, rebuilt from an empty build folder on
the machine of runs 20 to 22 (views equal to the committed ones). ``make
eco1-gds`` ran at the flow's thread counts (8, and 12 for detailed
routing). The database and reports of this run were lost with that
machine; the figures below were read from its reports before then.

Patch
-----

The patch drove 3 released nets again (the skew FIFO's pop), found 102
changed endpoints and the five new flip-flops, copied 516 cells, reused
389 released nets and removed 372 released gates. 1,659 nets were routed
after the patch.

Stage times: synthesis 60 s, patch 64 s, place 829 s, ``func`` 705 s,
``shift`` 104 s, fill 13 s, final 69 s, stream 9 s.

Result
------

The final report gave -77.7 ps of setup at SS (TNS -2,570.4 ps) and met
hold (+24.6 ps at SS, +6.0 ps at FF). The worst path ran from
``commit_pending`` through released gates and the credit sum of the
aligner's step function into the new ready term and ended at
``s_bl_tready``'s register. The views and the sign-off run were not made
on this build.

Consequences
------------

Commit b77f83d decides the credit left after a cycle from the count's
values next to zero, so that the ready term waits for no adder, and
commits c3755e2 and 14d487d change the ECO's repair (run 24).
