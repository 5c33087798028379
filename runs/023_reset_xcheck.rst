..
   ===========================================================================
   023_reset_xcheck.rst  unknown outputs after a short power-up reset
   ===========================================================================

====================================================
Run 023: four-state check of the outputs after reset
====================================================

The own four-state check (``make own-xcheck``) starts ``snap_top`` from
unknown register values, holds every reset low together, releases them and
then checks for 50 core cycles that no control output is unknown. It ran on
the RTL and on the synthesized netlists of both levels with the kit's cell
models and no timing checks.

With the resets held for 20 core cycles, the RTL passed and the netlist did
not::

   own_xcheck_rtl PASS every control output known for 50 cycles after reset
   own_xcheck_netlist FAIL fab_rx0_valid fab_rx1_valid fab_rx2_valid
                      fab_rx3_valid (200 unknown samples)

Twenty core cycles cover only two ``ring_clk`` edges. The ring node clears its
request toggle only while it sees both its own reset and the synchronized core
reset, and the two did not overlap, so ``u_ring.req_toggle`` stayed unknown.
The unknown reached the core registers through the request synchronizer, then
the sequencer's state and halt register, and the lanes' ``fab_rx_valid``. In
the RTL an ``if`` on an unknown value takes its false branch, which hid the
fault there. With 25 core cycles or more the netlist passed.

The interface specification gave no least length of the joint power-up
reset. It now states eight ``ring_clk`` periods (80 ns), and the check holds
that minimum. Both runs pass. The check's bad case forces ``fab_tx0_ready``
unknown and fails with ``xcheck FAIL fab_tx0_ready``.

===============================  ===========  ===========
Run                              RTL          netlist
===============================  ===========  ===========
joint reset of 20 core cycles    pass         FAIL
joint reset of 80 core cycles    pass         pass
===============================  ===========  ===========

The check reads the synthesized netlists, not the routed ones, and does not
model the SRAM contents beyond the bench's own models.
