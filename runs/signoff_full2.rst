.. ============================================================================
.. signoff_full2.rst  Whole sign-off runs of both levels on the frozen RTL
.. ============================================================================

=============================================
Whole Sign-off of Both Levels, Frozen RTL
=============================================

1 Runs
======

The RTL of commit 400607e, the module flow of commit e4328e3 and the top
flow of commit 89b1cba were built from an empty build folder by ``make
final-module gds-module views-module``, ``make final-top gds-top`` and ``make
flat-timing``, on 4 threads for the module and 7 for the top. ``signoff run
--record`` then ran whole on d2d_module (9 min 26 s, 8 jobs) and on
pibgorn_d2d (27 min 57 s, 8 jobs). ``make scan-shift``, ``make reset-x``,
``make check-targets``, ``make check-floorplan-top`` and ``make
check-block-ports`` ran on the same layouts.

2 Verdicts
==========

::

    SIGNOFF PASS d2d_module: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN pibgorn_d2d (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open check is electrical:

::

    fail port_buffers: 9084 ports meet logic with no buffer or pad between: fab_out_data[0], ...

Of the 9,084 ports, 7,221 are PHY and scan ports wired straight to module
pins. Sign-off counts a module pin as logic there, although the module's
own run passes the same check on those pins; ``make check-block-ports``
follows each of them into the module's routed DEF and finds one buffer,
delay buffer or inverter at every one. The other 1,863 are fab_out_data
and ``lnk_`` outputs driven by gates, a miss of the design (record
top_route_r10).

3 Figures
=========

Table 1 gives the main figures of both runs and of the project's own
checks.

=============================  ============================  ============================
Figure                         d2d_module                    pibgorn_d2d
=============================  ============================  ============================
Setup, SS / TT / FF            +27.9 / +176 / +253 ps        +6.3 / +117 / +168 ps
Hold, SS / FF                  +34.2 / +7.6 ps               +26.9 / +1.5 ps
Static IR drop, VDD / VSS      0.458% / 0.449% (of 0.5%)     2.34% / 2.44% (of 2.5%)
Power, workload at TT          35.6 mW                       307.6 mW
Synthesized cells              17,918                        21,447
Final cells                    22,392                        34,004 (590 taps, fill aside)
die_area_um2                   9,821.4                       94,977
Coverage, lines / branches     100% / 98.7%                  100%, 99.2%
Mutants, all / control         93.3% / 85%                   96.7%, 100%
DRC, LVS                       clean                         clean
Scan chains shifted            6 of 6                        56 of 56 (48 in modules)
=============================  ============================  ============================

3.1 Flat timing
---------------

``make flat-timing`` read both levels' final netlists and extracted
parasitics, each module's with its instance path, one corner a session,
with the top's port reference. Table 2 compares it with each level's own
timing in the layout flow.

==================  ============  ============  ============  ==============
Corner and check    Inside a      Top alone     Across the    Level's own
                    module                      boundary      (module, top)
==================  ============  ============  ============  ==============
SS setup            +15.0 ps      +10.1 ps      +85.4 ps      +15.0, +2.5 ps
SS hold             +35.0 ps      +25.5 ps      +23.1 ps      +16.9, +25.5 ps
FF hold             +8.0 ps       +2.3 ps       +1.6 ps       +8.0, -1.4 ps
==================  ============  ============  ============  ==============

Setup and FF hold inside the module read the same flat as in the module's
own flow. The top's flow reads fab_in_data[827] 1.4 ps short of hold at
FF, while the flat run and the top's sign-off run both met hold; the cause
of that difference was not looked into.

4 Not Done
==========

The top is not signed off while port_buffers stays open. IR drop at the top
(2.44% on VSS) leaves 0.06% of its 2.5% share. The mutants and coverage of
this run rest on the same ten bench runs as CI's.
