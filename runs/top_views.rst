.. ============================================================================
.. top_views.rst  Top timing model against the routed top
.. ============================================================================

===========================================
Run Record: Top Timing Model Against Layout
===========================================

Question
========

Chip integration times the block through pibgorn_d2d_ss.lib, which
``make views-top`` writes from the routed top of record top_route_r11 (the
layout of signoff_full3), one corner a session and from a copy of the SDC
without set_driving_cell. Does the model give the port timing of the layout
that it was written from?

Run
===

Both sides were timed at SS with one hand-written SDC: every clock ideal at
its port and propagated inside, the top's uncertainty and 5% derates, its
drivers and loads, and the port budgets of the specification counted from
the clock port's edge (400 ps on the PHY ports, 500 ps on the fabric ports).
One side read the Liberty view as a single cell in a wrapper, with OpenSTA;
the other read the routed database with the module views and the top's own
extraction, in the layout tool. Table 1 gives the worst slack from or to
each group of ports.

.. list-table:: Table 1. Worst slack at SS, from the clock port's edge
   :header-rows: 1

   * - Ports
     - Check
     - Liberty view
     - Routed database
   * - fab_in_data
     - setup / hold
     - +484.3 / -348.4 ps
     - +484.4 / -348.4 ps
   * - fab_in_valid
     - setup / hold
     - +543.0 / -307.1 ps
     - +543.3 / -307.3 ps
   * - fab_out_ready
     - setup / hold
     - +516.9 / -334.2 ps
     - +517.2 / -334.4 ps
   * - phy0_rx_data, phy5_rx_data
     - setup / hold
     - +272.4 / +69.8 ps
     - +272.5 / +69.8 ps
   * - fab_out_data
     - setup / hold
     - -365.8 / +514.5 ps
     - -365.2 / +514.9 ps
   * - fab_in_ready, fab_out_valid
     - setup / hold
     - -291.4 / +632.6 ps
     - -291.3 / +633.1 ps
   * - phy0_tx_data, phy7_tx_data
     - setup / hold
     - -176.3 / +560.6 ps
     - -176.0 / +560.9 ps

The model agrees with the layout within 0.6 ps on every group, on the
pessimistic side for outputs.

The fabric and transmit figures are far from sign-off's because this
comparison counts every budget from the clock port's edge, while the
specification counts them from the mean clock arrival at the block's
registers, 379 to 594 ps into the core_clk tree at SS (integration notes,
section 3). Sign-off passes every port of the same layout (record
signoff_full3). An integrator's run with propagated clocks reproduces
sign-off's port timing once the chiplet's tree delivers core_clk that much
ahead of the fabric's registers, as the integration notes say. The receive
ports count from the receive clock's port edge here, which is also
sign-off's reference for them, since no register of the top is on those
clocks.

What was not run
================

The TT and FF views were not compared, and only the port groups of Table 1
were read.
