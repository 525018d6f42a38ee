==================================
First Routing of pibgorn_d2d
==================================

1 Run
=====

``make groute-top`` took the top from synthesis against the routed
module's SS view through floorplan, grid, placement, clock tree, repair at
SS and FF and global routing. The module entered through the abstract and
the three timing views written from its routed database, one corner a
session. The run stopped at global routing with overflow, so detailed
routing was not started. The layout tool's buffering against crosstalk was
switched off through its hook, as the run record of the routing over an
M6-free module explains. Every stage ran on 8 threads. Placement took
15 s, the tree 4 s, repair 35 s and global routing 50 s.

2 Clock Tree
============

The first tree was built on the net of the core_clk port alone. The tree
builder then leaves every net behind a clock gate as it stands, and 7,533
of the 8,016 top registers sit behind the 166 gates, so their latency
spread over 56 ps and the largest register clock slew was 312 ps. The tree
is now built on the whole clock, and the receive clocks stay plain wires
of 4 um from their south-edge pins to the module pins.

The tree is balanced against the max_clock_tree_path of the module views
(about 200 ps at SS). Table 1 gives the arrivals at SS with placement
parasitics.

===========================  ======================
Sink                         Arrival (SS)
===========================  ======================
Module core_clk pins         237 to 279 ps
Top registers                441 to 473 ps, median 462 ps
Tree                         512 buffers, 15,474 um
Largest clock slew           44 ps
===========================  ======================

3 Repair
========

With scan_en free in the flow, its paths were timed at 1 GHz against
core_clk and against every receive clock, whose input delays count from
the clock pin because the top has no register on them. Setup repair
built chains of buffers from -994 ps, and hold repair padded scan_en by
450 ps. Both sign-off modes hold scan_en by case analysis, so the flow
now takes scan_en's own paths out of timing and leaves its buffering to
repair_design.

Hold then needed about 5,200 delay cells, nearly all on the 2,048 fabric
inputs at FF:

::

    min  -62.4  fab_in_data[80]  u_lane0.g_ingress[1].data_n_q[16]$_SDFF_PP1_/D  (FF)
    min  -91.2  scan_in[4]       u_module0/scan_in[4]                           (SS)

The input launches at the early arrival of the reference register and is
caught at the late arrival of the register, 55 ps apart at FF. Repair
buffers join no region, and the free rows of the strip filled up (1,025
sites short at legalization). Hold and port buffers now join the lane
region of the registers that they serve, and hold repair may add up to
40% buffers. The receive-chain scan inputs of the modules need about
100 ps after the receive clock pin and repair left them (RSZ-0064), so a
pass puts delay cells in front of those module pins. A second setup pass
after hold recovers the broadcast handshake paths that hold cells had
lengthened (fab_in_valid to u_lane7.discard_q, from -21.4 to +14.6 ps).

Table 2 gives the figures before and after repair.

=====================  ==============  ==============
Figure                 After tree      After repair
=====================  ==============  ==============
Setup WNS, SS          +1.4 ps         +10.6 ps
Setup TNS, SS          0               0
Hold WNS, SS           -88.8 ps        +27.2 ps
Hold WNS, FF           -62.4 ps        +0.5 ps
Instances              26,405          34,300
Strip utilization      69.5%           79.5%
=====================  ==============  ==============

4 Global Routing
================

Global routing ended 20,559 tracks short on 16,883 gcell edges (congestion
M2 9,334, M4 6,870, M6 4,685) and stopped (GRT-0116). The overflow lies over the whole strip,
most of it between x = 129 and 516 um, where the centre's nets cross the
middle lanes. The router's own diagnosis was:

::

    [WARNING GRT-1285] 525 nets must cross the edge of the area from (0.0, 0.0)
    to (281.6, 137.7) um, but at these settings the router counts 488 tracks across it

The module's abstract blocks M1 to M6 over its whole outline, so every
horizontal wire of the top must run in the 10.26 um strip on M2, M4 and
M6. The horizontal demand of the global routes in the strip was measured
from the route guides against the strip's tracks, less the M2 rails and
the M6 straps.

==========================  ============  ============  ============
Stage                       M2            M4            M6
==========================  ============  ============  ============
Capacity in the strip       157,000 um    147,000 um    100,000 um
Global placement            134,082 um    133,317 um    80,343 um
After repair                160,000 um    160,000 um    87,000 um
==========================  ============  ============  ============

Demand reaches 86% of the strip's tracks at global placement and exceeds
them after repair. The thin strip turns the lanes' local wiring into
horizontal wiring, while the vertical layers M3, M5 and M7 stay at 26%,
23% and 2%. Of the horizontal wire after repair, 38% are repair buffer
trees of broadcast nets (scan_en, the flit and busy timeouts, the lock
threshold, test_mode) and 24% the lanes' own logic.

Table 4 gives the attempts, judged at global routing on the repaired
database by the count of overflowing gcell edges in the congestion report.

==================================================  ==============
Attempt                                             Overflowing
==================================================  ==============
Adjustment 0.25 on M2 to M7                         10,121
Adjustment 0.15 on M2 to M7                         10,059
Adjustment 0.10 on M2 to M7                         9,164
Adjustment 0 on M2 to M7                            549
Decoder group registers fenced with their lane      10,347
Same, M2 rails taken out (trial only)               7,596
Rows in the upper 30 um of the channels             9,854
Final settings (M2 0.25, M3 0.15, others 0.10)      6,597
==================================================  ==============

None closes, and the trials that changed the floorplan were taken back.
A module abstract that leaves M6 free, with the module routed on M2 to M5,
routed the same top to 31 and then 13 overflowing edges and through
detailed routing with no violation. That run is recorded as the routing
of the top over an M6-free module.

5 Open
======

The top does not route with the committed module. Detailed routing,
antenna check, fill, the final database, GDS and flat timing were not run
on it. The fix needs the module to route on M2 to M5 and to write its
abstract with M6 blocked only under its supply stripes.
