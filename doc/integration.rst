..
   ===========================================================================
   integration.rst  Tojil-SNAP notes for chip integration
   ===========================================================================

================================
Tojil-SNAP integration notes
================================

Tojil-SNAP (``snap_top``) is a hard block of ASAP7 at 1.0 GHz that the
prototyping interconnect chip places four times, once for each group of four
serial lanes. It holds four lane partitions (``u_lane0`` to ``u_lane3``) and
eight bank macros, and it is delivered routed to M7 with its power grid on M8
and M9. Port and register behaviour is given in the Tojil-SNAP interface
specification, and structure and budgets in the Tojil-SNAP implementation
specification. These notes give what the chip needs at the block's edge.

Every figure names the run that made it. Release 1.4 adds
HALT_CYCLE.REPEAT (section 11) to the routed top of release 1.3 in the metal
masks M2 to M7 and V1 to V6 alone; its sign-off is run 101 and its own
checks run 102, which give the same figures as below but where section 11
and the scan table of section 4 say otherwise. The layouts are otherwise
those of release 1.3, built from the RTL of commit 178eee4 with spare cells
(section 10). The
lane partition signed off in run 094 and the top in run 095. The project's
own checks ran on those layouts in run 096, which read both routed levels
flat, with sign-off's netlists and parasitics, for the clock, scan and hold
figures below. The release run (run 098) builds the hand-off views of both
levels (GDS, abstract, timing models, netlist, parasitics and the constraints
of each mode) with ``make handoff``, and the hand-off list names them. A few
figures were not measured again on these layouts, and each of them names the
run of the earlier layout that it comes from.

Release 1.0 was the first hand-off of both levels. Release 1.1 changed the
top's floorplan and part of its RTL, moving the bank macros and gathering the
top's control logic between lanes 1 and 2, and kept the lane partition of
release 1.0. Release 1.2 added RESTORE_MASK (section 9) to the routed top of
release 1.1 without a new layout, and release 1.4 added REPEAT (section 11)
to the routed top of release 1.3 in the same way, with spare cells. Release
1.0 is built at commit 3e0d23e,
and releases 1.1 and 1.2 at commit 96dcf8a. The die, the core, the
partitions, all 1,378 signal pins, the supply pins, the bump sites and the
power grid of release 1.3 are those of release 1.1. The floorplan, macro,
pin, bump and power grid scripts of both levels are unchanged since commit
96dcf8a.

1 Outline and placement
=======================

1.1 Outline
-----------

The die is a 2:1 rectangle with the PHY edge to the south and the fabric edge
to the north. Its sizes, fixed at RTL freeze and signed off again in run
095, are listed below. Coordinates are in um from the die's lower left
corner.

==========================  ==============================  ====================
Item                        Size (um)                       Position (um)
==========================  ==============================  ====================
die                         241.380 x 120.690               0, 0
core                        239.220 x 118.530               1.080, 1.080
partitions ``u_laneN``      52.704 x 68.040 each            x 3.024 + 60.912 N,
                                                            y 4.320
south strip                 239.220 x 3.240                 y 1.080
north band                  239.220 x 47.250                y 72.360
channels                    8.208 wide                      between partitions
payload macros              16.72 x 42.0, mirrored (FN)     y 77.568
stamp macros                8.36 x 42.0 (N)                 y 77.568
==========================  ==============================  ====================

Each lane's two bank macros stand 20 um apart in the band, the payload macro
to the west. The payload macro is mirrored, so the pins of both macros face
the gap between them, which holds the lane's capture and replay logic. The
pairs of lanes 0 and 3 stand at the ends of the core, and those of lanes 1
and 2 stand 8 um from them. The 40.408 um between the pairs of lanes 1 and 2
holds the ring node, the registers, the counter, the sequencer and the
replay's cross-lane order. The 5.208 um strip of band between the partitions
and the macros has no cell rows under a macro. The x positions of the macros'
lower left corners are listed below (run 095).

====  ==============  ==============  ======================
Lane  Payload macro   Stamp macro     Gap between them
====  ==============  ==============  ======================
0     x 1.584         x 38.304        x 18.304 to 38.304
1     x 54.672        x 91.392        x 71.392 to 91.392
2     x 140.160       x 176.880       x 156.880 to 176.880
3     x 193.248       x 229.968       x 209.968 to 229.968
====  ==============  ==============  ======================

1.2 Pins
--------

All 1,378 signal pins lie on three edges, each a shape of 0.024 x 0.192 um.
The east edge has none. Lane N's groups repeat at the partition pitch of
60.912 um, and each bus has bit 0 at its west or north end. The table gives
lane 0's positions.

======  =====  ===============================================  =================
Edge    Layer  Ports, west to east or north to south            Span (um)
======  =====  ===============================================  =================
north   M5     ``fab_tx0_ready``, ``fab_tx0_valid``,            x 24.25 to 40.00,
               ``fab_tx0_data`` (0.096 um pitch),               lane N + 60.912 N
               ``fab_rx0_ready``, ``fab_rx0_valid``,
               ``fab_rx0_data``
north   M5     ``clk_core``                                     x 120.684
south   M5     ``phy_rx0_data`` (0.24 um pitch),                x 9.80 to 48.92,
               ``phy_rx0_valid``, ``rx_clk0``,                  lane N + 60.912 N
               ``rx_rst0_n``, ``phy_tx0_valid``,
               ``phy_tx0_data``
