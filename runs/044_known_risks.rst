..
   ===========================================================================
   044_known_risks.rst  restore, halt and capture as routed
   ===========================================================================

==============================================
Run 044: the known risks on the routed levels
==============================================

The requirements name three risks: the restore loop through the bank read
data, the halt fanout to the four lanes, and the four capture buses meeting at
the banks. This run shows how each closed on the layouts that signed off in
runs 031 and 032. ``make risk-paths`` reads sign-off's netlists and parasitics
of both levels flat, one corner a session, in functional mode, and times every
stage of each risk at SS and FF. It also counts the top's global route
congestion around each bank pair from the router's reports of run 029, whose
layout run 035 rebuilt unchanged. Both sessions passed, in about 20 s each::

   risk_paths_slow PASS  every stage met, restore setup 160.8 ps, restore hold
   49.7 ps, halt setup 197.0 ps, halt hold 100.8 ps, capture setup 317.7 ps,
   capture hold 41.5 ps, 5408 tracks over capacity at the last global route
   risk_paths_fast PASS  every stage met, restore setup 537.7 ps, restore hold
   21.0 ps, halt setup 532.3 ps, halt hold 46.5 ps, capture setup 583.0 ps,
   capture hold 13.3 ps, 5408 tracks over capacity at the last global route

Slack is the worst of its stage, setup at SS and hold at FF unless named
otherwise. Every path is a single-cycle path of ``clk_core`` between
registers, macro pins and clock gate enables, with no timing exception
(setup is checked at the edge of 1000 ps, hold at 0 ps), and the bank macros are timed from
their typical views with a 10% derate, so every figure that rests on them is
an estimate.

1 Restore
=========

In the requirements, bank read data feeds a 16-bit stamp match against the
replay cycle and the pop that advances the read address, all in the cycle of
the 218 ps access and its wire. The implementation specification (section
2.2) breaks this loop into registered stages. Read data ends at the prefetch
entries and the head stamp register, the match and the pop start from those
registers, and a read is issued from the registered occupancy and the read in
flight. The routed stages are listed below.

==========================================  =============  ===========
Stage                                       Setup, SS      Hold, FF
==========================================  =============  ===========
bank read data to registers, lane 0         379.7 ps       118.5 ps
bank read data to registers, lane 1         501.1 ps       117.1 ps
bank read data to registers, lane 2         659.5 ps       128.5 ps
bank read data to registers, lane 3         706.1 ps       122.8 ps
head stamp through the match to the pop     177.5 ps       21.0 ps
replay cycle through the match to the pop   160.8 ps       36.1 ps
read issue to the bank address and enable   266.8 ps       61.8 ps
read issue to the read address              337.5 ps       27.7 ps
bank read data to the read address          no path
head stamp to the read address              no path
==========================================  =============  ===========

The worst path of the loop at SS runs from ``u_replay.replay_cycle[7]``
through the match of lane 1 to the enable of its re-inject output clock gate,
which is the pop, with 160.8 ps to spare. Lane 0's read data path is the
longest wire of the loop. The head stamp registers of all four lanes stand
together near x = 180 um, over the channel between lanes 2 and 3, so lane 0's
stamp data crosses about 130 um of the band through five buffers::

    179.6  179.6   clock network delay (propagated)
    239.8  419.4 ^ u_bank0_stamp.u_macro/rd_out[3] (fakeram7_256x32)
     48.3  467.7 ^ max_length6732/Y (BUFx2_ASAP7_75t_L)
    ...
     30.6  802.3 ^ _20200_/Y (AO32x1_ASAP7_75t_L)
          1182.3   data required time
           379.7   slack (MET)

The bank clock arrives 51.5 ps before the head stamp register's clock on this
path, which is the scheduled offset at work. The table compares the loop with
its figures after placement.

