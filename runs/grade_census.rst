.. ============================================================================
.. grade_census.rst  Release 1.5's layouts timed at the 1.2 GHz grade
.. ============================================================================

==================================
Run Record: Census at the Grade
==================================

1 Method
========

Release 1.5's routed layouts of both levels were timed at the grade's
period of 833 ps before any layout work on the grade. The layouts are the
final databases of the 1.0 GHz build, whose DEFs equal release 1.5's
(module 67570d13..., top fca85b95...). Two readings were taken.

* Sign-off's own timing, power and IR drop, with the grade's configurations
  pointed at release 1.5's files by ``-D``:
  ``signoff run signoff/d2d_module_1g2.toml --only slack,power,ir -D
  module_flow=build/flow/d2d_module`` and the same for pibgorn_d2d_1g2 with
  the 1.0 GHz module's views, GDS and report. The top therefore counts each
  module at its 1.0 GHz power of 35.54 mW.
* The flow's own timing, ``make GRADE=1g2 grade-census``
  (flow/grade_census.tcl and scripts/grade_census.py). It reads each final
  database with its extraction and the grade's constraints, one corner a
  session, with the port reference folded in as sign-off reads it, lists
  every end under 0 ps, and sorts the ends into classes by their start and
  end registers. The cell and wire figures split the worst path of each
  class after the launching register's output, so they leave out the clock
  and the clock-to-output delay.

Nothing in either level was changed for these runs.

2 Sign-off at 833 ps
====================

Table 1 gives sign-off's figures. Hold does not depend on the period and
reads as in release 1.5.

.. list-table:: Table 1. Sign-off on release 1.5's layouts at 833 ps
   :header-rows: 1

   * - Figure
     - d2d_module_1g2
     - pibgorn_d2d_1g2
   * - Setup at SS
     - -74.9 ps, 56 of 12,748 ends, TNS -2.643 ns
     - -106.8 ps, 106 of 21,606 ends, TNS -3.328 ns
   * - Worst setup path
     - u_tx_flit.read_slot_q[0] to replay macro slice 3 wd_in[58]
     - u_module0/rx_flit_valid to u_egress.g_lane[0].select_q[1]
   * - Output setup at SS
     - met
     - -40.1 ps, 16 scan_out ports
   * - Minimum period at SS
     - met
     - -85.3 ps at each module's core_clk pin (the 1.0 GHz view's
       minimum period)
   * - Hold at SS and FF
     - +27.4 ps, +6.6 ps
     - +36.8 ps, +8.1 ps
   * - Power at TT, workload
     - 42.56 mW (35.54 mW at 1.0 GHz)
     - 316.3 mW, of which 284.3 mW in the modules at their 1.0 GHz power
   * - IR drop, VDD and VSS
     - 0.548% and 0.537% (share 0.5%), at replay macro slice 0
     - 2.516% and 2.540% (share 2.5%), in the north strip

The sign-off log lines of the two runs:

.. code-block:: text

   d2d_module_1g2
   fail setup/func/SS: -0.074902 ns (at least 0), u_tx_flit.read_slot_q[0]$_SDFFE_PP1P_/QN
        to u_replay_ctl.u_ram.u_slice3/wd_in[58]; 56 of 12748 endpoints miss, by 2.643 ns in all
   fail drop/VDD: 0.54786 % (at most 0.5), 3.83 mV at u_replay_ctl.u_ram.u_slice0 (8.9, 50.784)
   fail drop/VSS: 0.53657 % (at most 0.5), 3.76 mV at u_replay_ctl.u_ram.u_slice0 (8.9, 50.4)
   pibgorn_d2d_1g2
   fail setup/func/SS: -0.10676 ns (at least 0), u_module0/rx_flit_valid to
        u_egress.g_lane[0].select_q[1]$_DFF_P_/D; 106 of 21606 endpoints miss, by 3.328 ns in all
   fail output_setup/func/SS: -0.040057 ns (at least 0), u_module1/scan_out[4] to scan_out[10];
        16 of 7280 endpoints miss, by 0.4786 ns in all
   fail min_period/func/SS: -0.085311 ns (at least 0), u_module0/core_clk; 8 of 8 endpoints miss
   fail drop/VDD: 2.5163 % (at most 2.5), 17.6 mV at clkbuf_0_clock_lane_1_net (118.098, 127.71)
   fail drop/VSS: 2.5403 % (at most 2.5), 17.8 mV at rebuffer4871 (46.332, 127.44)

