.. ============================================================================
.. release_v1_4.rst  Release 1.4: spare cells and a new base layout
.. ============================================================================

=======================
Run Record: Release 1.4
=======================

1 Change and method
===================

Release 1.4 lays both levels out again from release 1.3's RTL, which rtl/
now holds, with spare cell groups placed at both levels (specification,
section 9) and release 1.3's pins, pin order and outline kept. The patch
folder, the rebuild of release 1.2 and its DEF sums have left the build;
release 1.3 builds from commit 7f09ee8 and release 1.2 from d483bfa.

Each level's sign-off configuration has a frozen table whose start is
interface/LEVEL.def, written by scripts/interface_extract.py from release
1.3's final DEFs (module SHA-256 cc71c21d..., top 01735f7e..., the values of
record release_v1_3), holding the die, the rows, the macros and the pins.
A trial on release 1.3's own layout passed pins, pin order and outline with
0 changes; an extract without components was refused by the frozen check
("start.v holds no cell"), so the macros come along.

The runs below were made in one build folder, one level or stage at a time,
each restarting from the stage that changed. Layout runs take about a
minute for the module and four for the top on this machine, so each idea
was taken to sign-off's timing (``signoff run --only slack``) rather than
judged at global route.

2 Spare placement and coverage
==============================

Table 1 gives the spare groups of the final layouts (make spare-map, and
check-targets in the whole run of section 5).

.. list-table:: Table 1. Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of the level's cells
     - Largest distance to a complete group
   * - d2d_module
     - 33 (5 x 7 grid, two points dropped beside the macros)
     - 396
     - 1.73% of 22,906
     - 16.50 um (limit 20 um)
   * - pibgorn_d2d
     - 57 (4 in each lane fence, 2 in the centre, 23 in the PHY strip)
     - 684
     - 1.60% of 42,780
     - 16.50 um

The first module grid had each macro column split into its two macros, so
a point moved off one macro landed on the other (x0_y3 at 19.4 um after
legalizing). Spans that touch are merged before a point moves, and the
second point of each column, which then falls where the first stands, is
dropped.

The first top layout placed its 23 PHY strip groups where port buffers
stand every few um in every row. The legalizer spread each group's cells
up to 36 um apart (spare_top_x1_y0_dff at 79.6 um for a group centred at
44.8 um), and 481 of 42,921 cells lay beyond 20 um of a complete group
(largest 22.98 um)::

    FAIL spare_coverage   481 of 42921 cells beyond 20.0 um; largest 22.98 um at port_buffer_6351

The top's I/O stage now keeps each strip group's two rows free of port
buffers before it places them, and the placement stage puts the group
exactly there. The port buffers stand at most 0.594 um from their pins.

3 Module timing
===============

Table 2 gives the module's sign-off timing of each layout (signoff run
--only slack, and the whole runs).

.. list-table:: Table 2. Module layouts
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold SS / FF
     - Note
   * - release 1.3 (record release_v1_3)
     - +38.7 ps
     - +25.7 / +5.9 ps
     -
   * - spares, flow as release 1.3
     - +27.0 ps
     - +28.2 / +8.4 ps
     - worst path pointer synchronizer to slip_q, 930 ps of logic
   * - spares, functional paths lifted to 40 ps at global route
     - +90.9 ps
     - +27.4 / +6.6 ps
     - released

The flow times scan_en at 1 GHz in func, since it is left free for hold
repair, and its paths to the clock gates' SE pins (now on scan_en) and to
the scan flops were the worst before repair at every stage (-32.9 ps at
9_repair). Repair with a 5 ps margin stopped there, leaving the
synchronizer's slip path at +22.1 ps at global route. A second setup pass
at global route takes scan_en's paths out and lifts the functional paths
to 40 ps. The module's power at the workload went from 35.8 to 35.5 mW.

4 Top timing
============

Table 3 gives the top's attempts, each read by sign-off's slack check (the
last two by the whole runs).

