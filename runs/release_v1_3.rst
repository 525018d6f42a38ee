.. ============================================================================
.. release_v1_3.rst  Release 1.3: test enable ECO and its sign-off
.. ============================================================================

=======================
Run Record: Release 1.3
=======================

1 Change and method
===================

Release 1.3 moves every clock gate's test enable from test_mode to scan_en
(review finding C5), as a metal-only ECO of release 1.2's routed databases
at both levels (specification, section 6.2). In release 1.2 test_mode held
every gate open in capture, so no stuck-at fault on a gate's enable could
be seen by scan.

The RTL change is eco/scan_enable.patch, which make applies to a copy of
rtl/, tb/ and macros/ in the build folder. It renames the test_mode port of
the units whose only use of it was the gates' test enable to scan_en, adds
scan_en to the receive front end, which keeps test_mode for its reset
synchronizer, and connects each wrapper's test_en to scan_en. Release 1.2's
RTL and scripts are unchanged, so make rebuilds its databases, and each
ECO stage first checks their final DEFs against release 1.2's SHA-256
(eco/release_1_2.sha256, from record release_v1_2, section 3)::

    build/flow/d2d_module/pnr/13_final.def: OK
    build/flow/pibgorn_d2d/pnr/13_final.def: OK

2 ECO stage
===========

flow/scan_enable_eco.tcl runs on release 1.2's final database of each
level. It takes every ICG instance by cell type and SE pin, checks that SE
traces to test_mode through an even number of inverters, and joins it to
the nearest non-inverted scan_en branch that drives scan flip-flops and has
headroom. Only the changed nets lose their wires, and the router routes
them again with every other net fixed. The per-gate choice, with the
branch's load at SS and FF and its worst slew before and after, is kept in
runs/eco_rewire/d2d_module.rpt and runs/eco_rewire/pibgorn_d2d.rpt. Table 1
sums it up.

.. list-table:: Table 1. The rewiring at each level
   :header-rows: 1

   * - Figure
     - d2d_module
     - pibgorn_d2d
   * - Clock gates moved to scan_en
     - 73 of 73
     - 142 of 142
   * - scan_en branches that took a gate
     - 54
     - 83
   * - Distance from SE pin to the branch's nearest scan flip-flop
     - 0.21 to 3.34 um (median 0.64)
     - 0.25 to 19.09 um (median 1.13)
   * - Largest load added to a branch at SS
     - 2.66 fF
     - 6.65 fF
   * - Worst branch slew after the change (limit 160 ps)
     - 105.2 ps
     - 137.5 ps
   * - Nets routed again
     - 60
     - 96
   * - Routing violations, antenna violations
     - 0, 0
     - 0, 0

The farthest gates are the top's decoder gates in the centre region
(u_cfg_decoder.u_train_gate, 19.1 um to a BUFx6f branch whose slew went
from 106 to 121 ps; u_cfg_decoder.u_flit_gate, 17.2 um to a BUFx3 branch,
115 to 138 ps), where the scan flip-flops nearest a gate sit on branches
that had already taken two gates. The module's largest load change is
negative on some branches (-1.18 fF), whose wires came out shorter when
routed again. No gate needed a new cell, so no frozen item is given up.

The stage's own timing on its extraction reads as release 1.2's final
stage read. The module gave +32.9 ps setup at SS and +6.5 ps hold at FF
(+33.0 and +6.5 in release 1.2), the top +25.4 ps and +9.1 ps.

3 Review of the plan
====================

The specification's sections 2.2 and 6 to 6.2 were reviewed once from the
requirements and the specification alone. The review gave E1 to E11, five
of them serious; the design review table keeps each with its fix and its
run. What they changed, in short:

* E1: a distance bound (25 um) and a slew bound after the route (160 ps)
  that stop the stage.
* E2: equivalence and the RTL check leave test_mode free. With test_mode
  held low as before, release 1.2's netlist passed against the release 1.3
  RTL. Now its module DEF fails, as section 4 shows.
* E3: the gate-level capture test of section 6.
* E4: ``make eco-views-compare`` bounds the change of the module's views.
* E5: the receive clocks capture a quarter period after core_clk.
* E6: scan_en changes at the falling edge, and the timing run gives the
  top's delay to the module pins.
