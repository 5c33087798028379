..
   ===========================================================================
   036_outline_goals_and_modes.rst  outline goals, every mode and corner
   ===========================================================================

==========================================================
Runs 036 to 038: the frozen outline as a goal, every mode
==========================================================

1 Outline goals
===============

The specification's limits now hold the outline fixed at RTL freeze as a goal
on ``die_area_um2`` at both levels: at most 3,586.0 um2 for the partition
(52.704 x 68.040 um) and 29,132.2 um2 for the die (241.380 x 120.690 um).
The limits were copied again and both levels were given a whole sign-off on
the layouts of runs 028 and 029, which the flow rebuilt unchanged at the start
of this work (the top's DEF equals that of run 035).

======  =========  ========================  ===========  ============
Run     Level      Command                   Goals        Verdict
======  =========  ========================  ===========  ============
036     snap_lane  whole run, ``--record``   1 of 1       SIGNOFF PASS
037     snap_top   whole run, ``--record``   6 of 6       SIGNOFF PASS
======  =========  ========================  ===========  ============

The partition's goal is judged for the first time. Its figure is 3,586 um2
and the die's 29,132 um2. No recorded figure moved, so runs/signoff.csv is
unchanged. The lane took 16 minutes and the top 28 minutes at eight threads,
next to other work. Excerpts are in runs/signoff_snap_lane.txt and
runs/signoff_snap_top.txt.

2 Every mode and corner
=======================

Sign-off times both modes at SS, TT and FF. The table below gives the worst
setup and hold slack of each level, mode and corner, from the slack items of
runs 036 and 037, and of the flat top in both modes at SS and FF, from the
own checks of run 038. It is written by ``make slack-table`` into
runs/slack_table.rst, which also names each worst path.

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS           96.1      28.8
snap_lane  func   TT          165.2      16.5
snap_lane  func   FF          202.9       9.6
snap_lane  shift  SS          382.8      28.8
snap_lane  shift  TT          567.7      16.5
snap_lane  shift  FF          669.7       9.6
snap_top   func   SS           49.7      21.7
snap_top   func   TT          159.1      11.3
snap_top   func   FF          221.4       5.2
snap_top   shift  SS          696.3      21.7
snap_top   shift  TT          785.3      11.3
snap_top   shift  FF          836.5       5.2
flat       func   SS          115.9      21.7
flat       func   FF          248.8       5.2
flat       shift  SS          382.1      21.7
flat       shift  FF          669.5       5.2
=========  =====  ======  =========  ========

No figure is under 20 ps of setup or 5 ps of hold. The thinnest are read
below, each from its path in the report.

- Top hold at FF, 5.2 ps in both modes, from ``u_ring.frame_data[37]`` to the
  scan input of ``u_ring.frame_data[26]``. This is a scan shift path between
  two neighbours of chain 19 on ``ring_clk``. Its hold check stands in func
  mode too, because the scan input's arc of the flop does not depend on the
  scan enable. The top's hold repair on the routed wires works to a margin
  of 3 ps at the fast corner, so a worst hold of a few picoseconds is what it
  leaves. The path meets hold with the margin it was given and is left as
  it stands.
- Lane hold at FF, 9.6 ps, from ``phy_rx_valid`` to
  ``u_rx_port.port_valid``. The PHY receive inputs are timed with a minimum
  input delay of 0 ps. The partition asks about 38 ps of hold at this pin at
  the fast corner, and the top carries the buffers that give it (run 020).
- Top setup at SS, 49.7 ps, from ``u_lane3/scan_out[3]`` to the port
  ``scan_out[15]``. The scan ports are timed in func mode as well, with an
  output delay of 500 ps, and the partition's scan output drives a long wire
  to the west edge. The path has no function in func mode. Flat timing,
  which reads the partition's own netlist in place of its timing model, puts
  no path of func mode under +115.9 ps.
- Shift setup of the lane at SS, 382.8 ps, and of the top, 696.3 ps, are the
  1 ns bounds of the clock domain crossings and of the reset inputs, which
  hold in every mode. Shift's 10 ns period does not enter them.

3 Flat timing in shift mode
===========================

Flat timing across the hierarchy, which reads both levels' netlists and
parasitics from sign-off at one corner a session, was run in func mode only.
It now runs in shift mode as well, with the partitions' crossing bounds moved
to a file that both flat constraint sets read. Every own check passes on runs
036 and 037 (run 038)::

   own_flat_timing_slow PASS  worst setup 115.9 ps, hold 21.7 ps
   own_flat_timing_fast PASS  worst setup 248.8 ps, hold 5.2 ps
   own_flat_timing_shift_slow PASS  worst setup 382.1 ps, hold 21.7 ps
   own_flat_timing_shift_fast PASS  worst setup 669.5 ps, hold 5.2 ps

A bad case that gives clk_core a setup uncertainty of 9.9 ns in shift mode
fails the shift session, as expected. TT is not timed flat, because the own
checks read the slow and fast corners only.