west    M4     ``sync_run``, ``sync_load``, ``rst_core_n``,     y 118.62 to
               ``ring_clk``, ``ring_rst_n``,                    101.63
               ``ring_in_frame``, ``ring_in_data``,
               ``ring_out_frame``, ``ring_out_data``,
               ``scan_en``, ``test_mode``
west    M4     ``scan_in``, ``scan_out``                        y 100.96 to 73.36
======  =====  ===============================================  =================

Each PHY group lies directly below its partition, and each fabric group above
its bank pair, so the chip's PHY and router should face the same columns.
Because the pairs no longer stand centred over their partitions, each fabric
group also stands partly over one of its lane's macros (lanes 0 and 1 over the
stamp macro, lanes 2 and 3 over the payload macro).

1.3 Routing layers
------------------

The block uses every layer up to M9 over the whole die, as the table shows, so
no chip signal may cross it below the bump layer. Chip wires reach the block
only at the pins of section 1.2.

=========  ================================================================
Layer      Use inside the block
=========  ================================================================
M1 to M6   partition and top signal routing, cell rails, partition straps,
           macro pins and supply stripes (M4)
M7         top signal routing (north to south only over the partitions),
           supply straps 0.544 um wide every 10.8 um
M8         supply straps 1.6 um wide, horizontal, every 10.8 um per net and
           twice as dense over the band
M9         supply straps 1.6 um wide, vertical, one VDD and VSS pair every
           5.2 um, where the bumps land
=========  ================================================================

1.4 Supply pins and bump sites
------------------------------

The block has two supply nets, ``VDD`` and ``VSS``, and no power domain. Its
supply pins are the M9 straps, 46 of each net across the die. The top's IR
drop was signed off (run 095) with the block fed only at the bump sites below,
so the chip's bump map must place a bump of the same net over each site, or
the IR drop of section 6 must be run again.

==========================  ==================================================
Item                        Value
==========================  ==================================================
bump columns                10 at 25 um pitch, x 8.19 to 233.19
bump rows                   3 at 50 um pitch, y 10.345, 60.345 and 110.345
bump nets                   ``VDD`` where column + row is even, counting from
                            the lower left site, else ``VSS``
bumps                       15 of each net
pad                         16 um square, centred on the site
sources modelled            the M9 straps of the bump's net under its pad, at
                            3 points along each, 128 for ``VDD`` and 120 for
                            ``VSS``
==========================  ==================================================

2 Clocks
========

2.1 Clock ports
---------------

The block has six clocks, all asynchronous to each other. The table gives the
arrival of each at the clock pins of its registers, from the port, read flat
from sign-off's extraction with 5% OCV, midway between early and late, on the
layouts of release 1.3 (run 096, ``make port-report``). The bank macros and
clock gates are not counted.

============  ========  =========  ====================  ====================
Clock port    Period    Registers  SS: min, mean, max    FF: min, mean, max
============  ========  =========  ====================  ====================
``clk_core``  1.0 ns    4,557 top  231.2, 246.5, 260.3   137.7, 148.9, 159.6
``clk_core``            13,200     239.6, 251.8, 262.4   147.3, 155.4, 164.0
                        partition
``rx_clk0``   1.0 ns    743        115.3, 117.2, 118.6   69.0, 71.2, 73.0
``rx_clk1``   1.0 ns    743        115.0, 116.9, 118.3   68.7, 70.9, 72.7
``rx_clk2``   1.0 ns    743        115.2, 117.0, 118.5   68.9, 71.1, 72.8
``rx_clk3``   1.0 ns    743        115.2, 117.1, 118.5   68.9, 71.1, 72.9
``ring_clk``  10 ns     217        117.0, 122.9, 125.4   69.1, 73.4, 75.7
============  ========  =========  ====================  ====================

Insertion delay is within the specification's limits of 350 ps in a
partition and 590 ps from the ``clk_core`` port to any sink (139.9 and
262.4 ps at SS, run 096). Skew through the hierarchy is 31.2 ps at SS and
26.2 ps at FF, against the specification's 100 ps (run 096).

2.2 Latency for the chip's clock tree
-------------------------------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock port. The chip's tree must therefore treat each clock port as a
sink whose insertion delay is that mean, and clock the chip's registers on the
other side of each interface at the same time as the block's mean. The values
to give the tree are listed below.

============  ============  ============  ======
Clock port    SS            FF            Run
============  ============  ============  ======
``clk_core``  247 ps        149 ps        096
``rx_clkN``   117 ps        71 ps         096
``ring_clk``  123 ps        73 ps         096
============  ============  ============  ======

2.3 Bank clock offset schedule
------------------------------

One sink group inside the block is scheduled. The clock pins of the eight bank
macros arrive early by the offsets below, in ps, counted from the mean
arrival of the top's registers (246.5 ps at SS and 148.9 ps at FF, run 096).
This gives the SRAM read data more time. The offset needs nothing from the
chip, and it is listed because the timing models and any flat analysis of the
chip will show it. Each bank clock pin is driven from the root of the block's
tree through a buffer chain of its own.

=============================  ========  ========  ========  ========
Macro clock pin                Plan SS   Routed    Plan FF   Routed
                                         SS                  FF
