.. ============================================================================
.. release_v1.rst  Release 1.0 build and sign-off from a clean checkout
.. ============================================================================

=======================
Run Record: Release 1.0
=======================

1 Runs
======

A clean clone of commit 8fa8af6, with build/ linked to an empty folder, ran
``make signoff`` in 44 min 57 s: both levels from RTL to GDS, the whole
sign-off run of each, the project's own checks and ``make handoff``. Both
routed databases came out identical to those of record signoff_full3 (the
final DEF of each level has the same checksum). ``signoff run --release``
then ran on each level from the same checkout, 6 jobs each (11 min 42 s
for the module, 36 min 42 s for the top). The CI command
(.ci/run) passed on another clean clone of the same commit, 8 steps in 738 s.

2 Verdicts
==========

::

    make signoff:        SIGNOFF PASS d2d_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff:        SIGNOFF OPEN pibgorn_d2d (not signed off): 29 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults
    signoff --release:   SIGNOFF PASS d2d_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff --release:   SIGNOFF FAIL pibgorn_d2d (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

The top's open item is the placement legality check of record
signoff_full3, which gives no verdict on the top's two strips of rows. A
release run honours no pending row, so the top's release run fails on it.
The block is therefore released without sign-off at the top, on the
routed databases of signoff_full3.

3 Own checks and views
======================

From the same ``make signoff``:

::

    scan-shift d2d_module: 6 of 6 chains shift in simulation
    scan-shift pibgorn_d2d: 56 of 56 chains shift in simulation
    reset-x d2d_module: PASS
    reset-x pibgorn_d2d: PASS
    check_targets: 9 passed, 0 failed
    flat ss setup: worst 15.456665 ps; inside a module 34.895629, top 15.456665, across the boundary 36.227539
    flat ss hold: worst 25.724456 ps; inside a module 26.010589, top 25.724456, across the boundary 45.495300
    flat ff hold: worst 7.38449 ps; inside a module 7.384490, top 8.471923, across the boundary 12.879806
    check_floorplan: 0 failure(s)    (module and top)
    check_no_64x256: PASS, 16 file(s)

``make handoff`` wrote the 19 views of the README's table: GDS, LEF and
Liberty at SS, TT and FF of both levels, their netlists and SPEF, the four
SDC files and the platform set-up script.

4 Figures
=========

The release runs gave the figures of record signoff_full3 (the record check
holds them within 2% of runs/signoff.csv): setup +39.7 ps and +22.6 ps at
SS, hold +5.7 ps and +7.5 ps at FF, IR 0.458% and 2.45%, 35.8 mW a module
and 313.1 mW in all, for the module and the top.
