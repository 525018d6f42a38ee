.. ============================================================================
.. release_v1_7.rst  Clean builds of releases 1.7 and 2.2
.. ============================================================================

=====================================================
Run Record: Clean Builds of Releases 1.7 and 2.2
=====================================================

1 Runs
======

Each grade was built by one ``make signoff SIGNOFF_RECORD=--record`` in a
fresh clone of its own with build/ linked to an empty folder. The 1.0 GHz build ran from commit 81de911 and the
grade's (``make GRADE=1g2``) from commit fe2e7a6, which adds only the
models' document, the message model and document text to it. Both commits
hold the RTL of commit 10ca336 and the layout scripts of commit 81de911.

The 1.0 GHz build took 5,948 s and stopped at check-targets::

    SIGNOFF PASS d2d_module: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: antenna, rebuilt, faults, record
    FAIL ir_vdd_top               2.4077% (pass in sign-off); release 1.4 2.2496%, at most 2.2596%
    check_targets: 29 passed, 1 failed, 0 open

The top's VDD drop stands in signoff/pending since commit f0b9aab, and
``make -k own-checks handoff`` from that commit in the same clone ran the
remaining own checks and the hand-off in 2,241 s, exit 0, with
check-targets at 29 passed, 0 failed and 1 open.

The grade's build took 6,698 s and exited 0::

    SIGNOFF PASS d2d_module_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pibgorn_d2d_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record
    pass port_skew/func/SS/core_clk: 0.038506 ns (at most 0.04165),
         u_egress.g_lane[3].g_slice[14].entry0_q[52]$_DFF_P_/CLK at 0.5091, mean 0.4706
    check_targets: 37 passed, 0 failed, 0 open
    scan-capture pibgorn_d2d: latest first detection at pattern 34 of patterns 0 to 191

The grade's module sign-off run began some 4 minutes before the 1.0 GHz
top's ended, and the 1.0 GHz own checks ran beside the grade's sign-off
runs. The
run table's rows for each grade come from its own ``--record`` run.

2 Figures
=========

Table 1 gives the main figures of the whole runs. The final DEF of
pibgorn_d2d is 97c27fac... and that of d2d_module 67570d13..., and those of
pibgorn_d2d_1g2 and d2d_module_1g2 are cdc6d64e... and 0d97ca89.... Each
top's equals the layout that the attempts of record hold_off were read on,
and each module's is release 1.5's or grade release 2.0's.

=====================================  ===================  ===================
Figure                                 pibgorn_d2d          pibgorn_d2d_1g2
=====================================  ===================  ===================
Setup at SS / TT / FF                  +44.8 / +168.6 /     +12.1 / +100.8 /
                                       +222.8 ps            +150.5 ps
Hold at SS / TT / FF                   +36.9 / +21.9 /      +26.9 / +16.7 /
                                       +10.6 ps             +8.1 ps
Port register spread, SS / TT / FF     40.3 / 27.5 /        38.5 / 35.6 /
                                       23.7 ps              33.2 ps
Mean core_clk arrival, SS              469.1 ps             470.6 ps
Power, workload at TT                  309.6 mW             375.7 mW
Static IR drop, VDD / VSS              2.408 / 2.417%       2.173 / 2.427%
Flat setup SS                          +42.9 ps             +2.9 ps
                                       (reference pin)      (reference arrival)
Flat hold SS / FF                      +30.8 / +7.0 ps      +27.6 / +8.2 ps
Hold delay cells                       2,821                3,657
Coverage, lines / branches             100 / 99.2%          100 / 99.2%
Mutants, all / control                 96.7 / 100%          96.7 / 100%
=====================================  ===================  ===================

The 1.0 GHz module's figures are release 1.5's: setup +90.9 ps at SS,
hold +27.4 ps at SS and +6.6 ps at FF, 35.4 mW at TT and 0.458 / 0.449% of
IR drop. Its power fell from 35.5 mW because the workload run takes 3,492
cycles where it took 3,417: the hold-off delays the activation that opens
it.

3 The Open Target
=================

The top's static IR drop on VDD reads 2.408%, within sign-off's 2.5% but
above the release target of release 1.4's 2.250% plus 0.01 point. The
worst nodes lie in one row, y = 127.2 um, from x = 125.6 to 129.6 um::

    clkbuf_leaf_2__10641_           127.4940 127.1700 0.683146
    clock_tap_1                     127.4400 127.1700 0.683146
    rebuffer3596                    127.9800 127.1700 0.683224
    clkbuf_4_1__f_clock_lane_1_net  128.7900 127.1700 0.683343
    clkbuf_0_clock_lane_ingress1_net 129.5460 127.1700 0.683626

Lane 1's clock tap and its root and branch buffers stand side by side there
with repair buffers. No layout that spreads them was tried, so the target
stays open with this figure.

4 Not Run
=========

``signoff run --release`` was not run at any level. The ECO drill's edits
applied to the new 1.0 GHz top (``make drill-top``, exit 0), and its
sign-off was not run.