=============================  ========  ========  ========  ========
``u_bank0_payload.u_macro``    80.0      78.2      50.0      47.0
``u_bank0_stamp.u_macro``      80.0      77.3      50.0      47.1
``u_bank1_payload.u_macro``    80.0      72.6      50.0      44.9
``u_bank1_stamp.u_macro``      80.0      73.0      50.0      49.1
``u_bank2_payload.u_macro``    80.0      74.5      50.0      50.4
``u_bank2_stamp.u_macro``      80.0      73.6      50.0      45.7
``u_bank3_payload.u_macro``    80.0      78.9      50.0      48.7
``u_bank3_stamp.u_macro``      80.0      79.9      50.0      49.1
=============================  ========  ========  ========  ========

Every routed offset lies within 7.4 ps of plan, against the specification's
15 ps, and none exceeds 120 ps.

3 Resets and power-up
=====================

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer in its domain, so the chip may drive each reset at any
phase. At power-up all six resets must be asserted together for at least eight
``ring_clk`` periods (80 ns). A shorter joint reset can leave the ring
handshake unknown (run 023). Every clock, each ``rx_clkN`` included, must run
throughout the joint reset, because each receive FIFO's write pointer, the
registers that return it to zero and the receive reset stages settle only on
``rx_clkN`` edges. A recovered clock is often absent until its link trains. A
lane whose ``rx_clkN`` starts after the joint reset can come up with unknown
pointers, and it then delivers flits that the PHY never sent or drops real
ones, so the chip must assert ``rst_core_n`` once more while that clock runs.
A lane whose ``rx_rstN_n`` rises after ``rst_core_n``, as when its link trains
after the joint reset, takes PHY flits from edge 11 of its ``rx_clkN`` after
``rx_rstN_n`` rises, where ``rst_core_n`` fell at least eight ``clk_core``
periods before that, and not from the 5 of the table below: the receive FIFO's
reset handshake can end only once the receive reset is off (interface
specification, section 3.2; run 121). After that, each reset may be used
alone. The table gives what a reset of one domain alone does and the first
edge of its clock at which the ports behind it accept a transfer, counting the
first edge after release as edge 1. Interface specification, section 3 gives
the full behaviour.

===============  =========================================  ====================
Reset alone      Effect                                     First accepting
                                                            edge
===============  =========================================  ====================
``rx_rstN_n``    Lane N ignores ``phy_rxN_valid`` and        5 of ``rx_clkN``;
                 drops what its receive FIFO holds,          11 where a core
                 counting it as lost. Other lanes run on.    reset ended while
                                                             ``rx_rstN_n`` was
                                                             low and
                                                             ``rst_core_n``
                                                             fell eight
                                                             ``clk_core``
                                                             periods or more
                                                             before
                                                             ``rx_rstN_n``
                                                             rose; 17 where it
                                                             fell later
                                                             (interface
                                                             specification,
                                                             section 3.2)
``rst_core_n``   All core logic resets. ``fab_txN_ready``,   5 of ``clk_core``
                 ``fab_rxN_valid`` and ``phy_txN_valid``     (8 for
                 are low and the ring refuses core and       ``fab_txN``, see
                 bank accesses. Bank contents are kept.      below); PHY flits
                 Each receive FIFO is emptied without a      from 8 of
                 count, and drops PHY flits until its        ``rx_clkN`` after
                 reset handshake ends.                       nine cycles or
                                                             more
``ring_rst_n``   The ring node drops frames and drives      5 of ``ring_clk``
                 idle on ``ring_out``. Core registers keep
                 their values.
===============  =========================================  ====================

``fab_txN_ready`` is high after an edge only if ``sync_run`` was sampled high
two edges before, so a fabric flit offered just after reset waits for
``sync_run`` and is accepted at the eighth edge at the earliest.

4 Modes and test
================

The block has two modes. In functional mode ``scan_en`` and ``test_mode`` must
be held low. Scan shift runs at 100 MHz on every clock with both held high,
and ``test_mode`` then makes each reset synchronizer transparent, so the
tester drives the reset ports directly. Every flop but the reset synchronizers
is a scan flop, and every scan flop but the spare flops of section 10 stands
in a chain. Each chain stays in one clock domain, so each clock must pulse
during shift and no lockup latch is needed.

The 20 chains are listed below, with the lengths and output polarity measured
by the scan shift simulation of the routed netlists of release 1.3 (run 096)
and, for the top, of release 1.4 (run 102). The spare flops, 32 in each
partition and 54 at the top, are left out. Release 1.4 stitched the used
spare flop into chain 17, which was 1,518 flops long with its output as input
in releases 1.2 and 1.3, and release 1.1's top chains 16 to 18 were each two
flops shorter than in 1.2. An inverted chain presents the complement of the
shifted-in bit at ``scan_out``.

============  =============  ======================  ==============  ==========
Chains        Clock          Registers               Length          Output
============  =============  ======================  ==============  ==========
4N to 4N+2    ``clk_core``   lane N core             1,100 each      as input
4N+3          ``rx_clkN``    lane N receive          741             inverted
16            ``clk_core``   top core                1,518           as input
17            ``clk_core``   top core                1,519           inverted
18            ``clk_core``   top core                1,519           inverted
19            ``ring_clk``   register ring node      215             inverted
============  =============  ======================  ==============  ==========

The longest chain takes 15.2 us to load at 100 MHz. In shift mode every port
has 30% of the 10 ns period as its input or output delay, and the top closes
it with 802.5 ps of setup slack at SS (run 095).

