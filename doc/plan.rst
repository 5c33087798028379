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

The RTL was frozen again at commit 178eee4 for release 1.3. It is release
1.1's RTL with the restore mask change of release 1.2 (section 10), which
that release kept as a patch and which is now taken into the RTL for a new
base layout of both levels with spare cells (section 11). The outline stays
as sized at the first freeze.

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

RESTORE_MASK (interface specification, sections 6 and 7.3) leaves chosen
lanes out of a restore. Release 1.2 added it to the routed top of release
1.1 as a functional change, with the RTL change kept as a patch. Release 1.3
takes that change into the RTL and lays out both levels again (section 11).
The lane partition's RTL, the outline, the pins, the ports, the clocks, the
constraints and every limit stay as in release 1.1.

10.1 Function
-------------

The register sits in ``snap_regs`` at address 0x000B and goes to
``snap_replay`` as a 4-bit vector. At the start of a restore each lane slice
loads its read-enable flop from its CAPTURE_COUNT field, and with the mask it
loads zero for a masked lane. Such a lane then issues no bank read, holds no
head and counts as ready with nothing left, which is the state of a lane that
saved no flits. The replay cycle's start, jumps and advance, the parity check
and the completion all follow from that state, so they need no change. The
replay model's lanes gain the mask (its notes give the start states).

10.2 Change on the routed top of release 1.2
--------------------------------------------

Release 1.2 made the change on the routed database of release 1.1 without a
new layout. The cones of the changed registers were copied from the
resynthesized netlist into the database, the gates that then drove nothing
were removed, and the new cells were placed beside the logic that they join
while every other cell stayed where it was. The change added six flops, the
four mask flops and the two decode flops of address 0x000B. Without spare
cells every such change needs new base layers, which is the reason for the
spares of release 1.3. The build of releases 1.1 and 1.2 is kept at the
commit named in the repository's introduction.

11 Spare cells
==============

Both levels carry clusters of spare gates and one spare flop each, so that a
late change of the logic needs new metal masks only. The clusters are sized
for the changes that this block is likely to take, and are placed so that
every register of the control units has a full cluster within the distance
that such a change can afford at the slow corner.

11.1 Changes to serve
---------------------

The table lists the changes that the spares are designed for and the cells
that each needs. Every ASAP7 scan flop has an inverted output only and no
reset, so a new register needs an inverter for its true output and a reset
term ahead of its data input.

==============================  ==============================  ==============================
Change                          Units                           Cells it needs
==============================  ==============================  ==============================
register field or decode        ``snap_regs``,                  the flop, AO22 as enable mux,
                                ``snap_ring_node``              INV for the true output, NOR2
                                                                as reset term, AO22 for the
                                                                read-mux bit, NAND2 and INV
                                                                for the decode
sequencer condition, halt path  ``snap_seq``, ``snap_cycle``    NAND2, NOR2, AO21, OA21, INV
capture and replay enables      ``snap_capture``,               AO21, OA21, NAND2, INV
                                ``snap_replay``
deskew release, transmit        ``lane_deskew``,                XOR2 (a compare bit), AND-OR
control                         ``lane_tx_pipe``,               and OR-AND terms, INV
                                ``lane_ctrl``
new pipeline stage              any but the halt path           the flop, INV, NOR2 as reset
                                                                term
hold fix of a few bits          any                             the hold delay cell, BUF
slew fix                        any                             BUF
==============================  ==============================  ==============================

A change of the halt condition is combinational and goes ahead of the halt
register in ``snap_cycle``. No stage may be added between the count compare
and the partitions' halt inputs, since halt already acts exactly three cycles
after the count reaches H, the most that the requirements allow. A hold fix
across a whole bus, such as the 80 bits of a receive FIFO read, needs more
delay cells than the clusters near it hold and is a change of the base
layers.

11.2 Cluster
------------

Every cluster holds the seventeen cells below, 1.720 um2 in all, in three
rows of about 2.5 um. Each cluster has its own tie cells, so that its inputs
are tied within a few microns.

