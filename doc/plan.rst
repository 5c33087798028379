..
   ===========================================================================
   plan.rst  Tojil-SNAP implementation specification
   ===========================================================================

==========================================
Tojil-SNAP implementation specification
==========================================

Tojil-SNAP is the link snapshot and restore engine of a multi-chip prototyping
interconnect chip. One instance serves four serial lanes in ASAP7 at 1.0 GHz. At
a programmed global emulated cycle it halts its lanes together and saves every
flit still in flight into on-chip banks. On restore it re-injects those flits in
cycle order before the chip releases the emulated clocks. The port and register
behaviour is given in the Tojil-SNAP interface specification. This document
gives the structure, floorplan, clocking, power grid, scan and budgets, and
derives each main size and margin.

1 Structure
===========

The block is built as a two-level hierarchy. The lane partition ``snap_lane`` is
hardened once and placed four times as ``u_lane0`` to ``u_lane3``. The top
``snap_top`` holds the global cycle counter, the halt and restore sequencer, the
capture path, the restore replay, the register ring node and the eight SRAM
macros. The units are listed below.

==============  =========  ====================================================
Unit            Level      Function
==============  =========  ====================================================
lane_rx_port    snap_lane  PHY receive registers on rx_clk
lane_rx_fifo    snap_lane  asynchronous FIFO, 8 x 80 bits, Gray pointers
lane_deskew     snap_lane  deskew FIFO of DESKEW_DEPTH entries and release stage
lane_rx_out     snap_lane  receive skid buffer, re-inject FIFO, capture tap
lane_tx_pipe    snap_lane  transmit skid buffer, stamping, PHY register
lane_ctrl       snap_lane  halt and restore state, status, drained flag
snap_cycle      snap_top   48-bit counter, sync inputs, halt compare
snap_seq        snap_top   halt and restore sequencer
snap_capture    snap_top   capture register, parity, write pointer (per lane)
snap_bank       snap_top   access arbitration of one lane's bank pair
snap_replay     snap_top   prefetch FIFOs, parity check, cross-lane order
snap_ring_node  snap_top   ring frame decode and forward on ring_clk
snap_regs       snap_top   registers and crossings to the ring node
==============  =========  ====================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``snap_sram_256x64``, ``snap_sram_256x32``, ``snap_clock_gate``, ``snap_sync``
and ``snap_reset_sync``.

2 Throughput and latency
========================

2.1 Line rate
-------------

Every path moves one flit per lane per cycle: receive, transmit, capture and
restore. The capture path writes the payload and stamp banks of all four lanes
in the same cycle, so four 80-bit buses never share a bank.

2.2 Restore time
----------------

A bank read is issued from registered state and drives the macro pins in the
same cycle. The macro returns data after the next edge, and the data is
registered in a three-entry prefetch FIFO. A read is issued while the registered
occupancy plus the one read in flight is below three, so the FIFO holds one
entry and one read is in flight at line rate. The start of a restore costs the
first read, its return, the search for the oldest head stamp and the first pop.
A full snapshot of 256 flits per lane with consecutive stamps therefore takes
256 cycles plus a start of at most five, or 261 cycles, against a bound of 264.

2.3 Re-inject credit loop
-------------------------

The credit loop runs from a pop at the top through the top's band register, the
lane's input register, the re-inject FIFO, the fabric output register, the
lane's credit register and the top's credit register back to the counter. These
are seven registers, so eight credits per lane sustain one flit per cycle, and
a fabric stall fills the FIFO without loss.

3 Memories
==========

Each lane has one bank pair at the top. Both kit macros have one read-write port,
all pins on the left edge on M4 and a typical-only Liberty view, so they are
timed with a 10% derate and every figure that rests on them is an estimate.

=================  ================  ===============  ============  ==============
Instance           Wrapper           Kit macro        Size (um)     Content
=================  ================  ===============  ============  ==============
u_bankN_payload    snap_sram_256x64  fakeram_256x64   16.72 x 42.0  payload [63:0]
u_bankN_stamp      snap_sram_256x32  fakeram7_256x32  8.36 x 42.0   stamp, parity
=================  ================  ===============  ============  ==============

The access is 218 ps, or 240 ps with the derate. Read data ends at the
prefetch registers. With the macro clock 80 ps early, the read path has
1000 + 80 − 240 − 30 (uncertainty) − about 60 (wire and setup) = about 750 ps.
The macro inputs are driven from registers through shallow logic. With
registers alone, their setup slack would be 1000 − 80 (offset) − 50 (setup)
− 30 (uncertainty) − about 100 (clock to output) − about 40 (variation) =
about 700 ps. The read address and enable are decided in the cycle of the
read, from the registered prefetch occupancy, so that one read can be issued
every cycle. That logic and the wire into the band leave 277 ps of setup slack
at the macro inputs after placement (run 003).

