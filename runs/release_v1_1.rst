.. ============================================================================
.. release_v1_1.rst  Release 1.1 sign-off and clean build
.. ============================================================================

=======================
Run Record: Release 1.1
=======================

1 Whole runs with the record
============================

Release 1.1 gives the top the floorplan of record top_floorplan_rows: a
row at every row position, the side-margin rows each with a tap, one hard
placement blockage over the module row, and an ECO that keeps the clock
wires as routed and holds 10 ps at FF. The RTL and the module are those of
release 1.0. Each level then ran ``signoff run --record`` with 8 jobs, one
run at a time.

The module gave the figures of release 1.0 again, in 9 min 55 s::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run of the top failed one check::

    FAIL  electrical   11 of 13 items passed, 131 s
        fail slew/func/SS: 35 pins over; worst rebuffer393/A 0.3965 ns (at most 0.32), u_module4/test_mode 0.3908 ns (at most 0.3199)
        fail slew/shift/SS: 35 pins over; worst rebuffer393/A 0.3965 ns (at most 0.32), u_module4/test_mode 0.3908 ns (at most 0.3199)

The test_mode net ran 138.8 um from its port buffer (a BUFx2) to 34 loads,
43 to 46 fF in all. The flow read 128 ps of slew at u_module4/test_mode,
because test_mode is held by case analysis in its timing and a pin under a
case reads no real slew, so neither placement's repair nor the ECO's
mended it. Release 1.0's layout had put a BUFx5 at the head of the same
tree by chance. The ECO now lifts test_mode's case for its design repair,
which found the one slew violation and added one buffer (the net now
carries 18.5 fF). The second whole run of the top, in 26 min 51 s::

    SIGNOFF PASS pibgorn_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its placement item, which gave no verdict in release 1.0::

    PASS  placement    4 of 4 items passed, 27 s
        pass legal: check_placement: clean

2 Figures against release 1.0
=============================

Table 1 gives the figures of the passing runs against release 1.0 (record
release_v1, equal to signoff_full3).

.. list-table:: Table 1. Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - d2d_module, 1.0
     - d2d_module, 1.1
     - pibgorn_d2d, 1.0
     - pibgorn_d2d, 1.1
   * - Setup at SS (TT, FF)
     - +39.7 ps (+177, +249)
     - +39.7 ps (+177, +249)
     - +22.6 ps (+151, +208)
     - +29.2 ps (+149, +200)
   * - Hold at SS / FF
     - +25.7 / +5.7 ps
     - +25.7 / +5.7 ps
     - +25.0 / +7.5 ps
     - +29.7 / +9.0 ps
   * - Static IR drop, VDD / VSS
     - 0.458% / 0.449%
     - 0.458% / 0.449%
     - 2.23% / 2.45%
     - 2.26% / 2.45%
   * - Power at TT
     - 35.8 mW
     - 35.8 mW
     - 313.1 mW
     - 313.2 mW
   * - Placed cells, cell area
     - 22,477
     - 22,477
     - 45,056, 6,333.0 um2
     - 46,697, 6,392.0 um2
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - Mutants, all / control
     - 96.7% / 90%
     - 96.7% / 90%
     - 100% / 100%
     - 100% / 100%
   * - Placement legality
     - pass
     - pass
     - no verdict (pending)
     - pass

The top's setup and hold gained. VDD drop rose by 0.03% (within the noise
of a new placement) and VSS stayed at 2.45%, whose worst node is at the
modules' supply pins, which the floorplan change does not touch (record
top_floorplan_rows). The top has 1,641 cells more: 914 margin taps and
some 1,600 hold cells more (the ECO's at its 10 ps margin, and 322 on PHY
transmit outputs), against fewer repair buffers. The module is unchanged, so its FF hold stays at +5.7 ps.