============  ====================  =====  ========  =================================
Role          Cell                  Count  um2       Inputs tied to
============  ====================  =====  ========  =================================
nand2         NAND2x1_ASAP7_75t_L   2      0.175     high
nor2          NOR2x1_ASAP7_75t_L    2      0.175     low
inv           INVx1_ASAP7_75t_L     3      0.131     low
ao21          AO21x1_ASAP7_75t_L    1      0.087     low
oa21          OA21x2_ASAP7_75t_L    1      0.102     low
ao22          AO22x1_ASAP7_75t_L    2      0.262     low
xor2          XOR2x2_ASAP7_75t_L    1      0.160     low
buf           BUFx2_ASAP7_75t_L     1      0.073     low
hold          HB4xp67_ASAP7_75t_L   1      0.102     low
flop          SDFHx1_ASAP7_75t_L    1      0.365     low (D, SI, SE and CLK)
tielo         TIELOx1_ASAP7_75t_L   1      0.044
tiehi         TIEHIx1_ASAP7_75t_L   1      0.044
============  ====================  =====  ========  =================================

11.3 Distance
-------------

A change through a spare gate adds the gate and two wires to a path: from
the source register to the cluster and from the cluster to the target
register. The table gives the setup slack that such a path loses at SS
against a direct connection with no wire, with each wire loaded at the
platform's estimate of 0.173 fF/um and a SDFHx1 at both ends (run 088).

====================  =====  =====  =====  =====  =====  =====
Cell, each wire       0 um   5 um   10 um  15 um  20 um  30 um
====================  =====  =====  =====  =====  =====  =====
NAND2x1               19.5   37.9   54.3   66.6   78.4   102.4
NOR2x1                14.7   30.7   46.5   58.7   69.3   90.9
INVx1                 9.3    27.4   44.6   58.8   70.4   94.6
AO21x1                18.3   33.8   49.2   63.4   74.3   96.1
OA21x2                22.5   35.6   47.7   59.4   70.3   91.7
AO22x1                22.1   38.8   55.0   69.3   80.6   103.3
XOR2x2                38.3   50.8   62.5   73.3   83.4   102.8
BUFx2                 18.5   31.4   43.0   54.3   65.0   86.3
HB4xp67               65.2   85.5   103.5  120.5  136.6  168.6
====================  =====  =====  =====  =====  =====  =====

The wires of a NAND2x1 change cost about 35 ps at 10 um and 59 ps at 20 um
over the gate alone. A change may spend on its wires a third of the worst
setup slack of the level's control registers at SS in release 1.2, read
from sign-off's parasitics of runs 069 and 081 by endpoint and unit (run
088), and on its gate another third. The last third is left for the difference between
the change's own estimate and sign-off's extraction. The lane's control
units are all of its units, because a hold fix on the receive FIFO's read
side is as likely as a change of deskew release. At the top they are
``snap_seq``, ``snap_cycle``, ``snap_regs``, ``snap_ring_node``,
``snap_capture``, ``snap_replay`` and the band slices' control flops (halt,
restore, cycle run and load, status, drained, re-inject valid and credit,
capture valid). The bank pairs' address and data pipelines and the slices'
data buses are left out.

==========  ======================  ==========  ==========  ========
Level       Worst control endpoint  Slack (ps)  Budget      Distance
==========  ======================  ==========  ==========  ========
snap_lane   ``u_rx_out``            109.5       36.5 ps     10.5 um
snap_top    ``u_cycle``             156.8       52.3 ps     17.0 um
==========  ======================  ==========  ==========  ========

The distance is taken along the axes from each register to the farthest cell
of the nearest full cluster. At that distance every single-gate change but
the hold delay cell costs at most two thirds of the worst control slack: the
XOR2 costs 63.7 ps of 73.0 in the lane and 77.4 of 104.5 at the top. The
hold delay cell costs 105 to 127 ps and serves only hold paths, which are
short and keep that much setup slack. A change of two gates in series costs
about one gate's delay more and must be timed on its own path. The slack
of a new layout's control paths can differ from release 1.2's, so its record
measures them and lists the endpoints below the slack on which the distance
is based. A change on such a path is likewise timed on its own path.

