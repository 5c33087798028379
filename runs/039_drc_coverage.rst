..
   ===========================================================================
   039_drc_coverage.rst  DRC windows checked by further draws
   ===========================================================================

==============================================
Runs 039, 040 and 043: DRC over the whole die
==============================================

1 Method
========

Sign-off runs the kit's DRC deck on a sample of each die's 10 um windows and
draws another sample for each ``--seed``. The layouts of runs 036 and 037 were
checked again with further seeds, each draw in its own folder
(``make drc-draws-LEVEL DRC_SEEDS=...``, which runs ``signoff run
signoff/LEVEL.toml --only drc --seed N --out build/signoff-drc/LEVEL-N``).
The command writes no list of the windows it checked. It does write the
clipped GDS of each window, so ``make drc-coverage-LEVEL`` reads each draw's
windows back from those files, on the grid that the draw's note gives,
and writes runs/drc_windows_snap_lane.txt and runs/drc_windows_snap_top.txt.
A window is placed from the extent of its routing wires across their
direction and of its vias, which the clip keeps whole, and must fit exactly
one window of the grid. Every window of every draw fitted one.

2 Partition
===========

The partition's die has 42 windows on a 6 x 7 grid. The whole sign-off of
run 036 checked 36 of them, and one further draw (run 039, seed 1) checked 36
more, 6 of them new. Every window has been checked, with no marker. The draw
took 820 s on four threads.

========  =======  =======  ====  =======
Seed      Markers  Windows  New   Checked
========  =======  =======  ====  =======
run 036   0        36       36    36
1         0        36       6     42
========  =======  =======  ====  =======

3 Top
=====

The top's die has 325 windows on a 25 x 13 grid, and each draw checks 65. The
draws are not uniform. Of the 65 windows of the first three draws, about 50
lay in the band (rows 8 to 12) or on the south strip (row 0), and about 4 in
rows 1 to 6, which lie over the partitions. Ten further draws (run 040) took
the top to 187 of its 325 windows, with no marker in any draw.

========  =======  =======  ====  =======
Seed      Markers  Windows  New   Checked
========  =======  =======  ====  =======
run 037   0        65       65    65
1         0        65       38    103
2         0        65       21    124
6         0        65       17    141
4         0        65       13    154
8         0        65       11    165
3         0        65       8     173
7         0        65       5     178
5         0        65       4     182
10        0        65       4     186
9         0        65       1     187
========  =======  =======  ====  =======

The table lists the draws in the order in which they ran. After seeds 1 and 2,
each seed was first probed (run 043): ``flow/scripts/drc_probe.py`` starts a
draw, reads its windows once they are clipped and stops it before the deck
runs. Seeds 3 to 10 were probed, and the full draws were run in the order of
the new windows that each would add. The probes confirmed the skew of the
draws: after the first three draws no probed seed would add more than 17
windows.

The 138 windows that no draw has checked are listed at the end of
runs/drc_windows_snap_top.txt. The table sorts them by what they cover.

==========================================  ========  ===========
Windows                                     All       Unchecked
==========================================  ========  ===========
wholly over a partition                     108       86
over a partition's edge, a channel or the   92        34
south strip
band (rows 8 to 12)                         125       18
==========================================  ========  ===========

Inside a partition's outline, the layers that the partition draws (M1 to M6
and its cells) were checked in full by the partition's own draws of section
2. What the top adds there, M7 signal wires and the M7 to M9 supply straps and
their vias, is checked only in the 22 such windows that a draw has reached.

4 What was not done
===================

Full coverage of the top, or 30 draws, was not reached. Each top draw took 20
to 29 minutes on five threads, about two CPU hours, and at the rate of the
last draws (one to five new windows each) full coverage would take well over
the 30 draws. The draws stopped at ten, so that the release run could have the
machine. The 138 unchecked windows stay open. The seeds and windows of every
draw are kept in the two coverage files, so that further draws can continue
from them.
