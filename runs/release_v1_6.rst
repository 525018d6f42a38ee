.. ============================================================================
.. release_v1_6.rst  New top layouts with the mended activation handshake
.. ============================================================================

=============================================
Run Record: Release 1.6 and Grade Release 2.1
=============================================

1 Runs
======

Release 1.5 and grade release 2.0 shared one fault of the activation
handshake (record stale_markers) and timed the block flat on each level's
own extraction. The RTL of commit 8c9b01e mends the handshake in the top's
lanes and link state machine, and flat timing now reads one extraction of
the merged layout (record flat_merged). The modules' RTL did not change.

Both tops were laid out again from synthesis with ``make`` and ``make
GRADE=1g2``, at the flow's fixed thread counts (module 4, top 7), in the
project's build folder. The modules were built from the same commit and
their final DEFs equal those of release 1.5 (67570d13...) and grade release
2.0 (0d97ca89...). Each level then had one whole sign-off run with
``--record``, one at a time, and the project's own checks ran on the same
build.

Not run: ``make signoff`` from a clean checkout with an empty build
folder, ``signoff run --release`` on any level, and the drill's sign-off
(``make drill-signoff``). ``make drill-top`` applied the drill's edits to
the new 1.0 GHz top and reported its timing; the drill was last signed off
on release 1.4 (commit 5b94d1c).

2 Layout Runs
=============

Table 1 gives the tops' flow timing after the ECO stage, on its own
extraction (reports/12_eco_timing.rpt).

=================  ==============  ==============
Figure             pibgorn_d2d     pibgorn_d2d_1g2
=================  ==============  ==============
Setup, SS          +40.7 ps        -28.1 ps
Hold, SS           +16.8 ps        +24.7 ps
Hold, FF           +10.4 ps        +9.9 ps
Top registers, SS  391 to 464 ps   375 to 458 ps
=================  ==============  ==============

The ECO stage reads output ports against the reference pin, which counts
up to 66 ps worse than sign-off (specification, section 8). At the grade
its worst end is u_egress.g_lane[5].select_q[1] to fab_out_data[1380].

3 The 1.0 GHz Levels
====================

Both levels passed sign-off in their whole runs, each on its own:

.. code-block:: text

   SIGNOFF PASS d2d_module: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pibgorn_d2d: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass levels d2d_module build/signoff/d2d_module/report.json says PASS
   pass port_skew/func/SS/core_clk: 0.038957 ns (at most 0.05), u_lane6.ingress_n_q[172]$_DFF_P_/CLK
        at 0.3901, mean 0.4291; 0 of 6276 port registers over
   pass frozen pins 0 changes / pin_order 0 changes / outline 0 changes

``make check-targets`` then passed 30 of 30, none open. Table 2 gives the
top against release 1.5 (record release_v1_5). The module's figures did not
change: setup +90.9 ps at SS, hold +27.4 ps at SS and +6.6 ps at FF,
35.54 mW, IR 0.458% and 0.449%.

=============================  =================  =================
Figure, top                    Release 1.5        Release 1.6
=============================  =================  =================
Setup, SS                      +36.5 ps           +44.2 ps
Hold, SS / FF                  +36.8 / +8.1 ps    +16.2 / +9.6 ps
Port register spread, SS       36.9 ps            39.0 ps
Hold delay cells               2,913              2,690
Power, TT workload             311.0 mW           311.2 mW
IR drop, VDD / VSS             2.17% / 2.43%      2.24% / 2.43%
Cells, synthesized / final     21,191 / 37,953    21,827 / 38,022
SLVT share of the top's cells  2.3%               4.1%
Coverage, lines / branches     100% / 99.2%       100% / 99.2%
Mutants, all / control         100% / 100%        96.7% / 100%
=============================  =================  =================