11.4 Count and places
---------------------

Clusters stand on a lattice whose points lie at the core's lower left corner
plus whole multiples of the pitch in both axes, with the two multiples' sum
even. Each point then covers a square turned by 45 degrees whose half
diagonal is the pitch.

The lane's control logic fills its core, so every lattice point that covers
part of the core gets a cluster, moved into the core where it lies outside.
Its pitch is the distance less 2 um (1.5 um from the cluster's point to its
farthest cell and 0.5 um for the registers' movement in the clock tree and
its repair), or 8.5 um, which gives 32 clusters.

The top's logic lies in the band, the channels and the south strip around
the partitions and macros. Its clusters go at the lattice point nearest each
control register as placement leaves it. Anchors keep 3 um from the bank
macros and 6 um from their pin edges, whose routing global route already
finds the band's densest, and must lie over three rows. A point that breaks
either rule or lies outside the core moves to the mean of its registers, or
to the register nearest that mean where the mean breaks them too, and every
anchor then moves to the least crowded spot within 2 um, so that the cluster
goes in whole. The pitch is the distance less 4.5 um (2 um for that move,
1.5 um to the farthest cell and 1 um for the registers' movement), or
12.5 um. A register that the moved anchors leave more than 14.5 um from
every anchor (the distance less 2.5 um for the farthest cell and the
movement) gets a cluster of its own at the nearest placeable spot. On the
layout of release 1.3 the lattice gave 52 clusters and three were added
(run 089).

The table gives the spares' share of each level's standard-cell area of
release 1.2 (runs 069 and 081), with the top's count of release 1.3.

==========  ========  =====  ========  ==============  =====
Level       Clusters  Cells  um2       Cell area       Share
==========  ========  =====  ========  ==============  =====
snap_lane   32        544    55.1      2,081.8 um2     2.6%
snap_top    55        935    94.6      3,368.8 um2     2.8%
==========  ========  =====  ========  ==============  =====

Each cell of a cluster is placed fixed on the rows at the cluster's anchor,
and the other cells make room for it. The utilization targets of both levels
apply to their logic without the spares, and utilization with the spares is
reported beside it.

11.5 Decisions
--------------

Spares go in at the end of placement, after timing repair and before the
clock tree. The registers then stand where they stay, so the distance holds.
The tree and its repair see the spares as fixed cells and place around them.
A cluster added right after global placement was pushed up to 9 um from its
point by legalization in the crowded control gap (run 088). The placement
that CI runs ends with the same stage, so its floorplan check sees the lane's
spares.

Gates and tie cells may not be touched by repair. Their inputs are tied
through the cluster's own tie cells, the NAND2 inputs high and the rest low,
and their outputs are left open.

The spare flop is left free of that mark, because the tree builder stops on
a flop that may not be touched. Its clock is tied low, not hung on a leaf of
the tree, so that it takes no clock power and no load from the tree. A change
that uses it connects its clock pin to a leaf net of its domain that carries
no clock gate, or to the leaf behind the clock gate of the logic that it
joins, and never to a bank macro's clock chain, whose offset is scheduled.
The change then checks setup, hold and skew at every sink of that leaf,
since the leaf drives one more sink. A used spare flop always joins a scan
chain of its domain, next to flops of the same leaf, with its scan input from
one chain flop, its output to the next and its enable on the chain's enable
net. The scan shift check then counts the longer chain.

A later metal-only change may touch V1 to V5 and M2 to M6 in the partition,
and V1 to V6 and M2 to M7 at the top, signal shapes only. M1 with the cells'
pins and rails, every power strap, and V7, M8 and M9 stay. Signal routing
starts at M2 at both levels, so each tie wire reaches its input from M2 and
an input is freed by cutting its branch on M2 or above.

Spare instances are named ``spare_xI_yJ_ROLE``, after the lattice point of
their cluster, with an index for roles that have several cells
(``nand2_0``), and their tie nets ``spare_xI_yJ_lo`` and ``spare_xI_yJ_hi``.
Each level counts its logic cells without them. A change that uses spares
lists each used cell in ``flow/spares_used.txt``, and the checks below leave
listed cells out and report the coverage that they take away.

11.6 Checks
-----------

The floorplan and scan check holds the placed spares to this section: every
cluster present with its cells, places on the lattice, inputs tied, outputs
open and flops out of the chains. It reports utilization with and without
spares. A second check reads each routed layout and measures the distance
from every control register to the farthest cell of the nearest full cluster,
against the figures of section 11.3, and the routing tracks left free over
each cluster. The register field of section 11.1 brings about ten nets to a
cluster (data, decode terms, reset, read data in and out, clock, scan input,
output and enable), so at least ten tracks of M3 and M4 together must be free
over the cluster and 1 um round it. Global routing of the top gets half its
M3 and M4 capacity over each cluster and 1 um round it, because clusters in
the control gap were otherwise left with three free tracks (run 089).

12 Repeat halt
==============

HALT_CYCLE.REPEAT (interface specification, sections 5.1 and 7.3) keeps the
halt armed through its halts, so that a debug loop which loads the counter back
below H after each halt stops at H again with no new CTRL.arm. Release 1.4 adds
the bit to the routed top of release 1.3 with the spare cells of section 11, so
only metal masks change. The RTL change is kept as a patch apart from the RTL,
as release 1.2 did for the restore lane mask (section 10.2). The lane
partition, the outline, the pins, the ports, the clocks, the resets, the modes,
the constraints and every limit stay as in release 1.3.

12.1 Function
-------------

REPEAT is bit 48 of HALT_CYCLE in ``snap_regs``. It is written with H, read
back with it, and cleared by a core reset with the other core registers, and it
goes to ``snap_seq`` beside the low bits of H. The halt take stays the arm and
the match, and only the arm's next value changes: a disarm clears the arm, else
an arm sets it, else a halt take clears it only while REPEAT is clear. The
state machine, STATUS.halt_missed and HALT_STAMP are unchanged, so a halt with
REPEAT set is in every other respect a halt of release 1.3, and with REPEAT at
zero the block is that of release 1.3.

In the netlist of release 1.3 the ring read data of bits 48 and 50 to 56
passes a product term of the form (not loading a register value OR lane data),
and one spare OA21 adds REPEAT to such a term, so the read costs one gate. Bit
48 is the lowest of these bits and lies next to H. The other free bits above H
(49 and 57 to 63) have no such term and need two gates or more.

The arm is also kept on a match outside RUN while REPEAT is set. The emulation
normally stops at the halt, so the counter holds H, and its next value equals
H in every cycle from the halt until the counter is loaded back. A match there
that cleared the arm would end the loop at its first halt. Such a match still
sets STATUS.halt_missed, in every cycle in which the counter holds H, so
software that uses the bit clears it after the counter has been loaded back.
The halt model (Tojil-SNAP protocol models, section 3) checks the arm against a
counter that pauses and loads freely, and reaches the loop's second pass
without an arm write.

12.2 Change on the routed top of release 1.3
--------------------------------------------

The change plan of release 1.4 (Repeat halt on the routed top of 1.3) maps
REPEAT onto five cells of cluster ``spare_x10_y08``: the flop, an inverter for
its true output, an AO22 for its load and reset, an AO21 that holds the arm
and an OA21 that adds the bit to the read data. It names the sixteen nets that
change, their wire lengths and costs at SS from the table of section 11.3, the
clock leaf and scan chain of the flop, and the bounds of the change's goals.
No cell is added, removed, resized or moved.

Each new connection lands a V1 via on an M1 pin, and the via's pad is an M1
shape of the net, which the change's frozen check counts as an M1 change.
Every pad lies inside the M1 of its pin, so the merged M1 mask is unchanged.
Section 11.5 holds for M1 wires and patches, which the change may not add.

13 The 1.2 GHz grade
====================

One layout of both levels serves a 1.0 GHz grade and a 1.2 GHz grade of the
same die. It is closed at the faster grade and signed off at both, with one
RTL (release 1.4's, with HALT_CYCLE.REPEAT) and one set of constraints whose
functional period is a variable (``SNAP_PERIOD``, in ps) that each grade's
sign-off configuration and the flow set. This section derives the grade's
budgets from the survey of release 1.4 at 833 ps (run 107).

13.1 Periods
------------

The periods of both grades are listed below. Uncertainty (30 ps setup, 8 ps
hold), derates, skew and insertion budgets, the offset rules, the hold-buffer
and SLVT budgets, utilization and the outline are those of the 1.0 GHz grade.

==================  ==========  ==========  ==========
Clock               1.0 GHz     1.2 GHz     Shift
==================  ==========  ==========  ==========
clk_core            1.0 ns      0.833 ns    10 ns
rx_clk0..3          1.0 ns      0.833 ns    10 ns
ring_clk            10 ns       10 ns       10 ns
==================  ==========  ==========  ==========

13.2 Top ports
--------------

The port delays stay at their values in ns, because the neighbours' launch
and the wires between them do not shrink with this block's clock. What is
left inside the block at 833 ps, after the 30 ps of uncertainty, is given
below.

==============================  =========  ============  ============
Interface                       Outside    Inside, 1.0   Inside, 1.2
==============================  =========  ============  ============
fabric, each way                550 ps     420 ps        253 ps
PHY receive                     400 ps     570 ps        403 ps
PHY transmit                    450 ps     520 ps        353 ps
cycle sync                      500 ps     470 ps        303 ps
ring, on ring_clk               5 ns       4.97 ns       4.97 ns
scan ports in functional mode   50%        470 ps        386.5 ps
==============================  =========  ============  ============

The crossings keep a maximum delay of one period of the faster grade,
833 ps, in both grades and both modes.

13.3 Partition ports
--------------------

Each partition budget is the top's budget plus the top's delay between its
port and the partition pin, read on release 1.4 at 833 ps (run 107). The one
set of constraints applies the same budgets in both grades of release 1.5,
which changes three of release 1.4's.

===========================  ========  ========  ==========================================
Partition ports              1.4       1.5       Derivation
===========================  ========  ========  ==========================================
PHY inputs                   440 ps    440 ps    400 + strip buffer (33 ps read, without
                                                 the hold buffers that pad these paths)
PHY outputs                  490 ps    490 ps    450 + strip buffer (35 ps read)
fabric ready and valid in    630 ps    600 ps    550 + 50 (49 ps read; ports above the pins)
other fabric ports           630 ps    630 ps    550 + about 80 for 50 um through the band
scan out of rx chain 3       50%       50% +     the top's wire from lane 3 to the west
                                       225 ps    edge (100 ps read), the top's clock to
                                                 the pin (30 ps) and the lane's mean
                                                 rx_clk arrival after its pin (95 ps)
other ports, each way        50%       50%       flop to flop, half a cycle each side
===========================  ========  ========  ==========================================

The budget of ``scan_out[3]`` counts from the lane's own mean arrival of
``rx_clk``, while the top, which has no register on a receive clock, counts
from the port's edge, so the lane's insertion and the top's clock to the pin
are added to the top's wire. With 100 ps alone it did not bind: release 1.4's
lane passed it by 109.3 ps while the top failed by 3.45 ps, and the grade's
first layout failed at the top by 5.7 ps (run 108).

Two other groups keep budgets that do not bind the top's path by
themselves. On release 1.4 the top took 134.6 ps of the fabric data inputs
and 108.2 ps of the outputs, not 80, so the lane's 173 ps and the top's
share add to more than the 253 ps inside the block. Lane 3's core scan ports
cross 190 to 196 ps of top wire and keep 50%. These paths are held by the
top's sign-off, which reads the partition's timing view, and by the flat
check, not by the partition's budget.

The fabric ready and valid inputs end on clock-gate enables (the skid and
output gates and the two transmit entry gates). A gate's clock pin arrives
about 75 to 90 ps ahead of its registers, and its enable setup is about
85 ps in LVT, so these four gates take SLVT in the flow before repair. The skid
buffer stays clock gated, as section 7 requires.

13.4 Known risks
----------------

The table gives the risk paths of section 9.3 at 833 ps on release 1.4
(run 107, SS setup and FF hold, flat, each read on the named path).

===================================  ============  ==========  ===========================
Path                                 Setup (SS)    Hold (FF)   Plan at the grade
===================================  ============  ==========  ===========================
fabric ready into the skid gate      -51.0 ps      67.0 ps     SLVT gate, budget 600 ps
fabric ready and valid, any end      -51.0 ps      17.7 ps     hold repair keeps it
bank read data to the prefetch       452.1 ps      111.1 ps    offset kept
bank inputs (address, write data)    81.3 ps       23.7 ps     offset kept
counter to the halt compare          29.3 ps       54.3 ps     sizing
48-bit counter                       -4.6 ps       34.4 ps     sizing
capture buses to the banks           >150 ps       >100 ps     none
===================================  ============  ==========  ===========================

The grade's fixes make the fabric inputs faster, and so lower their hold
margin: on the trial layout of run 107 the fabric ready and valid held by
7.1 ps flat at FF, and by 2.5 ps at the top's sign-off, which reads the
partition's view.

The bank read path has the macro's 218 ps access (240 ps with the 10%
derate) and the 80 ps clock offset of section 5.2, so it keeps more than
150 ps at 833 ps. The offset stays at 80 ps at SS and about 50 ps at FF,
since hold does not depend on the period and the macros' 50 ps input hold
still needs it. The macro inputs lose the offset on their setup side and keep
81 ps. The halt reaches all four lanes at E_H+3 through the lanes' halt
inputs, at half a period each side of the partition pin; the sequencer's
compare from the counter is its longest stage, at 29 ps. The four capture
buses run straight up into their own banks and keep over 150 ps.

Port registers must lie within 5% of the period of the mean arrival at
every corner, which is 50 ps at 1.0 GHz and 41.65 ps at 833 ps, so closing
at the faster grade also covers the slower one.

13.5 Spares
-----------

Section 11.3 lets a change spend on its wires and gate two thirds of the
worst control slack at SS. At 833 ps the worst control endpoints of both
levels lie near the flow's setup margin (release 1.4 at the grade: the lane's
fabric ready at -51.0 ps, the top's counter at -4.6 ps), so that rule leaves
no reach at all for them, however dense the lattice. The grade therefore
keeps the lattices of section 11.4 (pitches 8.5 and 12.5 um, distances 10.5
and 17.0 um), and the rule is read the other way: a single-gate change at
that distance costs at most 63.7 ps in the lane and 77.4 ps at the top
(XOR2), so it is covered where the endpoint's grade slack is at least 1.5
times that, 95.6 ps and 116.1 ps. On release 1.4 at the grade, 222 endpoints
of one lane and 151 control endpoints of the top lie below. A change that
reaches one of them is timed on its own path, and may hold at the 1.0 GHz
grade only. The grade's layout lists its own count.

13.6 Cell selection and power
-----------------------------

SLVT is planned at under 10% of cells at each level, against the limit of
35%. Release 1.4 used 0.87% in the lane and 3.32% at the top. The grade's
repair adds SLVT only on the paths it closes, and its leakage counts in the
power figure of each grade's sign-off. The grade's layout came to 5.28% in
the lane and 10.10% at the top (run 110), just over the plan at the top and
well within the limit. Its leakage is 1.12 mW of the top's 59.73 mW at TT
(run 109).

Sign-off's IR analysis uses the requirements' macro power of 4.0 and 2.5 mW,
at either grade. Release 1.4 dropped 1.20% at the top and 0.17% in the lane.
At 1.2 GHz the logic's switching power rises by 1.2, and a macro accessed in
every cycle draws 1.2 times its figure, so the drop with the macro share
scaled is estimated at 1.2 times the 1.0 GHz figure, about 1.45% at the top,
within its 2.5%.