.. list-table:: Table 3. Top layouts
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold SS / FF
     - Port spread
     - Hold cells
   * - release 1.3 (record release_v1_3)
     - +35.1 ps
     - +35.4 / +8.1 ps
     - 41.1 ps
     - 4,781
   * - 1: spares, flow as release 1.3
     - +28.2 ps
     - +26.1 / +8.9 ps
     - not read
     - not counted
   * - 2: ECO setup pass to 40 ps, SS hold floor of 36 ps
     - +31.0 ps
     - +37.9 / +8.9 ps
     - not read
     - not counted
   * - 2b: as 2, repair allowed more area per period
     - +22.1 ps
     - +37.3 / +8.0 ps
     - not read
     - 871 ECO cells, not kept
   * - 3: as 2, later clock on far lanes' control registers
     - +34.3 ps
     - +37.4 / +8.8 ps
     - 37.3 ps
     - not counted
   * - 4: as 3, PHY strip group places kept free (section 2)
     - +23.0 ps
     - +39.8 / +8.9 ps
     - 47.6 ps
     - 7,802
   * - 5: as 4, later clock for handshake and module paths only
     - +36.1 ps
     - +39.5 / +9.6 ps
     - 42.4 ps
     - 7,797
   * - 5h: as 5, fabric input registers 60 ps ahead of their lane
     - +41.1 ps (flow)
     - +40.2 / +10.1 ps (flow)
     - not read
     - 5,812, not kept

Attempt 1 read fab_out_ready to lane 6's egress accept register worst
(+28.2 ps), and fab_in_valid to the decoder's beat register worst for hold
at SS (+26.1 ps), where the decoder's clock arrives 73 ps after the port
reference register's. Attempt 2 adds to the top's ECO stage a second
setup pass to 40 ps on the routed wires and one delay cell in front of each
end below 36 ps of SS hold whose setup keeps 120 ps. The far lanes' egress
select, read and accept registers were then the worst, fed from the centre
over 300 um of repeaters, while the paths that they launch kept over 60 ps.
Attempt 3 gives such registers a BUFx2 in front of their clock pin. Attempt
4, forced by the coverage of section 2, changed the top's placement and
tree: its lanes reached their registers at 454 to 474 ps (release 1.3 432
to 448 ps), the later clock then also took 14 of the decoder's fabric data
registers, which set the port spread at 47.6 ps
(u_cfg_decoder.data_q[4] at 501.1 ps against a mean of 453.5 ps), and
module 0's flit valid into lane 0's select register became the worst setup
path (+23.0 ps). Attempt 5 gives the later clock only to registers whose
worst path starts at a handshake input or at a module's output pin.

The top's hold delay cells rose from 2,733 (hold repair) to 5,749. Their
ends are 1,523 egress scan inputs (release 1.3 about 1,120), 326 egress
data inputs and some 700 fabric data inputs into the ingress registers
(release 1.3 about 500), which fall under the 10 ps margin at FF with the
lanes' later and wider spread. Attempt 5h cut hold repair to 3,764 cells by
one more delay step on the ingress branch, but it would put those port
registers some 50 ps before the mean arrival, over the clocks check's 50
ps and the release's 43 ps, and it was not kept. The miss stands in
signoff/pending as top_hold_cells.

5 Whole runs with the record
============================

``make signoff SIGNOFF_RECORD=--record`` gave SIGNOFF PASS at both levels
and wrote runs/signoff.csv::

    SIGNOFF PASS d2d_module: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: antenna, rebuilt, faults, record
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass port_skew/func/SS/core_clk: 0.042388 ns (at most 0.05), u_lane6.ingress_n_q[221]$_DFF_P_/CLK at 0.411, mean 0.4534
    ir drop/VDD 2.2496 % (at most 2.5); drop/VSS 2.427 % (at most 2.5), 17 mV at u_module3 (302.022, 63.153)

Its target check read (excerpt)::

    PASS module_utilization       0.526 (cells 3607.8 + macros 1444.6 over core 9603.3 um2; target 0.52 +- 0.01); 0.531 with the spares' 43.3 um2
    OPEN top_hold_cells           7797 delay cells (5749 from hold repair, 2048 port cells); limit 5000
    PASS setup_ss_module          +90.9 ps; release 1.3 +38.7 ps, at least +36.7 ps
    PASS hold_ff_module           +6.6 ps; release 1.3 +5.9 ps, at least +5.0 ps
    PASS setup_ss_top             +36.1 ps; release 1.3 +35.1 ps, at least +33.1 ps
    PASS hold_ss_top              +39.5 ps; release 1.3 +35.4 ps, at least +33.4 ps
    PASS hold_ff_top              +9.6 ps; release 1.3 +8.1 ps, at least +6.1 ps
    PASS port_skew_top            42.4 ps, largest of every mode, corner and clock; limit 43.0 ps
    PASS top_power                311.618 mW at TT from the workload; limit 313.2 mW + 0.000423 mW of spares
    FAIL setup_ss_flat            +25.5 ps (ss_setup.summary); release 1.3 +28.3 ps, at least +26.3 ps
    PASS hold_ss_flat             +30.4 ps; PASS hold_ff_flat +7.1 ps

