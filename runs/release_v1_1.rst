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

Items of that run, the placement item being the one that gave no verdict
in release 1.0::

    pass legal: check_placement: clean
    pass taps: 12.42 um (at most 30), from _21137_ at (12.906, 135.54) to a tap; 0 cells are too far
    pass setup/func/SS: 0.029193 ns (at least 0), fab_in_data[736] to u_lane2.ingress_n_q[224]$_DFF_P_/D
    pass hold/func/FF: 0.008973 ns (at least 0), u_egress.g_lane[5].g_slice[22].entry1_q[57]$_DFF_P_/QN to u_egress.g_lane[5].g_slice[22].entry0_q[57]$_DFF_P_/SI
    pass slew/func/SS: 0 pins over; worst rebuffer7596/A 0.2617 ns (at most 0.32)
    pass drop/VDD: 2.2599 % (at most 2.5), 15.8 mV at clkbuf_leaf_106_core_clk (386.856, 127.71)
    pass drop/VSS: 2.4457 % (at most 2.5), 17.1 mV at u_module3 (302.022, 63.153)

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

3 Clean build
=============

A clean clone of commit de15e1c, with build/ linked to an empty folder,
ran ``make signoff`` in 47 min 22 s: both levels from RTL to GDS, the
whole sign-off run of each, the project's own checks and ``make handoff``.
The final DEF of each level has the checksum of the record runs' layout.
The record check held every figure to runs/signoff.csv::

    make signoff:        SIGNOFF PASS d2d_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff:        SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of the same run::

    scan-shift d2d_module: 6 of 6 chains shift in simulation
    scan-shift pibgorn_d2d: 56 of 56 chains shift in simulation
    reset-x d2d_module: PASS
    reset-x pibgorn_d2d: PASS
    check_targets: 9 passed, 0 failed
    PASS slvt_share_top_own       0.025 of 46697 cells (LVT 872, RVT 44647, SLVT 1178; limit 0.25)
    flat ss setup: worst 20.920898 ps; inside a module 34.890869, top 20.920898, across the boundary 36.551910
    flat ss hold: worst 26.010589 ps; inside a module 26.010589, top 30.505523, across the boundary 43.244110
    flat ff hold: worst 7.378723 ps; inside a module 7.378723, top 9.838623, across the boundary 12.893722
    PASS keep_outs: 506 row positions, 0 missing, blockage over the module row hard, 0 faults
    PASS scan_chains: 8 chains of {1022 1000 998 1232 1194 999 1000 998} flops, 0 faults
    check_floorplan: 0 failure(s)    (module and top)

``make handoff`` wrote the 19 views of the README's table. The top's clock
insertion in its timing views is 384 to 577 ps at SS, 287 to 442 ps at TT
and 230 to 359 ps at FF for core_clk (379 to 594, 284 to 450 and 228 to
358 ps in release 1.0), and unchanged for the receive clocks.

4 Release runs
==============

``signoff run --release`` then ran on each level from the same checkout,
8 jobs each (10 min 35 s for the module, 32 min 21 s for the top, the top's
run beside a CI run on another clean clone)::

    signoff --release:   SIGNOFF PASS d2d_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff --release:   SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The CI command (.ci/run, with an empty HOME) passed on that other clean
clone of commit de15e1c, 8 steps in 859 s. Release 1.1 is therefore
signed off at both levels, and tag v1.1 marks commit de15e1c.

5 Not run or not judged
=======================

DRC ran on the windows that sign-off draws (36 of 117 in the module, 194
of 966 at the top), not on the whole die. The kit has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no
device. Power and IR drop count each module with its own run's power
through its abstract and each replay macro at the assumed 2.5 mW, so they
are estimates. The bump map is the integration notes' assumption.
