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

Every figure names the run that made it. The layouts are those built from the
RTL of commit ac29e4d. The lane partition signed off in run 069 on a layout
equal to that of release 1.0 (run 058), and the top signed off in run 074. The
project's own checks ran on those layouts in run 075, which read both routed
levels flat, with sign-off's netlists and parasitics, for the clock, port and
hold figures below. ``make release`` rebuilt both unchanged from a clean
checkout of commit 1dfa83e in run 077. The hand-off views of both
levels (GDS, abstract, timing models, netlist, parasitics and the constraints
of each mode) are built by ``make handoff`` and named in the hand-off list.

Release 1.2 adds RESTORE_MASK (section 9) to the routed top of release 1.1
without a new layout: 295 cells are added and 109 removed in the band, every
other cell stands where it stood, and the pins, ports, clocks, constraints
and the lane partition are those of release 1.1. The change signed off in
run 081, and the project's own checks ran on it in run 082. Where this note
gives a figure of the top from runs 074 or 075, run 081 or 082 measured it
within 0.3 ps or 0.1 mW on the changed top, and the tables of runs 080 and
081 give both.

Release 1.1 changes the top's floorplan and part of its RTL. The bank macros
stand in new positions, and the top's control logic is gathered between lanes
1 and 2. The die, the core, the partitions, all 1,378 signal pins, the supply
pins, the bump sites and the power grid are those of release 1.0, and so is
the layout of the lane partition.

1 Outline and placement
=======================

1.1 Outline
-----------

The die is a 2:1 rectangle with the PHY edge to the south and the fabric edge
to the north. Its sizes at RTL freeze, as signed off in run 074, are listed
below. Coordinates are in um from the die's lower left corner.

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
lower left corners are listed below (run 074).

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
drop was signed off (run 074) with the block fed only at the bump sites below,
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
from sign-off's extraction with 5% OCV, midway between early and late
(run 075, ``make port-report``). The bank macros and clock gates are not
counted.

============  ========  =========  ====================  ====================
Clock port    Period    Registers  SS: min, mean, max    FF: min, mean, max
============  ========  =========  ====================  ====================
``clk_core``  1.0 ns    4,551 top  242.3, 254.2, 271.8   134.2, 146.3, 158.6
``clk_core``            13,200     241.4, 258.0, 273.8   139.9, 154.9, 166.3
                        partition
``rx_clk0``   1.0 ns    743        101.5, 103.5, 106.5   59.5, 61.3, 63.7
``rx_clk1``   1.0 ns    743        101.8, 103.8, 106.8   59.7, 61.5, 63.8
``rx_clk2``   1.0 ns    743        101.5, 103.5, 106.5   59.5, 61.3, 63.6
``rx_clk3``   1.0 ns    743        101.9, 103.8, 106.8   59.7, 61.5, 63.8
``ring_clk``  10 ns     217        125.7, 131.3, 133.4   73.9, 77.4, 79.5
============  ========  =========  ====================  ====================

Insertion delay is within the specification's limits of 350 ps in a partition
and 590 ps from the ``clk_core`` port to any sink (154.2 and 273.8 ps at SS,
run 075). Skew through the hierarchy is 32.4 ps at SS and 32.1 ps at FF,
against the specification's 100 ps (run 075).

2.2 Latency for the chip's clock tree
-------------------------------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock port. The chip's tree must therefore treat each clock port as a
sink whose insertion delay is that mean, and clock the chip's registers on the
other side of each interface at the same time as the block's mean. The values
to give the tree are listed below (run 075).

============  ============  ============
Clock port    SS            FF
============  ============  ============
``clk_core``  254 ps        146 ps
``rx_clkN``   104 ps        61 ps
``ring_clk``  131 ps        77 ps
============  ============  ============

2.3 Bank clock offset schedule
------------------------------

One sink group inside the block is scheduled. The clock pins of the eight bank
macros arrive early by the offsets below, counted from the mean arrival of the
top's registers, which gives the SRAM read data more time. The offset needs
nothing from the chip, and it is listed because the timing models and
any flat analysis of the chip will show it (run 075). Each bank clock pin is
driven from the root of the block's tree through a buffer chain of its own.

=============================  ========  ========  ========  ========
Macro clock pin                Plan SS   Routed    Plan FF   Routed
                                         SS                  FF
=============================  ========  ========  ========  ========
``u_bank0_payload.u_macro``    80.0      71.9      50.0      42.9
``u_bank0_stamp.u_macro``      80.0      72.5      50.0      43.4
``u_bank1_payload.u_macro``    80.0      72.1      50.0      43.5
``u_bank1_stamp.u_macro``      80.0      72.9      50.0      43.4
``u_bank2_payload.u_macro``    80.0      81.1      50.0      53.6
``u_bank2_stamp.u_macro``      80.0      77.7      50.0      49.1
``u_bank3_payload.u_macro``    80.0      80.9      50.0      46.0
``u_bank3_stamp.u_macro``      80.0      80.2      50.0      48.6
=============================  ========  ========  ========  ========

