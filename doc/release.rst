..
   ===========================================================================
   release.rst  Tojil-SNAP releases 1.1 and 1.0
   ===========================================================================

========================
Tojil-SNAP release 1.1
========================

Release 1.1 is the second hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block at 1.0 GHz: the lane partition
``snap_lane``, placed four times, and the top ``snap_top`` with its eight
bank macros. It is declared on the release run of section 3 (run 077), made
from a clean checkout of commit 1dfa83e. Its outline, partitions, pins,
interfaces, register map and timing limits are those of release 1.0, and
every pin stands where it stood in 1.0.

1 Contents
==========

The release holds the items below. The views are rebuilt by ``make handoff``
and listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, frozen                rtl/, at commit ac29e4d
constraints                constraints/, func and shift modes of each level
layout flow                flow/ and tools/
hand-off views             build/handoff/snap_lane/ and build/handoff/snap_top/,
                           listed in the integration notes, section 8
integration notes          doc/integration.rst
interface specification    doc/interface.rst
sign-off configuration     signoff/
run records                runs/
=========================  ====================================================

2 Changes from release 1.0
==========================

Release 1.0 routed the top from a global route with 3,754 tracks over
capacity, over the bank pairs of lanes 1 and 2, where M6 is the only free
horizontal layer over the macros. The count of the band's routing supply and
demand (run 065) found the counter and sequencer fenced into a gap that their
logic and the register block did not fit, the replay's head stamps and
output gates of three lanes drawn to its one replay cycle, four 64-bit ring
read buses meeting at the registers, and the ring node at the west end wired
to the registers across two pairs. Release 1.1 changes:

- The replay is sliced by lane, with a copy of the replay cycle in each
  slice, and is proven equal from reset to the replay of release 1.0 (run
  067).
- Ring read data reaches the registers through the bank pairs, one pair a
  cycle, from each end of the band. A bank access is answered one or two core
  cycles later (interface specification, section 7.1).
- The pairs stand at the core's ends and 8 um apart, which leaves 40.4 um
  between the pairs of lanes 1 and 2 for the ring node, the register block,
  the counter, the sequencer and the replay's cross-lane order, and the strip
  under the macros has no rows. The pins stay where they were, so each
  lane's fabric pins now stand partly over one of its macros.

The table gives the congestion before and after, at the top's last global
route (runs/snap_top_congestion_1_0.png and runs/snap_top_congestion.png).

===========================  ============  ============
Figure                       1.0 (059)     1.1 (074)
===========================  ============  ============
tracks over capacity         3,754         60
gcell edges over capacity    3,565         57
over the pairs of lanes 1-2  3,472 [#]_    57
top setup, SS                +59.8 ps      +71.3 ps
top hold, FF                 +8.1 ps       +5.8 ps
wire length                  264,112 um    234,350 um
===========================  ============  ============

.. [#] Counted by the band count on the router's gcell map, which does not
   subtract the router's reserve (runs 065 and 074).

Release 1.0 is rebuilt from commit 3e0d23e with ``make release``, and its
records (runs 048 to 064) stay in runs/.

3 Results
=========

``make release`` was run from a clean checkout of commit 1dfa83e (run
077), with every directed case of the review in sign-off's bench. It built
both levels from RTL to GDS, equal to the layouts of runs 069 and 074, passed
the sign-off command under its release bars at both levels, passed every own
check and built and checked the hand-off views, in 25 minutes on 15 cores,
beside DRC draws and a CI run. The record check held every main figure within
2% of runs/signoff.csv as runs 069 and 074 wrote it, and the view check's
worst port value was -1.99 ps in the partition and -1.74 ps at the top.
The table gives its main figures.

===============================  =================  ==================
Figure                           Limit              Run 077
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top               SIGNOFF PASS       SIGNOFF PASS
setup slack, SS, lane and top    0 ps               +110.3 ps, +71.3 ps
hold slack, FF, lane and top     0 ps               +8.3 ps, +5.8 ps
die area, top                    29,132.2 um2       29,132 um2
die area, partition              3,586.0 um2        3,586 um2
static IR drop, top              2.5%               1.19%
hold buffers, lane and top       8%                 3.07%, 3.60%
bank clock offset, slow          80 ± 15 ps         71.9 to 81.1 ps
flat timing, SS setup, FF hold   0 ps               +117.3 ps, +5.8 ps
view check, lane and top         3 ps               pass, pass
===============================  =================  ==================

4 Open items
============

No sign-off item is open. The items below carry a limit that the chip must
know. The integration notes, section 7, give them in full.

- The top's last global route has 60 tracks over capacity on 57 gcell edges,
  at the pin edges of lane 1's stamp macro and lane 2's payload macro, where
  the fabric pins of 1.0 now stand over the pairs (run 074). Detailed routing
  ends clean.
- DRC coverage of the top started again on the layout of release 1.1: 198 of
  the die's 325 windows have been checked (runs 074 and 078), with no
  marker. Of the 127 left, 15 lie in the band and the rest below it, mostly
  over the partitions. Every window of the
  partition has been checked on its layout, unchanged since release 1.0.
- The bank macros have typical timing views only, and the top's IR drop
  counts their Liberty power on top of the requirements' figure.
- Power-up needs all resets asserted together for at least eight ring_clk
  periods.
- Mutant survivors with assertion evidence only, listed in the record of run
  065, section 5.
