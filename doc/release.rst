..
   ===========================================================================
   release.rst  Tojil-SNAP release 1.0
   ===========================================================================

========================
Tojil-SNAP release 1.0
========================

Release 1.0 is the first hand-off of Tojil-SNAP, the four-lane link snapshot
and restore engine, as a routed ASAP7 block at 1.0 GHz: the lane partition
``snap_lane``, placed four times, and the top ``snap_top`` with its eight
bank macros. It is declared on the release run of section 2 (run 063), made
from a clean checkout of commit 3e0d23e.

1 Contents
==========

The release holds the items below. The views are rebuilt by ``make handoff``
and listed, with their checksums, in the manifest that it writes.

=========================  ====================================================
Item                       Where
=========================  ====================================================
RTL, frozen                rtl/, at commit 156a5c3
constraints                constraints/, func and shift modes of each level
layout flow                flow/ and tools/
hand-off views             build/handoff/snap_lane/ and build/handoff/snap_top/,
                           listed in the integration notes, section 8
integration notes          doc/integration.rst
interface specification    doc/interface.rst
sign-off configuration     signoff/
run records                runs/
=========================  ====================================================

The RTL moved from its first freeze (commit 2cee48c) for the directed cases
``release_edge`` and ``release_halt_again`` (run 048). Flits that arrived
through a release reached the fabric before their release edge, and a halt
just after a release saved a flit out of order. Both levels were then laid
out again on the same floorplan and outline, with the top's bank clocks
driven through chains of their own (runs 049 to 056). The late count then
moved to the fabric transfer, so that a late flit that a halt saves is not
counted (run 057), and both levels were laid out again (runs 058 to 062).

2 Results
=========

``make release`` was run from a clean checkout of commit 3e0d23e (run 063),
with every directed case of the review in sign-off's bench. It built both
levels from RTL to GDS, equal to the layouts of runs 058 and 059, passed the
sign-off command under its release bars at both levels, passed every own
check and built and checked the hand-off views, in 21 minutes on 15 cores.
The table gives its main figures.

===============================  =================  ==================
Figure                           Limit              Run 063
===============================  =================  ==================
sign-off, snap_lane              SIGNOFF PASS       SIGNOFF PASS
sign-off, snap_top               SIGNOFF PASS       SIGNOFF PASS
setup slack, SS, lane and top    0 ps               +110.3 ps, +59.8 ps
hold slack, FF, lane and top     0 ps               +8.3 ps, +8.1 ps
die area, top                    29,132.2 um2       29,132 um2
die area, partition              3,586.0 um2        3,586 um2
static IR drop, top              2.5%               1.10%
hold buffers, lane and top       8%                 3.07%, 4.06%
bank clock offset, slow          80 ± 15 ps         67.5 to 76.7 ps
flat timing, SS setup, FF hold   0 ps               +92.7 ps, +8.0 ps
view check, lane and top         3 ps               pass, pass
===============================  =================  ==================

3 Open items
============

No sign-off item is open. The items below carry a limit that the chip must
know. The integration notes, section 7, give them in full.

- DRC coverage of the top: 192 of the die's 325 windows have been checked,
  with no marker (runs 059 and 061). Every window of the partition has been
  checked.
- The top's last global route has 3,754 tracks over capacity over bank pairs 1
  and 2 (run 059). Detailed routing ends clean.
- The bank macros have typical timing views only, and the top's IR drop
  counts their Liberty power on top of the requirements' figure.
- Power-up needs all resets asserted together for at least eight ring_clk
  periods.
- Top draw 0 mutant 10, the reset value of ``capture_mode``, survives on the
  RTL as frozen and is explained by reasoning only (run 052 record, section
  2).
  Every other survivor is covered by an assertion that holds in every run.
