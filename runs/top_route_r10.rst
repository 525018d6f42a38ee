.. ============================================================================
.. top_route_r10.rst  First routed top and its first whole sign-off run
.. ============================================================================

==============================================
First Routed Top and its Whole Sign-off Run
==============================================

1 Runs
======

Three changes came before this run. fab_in_valid and fab_out_ready no
longer reach a clock-gate enable (review finding R10, specification
sections 5.1 and 5.2). The bench no longer judges fab_out before the core
reset has acted, which had failed gate simulation. Estimates after the
clock tree follow the extraction rules. ``make final-top gds-top`` then
took the top from synthesis to GDS in about four minutes on 8 threads,
``make flat-timing`` timed both levels flat, and ``signoff run`` ran whole
on the module (commit 6b57af5 with the uncommitted port-reference change of
the flat script, 8 min 38 s) and then on the top (26 min, 8 jobs).

2 Clock Tree on Global Routes
=============================

Before the extraction rules were read, the top's tree read far later on
the global routes than at placement, and repair at global routing padded
thousands of hold ends that met once extracted. Table 1 gives the arrival
at the top's registers (SS) from the stage reports.

=======================  =====================  =====================
Stage                    Layer values only      Extraction rules
=======================  =====================  =====================
9_repair (placement)     445.9 to 466.7 ps      not rerun
10_groute                518.6 to 708.2 ps      432.5 to 482.7 ps
10_groute setup SS       -137.6 ps              -2.1 ps
10_groute hold FF        -100.6 ps              +1.0 ps
=======================  =====================  =====================

3 Routed Top
============

Detailed routing ended with no violation and no antenna fault. Table 2
compares the final layout with the routed scratch trial of the last record.

=====================  =====================  =====================
Figure                 top_route_m6_free      This run
=====================  =====================  =====================
Setup WNS, SS          -77.6 ps               +3.8 ps
Hold WNS, SS           +12.4 ps               +20.3 ps
Hold WNS, FF           -5.4 ps                -1.7 ps
Router violations      0                      0
=====================  =====================  =====================

The worst setup ends after routing are now inside lane 4 (+3.8 ps), then
fab_in_valid to a lane's tx_valid_q (+10.6 ps) and fab_out_ready to the
egress selects (+10.7 ps). Flat timing read the same top figures, +24.2 ps
setup inside a module, +7.2 ps hold at FF inside a module and +5.3 ps hold
across the boundary, once the flat script took its port reference from the
top's own registers as the top's sign-off does.

4 Sign-off Findings
===================

The top's first whole sign-off run passed lock, placement, size, grid,
design, bench, coverage and mutants, and every check that the pending list
held only because the top had no routed layout. Its own failures were:

::

    fail slew/func/SS: 1 pins over; worst u_module2/ctl_offset[1] 0.3123 ns (at most 0.2812)
    fail port_buffers: 9129 ports meet logic with no buffer or pad between
    fail hold/func/FF: -0.002435 ns, u_lane1.idle_count_q[12]$_DFF_P_/QN to u_lane1.flit_limit_q[11]$_DFF_P_/SI
    fail reset/core_rst_n: core_rst_n reaches u_cfg_decoder.g_group[0].u_gate.u_icg.ENA, which is no flip-flop
    fail drop/VSS: 27.504 % (at most 2.5), 193 mV at _30039_ (602.505, 129.06)
    fail rule/M7.W.2: 1 of 'Max. horizontal width of M7 : 640nm' at (344.87, 136.42)

Setup was +22.0 ps and power 306 mW. The causes and fixes:

* The slew and the hold ends are the last few ps lost between global and
  detailed routing. A timing ECO stage on the routed database (12_eco)
  now repairs them on extracted wires and routes the touched nets again.
* The VSS drop came from the north strip, whose M6 VSS stripes lay under
  no M8 strap, so the strip's ground reached the M8 grid only through the
  cell rails. VDD happened to overlap and read 2.4%. M7 straps across the
  whole core now join M6 to M8.
* The M7 width fault was the landing of that accidental VDD via stack,
  as long as the die. The M6 to M8 connection is taken out.
* The reset synchronizer's output opened the clock gates of the settings
  and training registers during reset. Those gates and their registers now
  take a registered copy of the reset, in each lane and in the decoder.
* Of the 9,129 ports, 7,224 are PHY and module scan ports wired straight
  to module pins, which sign-off counts as logic. The rest are fab_out_data
  and ``lnk_`` outputs driven by gates.

The module's whole run at the same time failed only on the pending rows
for gate simulation and the record, which now pass, and on IR drop: VSS
read 0.517% against the module's 0.5% share. With its M5 straps 3.6 um
apart instead of 5.4 um it read 0.458% (``signoff run --only power,ir`` on
a scratch build).

5 Not Done
==========

Buffers for the top's ports did not fit the north strip, whose rows stand
at 81% after hold repair. Put in for every port at placement, into the lane
fences, they left lane 3's lock counters 180 ps short at global routing, and
the ECO's routing then ended with 10,361 violations. Put in for the outputs
alone (1,960 ports), legalization after repair failed for want of sites
(DPL-0036). Both were taken back, so fab_out_data and the ``lnk_`` outputs
still leave logic gates.