* E7: the sums of release 1.2's DEFs are checked before each ECO stage.

4 Whole runs with the record
============================

Both levels ran ``signoff run --record`` with 8 jobs, one after the other,
on commit 0109188's flow and configurations, in 42 min 51 s together::

    SIGNOFF PASS d2d_module: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check was judged at both levels, against release 1.2's final
DEF::

    d2d_module   frozen 7 of 7 passed: base_layers, clock_tree, pins, pin_order, outline, layer/V5, layer/M6: 0 changes
                 cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 60
    pibgorn_d2d  frozen 9 of 9 passed: base_layers, clock_tree, pins, pin_order, outline, layer/V7, M8, V8, M9: 0 changes
                 cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 96

Equivalence and the RTL check compared the final netlists with the release
1.3 RTL's synthesis and with that RTL, holding scan_en low alone::

    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  rtl          7 of 7 items passed (module), 6 of 6 (top)

The same equivalence check on release 1.2's module DEF, with
``-D module_def=build/flow/d2d_module/pnr/13_final.def``, fails, as a gate
still on test_mode must::

    FAIL  equiv        5 of 6 items passed
            fail registers: 4896 of 6198 registers' next states differ from the synthesised netlist

Items of the top's run::

    pass setup/func/SS: 0.035144 ns (at least 0), fab_out_ready to u_egress.g_lane[0].select_q[1]$_DFF_P_/D
    pass hold/func/FF: 0.008119 ns (at least 0), fab_in_data[1385] to u_lane5.ingress_n_q[105]$_DFF_P_/D
    pass port_skew/func/SS/core_clk: 0.041068 ns (at most 0.05), u_lane0.ingress_n_q[231]$_DFF_P_/CLK at 0.3902, mean 0.4312
    pass slew/func/SS: 0 pins over; worst _32561_/A 0.2714 ns (at most 0.32)
    pass drop/VSS: 2.4451 % (at most 2.5), 17.1 mV at u_module3 (302.022, 63.153)

5 Figures against release 1.2
=============================

Table 2 gives the figures of the record runs against release 1.2's (record
release_v1_2, whose clean build gave the same figures).

.. list-table:: Table 2. Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Module setup at SS
     - +39.7 ps
     - +38.7 ps
   * - Module hold at SS, FF
     - +25.7 ps, +5.7 ps
     - +25.7 ps, +5.9 ps
   * - Module power, IR drop VDD / VSS
     - 35.83 mW, 0.458% / 0.449%
     - 35.83 mW, 0.458% / 0.449%
   * - Module wire length
     - 170,753 um
     - 170,254 um
   * - Top setup at SS (TT, FF)
     - +35.2 ps (+138, +194)
     - +35.1 ps (+138, +192)
   * - Top hold at SS, FF
     - +34.5 ps, +8.2 ps
     - +35.4 ps, +8.1 ps
   * - Shift setup at SS, top
     - +6.535 ns
     - +6.535 ns
   * - Top port register spread at SS
     - 40.8 ps
     - 41.1 ps
   * - Top power, IR drop VDD / VSS
     - 313.09 mW, 2.263% / 2.445%
     - 313.11 mW, 2.263% / 2.445%
   * - Top hold delay cells, cells
     - 4,781, 38,753
     - 4,781, 38,753
   * - Synthesized cells, module and top (equivalence reference)
     - 17,958, 21,095
     - 17,891, 22,238
   * - Flat timing: setup SS, hold SS, hold FF
     - +25.9, +26.0, +7.4 ps
     - +28.3, +26.0, +7.3 ps

The layouts are release 1.2's but for the rerouted nets. One figure loses
more than 0.5 ps, and the top's port register spread grows by 0.3 ps. The
cause was read from the paths:

* Module setup at SS, 1.0 ps. The worst path is the same (rx_flit_accept to
  u_rx_align.gap, data arrival 1.093 ns against 1.091 ns). The input delay
  counts from the mean clock arrival, whose reference register moved from
  226.2 to 228.1 ps, because the new SE wires couple to the clock nets that
  pass the gates: the SPEF gives the clock root net 0.49 fF more and five
  gated leaf nets 0.3 to 0.5 fF more. 374 nets of the module changed their
  extracted load by more than 0.1 fF, 314 of them neighbours of the rerouted
  nets.
