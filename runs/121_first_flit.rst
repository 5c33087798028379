..
   ===========================================================================
   121_first_flit.rst  first PHY flit taken after a core reset
   ===========================================================================

===========================================================================
Run 121: the first PHY flit that the receive FIFO takes after a core reset
===========================================================================

The interface specification gave the first PHY flit after a receive reset
that outlasts a core reset as "about ten" ``rx_clkN`` edges after
``rx_rstN_n`` rises, against 5 in its table of first accepting edges, and
gave the other edges of the FIFO's core reset handshake in words. This run
finds each edge from the RTL by simulation and bounds it at every phase of
``rx_clkN`` against ``clk_core`` by an analysis of the handshake's crossings,
using the crossing delays of the routed partition. The RTL is that of release
1.6 (frozen at commit 5c0db64), unchanged; no test or layout changed. Every
figure below was read on 2026-12-23 from the runs named.

1 What was run
==============

``make -f runs/121_first_flit.mk`` runs the analysis bench
runs/121_first_flit_tb.sv with the four-state simulator (the ``sim4_run``
recipe of the make include in tools/) on snap_top's RTL, 322 runs in 78 s,
and writes runs/121_first_flit.txt, one line for each run with the edges k
whose flit entered lane 0's receive FIFO and the edges whose flit reached
``fab_rx0_data``. The bench is not part of the project's testbench. All
clocks run at 1.0 GHz; ``rx_clk0`` rises a fixed phase after ``clk_core``
(0, 0.001, 0.1, 0.3, 0.6, 0.9 and 0.999 ns); ``sync_run`` and
``fab_rx0_ready`` are high and LATENCY is 0. Before each trial the bench sends
flits until the FIFO's write pointer holds the value asked for (10, whose
Gray code 1111 is four steps from zero, or left where it is), so that the
core reset's walk to zero takes its longest. Each trial presents one flit,
sampled at ``rx_clk0`` edge k after the named reset input changes (edge 1 is
the first edge after the change).

The simulation has no delays, so a crossing whose launch and capture edges
coincide (phase 0) takes the later of its two outcomes; with the layout's
delays that later outcome comes in a window after each edge, set by the
crossing's data path and setup (section 3).

2 Results
=========

=====  ===================================================  ===============================
Sweep  Input                                                First flit taken (every later
                                                            one taken too)
=====  ===================================================  ===============================
A      ``rx_rst0_n`` low; 4 or 12 cycles later               edge 10 of ``rx_clk0`` after
       ``rst_core_n`` low for 20 or 60 cycles; 8 or 400      ``rx_rst0_n`` rises in 96 runs,
       cycles after it rises, ``rx_rst0_n`` rises;           11 in the 16 runs at phase 0;
       pointer at 10 or left; 112 runs                       every flit taken was delivered
B      as A, ``rst_core_n`` low for 0.2 to 1 cycle, its      10 to 15: 10 or 11 where
       fall 0.75 to 8.25 ns before ``rx_rst0_n`` rises;      ``rst_core_n`` fell 4.4 ns or
       pointer at 10; 63 runs                                more before; 15 at 1.15 ns
C      no receive reset; ``rst_core_n`` low 4, 6, 8, 9       after 9 or 30 cycles: 6 or 7
       or 30 cycles, released 0.05, 0.5 or 0.95 ns after     (7 at phase 0); after 8: 6 to
       a ``clk_core`` edge; pointer at 10; 105 runs          8; after 6: 8 to 10; after 4:
                                                             10 to 12
D      no receive reset; ``rst_core_n`` falls 0.05, 0.5      flits sampled at edges 1 to 3
       or 0.95 ns after a ``clk_core`` edge; pointer at 10   enter the FIFO, edge 4 in some
       or left; 42 runs                                      runs, none from 5; no flit
                                                             sampled after the fall reached
                                                             the fabric
=====  ===================================================  ===============================

In sweep A the first flit is at edge 10 at every phase but 0, and 11 at phase
0; the flits at edges 6 to 9 (the earliest tried) entered no FIFO. Sweep B
finds the fringe of A: once ``rst_core_n`` falls so late that the write
pointer is still walking to zero when the receive reset ends, the first flit
comes later.

3 Crossing delays of the layout
===============================

The data paths of the handshake's two crossings were read from the routed
partition of release 1.6 (lane DEF 1337ffbf, its SPEF, the functional
constraints at ``SNAP_PERIOD`` 1000) with ``report_checks`` in the place and
route tool's batch run, one session at the slow corner (SS) and one at the
fast (FF). The top's path from ``rst_core_n`` to ``core_rst_q`` was read the
same way on the routed top (DEF c126372b) at SS. The script was a scratch
file of these ``report_checks`` commands and is not kept.

==============================================================  ============  ===========
Path: data path from the launching register + setup, ps         SS            FF
==============================================================  ============  ===========
``reset_ack`` to ``u_ack_sync.meta`` (to ``clk_core``)          83.9 + 23.4   42.6 + 11.9
``reset_request`` to ``u_request_sync.meta`` (to ``rx_clk``)    169.0 + 36.4  89.2 + 18.8
``rst_core_n`` to ``core_rst_q`` (top, reported leg)            94.4 + 26.6   not read
==============================================================  ============  ===========

