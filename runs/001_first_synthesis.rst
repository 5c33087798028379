..
   ===========================================================================
   001_first_synthesis.rst  first synthesis and the deskew depth
   ===========================================================================

=======================================
Run 001: first synthesis of both levels
=======================================

Both levels were synthesized at the slow corner (SS, LVT with SLVT allowed)
from the first complete RTL at commit bccd2d7, with registers kept one to one.
The lane was also synthesized with DESKEW_DEPTH overridden to 16 and 24 in the
synthesis command only, to find the depth that comes nearest the planned
21,000 placed cells per partition.

The counts below are from the synthesis reports (``make synth``, ``make
synth-depths``) and from the placed lane at each depth.

=============  ============  ==========  =========  ==============================
Level          DESKEW_DEPTH  Cells       Area um2   Placed cells (without taps)
=============  ============  ==========  =========  ==============================
snap_lane      16            6,474       1,316.9    7,820 (7,247)
snap_lane      20            6,903       1,431.6    8,312 (7,714)
snap_lane      24            7,344       1,542.3    8,836 (8,215)
snap_top       (lanes out)   12,367      2,066.5    17,973 without taps
=============  ============  ==========  =========  ==============================

Each deskew entry adds about 109 synthesized cells, 127 placed cells and
28 um2. The partition is far below the estimate at every accepted depth:
21,000 placed cells would need about 120 entries. DESKEW_DEPTH was set to 24,
the accepted value nearest the estimate (commit 9888c2b). The design was neither
padded nor cut to reach the estimate. The top's own logic places at about
18,000 cells, near its estimate, but 6,148 of them are buffers: 4,017 from
timing repair, 1,094 at the ports and 586 for hold (counted by instance name
in the placed DEF of run 003).

SLVT was 1.4% of the lane's cells and 0.4% of the top's at synthesis, against
the limit of 35%.

Synthesis's own timing estimate met 1.0 GHz in the lane and missed it by 25 ps
in the top, on the 48-bit cycle counter (``u_cycle.count[0]`` to
``count[46]``, a 28-level carry chain). Placement with timing repair closed that
path (run 003).
