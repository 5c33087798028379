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

Every figure names the run that made it. The lane partition signed off in run
031 and the top in run 032, the project's own checks ran on those layouts in
run 033, and ``make signoff`` rebuilt both unchanged from a clean checkout in
run 035. Run 044 read both routed levels flat, with sign-off's netlists and
parasitics, for the clock, port and hold figures below. The hand-off views of
both levels (GDS, abstract, timing models, netlist, parasitics and the
constraints of each mode) are built by ``make handoff`` and named in the
hand-off list.

1 Outline and placement
=======================

1.1 Outline
-----------

The die is a 2:1 rectangle with the PHY edge to the south and the fabric edge
to the north. Its sizes at RTL freeze, as signed off in run 032, are listed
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
payload macros              16.72 x 42.0, mirrored (FN)     x 5.376 + 60.912 N,
                                                            y 77.568
stamp macros                8.36 x 42.0 (N)                 x 42.096 + 60.912 N,
                                                            y 77.568
==========================  ==============================  ====================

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
drop was signed off (run 032) with the block fed only at the bump sites below,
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
(run 044). The bank macros and clock gates are not counted.

============  ========  =========  ====================  ====================
Clock port    Period    Registers  SS: min, mean, max    FF: min, mean, max
============  ========  =========  ====================  ====================
``clk_core``  1.0 ns    4,232 top  238.6, 253.4, 269.5   136.4, 148.7, 162.6
``clk_core``            13,184     237.4, 247.7, 256.8   139.7, 148.9, 156.8
                        partition
``rx_clkN``   1.0 ns    743 each   88.1, 99.1, 104.6     51.8, 58.6, 62.8
``ring_clk``  10 ns     217        93.6, 101.2, 104.7    52.6, 58.8, 62.1
============  ========  =========  ====================  ====================

Insertion delay is within the specification's limits of 350 ps in a partition
and 590 ps from the ``clk_core`` port to any sink (151.6 and 269.5 ps at SS,
run 033). Skew through the hierarchy is 32.1 ps at SS and 26.2 ps at FF
(run 033).

2.2 Latency for the chip's clock tree
-------------------------------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock port. The chip's tree must therefore treat each clock port as a
sink whose insertion delay is that mean, and clock the chip's registers on the
other side of each interface at the same time as the block's mean. The values
to give the tree are listed below (run 044).

============  ============  ============
Clock port    SS            FF
============  ============  ============
``clk_core``  253 ps        149 ps
``rx_clkN``   99 ps         59 ps
``ring_clk``  101 ps        59 ps
============  ============  ============

2.3 Bank clock offset schedule
------------------------------

One sink group inside the block is scheduled. The clock pins of the eight bank
macros arrive early by the offsets below, counted from the mean arrival of the
top's registers, which gives the SRAM read data more time. The offset needs
nothing from the chip, and it is listed because the timing models and
any flat analysis of the chip will show it (run 033).

=============================  ========  ========  ========  ========
Macro clock pin                Plan SS   Routed    Plan FF   Routed
                                         SS                  FF
=============================  ========  ========  ========  ========
``u_bank0_payload.u_macro``    80.0      83.4      50.0      52.4
``u_bank0_stamp.u_macro``      80.0      84.3      50.0      53.2
``u_bank1_payload.u_macro``    80.0      88.4      50.0      57.3
``u_bank1_stamp.u_macro``      80.0      70.2      50.0      50.0
``u_bank2_payload.u_macro``    80.0      77.8      50.0      49.4
``u_bank2_stamp.u_macro``      80.0      78.7      50.0      50.3
``u_bank3_payload.u_macro``    80.0      83.4      50.0      48.8
``u_bank3_stamp.u_macro``      80.0      83.1      50.0      48.4
=============================  ========  ========  ========  ========

Every routed offset lies within 9.8 ps of plan, against the specification's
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
by the scan shift simulation of the routed netlists (run 033). An inverted
chain presents the complement of the shifted-in bit at ``scan_out``.

============  =============  ======================  ===========  ==========
Chains        Clock          Registers               Length       Output
============  =============  ======================  ===========  ==========
4N            ``clk_core``   lane N core             1,098        as input
4N+1, 4N+2    ``clk_core``   lane N core             1,099 each   inverted
4N+3          ``rx_clkN``    lane N receive          741          inverted
16, 17, 18    ``clk_core``   top core                1,410 each   as input
19            ``ring_clk``   register ring node      215          inverted
============  =============  ======================  ===========  ==========

The longest chain takes 14.1 us to load at 100 MHz. In shift mode every port
has 30% of the 10 ns period as its input or output delay, and the top closes
it with 696.3 ps of setup slack at SS (run 032).

5 Port timing
=============

5.1 Budgets
-----------

The budgets below are the specification's limits, as the block's functional
constraints implement them. Each is the external delay, counted from the mean
clock arrival of section 2.2, with a minimum of 0 ps, 30 ps of setup and 8 ps
of hold uncertainty and 5% OCV. The slack is what the block leaves inside the
budget, at SS for setup and FF for hold (run 044).