5 Port timing
=============

5.1 Budgets
-----------

The budgets below are the specification's limits, as the block's functional
constraints implement them. Each is the external delay, counted from the mean
clock arrival of section 2.2, with a minimum of 0 ps, 30 ps of setup and 8 ps
of hold uncertainty and 5% OCV. The slack is what the block leaves inside the
budget, at SS for setup and FF for hold, read flat on the layouts of release
1.3 (run 096, ``make port-report``).

================  ======================================  ========  =======  =========  =======
Interface         Ports                                   Clock     Budget   Setup      Hold
                                                                             slack      slack
================  ======================================  ========  =======  =========  =======
PHY receive       ``phy_rxN_data``, ``phy_rxN_valid``     rx_clkN   400 ps   274.5 ps   73.4 ps
PHY transmit      ``phy_txN_data``, ``phy_txN_valid``     clk_core  450 ps   314.0 ps   29.9 ps
fabric in         ``fab_txN_data``, ``fab_txN_valid``,    clk_core  550 ps   115.2 ps   18.3 ps
                  ``fab_rxN_ready``
fabric out        ``fab_rxN_data``, ``fab_rxN_valid``,    clk_core  550 ps   151.8 ps   44.3 ps
                  ``fab_txN_ready``
cycle sync        ``sync_run``, ``sync_load``             clk_core  500 ps   265.1 ps   31.1 ps
ring in           ``ring_in_data``, ``ring_in_frame``     ring_clk  5 ns     4790.2 ps  35.9 ps
ring out          ``ring_out_data``, ``ring_out_frame``   ring_clk  5 ns     4655.1 ps  88.1 ps
================  ======================================  ========  =======  =========  =======

The worst setup path of the flat block at SS is a fabric input, from
``fab_rx1_ready`` into lane 1 (run 096). Sign-off timed the ports of both
levels with positive setup and hold slack at every corner (runs 094 and
095).

The fabric budget allows for the router standing a partition away from the
block. ``fab_txN_data[79:64]`` are read by nothing, since the block writes its
own stamp. The reset inputs have no budget and are bounded as crossings at
1 ns from the port to their synchronizers.

5.2 Drivers and loads
---------------------

The block was timed and signed off with every input, clocks included, driven
by ``BUFx4_ASAP7_75t_L``, and with 10 fF on each fabric output
(``fab_rxN_data``, ``fab_rxN_valid``, ``fab_txN_ready``) and 5 fF on every
other output. The chip must drive and load the ports no worse, or time the
interfaces again with its own drivers and loads.

6 Power
=======

The block draws 60.27 mW in the bench's workload at TT (run 095), all four
lanes at line rate in both directions with capture and restore. At 0.70 V that
is 86.1 mA on each rail. Sign-off counts 54.52 mW of it in macros: each
partition at the 1.492 mW of its own run (run 094), 5.97 mW for the four, and
48.56 mW for the eight bank macros.

Sign-off adds the power figure that it is given for a macro (power.macro_mw)
to each instance of that macro, on top of the macro's own Liberty power. The
banks' 48.56 mW, the same in runs 074 and 095, is therefore made of two parts,
listed below from the instance report of run 074.

==================================  ==========  ==========  =========
Part                                256x64      256x32      Eight
==================================  ==========  ==========  =========
Liberty, internal                   2.690 mW    2.690 mW    21.52 mW
Liberty, leakage                    0.129 mW    0.129 mW    1.03 mW
Liberty, switching                  under 2 uW  under 1 uW  0.004 mW
requirements' figure                4.0 mW      2.5 mW      26.00 mW
total                               6.82 mW     5.32 mW     48.56 mW
==================================  ==========  ==========  =========

The requirements give 4.0 and 2.5 mW as the banks' whole power for IR
analysis, and the Liberty part comes on top of it. The drop below was
therefore computed with 22.56 mW more bank current than the requirements ask
for, all of it in the north band, so the top's figure is an upper bound. The
Liberty part is constant in the workload, since nearly all of it is internal
power per clock and leakage.

The specification's limit of 3% static drop per rail is shared between the
levels, since their drops add. The results are listed below.

==========================  ===========  ===========================  ======
Level                       Share        Measured                     Run
==========================  ===========  ===========================  ======
top, ``VDD``                2.5%         0.98% (6.85 mV), at          095
                                         ``u_bank3_stamp``
top, ``VSS``                2.5%         1.20% (8.37 mV), at          095
                                         ``u_bank0_payload``
partition                   0.5%         0.17%                        094
==========================  ===========  ===========================  ======

The block's worst drop through both levels is therefore 1.37% of its supply,
against the limit of 3%.

7 Limits
========

The integrator must know the limits below. No item is open in sign-off, and
both levels passed sign-off as built (runs 094 and 095).

7.1 Bank macro views
--------------------

The bank macros (``fakeram_256x64`` and ``fakeram7_256x32``) have a typical
Liberty view only. They are timed at every corner with a 10% derate, so every
timing figure that rests on them, the restore and capture paths and the bank
clock offsets among them, is an estimate. Their layout is a black box with LEF
pins only. Sign-off's DRC and LVS took them as their pins, and the kit has no
LVS deck, so the GDS was traced metal to pin with no device extracted. The
chip must merge layouts for them and check them in place.