3 Failing ends by class
=======================

Table 2 gives the flow's census. The module's failing ends all lie behind
long logic cones: the transmit CRC over the flit from the replay slot
select (twelve levels of XOR), the replay controller's next sequence into
the same write data, and the slip compare behind the pointer synchronizer.
No macro read, rotator, decode, encoder or scan_en path fails. At the top
the wire takes a fifth of the worst paths that cross the die (module pins
to the egress select, the decoder's settings into module 7), and the
fabric inputs and the decoder spend 120 to 136 ps at SS in the HB4xp67
delay cell that each fabric data input takes for hold. No end misses hold
at SS or FF.

.. list-table:: Table 2. Ends under 0 ps at SS by class (make GRADE=1g2 grade-census)
   :header-rows: 1

   * - Level
     - Class
     - Ends
     - Worst
     - Cell / wire of the worst path
   * - module
     - CRC (transmit fill and replay write data)
     - 32
     - -85.3 ps
     - 761.8 / 13.3 ps
   * - module
     - replay control
     - 24
     - -80.0 ps
     - 713.1 / 6.4 ps
   * - module
     - deskew FIFO and slip
     - 1
     - -73.8 ps
     - 775.2 / 3.8 ps
   * - top
     - module pins to egress
     - 33
     - -99.9 ps
     - 486.6 / 128.3 ps
   * - top
     - settings into modules (decoder to ctl pins)
     - 25
     - -70.1 ps
     - 393.4 / 143.7 ps
   * - top
     - lane counters (busy, word, idle)
     - 19
     - -65.8 ps
     - 704.5 / 6.2 ps
   * - top
     - link state machine and reset
     - 21
     - -50.9 ps
     - 615.8 / 96.5 ps
   * - top
     - other lane logic
     - 65
     - -49.1 ps
     - 692.7 / 7.4 ps
   * - top
     - egress control
     - 2
     - -46.2 ps
     - 508.1 / 135.5 ps
   * - top
     - scan ports (module scan_out to top port)
     - 16
     - -40.8 ps
     - module arc 300 ps into 20 fF
   * - top
     - decoder (fabric input)
     - 7
     - -40.7 ps
     - 307.2 / 4.8 ps
   * - top
     - fabric inputs
     - 5
     - -40.4 ps
     - 312.8 / 19.9 ps
   * - top
     - handshake fan-out
     - 5
     - -12.1 ps
     - 230.2 / 66.7 ps
   * - top
     - into modules (reset)
     - 2
     - -7.9 ps
     - 266.1 / 58.4 ps

The flow reads the module's worst end 10.4 ps worse than sign-off (-85.3
against -74.9 ps) and the top's 6.9 ps better (-99.9 against -106.8 ps).

4 Diagnosis
===========

The module is short by the period alone: its paths are cell delay, and
synthesis and repair at 833 ps, with LVT and SLVT on failing paths, are
expected to close them. The top's failures split into three kinds. Paths
that cross the die (module pins to the egress select and the decoder's
settings) carry 130 to 145 ps of wire, which the module lead of the top's
tree and useful skew can reach. Fabric input paths spend most of their
time in the hold delay cell. The scan ports are driven by a BUFx2 inside
the module into the top's 20 fF wire. The top's minimum period failure
belongs to the 1.0 GHz module's view and goes with the grade's own views.

Both levels miss their IR shares at the grade's power on release 1.5's
grids, the module at its west macro column and the top in the north strip.
The top's figure counts each module at 35.54 mW, so with the grade's module
power it reads higher still.

5 Not run
=========

The census did not run the clocks check (port register spread), flat
timing, DRC or the bench. Power and IR at the top rest on the modules'
1.0 GHz power and are estimates for the grade.