Table 5 sets the figures of the release against release 1.3's (record
release_v1_3).

.. list-table:: Table 5. Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Module setup SS; hold SS, FF
     - +38.7; +25.7, +5.9 ps
     - +90.9; +27.4, +6.6 ps
   * - Top setup SS; hold SS, FF
     - +35.1; +35.4, +8.1 ps
     - +36.1; +39.5, +9.6 ps
   * - Flat setup SS; hold SS, FF
     - +28.3; +26.0, +7.3 ps
     - +25.5; +30.4, +7.1 ps
   * - Port register spread, top
     - 41.1 ps
     - 42.4 ps
   * - Hold delay cells, top
     - 4,781
     - 7,797
   * - Power at TT, block; module
     - 313.1; 35.8 mW
     - 311.6; 35.5 mW
   * - IR, top VDD, VSS; module VDD, VSS
     - 2.263, 2.445; 0.458, 0.449%
     - 2.250, 2.427; 0.458, 0.449%
   * - Cells, module; top final
     - 22,477; 38,753
     - 22,906; 42,780
   * - Spare groups, module; top
     - none
     - 33; 57

Flat setup at SS misses by 0.8 ps on fabric input bit 5 into the
decoder's capture register u_cfg_decoder.data_q[5]. That register's clock
comes 51 ps before flat timing's mean register arrival (436.2 against
486.9 ps), so hold repair at FF put four delay cells (249 ps at SS) after
its port cell. Sign-off's timing of the top, against the top's own mean
(453.4 ps), reads the path above +36.1 ps. The miss stands in
signoff/pending as setup_ss_flat, and check-targets prints it as OPEN.

6 ECO drill
===========

The drill ran the ECO stage on copies of the released databases (make
drill) and judged each with ``make drill-signoff`` (frozen, equivalence and
RTL against the release 1.4 RTL, placement, routing and timing). Table 4
gives its figures.

.. list-table:: Table 4. ECO drill
   :header-rows: 1

   * - Level
     - Spares used
     - Net
     - Nets routed again
     - Frozen: added, removed, resized, moved
     - Slack before, after (setup SS; hold SS, FF)
   * - d2d_module
     - spare_module_x2_y3_buf, NAND2 and AOI22 inputs moved to the tie-low net
     - D of u_rx_align.stage1[0].aligned_word[57], under 2 um from the group
     - 4 (one the emptied tie-high net)
     - 0, 0, 0, 0
     - +268.2 -> +224.1; +179.3 -> +217.5, +86.4 -> +103.5 ps
   * - pibgorn_d2d
     - spare_top_x14_y1_buf
     - D of u_egress.g_lane[3].g_slice[14].entry0_q[1], under 2 um from the group
     - 3
     - 0, 0, 0, 0
     - +685.4 -> +630.4; +110.5 -> +162.7, +41.4 -> +65.0 ps

The module drill's sign-off passed 10 checks (frozen 7 of 7: base layers,
clock tree, pins, pin order, outline, V5 and M6; equivalence; RTL; routing;
timing). The top drill's sign-off passed the same 10 checks. The stage stopped, as it must, on a fix that left
a net without a driver (make metal-eco-bad)::

    metal-eco-bad: a net without a driver stops the stage as it must

Run on the module drill's layout, the spare map read 32 of 33 groups
complete, the used group with each moved pin named, and every cell within
16.63 um of a complete group (review finding X1).

7 Mutant and capture tests
==========================

The reset test of test mode (make reset-test-mode) passed 69 of 69 checks
on rtl/. With reset_sync's rst_n_in inverted in its test_mode branch, the
survivor of sign-off's draw, it failed 41 of 69 (make reset-test-mode-bad),
and a reset synchronizer that passes the pin straight through with
test_mode low failed 10. The bench is unchanged, and sign-off's draw still
counts the survivor (module 93.3% and 90%).

