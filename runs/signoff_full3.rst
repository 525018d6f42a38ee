.. ============================================================================
.. signoff_full3.rst  Whole sign-off runs with a buffer at every top port
.. ============================================================================

===============================================
Whole Sign-off of Both Levels, Top Port Buffers
===============================================

1 Runs
======

The RTL of commit 400607e, with the module's phy_tx_data budget of 450 ps
and the top floorplan of record top_route_r11, was built by make on 4
threads for the module and 7 for the top (flows of commit 5a38c07). ``signoff
run --record`` then ran whole on d2d_module and on pibgorn_d2d, 8 jobs each,
one after the other. ``make own-checks`` ran on the same layouts.

2 Verdicts
==========

::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pibgorn_d2d (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is placement/legal:

::

    error legal: check_placement gave no verdict; see .../placement/legal.log
    RESULT 1 vector::_M_range_check: __n (which is 499) >= this->size() (which is 51)

Sign-off's placement check runs OpenROAD's check_placement on the layout.
The top's rows stand in two strips, eight rows under the modules and 41
over them, with none beside the modules, and check_placement indexes rows
by height as one grid from the lowest, so it reads past its table and stops
without a verdict. The same check on sign-off's own database of this layout
passed once 457 rows were added in the gap in a scratch session (not
kept), and the layout tool's check_placement, which the final stage runs on
this database, passes. Two floorplans with rows in the gap were tried and
taken back: rows in the channels under soft blockages drew cells into the
channels and left setup at -17.9 ps at SS, and rows under the modules laid
after the power grid left placement 2,088 sites short. The item stands in
signoff/pending as a fault of the command; every other placement item
passed (every instance placed and inside the die, the farthest cell 12.4 um
from a tap).

The port-buffer item of signoff_full2 passes: every switching port of the
top now meets a buffer of the top's own.

3 Figures
=========

Table 1 gives the main figures of both runs against signoff_full2.

.. list-table:: Table 1. Main figures
   :header-rows: 1

   * - Figure
     - d2d_module, full2
     - d2d_module, full3
     - pibgorn_d2d, full2
     - pibgorn_d2d, full3
   * - Setup at SS (TT, FF)
     - +27.9 ps
     - +39.7 ps (+177, +249)
     - +6.3 ps
     - +22.6 ps (+151, +208)
   * - Hold at SS / FF
     - +34.2 / +7.6 ps
     - +25.7 / +5.7 ps
     - +26.9 / +1.5 ps
     - +25.0 / +7.5 ps
   * - Static IR drop, VDD / VSS
     - 0.458% / 0.449%
     - 0.458% / 0.449%
     - 2.34% / 2.44%
     - 2.23% / 2.45%
   * - Power at TT
     - 35.6 mW
     - 35.8 mW
     - 307.6 mW
     - 313.1 mW
   * - Synthesized cells
     - 17,918
     - 17,958
     - 21,447
     - 21,095
   * - Final cells
     - 22,392
     - 22,477
     - 34,004
     - 45,056
   * - Coverage, lines / branches
     - 100% / 98.7%
     - 100% / 98.7%
     - 100% / 99.2%
     - 100% / 99.2%
   * - Mutants, all / control
     - 93.3% / 85%
     - 96.7% / 90%
     - 96.7% / 100%
     - 100% / 100%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The module's two surviving mutants of the control draw and one of the full
draw were worked through at the ports and change no port's behaviour (the
bench's README gives the argument); the bench catches the other survivors
of signoff_full2.

4 Own checks
============

On the same layouts: scan shift of all 6 module chains and all 56 top
chains through the written netlists; four-state reset at both levels;
check-targets 9 of 9 (module utilization 52.7%, widest channel 6.372 um,
SLVT 1.4% module, 3.3% top, 1.8% of 224,872 cells in all, no
fakeram7_64x256, latencies 4, 5 and 5 cycles from a fresh bench run); the
floorplan checks of both levels; and flat timing (make flat-timing): setup
+15.5 ps at SS, hold +25.7 ps at SS and +7.4 ps at FF, the worst inside a
module at FF.

5 Flow against sign-off
=======================

The flow's final timing (make final-timing-top) read setup +15.5 ps at SS,
hold +25.7 ps at SS and +8.5 ps at FF on this layout. Sign-off read +22.6,
+25.0 and +7.5 ps. The flow reads FF hold 1.0 ps better than sign-off, inside
the 4 ps margin of the ECO's hold repair (record flow_signoff_timing), and
setup 7 ps worse.