Flat timing of the merged layout read setup +39.3 ps at SS with either
port reference, hold +16.8 ps at SS and +6.9 ps at FF. Each level's own
extraction read +41.8, +18.5 and +7.2 ps on the same layouts (record
flat_merged). The own checks passed: scan shift of all 62 chains, the
capture test (module 146 of 146 faults, last first detection at pattern 84;
top 284 of 284, pattern 40), scan_en timing (+3.48 ns setup, +4.61 ns hold
at SS), reset-x, the test_mode reset test, handshake-stale and its bad
case, both floorplan checks, the spare maps (largest distance 16.50 and
16.68 um), the tree loops' bad cases, the merge's bad cases and the
hand-off views (``make handoff``).

The ECO stage's rule for late clock leaves is for the grade and off at
1.0 GHz. On the layout built before the held ready marker, the 1.0 GHz
top's ECO and final stages gave the same final DEF with and without the
rule in the script (e1f8fb23...).

4 The 1.2 GHz Grade
===================

The module passed, and the top passed every check but one:

.. code-block:: text

   SIGNOFF PASS d2d_module_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pibgorn_d2d_1g2 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
   fail port_skew/func/SS/core_clk: 0.045292 ns (at most 0.04165), u_egress.accept_q[6]$_DFF_P_/CLK
        at 0.4579, mean 0.4126; 1 of 6280 port registers over

The top was laid out three times at the grade, each from the same RTL of
commit 8c9b01e or its first form, and each judged by sign-off:

1. With the RTL before the held ready marker, sign-off's clocks check read
   lane 3's slice 14 egress registers 41.96 ps after the mean (one clock
   leaf 6.5 ps behind its eight siblings). The ECO's leaf rule then gave
   that leaf's BUFx8 the fastest threshold (commit 3d54c3e), and the
   registers stood 36.3 ps after the mean by the sink arrivals of a
   sign-off timing run, whose clocks check was stopped for the next run. A lag of 4 ps moved seven
   leaves and left FF hold at -1.7 ps in the flow, so 6 ps was kept.
2. With the held ready marker the tree came out some 50 ps earlier and
   sign-off's slack check read -13.6 ps at SS on u_module0's rx_flit_valid
   into lane 7's select register. The ECO had kept that register's clock
   because the layout tool read its fabric outputs at +17.3 ps, where flat
   timing gave +71.5 ps.
3. With the ECO reading paths to outputs as sign-off does (commit 9a99308)
   the register took the later clock, and sign-off's slack check passed at
   +5.2 ps setup and +8.9 ps FF hold. The clocks check then read
   u_egress.accept_q[6], which the ECO had also moved in run 2, 45.3 ps
   after the mean, where the ECO's own reading kept it within 28 ps.

``make GRADE=1g2 check-targets`` gave 35 passed, 0 failed and 2 open, the
port register spread (45.3 ps) and flat setup at SS on the merged layout
(-4.3 ps, fab_out_ready into lane 7's egress read register), which stand in
signoff/pending. Table 3 gives the grade against grade release 2.0 (record
release_v2_0).

===========================  =================  =================
Figure, grade top            Release 2.0        Release 2.1
===========================  =================  =================
Setup, SS                    +3.3 ps            +5.2 ps
Hold, SS / FF                +25.8 / +6.1 ps    +26.1 / +8.9 ps
Port register spread, SS     40.7 ps            45.3 ps
Flat setup / FF hold         +0.4 / +7.8 ps     -4.3 / +9.3 ps
Hold delay cells             3,560              3,731
Power, TT workload           378.2 mW           376.6 mW
IR drop, VDD / VSS           2.18% / 2.44%      2.18% / 2.43%
===========================  =================  =================

Release 2.0's flat figures were read with each level extracted alone. The
grade's own checks passed on the final layout: scan shift, the capture
test (last first detection at pattern 9 in the module and 23 at the top),
scan_en timing, both floorplan checks, the spare maps, the tree loops' and
the merge's bad cases, and the hand-off views.

5 Not Checked
=============

The drill's sign-off, the clean-checkout build and the release runs were
not run. reset-x and the test_mode reset test ran on the RTL. The
stale-marker fault's remaining window, an activate command at both ends
within one round trip, has no bench run (record stale_markers).