7.2 Hold buffers at the partition inputs
----------------------------------------

The top closes hold for a minimum input delay of 0 ps, and the partitions'
views ask for about 38 ps of hold at the fast corner on their PHY receive
inputs (run 020). The top therefore carries hold buffers in front of the
partitions. Its 163.9 um2 of hold buffers (2,001 cells, 4.84% of its cell
area without spares against the limit of 8%, run 096) stand mostly in the
south strip and the slice gaps, on the partitions' PHY receive inputs and on
the slices' capture registers. They are 516 cells more than in release 1.2,
because the partition's new layout changed the hold of those paths. Run 044
measured 33.9 um2 on the PHY receive inputs and 45.8 um2 on the capture path
of the frozen layout, and that split was not measured again on the later
layouts. The partition's own hold buffers take 2.97% of its cell area
(run 096). A PHY whose data can change sooner than the clock at the block's
mean arrival needs its hold checked again with the chip's own minimum delay.

7.3 DRC coverage
----------------

Sign-off's DRC deck runs on a sample of the die's 10 um windows in each run,
and further draws by seed add others. On the layouts of release 1.3 all 42
of the partition's windows and 220 of the top's 325 have been checked, every
window that holds a spare cell among them, with no violation (runs 094, 095
and 097). The coverage gathered on the layouts of earlier releases does not
carry over to these. Of the top's 105 windows left, 94 lie below the band,
over the partitions and channels. The partition's own layers are checked at
the partition, but the top's layers in the windows left unchecked, its M7
wires and the M7 to M9 straps and vias included, have not been checked. The
chip's full-die DRC must cover them.

7.4 Timing models at the outputs
--------------------------------

Each output pin of a timing model carries the capacitance of the level's own
routed net between its last cell and the pin, and the pin's clock-to-output
tables are indexed by the total load of the net, that wire included. A timer
that counts a driver pin's capacitance into the load of its net, as OpenSTA
does, therefore reads the routed clock-to-output with the wire's delay, and no
margin is needed for it. A timer that leaves that capacitance out reads the
output early, by up to 10.35 ps in the partition (``status[0]``) and 9.37 ps
at the top (``scan_out[4]``) at SS, as the view check of the hand-off views
of release 1.3 (layouts of runs 094 and 095) reports. The inputs' wires are in
the setup and hold values of the models, and each input pin carries the
capacitance of its net.

The view check reads every model so, in func and shift mode at each corner
delivered. On the views of release 1.3 every port value lay within 2 ps of
the routed timing (-1.99 ps in the partition, -1.74 ps at the top). In the
views of the frozen layouts (run 045) every clock-to-output also lay within
0.6 ps of the routed timing. Timed in the top with the partition's
models of run 045 at SS, TT and FF, the arrivals at the top cells that two
lanes' outputs drive lay within 0.9 ps of flat timing, and the setup and hold
slack of the paths from top registers into their inputs within 0.4 ps. That
comparison was not repeated on the later layouts.

8 Hand-off views
================

``make handoff`` writes the views of release 1.3 from each level's routed
database into build/handoff/snap_lane/ and build/handoff/snap_top/, with a
manifest of every file's size, checksum, run and commit. The views of
releases 1.1 and 1.2 are rebuilt at commit 96dcf8a. The views are listed
below, with LEVEL for ``snap_lane`` or ``snap_top`` and CORNER for SS, TT or
FF.

============================  ==============================================
View                          Content
============================  ==============================================
``LEVEL.gds``                 layout with fill, as sign-off read it
``LEVEL.lef``                 abstract: outline, signal pins (the top's on
                              M4 and M5), supply pins (the top's on M8 and
                              M9), obstructions per layer
``LEVEL_func_CORNER.lib``     timing models in func mode at SS, TT and FF,
                              one corner a session, from constraints
                              without port drivers
``LEVEL_shift_CORNER.lib``    timing models in shift mode at SS and FF
``LEVEL.v``                   netlist with scan, as sign-off read it
``LEVEL_CORNER.spef``         parasitics of sign-off's extraction, equal at
                              every corner because the kit has one
                              extraction rule set
``*.sdc``                     constraints of each mode, as sign-off reads
                              them
``scan_chains.txt``           each chain's clock, length and order of flops
``skew_schedule.txt``         bank clock offsets, plan and routed (top only)
``hold_buffers.txt``          hold-buffer area of the level
``check_views.txt``           the check of the abstract and models against
                              the layout
``spare_list.txt``            every spare cell with its place, cluster and
                              tie net, and each spare flop's nearest clock
                              leaves (section 10.3)
============================  ==============================================

9 Restore lane mask
===================

Release 1.2 added RESTORE_MASK at address 0x000B of the register ring, and
release 1.3 has it in its RTL. Bit N
leaves lane N out of a restore, so that the flits saved for a lane whose far
end has been reset are not injected again. The replay takes the register at
the edge at which the sequencer enters RESTORE. A masked lane reads nothing
from its banks, drives nothing on ``fab_rxN_valid`` and reports no parity
error, and the other lanes restore as they would if it had saved nothing.
Its banks and its CAPTURE_COUNT field keep their values. The register is
cleared by a core reset and by nothing else.

The chip's software should use the register as follows.

- Write RESTORE_MASK before the CTRL write that starts the restore. The ring
  serves one request at a time, so a mask write acknowledged before that CTRL
  write applies to it, and a write during RESTORE applies to the next restore
  only.
