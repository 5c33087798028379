..
   ===========================================================================
   107_grade_survey.rst  release 1.4 timed at the 1.2 GHz grade
   ===========================================================================

===========================================================
Run 107: release 1.4 rebuilt and timed at the 1.2 GHz grade
===========================================================

Release 1.4 was rebuilt from commit 9126dc9 in a clean clone with an empty
build folder (``make route-lane route-top route-eco``, 8 threads), and its
layouts equal those of run 105: lane DEF 8eff88ad, top DEF of release 1.3
5160f326, changed top DEF 0dc24bd0 and GDS 7d74a875. Its ``make release``
stops at the lock check, since the specification's lock now holds the
testbench with REPEAT, so release 1.4's sign-off stands on run 105. The
lane's whole sign-off ran to the end and every other check passed, and the
changed top's sign-off ran its parasitics alone, for this survey.

1 Survey
========

The levels of release 1.4 (release 1.3's lane and the changed top) were
timed at 833 ps on sign-off's netlists and parasitics: each level alone, the
top with the partition's timing views, and both read flat with the
constraints of the own flat checks (``make grade-survey``, flow/grade.mk).
Every endpoint below 150 ps was sorted into a class by its start and end
points (flow/scripts/grade_survey.py). The full table is
runs/grade_survey_1_4.txt. The fast corner has no failing endpoint, at
either check. The failing classes at SS are listed below.

==================================  =====  =======  ========  =========  =========================================
Class (SS, setup)                   Level  Failing  Thin      Worst ps   Planned fix
==================================  =====  =======  ========  =========  =========================================
fabric ports                        flat   74       948       -51.0      cell selection and sizing at the grade;
                                                                         partition budget of ready and valid
                                                                         derived again (600 ps)
fabric ports                        lane   25       237       -70.0      as above
fabric ports                        top    17       592       -44.8      as above (input buffer and wire)
register to register                flat   4        497       -19.9      sizing at the grade
                                                                         (read pointer to deskew age compare)
halt and cycle counter              flat   2        134       -4.6       sizing at the grade (48-bit counter)
scan ports in functional mode       top    1        23        -3.5       partition budget of scan_out[3]
                                                                         derived again (half a period + 100 ps)
==================================  =====  =======  ========  =========  =========================================

No endpoint fails in the other classes. Their worst setup slack at SS, flat,
is 107.5 ps on the PHY receive ports, 147.7 ps on the PHY transmit ports,
98.8 ps on cycle sync, 81.3 ps on the bank inputs (the macros are clocked
80 ps early) and 47.7 ps on the clock-gate enables that no port drives (the
lane's restore hold into the deskew entry gates). The bank read path, the
capture buses and the crossings keep more than 150 ps. The worst hold slack
is 5.6 ps at FF (a scan link in ``u_regs``), as in release 1.4, and the bank
inputs hold by 23.7 ps at FF.

The worst path is the fabric's ready into the lane's skid clock gate. At
833 ps, from the flat report:

.. code-block:: text

    550.0  820.3 v input external delay
     31.3  869.0 v input40/Y (BUFx2_ASAP7_75t_L)
     18.3  887.5 v u_lane1/input43/Y (BUFx3_ASAP7_75t_SL)
     30.7  918.4 v u_lane1/_07534_/Y (AO21x2_ASAP7_75t_SL)
     22.6  941.3 ^ u_lane1/remap801/Y (AOI21x1_ASAP7_75t_SL)
           942.1   data arrival time
   1009.9 ^ u_lane1/u_rx_out.u_skid_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
    -88.8  891.1   library setup time
           -51.0   slack (VIOLATED)

The gate's clock pin arrives about 90 ps before the mean of the registers,
because it sits one stage ahead of the registers that it clocks, and its
setup time in LVT with a 45 ps slope at the enable is 88.8 ps. The
architecture clocks the skid buffer through ``snap_clock_gate``, so the fix
stays in the layout: the gate and its enable logic in SLVT, a sharper enable
and the top's input buffer sized. Release 1.4 was built at 1.0 ns, where this
path had 116 ps and its cells were left small.

2 The top's share of the port budgets
=====================================

The top's delay from each port to the partition pin, or back, was read on
the top alone at SS (``make grade-port-share``, runs/grade_port_share_1_4.txt).

====================  ====  ==========  ===========================================
Interface             Way   Top (ps)    Note
====================  ====  ==========  ===========================================
PHY receive           in    172.8       3 hold buffers; 33 ps without them
PHY transmit          out   35.4
fabric data           in    134.6       three repair buffers, path with slack at 1.0 ns
fabric ready          in    49.0        port above its partition pin
fabric                out   108.2
scan (rx chain 3)     out   100.4       lane 3 to the west edge (scan_out[15])
====================  ====  ==========  ===========================================

The partition budgets of the grade follow in section 13 of the implementation
specification.

3 Trial at the grade (placement to routing)
===========================================

Five trial runs of the layout flow at 833 ps, in a scratch clone of 9126dc9
with the constraints of the grade (RTL of release 1.3, without REPEAT),
checked the planned fixes before the grade's layout. They are not the
grade's layout.

=====  ==========================================  =============  =============
Trial  Change                                      Lane SS (ps)   Top SS (ps)
=====  ==========================================  =============  =============
1      constraints at 833 ps                       -18.3          stopped
2      ring_clk timing of free scan_en, spare      -12.3          -6.0
       search 6 um, ready and valid 600 ps,
       rx chain scan out half a period + 100 ps
3      skid and transmit entry gates in SLVT       +2.4           -2.8
4      lane setup margin 10 to 25 ps               +2.4           +11.9
5      output gate in SLVT as well                 +5.4           +16.8
=====  ==========================================  =============  =============

* Trial 1: the lane failed on the fabric ready into the skid gate against
  its old budget of 630 ps. The top's placement stopped: with ``scan_en``
  and ``test_mode`` free, as the flow leaves them, a core edge at 833 ps
  falls 4 ps before a ``ring_clk`` edge, and repair chased a -651 ps path
  into the ring node. With that fixed, the spare clusters found no spot
  within 4 um of a control register beside a macro's pin edge (FLW-9410).
* Trial 2: the transmit entry gates stayed in LVT (86 ps setup) and the top
  failed on ``fab_tx_valid`` into the lane's view. ``scan_out[15]`` passed.
* Trial 3: repair does not change a gate's threshold, so the flow now swaps
  the gates behind fabric inputs to SLVT before repair. The top then failed
  by 2.8 ps on ``fab_rx_ready`` into the lane's view.
* Trial 4: the lane's own worst path was the output gate, also behind
  ``fab_rx_ready``.
* Trial 5: sign-off's timing group of each grade configuration (``--only
  timing``) passed on it: lane +5.9 ps setup at SS and +7.3 ps hold at FF,
  top +19.2 and +2.5 ps. The own flat check at 833 ps gave +10.2 ps setup at
  SS and +6.1 ps hold at FF, and the shift mode passed.

4 Not run
=========

The top's own sign-off of release 1.4 was not run again, nor its own checks.
The survey reads release 1.4's partition views as written at 1.0 ns, which
are period-free arcs.
