..
   ===========================================================================
   change_plan.rst  spare-cell plan of the repeat halt change
   ===========================================================================

=======================================
Repeat halt on the routed top of 1.3
=======================================

REPEAT (HALT_CYCLE bit 48, interface specification sections 5.1, 7.3 and 8)
is added to the routed top of release 1.3 with the spare cells of plan
section 11 and new wires on M2 to M7. No cell is added, removed, resized or
moved, and no repair command runs. This plan was written from the netlist
and DEF of release 1.3 (DEF checksum 5160f326) before the change was first
laid out.

1 Logic
=======

The patched RTL was synthesized with the release's synthesis script and
adds one register, ``u_regs.halt_repeat``, to the 4,774 of release 1.3. Its
function maps onto release 1.3's netlist in three places.

==================  ==========================================  ======================================
Place               Release 1.3                                 With REPEAT
==================  ==========================================  ======================================
REPEAT register     none                                        D = hold · REPEAT + write · data[48],
                                                                with the AO32 enables of HALT_CYCLE
arm                 armed D = AND3(disarm', rst', T),           T' = T + armed · REPEAT
                    T = OAI21 = arm + armed · match'
read data bit 48    C2 of the OA332 ahead of                    C2' = C2 · (REPEAT' + select3')
                    ``ack_read_data[48]`` takes a term that
                    is one whenever no register read loads
==================  ==========================================  ======================================

The enables ``hold`` and ``write`` of the AO32 ahead of each HALT_CYCLE bit
already fold in the core reset, so REPEAT resets with the other core
registers. In the arm, T' holds the arm whenever REPEAT is set and leaves
disarm and reset in front, so disarm still wins. The match net itself gains
no load.

