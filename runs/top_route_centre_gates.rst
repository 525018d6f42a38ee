=================================================
Routing of pibgorn_d2d with Centre Clock Gates
=================================================

1 Run
=====

The module now routes its signals on M2 to M5, with its supply stripes on
M6, and its abstract has no M6 obstruction. The module also holds 10 ps
more hold margin on phy_tx_data, through a minimum output delay of -10 ps.
At the top the 96 clock gates of the ingress registers and of the egress
head and skid registers are fenced in the centre box, beside fab_in_valid
and fab_out_ready, which drive their enables. ``make final-module
gds-module views-module`` rebuilt the module, and ``make groute-top`` ran
the top twice: first on the RTL of the first routing, then on the RTL with
the centre-to-lane paths registered. Every step ran on 8 threads.

2 Module
========

The module took 54 s from synthesis to its views. Table 1 gives its final
figures next to the scratch trial of the same layer set.

=====================  ================  ================
Figure                 Scratch trial     This run
=====================  ================  ================
Setup WNS, SS          +40.9 ps          +29.3 ps
Hold WNS, SS           +17.0 ps          +15.6 ps
Hold WNS, FF           +6.9 ps           +7.6 ps
Router violations      0                 0
Utilization            55%               56%
=====================  ================  ================

The worst setup end is scan_en, which the flow leaves free. Global routing
used M2 to M5 at 18% to 36%, and M6 holds no signal wire. The views step
stops on any signal wire or via above M5, and it stopped on the M2 to M6
database of the first routing (1,453 nets). The floorplan check passed.
``signoff run --only slack,electrical,routing,drc,lvs`` passed all five
checks in 3 min 7 s:

::

    PASS  lvs          7 of 7 items passed, 42 s
    PASS  electrical   13 of 13 items passed, 53 s
    PASS  slack        42 of 42 items passed, 53 s
    PASS  routing      6 of 6 items passed, 77 s
    PASS  drc          3 of 3 items passed, 186 s

Setup slack at sign-off is +41.6 ps (SS) and hold slack +12.6 ps (SS),
+8.0 ps (TT) and +4.2 ps (FF), the FF end being tx_flit_data[42].

3 Top, First RTL
================

With the gates at the centre, the enables of the port paths meet after the
tree, at -2.5 ps (fab_out_ready to u_egress.g_slice[30].u_skid_gate) where
the first routing missed by 55.7 ps. Repair then stopped at legalization:

::

    [INFO RSZ-0032] Inserted 8864 hold buffers.
    [ERROR DPL-0036] Detailed placement failed, 59 sites short

The first routing needed about 5,200 hold cells. A census of the ends
within the 10 ps margin at FF after the tree shows where the rest comes
from:

==========================================================  =====  ==========
Ends                                                        Count  Worst
==========================================================  =====  ==========
module phy_tx_data to phyK_tx_data pins                     2,549  -2.4 ps
fab_in_data to ingress registers                            2,048  -78.6 ps
module rx_flit_data to egress skid registers                1,813  -49.7 ps
module rx_flit_data to egress head registers                  742  -26.2 ps
egress skid to egress head registers                          654  -20.6 ps
==========================================================  =====  ==========

The egress registers now take their clock from the centre, so their clock
path and that of the module pins beside them share only the root. The 5%
early and late derates on some 280 ps of separate tree at FF are then no
longer taken back by reconvergence, and the module-to-egress ends need
20 to 50 ps of delay that they did not need with the gates in the lanes.
The phy_tx_data ends are wires that the top cannot pad, and they still
read -2.4 ps on placement estimates.

4 Top, Registered RTL
=====================

The second run read the RTL with the centre-to-lane paths registered
(8,395 flops, 26,455 cells at placement) and, as a trial, allowed only the
two largest delay cells for hold. Legalization then passed at 85.9% of the
strip, but repair had reported the strip full (RSZ-9906), and the cells
were moved far from their nets. Table 3 gives the stages.

==================  ==========  ===========  =========  =========  ===========
Stage               Setup SS    TNS          Hold SS    Hold FF    Instances
==================  ==========  ===========  =========  =========  ===========
8_cts               -26.0 ps    -120 ps      -110.7 ps  n/a        27,223
9_repair            -67.9 ps    -1,596 ps    -34.4 ps   -43.0 ps   37,069
10_groute (before)  -566.3 ps   -80,918 ps   -237.3 ps  -219.4 ps  37,069
10_groute           -507.1 ps   -98,394 ps   -197.4 ps  -181.4 ps  39,658
==================  ==========  ===========  =========  =========  ===========

The first global route of the repaired top had 50 overflowing gcell edges
in all (4 horizontal and 2 vertical at most in one gcell), against 16,883
over the M1 to M6 abstract, with M6 at 18% and M7 at 12%. The routing
fault is cured. After repair at global routing the incremental route left
an overflow of 44,107 on the moved cells, so detailed routing was not
started, and the trial setting was taken back.

The worst setup end after repair is fab_in_valid into the ingress gates
(u_lane0.g_ingress[0].u_gate, -67.9 ps). A gate at the centre is clocked
early in the tree, at 248 to 283 ps at SS after repair, while the top's
registers, from whose mean arrival the input delay counts, are clocked at
499 to 557 ps (median 536 ps). The enable loses that difference.

5 Open
======

The top does not reach detailed routing. The strip has no room for the
hold cells that the centre gates add on the module-to-egress ends, and the
ingress gate enables lose the time by which the centre is clocked early.
Both point to leaving the egress gates in the lanes, or to a lane-local
register on each enable, which the RTL would need. Detailed routing, the
final database, GDS, flat timing and the top's sign-off were not run, so
the top's [files] still name the placed DEF. The phy_tx_data hold at the
top was read on placement estimates only.

What Followed
=============

The centre fence for the ingress and egress clock gates was taken back out
of the flow, since it cost far more hold than it gained in setup: the gates
stay with their lanes, as in the first routing. The module's layer change
and the registered centre-to-lane paths of the RTL stay. Review finding R10
is open at the top: with the gates in the lanes, fab_out_ready reached the
egress gate enables at -55.7 ps after routing, and with them at the centre
the enables passed but 2,555 hold ends failed.