4 Floorplan
===========

4.1 Outline
-----------

The die is a 2:1 rectangle with the PHY edge to the south, the fabric edge to
the north, and ring, sync and test on the west. The first cut follows from the
estimates: about 2,500 um2 of cells per partition, 2,200 um2 at the top and
4,213 um2 of macros.

====================  =========================================  ============
Size                  Derivation                                 Value
====================  =========================================  ============
partition core        2,500 um2 / 0.62                           4,032 um2
partition outline     54 x 74 um                                 3,996 um2
die width             4 x 54 + 3 x 8 (channels) + 4 (edges)      244 um
die height            3 (strip) + 74 (partitions) + 45 (band)    122 um
top utilization       (4 x 2,500 + 2,200 + 4,213) / 29,768       55%
====================  =========================================  ============

Partition utilization is the partition's standard-cell area over its core area,
planned at 62%. Top utilization counts the design flat, as the die's cost does:
the standard-cell area of both levels plus the macro area, over the top's core
area, planned at 56%. A top utilization of the top's own cells over the area left
beside partitions and macros could not exceed about 26% for any 2:1 outline of
this topology, because the 42 um macros set the band's height and the partition
row its width. Both levels are sized again from measured cell area at RTL freeze.

4.2 Placement of blocks
-----------------------

The four partitions stand in a row above a strip about 3 um high along the south
edge, lane 0 to the west, with channels of 8 um between them. The strip holds the
top's buffers for the PHY ports. Each partition has its PHY pins on its south
edge, in line with the die's PHY pins, and its fabric, capture, re-inject,
control and ``clk_core`` pins on its north edge.

A band about 45 um high runs along the north edge. Above each partition the band
holds that lane's bank pair and its capture and replay logic. The payload macro
is mirrored so that the pins of the two macros face each other across the logic,
and the lane's fabric buses run north through the same gap. Each capture bus runs
about 20 um up into its own banks. The sync, reset, test and ring pins sit at
the west end of the band.

The 42 um macros leave only M6 free for east-west wires over them, so the band
is arranged to keep wires from crossing them. The pairs stand near the ends of
the core and 8 um from their neighbours, which leaves a gap of about 41 um
between the pairs of lanes 1 and 2. That gap holds the ring node, the
registers, the counter, the sequencer and the replay's cross-lane order, so
the halt and cycle wires to the four slices are of similar length and the
wires between these units never cross a macro. The ring node is joined to its
west pins by about 20 wires. The strip between the partitions and the macros
has no rows under a macro, so its M2 and M4 tracks carry each lane's capture
and re-inject buses to the lane's slice gap. In release 1.0 the pairs stood centred over their
partitions with 16 um between them, the ring node stood at the west end, and
the global route was 3,754 tracks over capacity over the pairs of lanes 1
and 2 (run 065).

4.3 Routing layers
------------------

Partitions route on M1 to M6. The top routes on M1 to M7 and crosses a
partition only north to south on M7, so every east-west top wire runs in the
band. M8 and M9 carry power. Buffers at the top go only in the band, the strip
and the channels.

5 Clocking
==========

5.1 Clock tree budgets
----------------------

``clk_core`` enters at the centre of the north edge. A top trunk reaches each
partition's ``clk_core`` pin and the leaf clusters of the band.

=====================================  ============  ==========================
Budget                                 Value         Derivation
=====================================  ============  ==========================
insertion inside a partition           350 ps        requirement
insertion, port to any sink            590 ps        requirement
trunk to a partition pin               240 ps        590 − 350
skew inside a partition                80 ps         requirement
skew through the hierarchy             100 ps        requirement
=====================================  ============  ==========================

The top's own sinks are delayed to match the partitions' registers.

5.2 Scheduled skew
------------------

One sink group is scheduled: the clock pins of the eight macros arrive 80 ps
before the mean of the top's registers at the slow corner, which is about 50 ps
at the fast corner. The macro clock pins hang on the register tree's last level,
one stage early, so only that stage is unshared. With about 60 ps in that stage,
5% variation costs about 3 ps of the offset. The offset gives the SRAM read data
80 ps more, and covers most of the macros' 50 ps input hold at the fast corner.
The rest is left to hold buffers, about two per macro input, which the
hold-buffer budget includes.