- Write it back to zero once the restore is done, or before the next
  snapshot is restored. The register keeps its value through release, halt
  and capture, and a mask left set silently leaves the lane out of every
  later restore.
- To restore a lane that was left out, write CTRL.restore again in RESTORED
  with that lane's bit clear and the bits of the lanes already restored set.
  Every lane whose bit is clear receives its saved flits in full, so a lane
  left unmasked twice receives them twice.
- With every bit set, or with every unmasked lane empty, the restore ends two
  cycles after it starts and RESTORE_TIME reads zero.
- Read STATUS.parity_error and LANE_COUNTS.parity for the unmasked lanes
  only. A masked lane still drops and counts the received flits that reach
  its tap during RESTORE.

Release 1.1 answered an access to 0x000B with BAD_ADDRESS, and releases 1.2
and 1.3 answer OK. Software that probed 0x000B for an unimplemented address
must use another one, such as 0x000C.

10 Spare cells
==============

Both levels carry clusters of spare cells, so that a late change of the logic
can be made in the metal masks alone. The spares are part of the layouts
signed off in runs 094 and 095. Their inputs are tied, their outputs are
open, and each spare flop has its clock tied low and stands in no scan chain.

10.1 Places
-----------

The partition holds 32 clusters on a lattice of 8.5 um pitch over its core.
The lattice has a point at the core's lower left corner and at every whole
multiple of the pitch in both axes whose two multiples add up to an even
number, and a point outside the core is moved into it. The top holds 55
clusters near its control registers, in the band, the channels and the south
strip. Of these, 52 stand at the points of a 12.5 um lattice nearest those
registers, at least 3 um from the bank macros and 6 um from their pin edges,
and 3 were added for registers that the lattice left out of reach (run 089).

The spare check measures the distance along the axes from every control
register to the farthest cell of the nearest full cluster, and the routing
tracks left free over each cluster and 1 um round it. Its results on the
layouts of release 1.3 are listed below (run 089). The limit is the distance
of the Tojil-SNAP implementation specification, section 11.3.

==========  =========  ========  ==========  ========  ===========
Level       Control    Clusters  Worst       Limit     Fewest free
            registers            distance              M3 and M4
                                                       tracks
==========  =========  ========  ==========  ========  ===========
snap_lane   4,041      32        9.94 um     10.5 um   12
snap_top    3,174      55        14.80 um    17.0 um   11
==========  =========  ========  ==========  ========  ===========

The spares take 544 cells and 55.1 um2 in each partition and 935 cells and
94.6 um2 at the top. They raise the partition's utilization from 62.4% to
64.0% and the top's, counted flat, from 56.1% to 57.2% (run 096).

10.2 Cluster
------------

Every cluster holds the seventeen cells below. Each cell is named
``spare_xI_yJ_ROLE`` after the point of its cluster, with an index for roles
of several cells (``spare_x02_y04_nand2_0``). Each cluster has its own tie
cells, which drive the nets ``spare_xI_yJ_lo`` and ``spare_xI_yJ_hi``.

======  ====================  =====  ==================================
Role    Cell                  Count  Inputs tied to
======  ====================  =====  ==================================
nand2   NAND2x1_ASAP7_75t_L   2      high
nor2    NOR2x1_ASAP7_75t_L    2      low
inv     INVx1_ASAP7_75t_L     3      low
ao21    AO21x1_ASAP7_75t_L    1      low
oa21    OA21x2_ASAP7_75t_L    1      low
ao22    AO22x1_ASAP7_75t_L    2      low
xor2    XOR2x2_ASAP7_75t_L    1      low
buf     BUFx2_ASAP7_75t_L     1      low
hold    HB4xp67_ASAP7_75t_L   1      low
flop    SDFHx1_ASAP7_75t_L    1      low (D, SI, SE and CLK)
tielo   TIELOx1_ASAP7_75t_L   1      none, drives ``spare_xI_yJ_lo``
tiehi   TIEHIx1_ASAP7_75t_L   1      none, drives ``spare_xI_yJ_hi``
======  ====================  =====  ==================================

The spare flop, like every ASAP7 scan flop, has an inverted output only and
no reset. A new register built from it therefore takes an inverter for its
true output and a NOR2 as reset term ahead of its data input.

10.3 Spare lists
----------------

The hand-off views of each level include a spare list (``spare_list.txt``)
with one line for every spare cell. Its columns are listed below.

=================  ============================================================
Column             Content
=================  ============================================================
``instance``       instance name in the level
``cell``           library cell
``x``, ``y``       placed origin of the cell in um from the level's lower left
                   corner
``orientation``    orientation of the cell (N or FS)
``cluster``        cluster that the cell belongs to
``tie_net``        tie net on the cell's inputs, or the net that a tie cell
                   drives
``used``           ``yes`` for a cell listed in flow/spares_used.txt
``DOMAIN_leaf``    for a spare flop, the nearest ungated leaf net of each
                   clock domain (``clk_core`` and ``rx_clk`` in the
                   partition, ``clk_core`` and ``ring_clk`` at the top)
``DOMAIN_um``      distance along the axes from the flop's clock pin to the
                   nearest pin on that leaf net
=================  ============================================================

