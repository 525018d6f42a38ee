.. ============================================================================
.. release_v2_0.rst  Sign-off of the 1.2 GHz grade and the 1.0 GHz levels
.. ============================================================================

====================================
Run Record: Release 2.0 Sign-off
====================================

1 Runs
======

The 1.2 GHz grade was built with ``make GRADE=1g2`` from the flow and
constraints of commit af8dfdc, at the flow's fixed thread counts, in the
project's build folder, and each grade level had one whole sign-off run
with ``--record``, whose rows runs/signoff.csv holds (commit f65dd0d). The
module's run was made on the layout of trial T8 of record grade_closure,
which the final build repeated byte for byte (final DEF 0d97ca89...,
GDS 14c3c07d...). The top's run was made on the final build (final DEF
865a0aa9...). The grade's own checks then ran on the same build with
``make GRADE=1g2``: flat timing, scan shift, reset-x, the test_mode reset
test, scan_en timing, both floorplan checks, the spare maps, the tree
loops' bad cases, the capture test, check-targets and the hand-off views.

The 1.0 GHz levels were rebuilt from a copy of the same tree in a build
folder of their own (``make``, then ``make handoff``), and each had a whole
sign-off run with the record compared.

Not run in this release: ``make signoff`` from a clean checkout with an
empty build folder, for either grade, and ``signoff run --release`` on any
of the four levels. Release 2.0 is therefore not released; release 1.5
stays the released design.

2 The 1.2 GHz grade
===================

Both grade levels passed sign-off in their whole runs:

.. code-block:: text

   SIGNOFF PASS d2d_module_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pibgorn_d2d_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass levels d2d_module build/signoff/d2d_module_1g2/report.json says PASS
   pass port_skew/func/SS/core_clk: 0.040702 ns (at most 0.04165), u_egress.accept_q[2]$_DFF_P_/CLK
        at 0.5369, mean 0.4962; 0 of 6278 port registers over
   pass frozen pins 0 changes / pin_order 0 changes / outline 0 changes (both levels)

Table 1 gives the grade's targets as check-targets judged them (``make
GRADE=1g2 check-targets``: 37 passed, 0 failed, 0 open).

.. list-table:: Table 1. Targets of the grade
   :header-rows: 1

   * - Target
     - Limit
     - d2d_module_1g2
     - pibgorn_d2d_1g2
   * - Setup at SS
     - >= 0
     - +36.7 ps
     - +3.3 ps (flat +0.4 ps)
   * - Hold at SS
     - >= 0
     - +32.3 ps
     - +25.8 ps (flat +30.3 ps)
   * - Hold at FF
     - >= +5 ps
     - +9.2 ps
     - +6.1 ps (flat +7.8 ps)
   * - Port register spread at SS
     - <= 43 ps (sign-off 41.65 ps)
     - 14.8 ps
     - 40.7 ps
   * - Power at TT, workload at 833 ps
     - block <= 389 mW
     - 43.17 mW
     - 378.2 mW
   * - Static IR drop, VDD / VSS
     - 0.5% / 2.5%
     - 0.390% / 0.387%
     - 2.183% / 2.435%
   * - SLVT share (LVT share)
     - <= 25%
     - 9.6% (5.8%)
     - 5.8% (4.3%); block 9.0% (5.5%)
   * - Synthesized cells
     - 48,000 / 28,000
     - 18,045
     - 22,411
   * - Hold delay cells, top
     - <= 4,781
     - 
     - 3,560 (1,515 from repair, 2,045 port cells)
   * - Placed utilization / channels
     - 52% +- 1 / <= 10 um
     - 52.8% (53.3% with spares)
     - 6.372 um
   * - Spare groups
     - every cell within 20 um
     - 33 of 33, 16.57 um
     - 57 of 57, 16.95 um
   * - Bench at +period_ns=0.833
     - 2,457 Gb/s; 6, 7, 6 cycles; window 64
     - (tested in the top's bench)
     - 2,459 / 2,459 Gb/s; 4, 5, 5 cycles; 64
   * - Scan shift, capture
     - every chain; faults in the first half
     - 6 chains; 146 of 146, last at pattern 9
     - 56 chains; 284 of 284, last at pattern 46
   * - scan_en timing
     - met
     - +4.81 ns setup (SS)
     - +3.71 ns setup (SS)

The grade's bench at 0.834 ns reads 2,456 Gb/s, below the limit, which
shows that the goal depends on the period as built. reset-x and the
test_mode reset test ran on the RTL, which the grade shares with release
1.5; they were not run on the grade's netlists. Sign-off's gate-level
simulation ran every bench run on both grade netlists and passed.

3 The 1.0 GHz levels
====================

The 1.0 GHz levels rebuilt from this tree equal release 1.5: final DEFs
67570d13... (module) and fca85b95... (top), the module's GDS 65225caa...,
and all 21 hand-off files compared byte for byte with release 1.5's clean
build (21 equal, 0 differ). Their whole sign-off runs, with the record
compared:

.. code-block:: text

   SIGNOFF PASS d2d_module: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pibgorn_d2d: 31 passed; not applicable: antenna, rebuilt, faults
   pass record: 23 of 23 figures within 2% of runs/signoff.csv

4 Not run or open
=================

* ``make signoff`` from a clean checkout and ``signoff run --release`` on
  the four levels (section 1).
* The ECO drill on the grade's layouts.
* reset-x and the test_mode reset test on the grade's netlists (section 2).
* DRC runs on the windows that sign-off draws, and LVS checks metal only,
  as in release 1.5.