As built, the last stage of the register tree is only about 50 ps at the slow
corner, so it cannot carry an offset of 80 ps. Each macro clock pin is driven
instead from the tree's root net through a chain of buffers of its own, spread
evenly from the root buffer to the pin. Each chain is tried at one to five
stages, with each stage's size chosen where the larger of its two errors is
least, and kept at the best length. An earlier scheme hung each pin on the
input net of a tree buffer near it, but the tree's upper nets do not pass near
every bank in every build, and after the RTL change of run 048 it left some
banks 30 to 50 ps short of their offset. The chains load the root net, which
delays the registers by about 8 ps, so the registers' mean is taken with every
chain's first stage in place and again before a last round of sizing. The
routed offsets are given in section 9.3. Everything below the root buffer is
unshared, so variation on the offset exceeds the 3 ps estimate.

Each routed offset must lie within 15 ps of plan, and no offset may exceed
120 ps at any corner. Port registers stay within 50 ps of the mean arrival in
functional mode.

5.3 Other clocks
----------------

``rx_clkN`` enters on the south edge below lane N and goes straight to that
partition's ``rx_clk`` pin. ``ring_clk`` enters on the west edge and clocks only
the ring node.

6 Power grid and IR drop
========================

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top has rails in the band and the strip, M5 straps over the macros' M4
supply stripes, and an M7, M8 and M9 mesh that drops onto the partitions' M6
straps, densest over the band.

The band carries 26 mW of macro power (4 x 4.0 mW + 4 x 2.5 mW) in about
11,000 um2, over 2 W/mm2 before any logic. The static drop limit of 3% per rail
is shared as 2.5% at the top and 0.5% in the partition, since the drops of the
two levels add. The top is fed at the chip's bump sites, each modelled by the
source points on the M9 straps under its pad, not along every strap.

7 Scan and clock gating
=======================

Every flop is a scan flop except the reset synchronizers. Each chain stays in
one clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. Scan ports are declared in the RTL of both levels,
with outputs tied low until stitching, so that the partition's abstract and RTL
agree. Flops are swapped after the floorplan and chains are stitched by location
after global placement.

The chains are assigned as below.

==========  ============  ===================================
Chains      Clock         Registers
==========  ============  ===================================
4N..4N+2    clk_core      lane N's core registers
4N+3        rx_clkN       lane N's receive registers
16..18      clk_core      the top's core registers
19          ring_clk      the ring node
==========  ============  ===================================

Within a chain, the flops behind one clock gate follow each other. Gated
branches are balanced only coarsely by the tree, and a chain stitched by
location alone crossed between the side-by-side entries of a FIFO at nearly
every flop, each crossing needing hold buffers in shift mode.

Register groups that load together (FIFO and deskew entries, skid buffers,
re-inject entries, prefetch entries) are clocked through ``snap_clock_gate``,
with ``scan_en`` as the test enable. Cell selection uses LVT as the primary
threshold, with SLVT on critical paths up to 35% of cells.

8 Timing budgets
================

8.1 Top ports
-------------

The top's port budgets are the specification's limits and count from the mean
clock arrival at the registers: PHY receive 400 ps in, PHY transmit 450 ps out,
fabric 550 ps each way, cycle sync 500 ps in and ring 5 ns each way.

8.2 Partition ports
-------------------

Partition port budgets follow the top's buffers and wires. Each partition port
gets the top's budget plus what the top adds between its port and the partition
pin.

===============================  ========  ====================================
Partition ports                  Budget    Derivation
===============================  ========  ====================================
PHY inputs                       440 ps    400 + about 40 for the strip buffer
PHY outputs                      490 ps    450 + about 40 for the strip buffer
fabric, each way                 630 ps    550 + about 80 for 50 um through
                                           the band
other ports, each way            500 ps    flop to flop, half a cycle each side
===============================  ========  ====================================

9 Size
======

9.1 Deskew depth
----------------

The deskew depth moves the partition's size most, and DESKEW_DEPTH is accepted
from 16 to 24. The first synthesis of each level (run 001) gave the counts
below at the slow corner, with registers kept one to one.

=============  ============  ==========  ========  ============================
Level          DESKEW_DEPTH  Cells       um2       Placed cells without taps
=============  ============  ==========  ========  ============================
snap_lane      16            6,474       1,317     7,247
snap_lane      20            6,903       1,432     7,714
snap_lane      24            7,344       1,542     8,215
snap_top       (own logic)   12,367      2,066     about 18,000
=============  ============  ==========  ========  ============================