* The same coupling moves the module's boundary arcs by up to 4.3 ps at SS
  and 1.9 ps at FF (``make eco-views-compare``, section 6), which the top's
  ECO is timed with. Top hold at FF lost 0.1 ps on the same fabric input
  path as in release 1.2.

The synthesized netlists are equivalence references only: the layouts keep
release 1.2's cells. The top's synthesis read the module's release 1.3 view
and met its estimate by 1 ps where release 1.2's missed by 4 ps, with 1,143
more cells (area 46,030.7 against 45,990.8 um2).

6 Own checks
============

The capture test (``make scan-capture``) loads 32 seeded patterns through
every chain, captures with scan_en low and test_mode high, core_clk first
and the receive clocks a quarter period later, unloads, and compares each
single-fault run with the fault-free one.

.. list-table:: Table 3. Clock-gate enable faults detected by scan capture
   :header-rows: 1

   * - Netlists
     - Gates
     - Faults
     - Detected
     - Latest first detection
   * - Release 1.3 module
     - 73
     - 146
     - 146
     - pattern 9
   * - Release 1.3 top (its own gates)
     - 142
     - 284
     - 284
     - pattern 25
   * - Release 1.2 module (``make scan-capture-bad``)
     - 73
     - 146
     - 0
     - none
   * - Release 1.2 top (``make scan-capture-bad``)
     - 142
     - 284
     - 0
     - none

On release 1.2 every fault is listed with the reason "SE was 1 in every
capture, so the gate was open whatever ENA was". Unknown bits of the
fault-free unload, from the replay macros' read data, are never counted as
detections: 538 of 198,272 in the module and 1,595 of 1,856,352 at the
top. The module's gates are faulted in the module's run, and the top's
run faults the top's own 142 gates.

The scan_en timing run (``make scan-enable-timing``) takes the shift
constraints with scan_en changing at the falling edge::

    d2d_module ss gates setup: 73 SE pins, worst slack 4737.4 ps, scan_en delay 204.1 to 303.9 ps
    d2d_module ss flops setup: 6196 SE pins, worst slack 4770.8 ps, scan_en delay 173.3 to 310.1 ps
    pibgorn_d2d ss gates setup: 142 SE pins, worst slack 3984.9 ps, scan_en delay 75.0 to 1275.3 ps
    pibgorn_d2d ss flops setup: 8443 SE pins, worst slack 3796.3 ps, scan_en delay 70.7 to 1506.4 ps
    pibgorn_d2d ss flops hold: 8443 SE pins, worst slack 4564.4 ps, scan_en delay 59.6 to 1157.8 ps
    pibgorn_d2d ss module pins: 8 scan_en pins, scan_en delay 653.5 to 1092.3 ps

The hold figures count the rise of scan_en 5 ns after every clock's
capture edge. The receive clocks capture 2.5 ns after core_clk, which
leaves their flip-flops 2.5 ns less than the figure shows.

``make eco-views-compare`` reads the module's release 1.3 views at each
index point of release 1.2's, scan_en aside::

    PASS cell_fall        largest change    4.340 ps (limit 5.0) at rx_flit_data[123] core_clk rising_edge #2
    PASS rise_constraint  largest change    2.799 ps (limit 5.0) at tx_flit_data[119] core_clk setup_rising #1
    PASS capacitance      largest change    0.564 fF (limit 1.0) at tx_flit_data[34] capacitance
    compare_views: PASS .../d2d_module_ss.lib (FF: largest change 1.92 ps)

Flat timing of both release 1.3 netlists (``make eco-flat-timing``)::

    flat ss setup: worst 28.313964 ps; inside a module 33.909179, top 28.313964, across the boundary 37.484283
    flat ss hold: worst 25.996734 ps; inside a module 25.996734, top 37.357086, across the boundary 62.219070
    flat ff hold: worst 7.313293 ps; inside a module 7.313293, top 9.686096, across the boundary 12.997093