==========================================  ================  ================
Path                                        Run 003, placed   Run 044, routed
==========================================  ================  ================
bank read data to the prefetch registers    +473 ps           +379.7 ps
head stamp match and pop                    +126.5 ps         +160.8 ps
registers to the bank macro inputs          +277 ps           +266.8 ps
==========================================  ================  ================

2 Halt
======

Halt must reach all four lanes in the same core cycle, at most three cycles
after the count matches. The match sets ``u_seq.halt`` at the edge E_H at
which the counter takes the value H. Each lane's band register
``slice_halt[N]`` follows at E_H+1, the partition's input register
``u_laneN/u_ctrl.halt_hold`` at E_H+2, and the port registers that drop
``fab_txN_ready`` and ``fab_rxN_valid`` at E_H+3. Every stage is one register
to the next, so each lane acts exactly three cycles after the match, provided
that every stage meets setup at SS and hold at FF. The routed stages are
listed below.

============================================  =========  =========  =========  =========
Stage                                         Lane 0     Lane 1     Lane 2     Lane 3
============================================  =========  =========  =========  =========
match to ``u_seq.halt``, setup SS             197.0      197.0      197.0      197.0
``u_seq.halt`` to band register, setup SS     653.3      655.1      685.0      678.1
band register to partition, setup SS          650.3      713.9      695.3      708.0
partition to port registers, setup SS         778.7      778.7      778.7      778.7
match to ``u_seq.halt``, hold FF              59.4       59.4       59.4       59.4
``u_seq.halt`` to band register, hold FF      104.7      102.8      74.8       78.0
band register to partition, hold FF           87.6       58.4       65.5       60.4
partition to port registers, hold FF          46.5       46.5       46.5       46.5
============================================  =========  =========  =========  =========

The match is the only deep stage, the 48-bit compare of the counter's next
value with H, and it is shared by all lanes. The clocks of the four partitions'
halt registers arrive within 7.8 ps of each other at SS and 7.5 ps at FF::

   Clock arrival at the halt registers, midway between early and late
   lane           band    partition        ports
   0             248.7        248.5        248.4
   1             249.5        248.6        248.5
   2             252.4        256.3        256.2
   3             251.4        256.2        256.1
   sequencer halt register 261.9, partition halt registers within 7.8

The testbench checks the same property at the ports. In every cycle its
``check_halt`` compares the ports with the model's halt edge E_H. In the runs
that set its strict flag, it asserts that every lane still has
``fab_txN_ready`` and ``fab_rxN_valid`` high at E_H+2, and in every halt it
asserts that all four lanes hold both low from E_H+3 on, apart from
``fab_rxN_valid`` during a restore. With the strict flag the two assertions
pin every lane's action to the edge E_H+3, so they check the same cycle across
lanes. The flag is set for the halts of the workload, deskew and release runs
and the first halt of the halt_sync runs, 7 of the 12 runs. The other
halts check only that no lane acts late. The bench runs on the RTL and, in
sign-off, on the netlists without delays, so only the timing above shows that
the routed paths keep the cycle.

3 Capture
=========

Four 80-bit capture buses are written into the banks at once. The plan gives
each lane its own bank pair above its partition, so that each bus runs north
into its own banks and none converges on another. Each lane's tap
register drives a band register, which feeds the capture register that drives
the macro pins. The routed stages are listed below.

==========================================  =========  =========  =========  =========
Stage                                       Lane 0     Lane 1     Lane 2     Lane 3
==========================================  =========  =========  =========  =========
tap to band register, setup SS              704.9      666.4      736.0      680.3
band to capture register, setup SS          541.3      522.4      530.8      499.0
capture register to bank pins, setup SS     317.7      338.4      355.9      329.3
tap to band register, hold FF               33.0       32.5       31.4       32.8
band to capture register, hold FF           15.4       18.8       17.8       13.3
capture register to bank pins, hold FF      50.4       49.5       44.8       54.3
==========================================  =========  =========  =========  =========