Each entry costs about 127 placed cells and 28 um2. The estimate of 21,000
cells per partition would need about 120 entries, so DESKEW_DEPTH is set to
24, the accepted value nearest the estimate. The partition is about 40% of
its estimate and the design is neither padded nor cut to reach it. The top's
own logic places near its estimate of 18,000 cells, of which about a third are
buffers added by timing repair and at the ports.

9.2 Outline at RTL freeze
-------------------------

The RTL is frozen, and both levels are sized from the cell area measured on
the routed layouts of run 027. The partition's core holds 2,062.4 um2 of cells
at 62% in 244 rows of 936 sites. Its height-to-width ratio of 1.30 lets four
partitions and three channels of about 8 um fill the die's width while the
band keeps 47 um, since at the first cut's ratio of 1.37 the band kept only
3 um under the macros and global routing overflowed along the partitions'
north edges (run 024). The top's core holds the flat area of 15,879.8 um2
(3,416.8 um2 of the top's cells, four partitions and 4,213.4 um2 of macros)
at 56%, in a 2:1 die of whole rows and sites.

The table compares the first cut with the outline at freeze.

===============================  ==============  ==========================
Figure                           First cut       At freeze
===============================  ==============  ==========================
partition outline                54 x 74 um      52.704 x 68.040 um
partition core                   4,032 um2       50.544 x 65.880 um
die                              244 x 122 um    241.380 x 120.690 um
die area                         29,768 um2      29,132.15 um2
top core                         241.8 x 119.9   239.220 x 118.530 um
south strip                      about 3 um      3.240 um
north band                       about 45 um     47.250 um
channels                         8 um            8.208 um
===============================  ==============  ==========================

The channels are kept for wires and repair buffers by soft placement
blockages, because the band's logic placed in them left global routing
overflowed at their mouths (run 028).

9.3 Results at freeze
---------------------

The figures below are from the sign-off runs of the routed levels (runs 031
and 032) and from the project's own checks on them (run 033).

===============================  ==============  ==============  ==============
Figure                           Plan            snap_lane       snap_top
===============================  ==============  ==============  ==============
utilization                      62% / 56% flat  62.2%           55.7% flat
setup slack, SS                  0 ps            +96.1 ps        +49.7 ps
hold slack, FF                   0 ps            +9.6 ps         +5.2 ps
hold buffers, share of area      under 8%        2.9%            4.9%
insertion                        350 / 590 ps    151.6 ps        269.5 ps
skew                             80 / 100 ps     16.1 ps         32.1 ps
bank offset, slow corner         80 ± 15 ps                      70.2 to 88.4
bank offset, fast corner         50 ± 15 ps                      48.4 to 57.3
static IR drop                   0.5% / 2.5%     0.24%           1.10%
===============================  ==============  ==============  ==============

Insertion at the top is from the ``clk_core`` port to the latest register of
either level, and the top's skew is taken through the hierarchy.

Both levels were laid out again after the RTL changes of runs 048 and 057.
The figures of the layouts of release 1.0 are those of runs 058 to 060, given
in section 2.1, Targets, of the repository's introduction.

10 Restore lane mask
====================

Release 1.2 adds RESTORE_MASK (interface specification, sections 6 and 7.3)
to the routed top of release 1.1 as a functional change. The lane partition,
the outline, the pins, the ports, the clocks, the constraints and every limit
stay as in release 1.1, and the RTL files keep their 1.1 content.

10.1 Function
-------------

The register sits in ``snap_regs`` at address 0x000B and goes to
``snap_replay`` as a 4-bit vector. At the start of a restore each lane slice
loads its read-enable flop from its CAPTURE_COUNT field, and with the mask it
loads zero for a masked lane. Such a lane then issues no bank read, holds no
head and counts as ready with nothing left, which is the state of a lane that
saved no flits. The replay cycle's start, jumps and advance, the parity check
and the completion all follow from that state, so they need no change. The
replay model's lanes gain the mask before the patch is written (its notes give
the start states).

10.2 Change on the routed top
-----------------------------

The change is made on the routed database of release 1.1 without a new layout.
The patched RTL is synthesized with the release's synthesis script. The fan-in
cones of the registers whose next state changes are copied from that netlist
into the database, the gates that then drive nothing are removed, and the new
cells are placed beside the logic that they join while every other cell stays
where it is. The touched nets are routed again, and fill and GDS follow. The
change adds six flops, the four mask flops and the two decode flops of address
0x000B, which release 1.1 did not need. They are scan flops on a ``clk_core``
leaf net of their unit and join the nearest of the shortest ``clk_core``
chains, so that the three chains stay within one flop of each other.
