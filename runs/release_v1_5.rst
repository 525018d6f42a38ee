.. ============================================================================
.. release_v1_5.rst  Release 1.5: the top's hold delay cells at their causes
.. ============================================================================

=======================
Run Record: Release 1.5
=======================

1 Change and method
===================

Release 1.5 lays out the top again from release 1.4's placement, with the
module of release 1.4 unchanged and the top's pins, pin order, outline and
spare groups kept. The function, the RTL and the locked testbench do not
change. Record top_hold_causes gives the causes of release 1.4's hold delay
cells and every trial made at them. The release takes trial 10's flow:

* hold repair at the top repairs only ends that miss its margin;
* the top's chains are ordered again after the clock tree, by lane root,
  clock net and clock arrival (specification, section 6.3);
* the lanes' goal in the tree's balance loop is chosen among the arrivals
  that the delay buffers reach, not taken as the latest lane;
* the port reference is read again on the global routes;
* the ECO pads ends from core_clk input ports until sign-off's reading
  would reach 13 ps, allowing for sign-off's choice of reference at FF, and
  moves a port register's clock only within 35 ps of the mean;
* the ECO's 36 ps hold floor at SS is gone.

Flat timing and the top's final timing now fold the reference register's
arrival into the port delays, as sign-off reads a reference pin
(specification, section 8; record top_hold_causes, section 5).

2 Whole runs with the record
============================

``make signoff-top-full SIGNOFF_RECORD=--record`` in the build of the trials
(commit 5f0977f's flow, which commit d240751 holds with the renewed
runs/signoff.csv) gave SIGNOFF PASS at both levels in 45 min 13 s::

    SIGNOFF PASS d2d_module: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: antenna, rebuilt, faults, record
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass port_skew/func/SS/core_clk: 0.036943 ns (at most 0.05), u_lane2.ingress_n_q[231]$_DFF_P_/CLK at 0.4163, mean 0.4533
    ir drop/VDD 2.1686 % (at most 2.5), 15.2 mV at clkbuf_0_clock_lane_1_net (118.098, 127.71)
    ir drop/VSS 2.4256 % (at most 2.5), 17 mV at u_module3 (302.022, 63.153)

The module's figures equal release 1.4's, row for row in runs/signoff.csv.
The top's final DEF equals trial 10's (SHA-256 fca85b95...), and the module's equals release 1.4's (67570d13...).

``make own-checks handoff`` in the same build then passed (exit 0). Its
check-targets read 30 passed, 0 failed, 0 open, after signoff/pending lost
its two rows; the first pass, with them still in, failed on exactly those
two rows as stale (``a pending row under which nothing fails``). Excerpt::

    PASS top_hold_cells           2913 delay cells (865 from hold repair, 2048 port cells); limit 4781
    PASS module_unchanged         9 of 9 files equal release 1.4's
    PASS spare_count_top          57 of 57 groups complete, 684 spare cells; planned 57
    PASS spare_coverage_top       0 of 37269 cells beyond 20.0 um; largest 16.50 um at rebuffer3228 (nearest spare_top_x30_y1)
    PASS setup_ss_top             +36.5 ps (setup_slack_func_SS_ns of pibgorn_d2d); release 1.4 +36.1 ps, at least +34.1 ps
    PASS hold_ss_top              +36.8 ps (hold_slack_func_SS_ns of pibgorn_d2d); release 1.4 +39.5 ps, at least +0.0 ps
    PASS hold_ff_top              +8.1 ps (hold_slack_func_FF_ns of pibgorn_d2d); release 1.4 +9.6 ps, at least +7.6 ps
    PASS port_skew_top            36.9 ps, largest of every mode, corner and clock; limit 43.0 ps
    PASS ir_vdd_top               2.1686% (pass in sign-off); release 1.4 2.2496%, at most 2.2596%
    PASS ir_vss_top               2.4256% (pass in sign-off); release 1.4 2.4270%, at most 2.4370%
    PASS top_power                311.005 mW at TT from the workload; release 1.4 311.618 mW
    PASS setup_ss_flat            +38.7 ps (ss_setup.summary); release 1.3 +28.3 ps, at least +26.3 ps
    PASS hold_ss_flat             +27.3 ps (ss_hold.summary); release 1.4 +30.4 ps, at least +0.0 ps
    PASS hold_ff_flat             +7.1 ps (ff_hold.summary); release 1.4 +7.1 ps, at least +5.0 ps

The other own checks of that run:

* Scan shift: all 6 module chains and all 56 chains of the top level
  (48 in the modules, 8 of the top's own, 1,022, 1,000, 998, 1,224, 1,202,
  999, 1,000 and 998 flops) shift in simulation.
* Capture test, spares in with the simulation copy's clocked spare
  flip-flops: module 146 of 146 faults, last first detection at pattern 84
  of 192; top 284 of 284, last at pattern 29. The kept faulty cases failed
  as they must, the time-out case among them.