Its first run failed: it read -1,304 ps of setup, because its make rule
passed the layout stages' setting that leaves scan_en free, so the func
constraints did not hold scan_en and the scan paths were timed at 1 GHz.
The rule now passes the environment of release 1.2's flat timing. The
top's worst flat path moved from lane 3's egress to lane 7's, with the port
reference of the top's registers at a mean of 429.6 ps against 429.2 ps.

The rest of ``make own-checks`` passed on the same build: scan shift on all
62 chains, the four-state reset check on both levels on the release 1.3
RTL, both floorplan checks, the check of release 1.2's DEF sums and its bad
case, the clock tree loops' bad case, and check-targets with 13 of 13,
among them the new item::

    PASS eco_cells_unchanged_d2d_module frozen pass: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
    PASS eco_cells_unchanged_pibgorn_d2d frozen pass: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0

``make check-targets-bad`` fails that item on a kept report whose frozen
check moved three cells. The bench of the release 1.3 RTL (10 runs) passed
with the latencies of release 1.2: 4, 5 and 5 cycles.

The draw of 50 mutants of the release 1.3 module RTL left one survivor that
release 1.2's draw did not: the receive reset synchronizer's input
inverted in its test_mode branch, which no bench run reaches because the
bench holds test_mode low (tb/README.rst, section 6). The module's mutant
score is 93.3% of 30 and 90% of 20 in control, against 96.7% and 90%.

7 Clock tree loops
==================

flow/top_cts.tcl ended its lane balance and module lead loops after
top_lead_steps whether or not every branch met its goal. Both loops now
measure once more after their last step and stop the flow with an error
naming what is left. ``make top-cts-steps-bad`` runs the stage with the
lane loop allowed one step and, separately, the module pin loop allowed
none::

    Error: top_cts.tcl, 343 top_cts: after 1 steps the branches centre ingress1 ingress2 ingress3 ingress4 ingress5 ingress6 ingress7 are short of their goal
    Error: top_cts.tcl, 365 top_cts: after 0 steps the module pins u_module6/core_clk are early

Release 1.2 met both loops' goals within the steps allowed (seven lane
steps, one module pin step), and the top rebuilt from its clock tree stage
with the new script gave release 1.2's final DEF byte for byte.

8 Clean build and release runs
==============================

A fresh clone of commit 7f09ee8, with build/ linked to an empty folder, ran
``make signoff`` in 1 h 8 min 35 s with exit status 0. It rebuilt release
1.2's databases, whose final DEFs matched release 1.2's sums, applied the
ECO at both levels and ran both whole sign-off runs with the record
compared::

    SIGNOFF PASS d2d_module: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pibgorn_d2d: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       23 of 23 items passed (both levels)

Both ECO DEFs have the SHA-256 of the record build (module cc71c21d...,
top 01735f7e...), and all 19 hand-off files equal the record build's byte
for byte. The own checks passed in the same run: scan shift on 6 and 56
chains, the four-state reset check at both levels, check-targets 13 of 13,
flat timing as in section 6, the capture test (146 of 146 and 284 of 284
detected) and its bad case (0 of 146 and 0 of 284 on release 1.2), the
scan_en timing run, the view comparison, the base sums' bad case and the
clock tree loops' bad case.

From the same checkout, ``signoff run --release -j 8`` gave::

    SIGNOFF PASS d2d_module: 30 passed; not applicable: antenna, rebuilt, levels, faults      (9 min 46 s)
    SIGNOFF PASS pibgorn_d2d: 31 passed; not applicable: antenna, rebuilt, faults             (30 min 53 s)

Continuous integration (``.ci/run`` from a clean clone of 7f09ee8 with an
empty HOME) passed its 8 steps in 867 s.

9 Not run or open
=================

* The capture test is a zero-delay simulation. It shows that each gate
  follows its enable in capture, not the timing of that capture, which the
  func constraints and the scan_en timing run cover.
* With 32 patterns the top's last fault was first detected at pattern 25,
  so the pattern count has little margin.
* DRC runs on the windows that sign-off draws, and LVS traces metal only,
  as for release 1.2.
* The rerouted nets' coupling moved boundary arcs by up to 4.3 ps. No run
  tried to keep the new wires off the tracks beside clock nets.