Every routed offset lies within 8.1 ps of plan, against the specification's
15 ps, and none exceeds 120 ps.

3 Resets and power-up
=====================

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer in its domain, so the chip may drive each reset at any
phase. At power-up all six resets must be asserted together for at least eight
``ring_clk`` periods (80 ns). A shorter joint reset can leave the ring
handshake unknown (run 023). After that, each reset may be used alone. The
table gives what a reset of one domain alone does and the first edge of its
clock at which the ports behind it accept a transfer, counting the first edge
after release as edge 1. Interface specification, section 3 gives the full
behaviour.

===============  =========================================  ====================
Reset alone      Effect                                     First accepting
                                                            edge
===============  =========================================  ====================
``rx_rstN_n``    Lane N ignores ``phy_rxN_valid`` and        5 of ``rx_clkN``
                 drops what its receive FIFO holds,
                 counting it as lost. Other lanes run on.
``rst_core_n``   All core logic resets. ``fab_txN_ready``,   5 of ``clk_core``
                 ``fab_rxN_valid`` and ``phy_txN_valid``
                 are low and the ring refuses core and
                 bank accesses. Bank contents are kept.
``ring_rst_n``   The ring node drops frames and drives      5 of ``ring_clk``
                 idle on ``ring_out``. Core registers keep
                 their values.
===============  =========================================  ====================

``fab_txN_ready`` rises only while the lane view of the cycle counter is
advancing, so a fabric flit offered just after reset waits for ``sync_run``.

4 Modes and test
================

The block has two modes. In functional mode ``scan_en`` and ``test_mode`` must
be held low. Scan shift runs at 100 MHz on every clock with both held high,
and ``test_mode`` then makes each reset synchronizer transparent, so the
tester drives the reset ports directly. Every flop but the reset synchronizers
is a scan flop. Each chain stays in one clock domain, so each clock must pulse
during shift and no lockup latch is needed.

The 20 chains are listed below, with the lengths and output polarity measured
by the scan shift simulation of the routed netlists of release 1.2 (run
082). Release 1.1's top chains 16 to 18 were each two flops shorter. An inverted
chain presents the complement of the shifted-in bit at ``scan_out``.

============  =============  ======================  ==============  ==========
Chains        Clock          Registers               Length          Output
============  =============  ======================  ==============  ==========
4N to 4N+2    ``clk_core``   lane N core             1,100 each      as input
4N+3          ``rx_clkN``    lane N receive          741             inverted
16, 17        ``clk_core``   top core                1,518 each      as input
18            ``clk_core``   top core                1,519           inverted
19            ``ring_clk``   register ring node      215             inverted
============  =============  ======================  ==============  ==========

The longest chain takes 15.2 us to load at 100 MHz. In shift mode every port
has 30% of the 10 ns period as its input or output delay, and the top closes
it with 806.1 ps of setup slack at SS (run 074).

5 Port timing
=============

5.1 Budgets
-----------

The budgets below are the specification's limits, as the block's functional
constraints implement them. Each is the external delay, counted from the mean
clock arrival of section 2.2, with a minimum of 0 ps, 30 ps of setup and 8 ps
of hold uncertainty and 5% OCV. The slack is what the block leaves inside the
budget, at SS for setup and FF for hold (run 075, ``make port-report``).

================  ======================================  ========  =======  =========  =======
Interface         Ports                                   Clock     Budget   Setup      Hold
                                                                             slack      slack
================  ======================================  ========  =======  =========  =======
PHY receive       ``phy_rxN_data``, ``phy_rxN_valid``     rx_clkN   400 ps   309.7 ps   65.0 ps
PHY transmit      ``phy_txN_data``, ``phy_txN_valid``     clk_core  450 ps   304.9 ps   30.7 ps
fabric in         ``fab_txN_data``, ``fab_txN_valid``,    clk_core  550 ps   117.3 ps   18.3 ps
                  ``fab_rxN_ready``
fabric out        ``fab_rxN_data``, ``fab_rxN_valid``,    clk_core  550 ps   163.3 ps   40.8 ps
                  ``fab_txN_ready``
cycle sync        ``sync_run``, ``sync_load``             clk_core  500 ps   250.1 ps   42.7 ps
ring in           ``ring_in_data``, ``ring_in_frame``     ring_clk  5 ns     4787.8 ps  29.2 ps
ring out          ``ring_out_data``, ``ring_out_frame``   ring_clk  5 ns     4670.2 ps  79.9 ps
================  ======================================  ========  =======  =========  =======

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