The capture test at 96 patterns first detected the module's last enable
fault at pattern 84, beyond the first half::

    scan-capture d2d_module: latest first detection at pattern 84 of patterns 0 to 95, beyond the first half (0 to 47), u_rx_align.buffer[3].u_tail_gate.u_icg ENA stuck-at-0

At 192 patterns both levels pass, in 6 min 18 s for both::

    scan-capture d2d_module: gates 73, faults 146, detected 146, undetected 0
    scan-capture d2d_module: latest first detection at pattern 84 of patterns 0 to 191, within the first half (0 to 95)
    scan-capture pibgorn_d2d: gates 142, faults 284, detected 284, undetected 0
    scan-capture pibgorn_d2d: latest first detection at pattern 46 of patterns 0 to 191, within the first half (0 to 95)

With the spare cells in the simulated netlist a four-pattern module run had
not ended after 15 minutes (the same run on release 1.3 took 81 s, and on
release 1.4 without the spares 64 s), so the simulation copy leaves the
spares out; they drive nothing and stand on no chain.

``make own-checks handoff pictures`` on the same build passed (exit 0).
Its lines, in short::

    scan-shift d2d_module: 6 of 6 chains shift in simulation
    scan-shift pibgorn_d2d: 56 of 56 chains shift in simulation
    reset-x d2d_module: PASS; reset-x pibgorn_d2d: PASS
    reset_test_mode_tb: 69 checks, 0 failed
    check_targets: 27 passed, 0 failed, 2 open
    PASS spare_flops: 33 spare flops off the chains (module); 57 (top)
    check_floorplan: 0 failure(s) (module and top)
    scan-capture-bad: tests/cases/scan_capture/gates_on_test_mode.edit fails at d2d_module as it must
    scan-capture-bad: tests/cases/scan_capture/gates_on_test_mode.edit fails at pibgorn_d2d as it must
    scan-capture d2d_module: latest first detection at pattern 84 of patterns 0 to 84, beyond the first half (0 to 41)
    top-cts-steps-bad: both loops stop the flow as they must
    spare_map: PASS d2d_module; spare_map: PASS pibgorn_d2d

The scan_en timing run, which now leaves out the 33 and 57 spare flops
whose SE is still tied, read the top's flip-flops worst: +3.87 ns setup
and +4.71 ns hold at SS, with scan_en reaching them 0.26 to 1.46 ns after
the port (release 1.3 +3.80 ns and +4.56 ns). make handoff collected the
21 views, the spare maps among them.

8 Clean build and release runs
==============================

A fresh clone of commit 5b94d1c, with build/ linked to an empty folder, ran
``make signoff`` in 1 h 0 min 55 s, exit 0. It gave SIGNOFF PASS at both
levels with the record compared::

    SIGNOFF PASS d2d_module: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pibgorn_d2d: 31 passed; not applicable: antenna, rebuilt, faults
    check_targets: 27 passed, 0 failed, 2 open

Its final DEFs equal the record build's (module SHA-256 67570d13...,
top 8054ae94...), and so do all 21 files of build/handoff, the spare maps
among them. The commits after 5b94d1c change documents and pictures only.

From the same checkout, ``signoff run --release -j 8`` gave SIGNOFF PASS
at d2d_module in 8 min 54 s and at pibgorn_d2d in 29 min 48 s::

    SIGNOFF PASS d2d_module: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pibgorn_d2d: 31 passed; not applicable: antenna, rebuilt, faults

``.ci/run`` from a clean clone with an empty HOME passed 8 of 8 steps in
757 s.

9 Not run or open
=================

* The top's hold delay cells (7,797 against 5,000) and flat setup at SS
  (+25.5 ps against +26.3 ps) are missed and pending. For the hold cells
  one attempt at the cause was made (5h, not kept); the flat setup miss
  had none.
* No clocked fix was drilled: the rules for a spare flip-flop on core_clk
  (review findings X3, X4, X9) are written, not exercised.
* The capture test is a zero-delay simulation.
* DRC runs on the windows that sign-off draws, and LVS traces metal only.