================  ======================================  ========  =======  =========  =======
Interface         Ports                                   Clock     Budget   Setup      Hold
                                                                             slack      slack
================  ======================================  ========  =======  =========  =======
PHY receive       ``phy_rxN_data``, ``phy_rxN_valid``     rx_clkN   400 ps   288.8 ps   61.7 ps
PHY transmit      ``phy_txN_data``, ``phy_txN_valid``     clk_core  450 ps   266.9 ps   32.0 ps
fabric in         ``fab_txN_data``, ``fab_txN_valid``,    clk_core  550 ps   115.9 ps   23.5 ps
                  ``fab_rxN_ready``
fabric out        ``fab_rxN_data``, ``fab_rxN_valid``,    clk_core  550 ps   164.3 ps   43.0 ps
                  ``fab_txN_ready``
cycle sync        ``sync_run``, ``sync_load``             clk_core  500 ps   247.6 ps   31.0 ps
ring in           ``ring_in_data``, ``ring_in_frame``     ring_clk  5 ns     4827.5 ps  13.1 ps
ring out          ``ring_out_data``, ``ring_out_frame``   ring_clk  5 ns     4781.4 ps  29.9 ps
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

The block draws 59.51 mW in the bench's workload at TT (run 032), all four
lanes at line rate in both directions with capture and restore. At 0.70 V that
is 85.0 mA on each rail. Sign-off counts 54.40 mW of it in macros: each
partition at the 1.461 mW of its own run (run 031), 5.84 mW for the four, and
48.56 mW for the eight bank macros. The banks' share rests on their Liberty
views and on the power figures given to sign-off, 4.0 mW for each 256x64
macro and 2.5 mW for each 256x32 macro (26 mW for the eight), and the report
does not say how the two are combined. The banks' figure is therefore an
estimate, and it puts most of the block's power into the north band.

The specification's limit of 3% static drop per rail is shared between the
levels, since their drops add. The results are listed below.

==========================  ===========  ===========================  ======
Level                       Share        Measured                     Run
==========================  ===========  ===========================  ======
top, ``VDD``                2.5%         0.997% (6.98 mV), at         032
                                         ``u_bank3_stamp``
top, ``VSS``                2.5%         1.10% (7.7 mV), at           032
                                         ``u_bank0_payload``
partition                   0.5%         0.24%                        031
==========================  ===========  ===========================  ======

The block's worst drop through both levels is therefore 1.34% of its supply,
against the limit of 3%.

7 Limits
========

The integrator must know the limits below. No item is open in sign-off, and
both levels passed sign-off as built (runs 036 and 037).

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
partitions. Of its 159.1 um2 of hold buffers (4.85% of its cell area against
the limit of 8%, run 033), run 044 finds 33.9 um2 on the partitions' PHY receive inputs and
45.8 um2 on the capture path (37.0 um2 at the band registers that take each
lane's capture tap and 8.8 um2 at the capture registers). Before the outline
was sized again at freeze, the PHY receive inputs took about 57 um2 (run 026).
A PHY whose data can change sooner than the clock at the block's mean arrival
needs its hold checked again with the chip's own minimum delay.

7.3 DRC coverage
----------------

Sign-off's DRC deck runs on a sample of the die's 10 um windows in each run.
Every one of the partition's 42 windows has been checked (runs 036 and 039).
Eleven draws of the top checked 187 of its 325 windows (runs 037 and 040),
with no marker in any. The draws favour the band, and 86 of the 138 windows
left lie wholly over a partition, whose own layers were checked at the
partition. The top's M7 wires and the M7 to M9 straps and vias in those
windows have not been checked. The chip's full-die DRC must cover them.

7.4 Listed miss: flits through the release edge
-----------------------------------------------

One directed case of the testbench (``release_edge``) fails on the frozen
RTL. When PHY flits arrive through the edge at which CTRL.release takes a lane
out of HALTED, the receive chain still moves them on as in capture while the
output register already presents to the fabric. In that run two flits a lane
reached ``fab_rxN_data`` six cycles before their release time, against the
release rule of the interface specification, section 4.3 (run 042). A remote
instance that is released first can send such flits. Until the RTL is
changed, the system must release every instance before any resumes sending.
Holding ``sync_run`` low across the releases should do that, since a lane
transmits only at an edge at which its view advances (section 4.2), but this
has not been run in the testbench.

7.5 Timing models at the outputs
--------------------------------

The Liberty models leave out the wire between each output's last cell and its
pin. Their clock-to-output is therefore early by that wire's delay, at most
8.6 ps in the partition and 18.6 ps at the top (``ring_out_frame``) at SS, and
4.9 and 10.5 ps at FF (run 045). Setup at the chip's capturing registers is
optimistic by that amount, and hold is pessimistic. The chip must add it as
margin on the block's outputs, or time them from the netlist with its
parasitics, which the hand-off list also holds. Every other port value of the
models lies within 3 ps of the routed timing at SS and FF (run 045).

8 Hand-off views
================

``make handoff`` writes the views of each level from its routed database into
build/handoff/snap_lane/ and build/handoff/snap_top/, with a manifest of every
file's size, checksum, run and commit. The views of release 1.0 are listed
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
============================  ==============================================
