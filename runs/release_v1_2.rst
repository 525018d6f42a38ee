.. ============================================================================
.. release_v1_2.rst  Release 1.2 sign-off and clean build
.. ============================================================================

=======================
Run Record: Release 1.2
=======================

1 Whole runs with the record
============================

Release 1.2 gives the top the clock distribution of the specification,
section 7.1 (record top_clock_trunk, trial 6). The RTL, the module and the
top's floorplan and placement are those of release 1.1. Each level ran
``signoff run --record`` with 8 jobs, one run at a time. The module gave
the figures of release 1.1 again, in 7 min 56 s::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top passed at its first whole run, in 23 min 44 s::

    SIGNOFF PASS pibgorn_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items of that run::

    pass setup/func/SS: 0.036828 ns (at least 0), fab_out_ready to u_egress.g_lane[0].select_q[1]$_DFF_P_/D
    pass output_setup/func/SS: 0.03516 ns (at least 0), u_module2/scan_out[4] to scan_out[16]
    pass hold/func/SS: 0.034498 ns (at least 0), fab_in_data[1267] to u_lane4.ingress_n_q[243]$_DFF_P_/D
    pass hold/func/FF: 0.008223 ns (at least 0), fab_in_data[1385] to u_lane5.ingress_n_q[105]$_DFF_P_/D
    pass output_hold/func/FF: 0.053515 ns (at least 0), u_egress.g_lane[0].g_slice[2].entry0_q[5]$_DFF_P_/QN to fab_out_data[133]
    pass port_skew/func/SS/core_clk: 0.040801 ns (at most 0.05), u_lane0.ingress_n_q[231]$_DFF_P_/CLK at 0.3899, mean 0.4307
    pass slew/func/SS: 0 pins over; worst _32561_/A 0.2714 ns (at most 0.32)
    pass drop/VDD: 2.2629 % (at most 2.5), 15.8 mV at clkbuf_0_clock_lane_ingress1_net (129.222, 127.71)
    pass drop/VSS: 2.445 % (at most 2.5), 17.1 mV at u_module3 (302.022, 63.153)

The project's own checks passed on the same build. check-targets gave 11
of 11, among them the two targets of this release::

    PASS top_hold_cells           4781 delay cells (2733 from hold repair, 2048 port cells); limit 6500
    PASS top_power                313.1 mW at TT from the workload (build/signoff/pibgorn_d2d/report.json); limit 313.2172 mW

Flat timing of both netlists::

    flat ss setup: worst 25.880065 ps; inside a module 34.885986, top 25.880065, across the boundary 37.249847
    flat ss hold: worst 26.007141 ps; inside a module 26.007141, top 35.593475, across the boundary 62.287490
    flat ff hold: worst 7.3815 ps; inside a module 7.381500, top 9.632598, across the boundary 13.041000

Scan shift passed on all 62 chains, the four-state reset check on both
levels, and both floorplan checks.

2 Figures against release 1.1
=============================

Table 1 gives the figures of the passing runs against release 1.1 (record
release_v1_1). The module's figures are unchanged.

.. list-table:: Table 1. Release 1.2 against release 1.1, top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Hold delay cells (hold repair and port cells)
     - 12,993
     - 4,781
   * - Placed cells, cell area
     - 46,697, 6,392.0 um2
     - 38,753, 5,903.6 um2
   * - Setup SS (TT, FF)
     - +29.2 ps (+149, +200)
     - +35.2 ps (+138, +194)
   * - Hold SS / FF
     - +29.7 / +9.0 ps
     - +34.5 / +8.2 ps
   * - Power at TT, workload
     - 313.2 mW
     - 313.1 mW
   * - IR drop VDD / VSS
     - 2.26% / 2.45%
     - 2.26% / 2.45%
   * - Mean clock arrival SS / TT / FF
     - 449 / 335 / 268 ps
     - 431 / 318 / 252 ps
   * - Port registers from the mean, SS
     - 16.8 ps
     - 40.8 ps (limit 50)
   * - Flat timing: setup SS, hold SS / FF
     - +20.9, +26.0 / +7.4 ps
     - +25.9, +26.0 / +7.4 ps
   * - Wire length
     - 383,976 um
     - 376,229 um

The top's FF hold is 0.8 ps lower than in release 1.1. Its worst path is
now a fabric input with its port cell alone, whose register the lane
balance, made at SS, leaves some 25 ps ahead of the mean at FF instead of
40 (record top_clock_trunk). The top's own slack at FF in flat timing
(+9.6 ps) is above the module's, which sets the flat figure as before.

3 Clean build
=============

A clean clone of commit d483bfa, with build/ linked to an empty folder,
ran ``make signoff`` in 45 min 12 s: both levels from RTL to GDS, the
whole sign-off run of each, the project's own checks and ``make handoff``.
The record check held 23 figures of each level to runs/signoff.csv::

    make signoff:        SIGNOFF PASS d2d_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff:        SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       23 of 23 items passed, 0 s

The own checks of the same run::

    scan-shift d2d_module: 6 of 6 chains shift in simulation
    scan-shift pibgorn_d2d: 56 of 56 chains shift in simulation
    reset-x d2d_module: PASS
    reset-x pibgorn_d2d: PASS
    PASS top_hold_cells           4781 delay cells (2733 from hold repair, 2048 port cells); limit 6500
    PASS top_power                313.1 mW at TT from the workload (build/signoff/pibgorn_d2d/report.json); limit 313.2172 mW
    check_targets: 11 passed, 0 failed
    flat ss setup: worst 25.880065 ps; inside a module 34.885986, top 25.880065, across the boundary 37.249847
    flat ss hold: worst 26.007141 ps; inside a module 26.007141, top 35.593475, across the boundary 62.287490
    flat ff hold: worst 7.3815 ps; inside a module 7.381500, top 9.632598, across the boundary 13.041000
    check_floorplan: 0 failure(s)    (module and top)

The final DEF of each level has the SHA-256 checksum of the record build's
layout (8d23255d... for the module, 27cb2f3b... for the top). ``make
handoff`` wrote the 19 files of the README's table, and each of them
equals the record build's file byte for byte, so the integration notes'
clock table, taken from the record build, holds for this build.

4 Release runs
==============

``signoff run --release`` then ran on each level from the same checkout,
8 jobs each, one after the other (8 min 49 s for the module, 25 min 47 s
for the top, the module's run beside a CI run on another clean clone)::

    signoff --release:   SIGNOFF PASS d2d_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff --release:   SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The CI command (.ci/run, with an empty HOME) passed on a clean clone of
commit 2d56a28, 8 steps in 710 s. That commit differs from d483bfa in
documents, the layout picture and one timing report target only. Release
1.2 is therefore signed off at both levels, and tag v1.2 marks commit
d483bfa.

5 Not run or not judged
=======================

DRC ran on the windows that sign-off draws (36 of 117 in the module, 194
of 966 at the top), not on the whole die. The kit has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no
device. Power and IR drop count each module with its own run's power
through its abstract and each replay macro at the assumed 2.5 mW, so they
are estimates. The bump map is the integration notes' assumption. The
lead of the module pins is set at SS alone (review finding C1), and the
gate test enable on test_mode (C5) stays as the frozen RTL has it.