* scan_en timing: worst setup +3.80 ns and hold +4.64 ns at the top's scan
  flip-flops at SS.
* reset-x and the test_mode reset test passed at both levels, the floor
  plan checks passed with 0 failures, and both balance loops of the tree
  stopped the flow when given too few steps.

The capture test was also run once on the shipped module netlist, the spare
flip-flops' CLK left on their tie, with a limit of 3,600 s for each
simulation: it failed on the time-out after 4,939 s, 4 of 5 simulations
stopped, while the fault jobs' logs showed all 146 faults detected, each at
the same pattern as with the clocked copy (tools notes).

``make flat-timing FLAT_PORT_REFERENCE=pin`` timed the same layout with the
reference pin of releases up to 1.4: setup +24.0 ps at SS, which would miss
the release's +26.3 ps, on an output path of lane 4's select register that
sign-off's own timing of the top reads with over 80 ps to spare. Flat
timing printed the mean of the top's registers, 448.6 ps at SS and 257.1
ps at FF, beside that of all 45,709 registers, 494.8 and 281.6 ps.

The hold census of the released top gives 744 cells for fabric inputs, 58
for other ports (receive data and scan_en), 24 for scan inputs from their
ports, 23 for scan hops, 7 for register to port, 4 for register to module
pin, 3 for register to register and 2 for handshake inputs. The balance
loop put the lanes' goal 7.6 ps below the latest lane (456.6 ps), and the
chain order left at most 4.2 ps of hop to a later clock at FF.

3 Release against releases 1.4 and 1.3
======================================

Table 1 sets release 1.5's figures against release 1.4's (record
release_v1_4) and release 1.3's (record release_v1_3).

.. list-table:: Table 1. Releases 1.3, 1.4 and 1.5
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - Module setup SS; hold SS, FF
     - +38.7; +25.7, +5.9 ps
     - +90.9; +27.4, +6.6 ps
     - +90.9; +27.4, +6.6 ps (unchanged)
   * - Top setup SS; hold SS, FF
     - +35.1; +35.4, +8.1 ps
     - +36.1; +39.5, +9.6 ps
     - +36.5; +36.8, +8.1 ps
   * - Flat setup SS; hold SS, FF (port reference of section 8)
     - not measured so
     - +25.5; +30.4, +7.1 ps
     - +38.7; +27.3, +7.1 ps
   * - Flat setup SS; hold SS, FF (reference pin, releases up to 1.4)
     - +28.3; +26.0, +7.3 ps
     - +25.5; +30.4, +7.1 ps
     - +24.0; +27.3, +7.1 ps (setup would miss +26.3 ps)
   * - Port register spread at SS, top
     - 41.1 ps
     - 42.4 ps
     - 36.9 ps
   * - Lanes' arrival at SS after the tree
     - 432 to 448 ps
     - 453.6 to 474.4 ps
     - 444.8 to 464.4 ps
   * - Hold delay cells, top (from repair, port cells)
     - 4,781 (2,733, 2,048)
     - 7,797 (5,749, 2,048)
     - 2,913 (865, 2,048)
   * - Fabric input, scan hop cells
     - 618, 1,723
     - 3,115, 1,898
     - 744, 23
   * - Power at TT, block
     - 313.1 mW
     - 311.6 mW
     - 311.0 mW
   * - IR, top VDD, VSS
     - 2.263, 2.445%
     - 2.250, 2.427%
     - 2.169, 2.426%
   * - Cells, top final; cell area
     - 38,753
     - 42,780; 6,192.7 um2
     - 37,953; 5,903.3 um2
   * - Top wire length
     - not recorded here
     - 373,531 um
     - 382,487 um

4 Clean build and release runs
==============================

A fresh clone of commit 181440b, with build/ linked to an empty folder, ran
``make signoff`` in 1 h 2 min 30 s, exit 0::

    SIGNOFF PASS d2d_module: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pibgorn_d2d: 31 passed; not applicable: antenna, rebuilt, faults
    check_targets: 30 passed, 0 failed, 0 open
    scan-capture d2d_module: latest first detection at pattern 84 of patterns 0 to 191, within the first half (0 to 95)
    scan-capture pibgorn_d2d: latest first detection at pattern 29 of patterns 0 to 191, within the first half (0 to 95)

The record check compared every figure with runs/signoff.csv and passed.
Its final DEFs (top fca85b95..., module 67570d13...) and all 21 hand-off
files equal those of the record build of section 2. From the same
checkout, ``signoff run --release`` gave SIGNOFF PASS at d2d_module (30
passed, 11 min 10 s) and at pibgorn_d2d (31 passed, 31 min 9 s).

``.ci/run`` from a clean clone of commit 181440b with an empty HOME passed
8 of 8 steps in 890 s (14 min 51 s in all, with its installs).
