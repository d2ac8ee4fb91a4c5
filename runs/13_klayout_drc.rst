.. ==========================================================================
.. 13_klayout_drc.rst -- the flow's KLayout deck over the whole die
.. ==========================================================================

=============================================
Run 13: The Flow's KLayout Deck Over the Die
=============================================

Sign-off runs the deck on a sample of the die's windows (50 of 247 in
each run), so a clean verdict speaks for those windows only. This run
checks every part of the die with the flow's deck, the kit's
``asap7.lydrc`` unchanged, first on the GDS of run 09 (the fourth pass,
release 1.0) and then on that of run 12 (the fifth pass, release 1.1).

Method
------

Read as one hierarchical tile, or flat in tiles, the die took hours and
stood still on one front-end rule (run 09's record). ``make klayout-drc``
(commit 11826fa, ``flow/scripts/drc_clip.py`` and
``flow/scripts/drc_windows.py``) cuts the die into 6 x 9 windows of
20.87 x 20.88 um, each with a 2 um halo, runs the deck on each window, four
at a time, and merges the reports:

- A marker in a window's top cell counts for the window whose core holds
  its centre, so each place is judged once, by a run that saw at least
  2 um around it. Markers in a halo belong to the neighbour's run.
- The deck runs hierarchically, so a marker that holds in every copy of a
  cell (a kit cell or a via array) is reported in that cell's
  coordinates. Such markers count once, wherever the cell stands.
- The cut leaves partial cells at a window's outer edge; their markers are
  moved to the die's coordinates by the report's reference and fall in
  the halo.
- A rule counts as one that stock blocks break too only if sign-off's drc
  of the same GDS listed it so (``violations.txt`` of run 09's whole
  sign-off run, 17 rules). Any other rule fails the check.

The deck has no density rule, and every rule but one reaches less than
2 um. The exception, ACTIVE.LUP.1, wants a tap within 30 um of each device;
a window holds fewer taps than the die, so it can only find more of these
markers than a run over the die, and none was found.

The first merge read markers inside cells as if they were in the die's
coordinates and failed on 23 front-end rules, all in partial cells at the
windows' edges. The merge was corrected (commit of this record) and run
again on the same 54 reports (``--merge-only``); the deck was not run
again.

Result
------

The 54 windows took 375 s each on average, 80 minutes in all at four at
a time while other runs shared the machine::

   drc_windows: 54 windows, 3934 markers in their cores, 129552 in halos (counted by the neighbour), 256 inside cells
     in the die (core of a window):
       M1.S.2                        529  stock blocks break it too (sign-off's list)
       M1.S.4-5                        3  stock blocks break it too (sign-off's list)
       M1.S.6                        503  stock blocks break it too (sign-off's list)
       M4.S.3                         74  stock blocks break it too (sign-off's list)
       M4.S.4                         36  stock blocks break it too (sign-off's list)
       M4.S.5                        928  stock blocks break it too (sign-off's list)
       M5.S.5                         44  stock blocks break it too (sign-off's list)
       V1.S.4                       1817  stock blocks break it too (sign-off's list)
     inside cells (each copy of the cell):
       GATE.ACTIVE.S.4                 2  stock blocks break it too (sign-off's list)
       LIG.LISD.S.7                    4  stock blocks break it too (sign-off's list)
       LIG.S.4-5                       1  stock blocks break it too (sign-off's list)
       M1.S.2                          1  stock blocks break it too (sign-off's list)
       V0.S.1                          2  stock blocks break it too (sign-off's list)
       V2.M3.AUX.2                     1  stock blocks break it too (sign-off's list)
       V4.M5.AUX.2                     2  stock blocks break it too (sign-off's list)
       V5.M6.AUX.2                    19  stock blocks break it too (sign-off's list)
       V6.M7.AUX.2                    77  stock blocks break it too (sign-off's list)
       V7.M8.AUX.2                   147  stock blocks break it too (sign-off's list)
   PASS: no marker of a rule outside sign-off's list of 17 stock rules

No marker of M6.W.2, V7.M7.EN.1 or V0.M1.AUX.3, the grid's rules of run
04, lies anywhere in the die, and no marker of any rule outside the 17
that stock blocks break. The deck names two rules oddly (one with blanks
only, one with its name twice and its text run on); the merge reads their
names from the description and from the doubled name.

``make klayout-drc-fault`` draws an M2 wire 10 nm wide into one window of
4 x 4 um and failed on M2.W.1 (4 markers), as it must.

On run 12's GDS
---------------

``make klayout-drc`` (commit 5759bd6, the scripts of commit d24c600) then
ran the deck and the merge in one on the GDS of run 12, the fifth pass
signed off in run 14, with sign-off's ``violations.txt`` of run 14 (same
GDS, checked by its hash in sign-off's report), eight windows at a time,
in 43 minutes::

   drc_windows: 54 windows, 3975 markers in their cores, 129606 in halos (counted by the neighbour), 256 inside cells
     in the die (core of a window):
       M1.S.2                        531  stock blocks break it too (sign-off's list)
       M1.S.4-5                        3  stock blocks break it too (sign-off's list)
       M1.S.6                        503  stock blocks break it too (sign-off's list)
       M4.S.3                         75  stock blocks break it too (sign-off's list)
       M4.S.4                         39  stock blocks break it too (sign-off's list)
       M4.S.5                        946  stock blocks break it too (sign-off's list)
       M5.S.5                         50  stock blocks break it too (sign-off's list)
       V1.S.4                       1828  stock blocks break it too (sign-off's list)
     inside cells (each copy of the cell):
       (the same ten rules and counts as on run 09's GDS)
   PASS: no marker of a rule outside sign-off's list of 17 stock rules

The ECO's cells and wires added a few markers of the routing rules that
stock blocks break (M4.S.5 946 against 928, V1.S.4 1,828 against 1,817)
and none of any other rule.