The partition's list is in the partition's own coordinates. Each instance
``u_laneN`` stands unrotated at x 3.024 + 60.912 N, y 4.320 in the top. The
distances from the spare flops to the nearest ungated leaf of each domain are
summarized below (spare lists of the layouts of runs 094 and 095).

==========  ============  ==========  ==========
Level       Domain        Median      Largest
==========  ============  ==========  ==========
snap_lane   ``clk_core``  8.9 um      24.9 um
snap_lane   ``rx_clk``    18.4 um     58.9 um
snap_top    ``clk_core``  1.7 um      10.6 um
snap_top    ``ring_clk``  47.0 um     164.6 um
==========  ============  ==========  ==========

Most spare flops of the top lie far from every ``ring_clk`` leaf, so a change
in that domain should take the flop with the shortest listed distance.

10.4 Metal-only changes
-----------------------

A change that uses the spares keeps every cell where it stands and follows
the rules below.

- It may touch V1 to V5 and M2 to M6 in the partition, and V1 to V6 and M2
  to M7 at the top, in signal shapes only. M1 with the cells' pins and
  rails, every power strap, and V7, M8 and M9 stay as they are.
- Each tie wire reaches its input from M2, so an input is freed by cutting
  its branch on M2 or above.
- A used spare flop takes its clock from an ungated leaf of its domain, or
  from the leaf behind the clock gate of the logic that it joins. It never
  takes it from a bank macro's clock chain, whose offset is scheduled
  (section 2.3). The leaf then drives one more sink, so setup, hold and skew
  must be checked again at every sink of that leaf.
- A used spare flop is always stitched into a scan chain of its domain, next
  to flops of the same leaf, with its scan input from one chain flop, its
  output to the next and its scan enable on the chain's enable net. That
  chain is then one flop longer than section 4 gives.
- No stage may be added between the count compare and the partitions' halt
  inputs, because halt already acts exactly three cycles after the count
  reaches H, the most that the specification allows. A change of the halt
  condition is combinational and goes ahead of the halt register, whose path
  from the counter keeps 196.7 ps of setup slack at SS (run 096).
- Each used cell is listed in flow/spares_used.txt as LEVEL/INSTANCE
  (``snap_lane/spare_x02_y04_nand2_0``), because both levels name their
  spares alike. The checks then leave the listed cells out and report the
  coverage that they take away, and the spare list marks them as used.

A change through a spare gate adds the gate and two wires to its path. The
Tojil-SNAP implementation specification, section 11.3, gives the setup slack
that each spare cell and its wires cost at SS, and the distance within which
a change through one gate, other than the hold delay cell, fits the slack of
the level's control registers. A change of two gates in series, or one on a
path with less slack than that section assumes, must be timed on its own
path. On the layouts of release 1.3 the enable of the clock gate of the
lane's receive skid buffer (``u_rx_out.u_skid_gate``) is such a path. It
keeps 97.0 ps of setup slack at SS (run 094), under the 109.5 ps on which
the lane's distance is based, and it is the lane's only control endpoint
below that basis. The top's worst control endpoint (``u_cycle``, 162.3 ps,
run 095) lies above its basis of 156.8 ps.

The partition's spares lie inside its hardened layout, which the top places
four times. A change there is made once, in the partition, and it changes the
partition's masks and every view of it for all four instances, so the same
change reaches every lane.

Release 1.4 made the first metal-only change with the spares (section 11):
five cells of the top's cluster ``spare_x10_y08``, listed in
flow/spares_used.txt. The partition's spares are all still free.

11 Repeated halt
================

Release 1.4 adds HALT_CYCLE.REPEAT, bit 48 of the register at address
0x0003, as a metal-only change on the routed top of release 1.3 (interface
specification, sections 5.1, 7.3 and 8). With REPEAT set, a halt leaves the
arm set, so that one CTRL.arm serves a debug loop that halts the emulation at
the same cycle H again and again. With REPEAT at zero the block behaves as
release 1.3, except that bit 48 is stored and read back, where release 1.3
read it as zero. Software that wrote HALT_CYCLE with bit 48 set and relied on
its being ignored must write it as zero.

11.1 Debug loop
---------------

The chip's software runs the loop as follows.

1. Write HALT_CYCLE with H in bits 47:0 and bit 48 set, then CTRL.arm.
2. Wait for STATUS to show HALTED (state 3). The block has saved the flits
   in flight, and HALT_STAMP holds H[15:0].
3. Restore as in any snapshot: write RESTORE_MASK if lanes are to be left
   out (section 9), then CTRL.restore, and wait for RESTORED. The arm stays
   set throughout.
4. With the emulation still stopped (``sync_run`` low), load the counter
   below H (PRELOAD, then ``sync_load``), and read CYCLE to confirm that it
   has left H. While the counter holds H every cycle is a match outside
   RUN, which keeps the arm with REPEAT set and sets STATUS.halt_missed.
5. Write CTRL.clear if STATUS.halt_missed is used, after the counter has
   left H, so that the bit reports a real missed halt only.
6. Write CTRL.release and start the emulation. The block halts again when
   the counter reaches H in RUN, and the loop goes back to step 2.
7. End the loop with CTRL.disarm, best written after step 4 of the last
   pass, before the release. A core reset ends it too, and clears REPEAT.