The block draws 59.81 mW in the bench's workload at TT (run 074), all four
lanes at line rate in both directions with capture and restore. At 0.70 V that
is 85.4 mA on each rail. Sign-off counts 54.51 mW of it in macros: each
partition at the 1.489 mW of its own run (run 069), 5.96 mW for the four, and
48.56 mW for the eight bank macros.

Sign-off adds the power figure that it is given for a macro (power.macro_mw)
to each instance of that macro, on top of the macro's own Liberty power. The
banks' 48.56 mW is therefore made of two parts, listed below from the
instance report of run 074.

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
top, ``VDD``                2.5%         0.98% (6.84 mV), at          074
                                         ``u_bank3_stamp``
top, ``VSS``                2.5%         1.19% (8.36 mV), at          074
                                         ``u_bank0_payload``
partition                   0.5%         0.23%                        069
==========================  ===========  ===========================  ======

The block's worst drop through both levels is therefore 1.42% of its supply,
against the limit of 3%.

7 Limits
========

The integrator must know the limits below. No item is open in sign-off, and
both levels passed sign-off as built (runs 069 and 074), as did the top of
release 1.2 (run 081).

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
partitions. Of its 120.6 um2 of hold buffers (3.60% of its cell area against
the limit of 8%, run 075), most stand on the partitions' PHY receive inputs
and on the capture path. Run 044 measured 33.9 um2 and 45.8 um2 there on the
frozen layout, and those two figures were not measured again on the later
layouts.
A PHY whose data can change sooner than the clock at the block's mean arrival
needs its hold checked again with the chip's own minimum delay.

7.3 DRC coverage
----------------

Sign-off's DRC deck runs on a sample of the die's 10 um windows in each run.
Every one of the partition's 42 windows has been checked on the layout of run
058 (runs 058 and 061), which run 069 rebuilt unchanged. Coverage of the top
started again on the layout of release 1.1. Its default draw in run 074
checked 65 of the top's 325 windows, and ten draws by seed (run 078) brought
the count to 198, with no marker. Of the 127 windows left, 15 lie in the band
and 112 below it, mostly over the partitions. The partitions' own layers were
checked at the partition, but the top's layers in the windows left, its M7
wires and the M7 to M9 straps and vias included, have not been checked. The
chip's full-die DRC must cover them.

Coverage started again on the changed top of release 1.2. Its default draw
(run 081) and ten draws by seed (run 084) checked 196 of the 325 windows, all
24 that hold the cells of the change among them, with no marker. Of the 129
windows left, 16 lie in the band and 113 below it.

7.4 Timing models at the outputs
--------------------------------

Each output pin of a timing model carries the capacitance of the level's own
routed net between its last cell and the pin, and the pin's clock-to-output
tables are indexed by the total load of the net, that wire included. A timer
that counts a driver pin's capacitance into the load of its net, as OpenSTA
does, therefore reads the routed clock-to-output with the wire's delay, and no
margin is needed for it. A timer that leaves that capacitance out reads the
output early, by up to 8.2 ps in the partition (``status[0]``) and 8.7 ps
at the top (``fab_rx3_data[26]``) at SS, as the view check of the release run
(run 077) reports. The inputs' wires are in the setup and hold
values of the models, and each input pin carries the capacitance of its net.

The view check reads every model so, in func and shift mode at each corner
delivered. In the views of the frozen layouts (run 045) checked so, every
clock-to-output lay within 0.6 ps of the routed timing and every port value
within 2 ps, and the release run (run 077) passed the same check on the
layouts of release 1.1, with every port value within 2 ps (-1.99 ps in the
partition, -1.74 ps at the top). Timed in the top with the partition's
models of run 045 at SS, TT and FF, the arrivals at the top cells that two
lanes' outputs drive lay within 0.9 ps of flat timing, and the setup and hold
slack of the paths from top registers into their inputs within 0.4 ps. That
comparison was not repeated on the later layouts.

8 Hand-off views
================

``make handoff-eco`` writes the views of release 1.2 from each level's routed
database into build/handoff-restore_mask/snap_lane/ and
build/handoff-restore_mask/snap_top/, with a manifest of every file's size,
checksum, run and commit, and ``make handoff`` those of release 1.1 into
build/handoff/. The partition's views are the same in both. The views are
listed below, with LEVEL for ``snap_lane`` or ``snap_top`` and CORNER for SS,
TT or FF.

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
============================  ==============================================

9 Restore lane mask
===================

Release 1.2 adds RESTORE_MASK at address 0x000B of the register ring. Bit N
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

Release 1.1 answered an access to 0x000B with BAD_ADDRESS, and release 1.2
answers OK. Software that probed 0x000B for an unimplemented address must
use another one, such as 0x000C.