The worst capture path at SS runs from ``u_capture0.write_valid`` through
the buffer tree that carries the capture select to the bank pair's write data
pins. The closest hold is at FF, between the band and capture registers of
lane 3::

   capture register to bank pins, lane 0   setup  317.7  1000
      u_capture0.write_valid$_SDFF_PP0_/QN -> u_bank0_payload.u_macro/wd_in[7]
   band register to capture register, lane 3   hold  13.3  0
      slice_cap_data[305]$_DFF_P_/QN -> u_capture3.write_stamp_word[1]$_DFF_P_/D

The top's global route was counted in the band above each partition, from
the west edge of its payload macro to the east edge of its stamp macro, and
in the rest of the die. The router counts a gcell edge as congested when its
usage passes the derated capacity, and it reported free tracks on every one
of them. The first route and the route after repair, from which the detailed
router worked, are listed below.

===============================  ===========  ============  ============  =======
Area                             First route  After repair  After repair  Worst
                                 edges        edges         tracks over   usage
===============================  ===========  ============  ============  =======
bank pair 0 (x 5.4 to 50.5)      69           78            84            120%
bank pair 1 (x 66.3 to 111.4)    1,986        1,819         2,214         150%
bank pair 2 (x 127.2 to 172.3)   2,205        2,079         2,928         150%
bank pair 3 (x 188.1 to 233.2)   0            0             0             0%
rest of the band                 145          141           176           150%
partition row                    0            6             6             106%
die                              4,405        4,123         5,408         150%
===============================  ===========  ============  ============  =======

Nearly all of it (4,103 of 4,123 edges) is horizontal, and it lies over the
payload macros of lanes 1 and 2 and the stamp macro of lane 1, on both sides
of the counter and sequencer. Bank pairs 0 and 3 are all but free. The
detailed router finished with no violation and sign-off's routing check found
none (run 032), so this is routing margin, not a fault. The nets over the
congested edges of the bank pairs were grouped by the registers at the ends
of their paths, counting each net once for every congested edge it crosses.

=================================  =====  =========  =====
Group                              Nets   Crossings  Share
=================================  =====  =========  =====
capture                            440    3,970      10.1%
restore and re-inject              926    10,208     25.9%
registers and ring bank access     1,139  17,922     45.4%
bank access logic                  81     1,571      4.0%
counter, sequencer and broadcast   390    4,286      10.9%
other                              132    1,480      3.8%
=================================  =====  =========  =====

The capture buses are a tenth of the crowding. Most of it is the register
file's access to the banks from the ring, whose write and read data run along
the band to every bank pair, and the replay, whose registers stand together
east of lane 2 and read and re-inject for every lane. The top's hold buffers
were also sorted by the endpoint they pad.

=================================  ========  =========
Endpoint                           Buffers   um2
=================================  ========  =========
partition PHY receive inputs       336       33.9
capture band registers             491       37.0
capture registers                  111       8.8
re-inject band registers           273       21.6
bank macro inputs                  570       42.3
scan inputs                        140       11.1
other                              59        4.4
total                              1,980     159.1
=================================  ========  =========

A buffer goes to the first group of the table that one of its endpoints
matches. The capture path carries 45.8 um2, about as much as run 026 found before the
outline was sized again (45.5 um2). The PHY receive inputs carry 33.9 um2,
against 57.3 um2 in run 026.

4 Unchecked
===========

The script fails when a stage misses, when a stage has no path and when an
input is missing. The first and the last were seen to fail
(``make risk-paths-bad``, with 900 ps of setup uncertainty and with a missing
sign-off folder). The check that the read data and the head stamp reach no
read address was not shown to fail, since no bad netlist was built for it.
Only the functional mode was read. The hold buffers and the congested nets are
put in the first group that matches, so their groups are approximate. Congestion is the global router's estimate
and says nothing of the detailed routes beyond their having no violation.