The counter must leave H before CTRL.release, or the block halts again at
the first edge after the release. Clearing REPEAT does not end the loop by
itself: the arm stays set until the next match, which in RUN halts the block
once more and outside RUN, as in every cycle in which the counter still holds
H, clears the arm with STATUS.halt_missed and no halt. CTRL.disarm ends it
in either case. A HALT_CYCLE write that lands in the cycle of a match acts
from the next edge; the match at that edge uses H and REPEAT as they were.

11.2 What changed in the layout
-------------------------------

The change uses five spare cells of the top's cluster ``spare_x10_y08`` at
(123.7, 101.3) um: its scan flop holds REPEAT, and an inverter, an AO22, an
AO21 and an OA21 make the register's input, the arm's hold term and the
read-back of bit 48. Sixteen nets were routed again on M2 to M7, and no cell
was added, removed, resized or moved. The masks of M2 to M7 and V1 to V6
change; M1, V7, M8, M9 and the partition's masks do not. The record of runs
100 to 106 in runs/ gives the nets, the masks and the timing of each new
path.

- Scan chain 17 of the top gains the REPEAT flop between ``u_cycle.count[22]``
  and ``u_cycle.count[24]``. It is now 1,519 flops long, and its output is
  inverted against release 1.3 (section 4), because the added flop shifts
  out its inverted state. Chain 17's test patterns must be generated again.
- The new flop is a sink of ``clknet_leaf_89_clk_core``, an ungated leaf of
  ``clk_core``, which now drives 20 sinks.
- The spare list of the top's hand-off views marks the five cells as used.
  The cluster keeps its other twelve cells, among them the hold delay cell,
  and the top's spare check reports 54 of 55 clusters full and the
  registers whose nearest full cluster is now further away.
- The hand-off views of the partition are those of release 1.3. The
  changed top's views, as listed in section 8, are built by ``make
  handoff-eco`` into build/handoff-repeat_halt/snap_top/, with the mask list
  of the layers that differ from release 1.3's GDS (run 105).

12 The 1.2 GHz grade
====================

From release 1.5 one layout serves two grades of the same die. A part of
the 1.0 GHz grade runs ``clk_core`` and ``rx_clk0`` to ``rx_clk3`` at 1.0 ns;
a part of the 1.2 GHz grade runs them at 0.833 ns. ``ring_clk`` stays at
10 ns and scan shift at 10 ns in both. The receive clocks run at the core's
rate within the PHY's tolerance in either grade.

12.1 Clocks
-----------

The table gives the register clock arrivals of release 1.5, read flat from
sign-off's extraction with 5% OCV, midway between early and late (run 110,
``make port-report``). They do not depend on the grade.

============  =========  ====================  ====================
Clock port    Registers  SS: min, mean, max    FF: min, mean, max
============  =========  ====================  ====================
``clk_core``  4,558 top  235.8, 249.7, 265.3   138.5, 150.6, 162.2
``clk_core``  13,200     254.8, 261.0, 268.1   153.5, 158.3, 164.4
              partition
``rx_clkN``   743 each   97.7, 99.9, 102.8     56.7, 58.9, 60.7
``ring_clk``  217        132.7, 137.1, 141.0   75.9, 80.9, 85.1
============  =========  ====================  ====================

The port registers lie within 5% of the period of the mean arrival at every
corner, which is 41.65 ps at 1.2 GHz; sign-off measured 7.0 ps at the top
and 4.2 ps in the partition.

12.2 Port budgets
-----------------

The external delays are the same in both grades, in ns, because the
neighbours' launch and the wires to them do not change with this block's
clock. The table gives them with the setup and hold slack that the block
leaves, read flat on release 1.5 at SS for setup and FF for hold (run 110,
``make port-report`` at each grade). Hold does not depend on the grade.

================  ========  =======  ============  ============  =======
Interface         Clock     Budget   Setup, 1.0    Setup, 1.2    Hold
================  ========  =======  ============  ============  =======
PHY receive       rx_clkN   400 ps   308.6 ps      141.6 ps      63.4 ps
PHY transmit      clk_core  450 ps   273.6 ps      106.6 ps      34.3 ps
fabric in         clk_core  550 ps   192.7 ps      25.7 ps       17.5 ps
fabric out        clk_core  550 ps   208.0 ps      41.0 ps       38.6 ps
cycle sync        clk_core  500 ps   275.3 ps      108.3 ps      24.1 ps
ring in           ring_clk  5 ns     4800.6 ps     4800.6 ps     21.7 ps
ring out          ring_clk  5 ns     4645.6 ps     4645.6 ps     80.2 ps
================  ========  =======  ============  ============  =======

At 1.2 GHz the fabric leaves 253 ps inside the block, of which the worst
input, a ready into a lane's skid clock gate, uses all but 25.7 ps. The reset
inputs are bounded as crossings at 833 ps from the port to their
synchronizers in both grades.

12.3 Grade limits
-----------------

The testbench of the specification runs at 1.0 ns only, so the ring's
answer time at the 1.2 GHz ratio of core to ``ring_clk`` (interface
specification, section 7) was not simulated, and the function there rests
on the RTL's cycle counting and the synchronized ring handshake. The grade's power is about 1.2 times the
1.0 GHz figure's switching share, an estimate (README, section 2.1).

From release 1.5, HALT_CYCLE.REPEAT is part of the RTL and the layout is new,
so section 11.2, which describes release 1.4's metal-only change, holds for
release 1.4 alone. Scan chain 17 of release 1.5 is 1,519 flops long, as
stitched from the RTL (run 110).