The read term is an OA332 factor of the form (no register load + lane
data), so by distribution one OA21 adds the factor (REPEAT' +
select3') to it, and the one-hot read select keeps every other source at
zero while HALT_CYCLE is read. Bits 50 to 56 have the same factor, and bit 48
is the lowest of them. A random simulation of the cone with one-hot selects
(4,096 vectors, 20 trials per bit) found no difference from the intended
function for any of those bits.

2 Cells and nets
================

All five cells come from cluster ``spare_x10_y08`` at (123.7, 101.3) um,
which lies between the arm logic (y = 78 um), the read term (y = 96 um) and
the HALT_CYCLE enables and write data (y = 109 to 117 um). One cluster keeps
the coverage lost to the change to one cluster.

========================  =========  ==========================  ===========================================
Spare cell                Role       Inputs (net of 1.3)         Output
========================  =========  ==========================  ===========================================
``spare_x10_y08_flop``    flop       D ``eco_repeat_d``,         QN ``eco_repeat_n``
                                     CLK ``clknet_leaf_89_``
                                     ``clk_core``, SI
                                     ``_00527_``, SE
                                     ``scan_enable_branch186``
``spare_x10_y08_inv_0``   inv        A ``eco_repeat_n``          Y ``eco_repeat``
``spare_x10_y08_ao22_0``  ao22       A1 ``net4310`` (hold),      Y ``eco_repeat_d``
                                     A2 ``eco_repeat``, B1
                                     ``_10292_`` (data[48]),
                                     B2 ``net7866`` (write)
``spare_x10_y08_ao21``    ao21       A1 ``_09039_`` (armed),     Y ``eco_arm_term``, to C of ``_21802_``
                                     A2 ``eco_repeat``, B
                                     ``_13440_`` (T)
``spare_x10_y08_oa21``    oa21       A1 ``eco_repeat_n``, A2     Y ``eco_read_term``, to C2 of ``_16071_``
                                     ``net1499`` (select3'),
                                     B ``_07582_``
========================  =========  ==========================  ===========================================

The edit script finds each net by query from named registers: the AND3
ahead of ``u_seq.armed`` and its one input from an OAI21, the inverter
behind the buffered QN of ``u_seq.armed``, the AO32 enables of
``u_regs.halt_cycle`` (the copy nearest the cluster among their buffers),
the inverter behind ``u_regs.held_data[48]``, the buffered QN of
``u_regs.read_select[3]`` nearest the cluster, and the OA332 ``_16071_``,
which it checks lies in the fan-in of ``u_regs.ack_read_data[48]``.

The 15 inputs leave the cluster's tie net ``spare_x10_y08_lo``, which is
routed again with the 14 inputs that stay on it. Every other cell of the
cluster keeps its tie. ``_21802_`` C and ``_16071_`` C2 leave ``_13440_``
and ``_07582_`` for the new nets, and ``u_cycle.count[24]`` SI leaves
``_00527_`` for ``eco_repeat_n``. No gate of release 1.3 is left without a
load: ``_21801_`` and ``_16070_`` now drive the spare gates.

3 Wires and timing
==================

Each length is the distance along the axes from the spare cell to the
nearest pin of the net on release 1.3's DEF. The cost is read from the
distance table of plan section 11.3 at the wire length, for the gate and
both its wires at SS, and set against the setup slack of the path that the
gate joins in release 1.3's sign-off (run 095's SS parasitics).

==================================  ========  ==========  ==========  ========
New wire or gate                    Length    Cost at SS  Slack 1.3   Estimate
==================================  ========  ==========  ==========  ========
AO21 into ``u_seq.armed`` D:        22.6 +    80 ps       316.1 ps    236 ps
T in, arm term out                  22.6 um
OA21 into ``ack_read_data[48]`` D:  16.4 +    63 ps       309.8 ps    247 ps
term in, term out                   16.4 um
AO22 into REPEAT D: data[48] in,    21.2 +    56 ps       513.9 ps    458 ps
enables in                          11.1 um               (bit 47)
REPEAT into the arm (INV, AO21)     0.5 +     new path    ..          > 600 ps
                                    22.6 um
REPEAT into bit 48 (OA21)           0.5 +     new path    ..          > 600 ps
                                    16.4 um
select3' into the OA21              11.6 um   new path    ..          > 600 ps
scan in and out                     0.6 +     shift       ..          ..
                                    1.1 um
clock pin on the leaf               0.6 um    < 1 ps      ..          ..
==================================  ========  ==========  ==========  ========

Every estimate keeps more than the third of the top's control slack
(52.3 ps) that plan section 11.3 leaves for the difference to extraction.

Hold binds at FF. The HALT_CYCLE bits' own hold path (bit 47) has 51.8 ps
there in release 1.3. REPEAT's data path starts at ``held_data[48]`` on
``clknet_leaf_95_clk_core`` and ends at the flop on leaf 89, through the
inverter ``_18779_``, about 21 um of wire and the AO22, and a separate
extraction of the changed layout gave 43.8 ps at FF for it and 37.7 ps for
the flop's own loop through the AO22. No hold cell is planned, and the
cluster's HB4xp67 stays free for a hold fix on that path if sign-off shows
one.

Three nets of the halt path gain a pin. The armed net ``_09039_`` gains the
AO21's input and 25.6 um of wire, and also feeds the halt take, the halt
register ``u_seq.halt`` (202.3 ps of setup in 1.3), ``halt_stamp``,
``capture_clear`` and ``halt_missed``. Its path starts at the armed register
and is not the match path that sets the halt's timing. ``_00527_``
(``count[22]`` QN) feeds the next-value compare and gains the spare flop's
SI 0.6 um away. ``_13440_`` leaves the AND3 for the AO21. The match net
``_09413_`` gains nothing. The change's path report reads the halt register,
the state, ``halt_stamp`` and ``count[24]`` at SS and FF, so that the halt
still acting at E_H+3 rests on sign-off's extraction.

4 Clock and scan
================

The spare flop's clock pin joins ``clknet_leaf_89_clk_core``, an ungated
leaf of ``clk_core`` 0.6 um from the flop, whose 19 sinks are registers of
``u_cycle`` and ``u_regs`` (count, halt_cycle, preload, held_data). It
carries no clock gate and is not a bank macro's clock chain. The leaf then
drives 20 sinks, and the change's sign-off lists the flop under the clock
tree's exception.

The flop joins scan chain 17 between ``u_cycle.count[22]`` and
``u_cycle.count[24]``, which stand 0.6 and 1.1 um from it on the same leaf:
SI from ``count[22]`` QN, QN to ``count[24]`` SI, SE on
``scan_enable_branch186``, the chain's enable net there. Chain 17 grows from
1,518 to 1,519 flops, as long as chain 18. Every SDFHx1 shifts out its
inverted state, so the added flop inverts the data at ``scan_out[17]``
against release 1.3, and the test patterns of chain 17 must be generated
again.

5 Routing and bound
===================

The sixteen nets whose pins change lose their wires and are routed again on
M2 to M7 with their vias: the five new nets, ``_00527_``, ``_07582_``,
``_09039_``, ``_10292_``, ``_13440_``, ``net1499``, ``net4310``,
``net7866``, ``clknet_leaf_89_clk_core``, ``scan_enable_branch186`` and
``spare_x10_y08_lo``. Every other net's wiring is held as fixed shapes
while they are routed (the router otherwise moves neighbours whatever their
wire type), and the new nets' wiring is spliced into the DEF, so the router
can move no neighbour. The bound on rerouted nets is therefore the sixteen
named nets and none for neighbours.

==================  =====
Goal                Bound
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       16
==================  =====

6 Checks
========

The used cells are listed in ``flow/spares_used.txt``. The spare check and
the floorplan and scan check then run on the changed top and report the
coverage that the used cluster took away. The change's sign-off freezes
ports, pins, pin order, outline, placement, base layers and the clock tree
(with the new sink), and the layers M1, V7, M8, V8 and M9.

Every pin of the kit's cells is on M1, so each new connection lands a V1 via
on a pin, and the via's M1 pad is an M1 shape of the net. The frozen check
counts these pads as M1 changes of the sixteen nets, so those nets are
listed in its exception with that reason, and the splice stage fails any M1
wire or patch of a changed net. Each pad lies inside the M1 of the pin that
it lands on, so the merged M1 layer is the same in both GDS files, and the
hand-off's mask list, which compares merged layers, shows no M1 change.