Each crossing's bound in the constraints is 833 ps; the layout's paths take
at most 205.4 ps with setup, and the two crossings 312.7 ps together. The
timer reports the top's reset path through the reset synchronizer's test
bypass; the path through the synchronizer's clear pin was not reported.

4 Analysis
==========

Let ``T`` be the clock period (1.0 or 0.833 ns), ``D1`` the acknowledge
crossing's delay and setup (at most 0.11 ns), ``D2`` the request crossing's
(at most 0.21 ns) and ``Da`` the reset assertion's path to ``core_rst_q``
and setup (0.12 ns reported). All are below a third of ``T`` at both grades.

The handshake (RTL comment of lane_rx_fifo) runs: a core reset raises
``reset_request`` at the third ``clk_core`` edge after ``rst_core_n`` falls
(the synchronizer, ``core_rst_q``, the lane's ``rst``); two ``rx_clk``
stages later ``request_rx`` blocks writes and walks the write pointer to zero
(at most four steps); with the pointer at zero and ``rx_rst`` low the write
side raises ``reset_ack`` two stages later; two ``clk_core`` stages after
that, and with the core out of reset, ``reset_request`` falls, and two
``rx_clk`` stages later ``request_rx`` falls and writes resume. A flit
sampled at edge k is written at edge k+1, so the first flit taken is the one
sampled at the edge at which ``request_rx`` falls.

Between clocks of one period, a crossing from ``clk_core`` to ``rx_clk``
waits ``w`` in [``D2``, ``T`` + ``D2``) for its capturing edge, and one from
``rx_clk`` to ``clk_core`` waits 1 period less than that, or 2 periods less
where the capture edge lies within ``D1`` after the launch edge; the two
windows cannot overlap while ``D1`` + ``D2`` < ``T``. So a crossing there and
back takes one or two periods beyond its four register stages, never more.

Receive reset outlasting a core reset. With ``rst_core_n`` low long enough
before ``rx_rstN_n`` rises, the pointer is at zero and only ``rx_rst`` holds
the acknowledge. ``rx_rst`` falls after edge 4 (synchronizer and two
stages), ``reset_ack`` rises at edge 6, and the crossing there and back
brings ``request_rx`` low at edge 10 or 11. Edge 11 comes where a capture
edge lies within the window of its crossing; in the simulation that is phase
0 only. The walk ends before 9 + ``Da`` + ``D2`` periods after
``rst_core_n`` falls (request raised before 3 + ``Da``, captured within
1 + ``D2``, one stage, four steps), and edge 4 after ``rx_rstN_n`` comes at
least 3 periods after it rises, so a fall 6.4 periods or more before
``rx_rstN_n`` rises never holds ``reset_ack`` past edge 6. The
specification's eight periods leave 1.6 periods of margin over this bound;
sweep B shows the first flit at 10 or 11 from 4.4 ns. For a later fall,
``reset_ack`` rises before 11.4 periods after the fall, so at edge 12 after
``rx_rstN_n`` at the latest, and the first flit comes at most five edges
after ``reset_ack`` (edge 6 gives 10 or 11), at edge 17 at the latest (15
simulated).

Core reset alone. ``reset_request`` falls at the fifth ``clk_core`` edge
after the release (synchronizer, ``core_rst_q``, lane ``rst``, request)
where the acknowledge is already up; its crossing to ``rx_clk`` and the
stage after make the first flit edge 6, 7 or 8 after ``rst_core_n`` rises
(8 where an ``rx_clk`` edge follows a ``clk_core`` edge within ``D2`` and
the release falls between them). Where the walk is not done, the acknowledge
sets the end instead: ``reset_ack`` rises before 11.4 periods after the fall
(as above) and the first flit comes at most five periods after it, before
16.4 periods after the fall, which is at most edge 17 − w after a release w
cycles after the fall. That is within edge 8 for a core reset of nine cycles
or more, and one edge later for each cycle shorter; sweep C shows 8 after 8
cycles, 10 after 6 and 12 after 4, against 9, 11 and 13 by this bound.

Start of the drop. The first ``rx_clk`` edge that captures the raised
request is edge 3, 4 or 5 after ``rst_core_n`` falls (the request is raised
within [2 + ``Da``, 3 + ``Da``) periods of the fall and captured within
[``D2``, 1 + ``D2``)), ``request_rx`` rises at the next, and writes stop at
the one after, so the write side drops the flits sampled from edge 4, 5 or
6 on (sweep D: from 4 or 5). A flit written before that is discarded with the FIFO's entries: the
read side follows the core reset from the lane's ``rst``, two ``clk_core``
edges after the fall, before any flit sampled after the fall can show
through the write pointer's synchronizer, so none reaches the fabric.

5 Not done
==========

- The analysis is by hand from the RTL and the delays above; it was not
  proven, and no simulation with the layout's delays was run. The simulation
  reaches the later edge of each range only at coincident edges.
- The partition's crossing delays were read on release 1.6's layout only; a
  new layout needs them read again (each crossing's bound is 833 ps, which
  alone would not keep the two crossings within one period).
- The bench drives all four lanes from one receive clock and reset and sends
  flits on lane 0 only.
