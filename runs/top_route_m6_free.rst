=============================================
Routing of pibgorn_d2d over an M6-free Module
=============================================

1 Run
=====

The first routing of the top stopped at global routing, because the
module's abstract blocks M1 to M6 and the top's horizontal wiring then has
only the 10.26 um north strip. This run tests the fix. A scratch copy of
the module's back end routed the module on M2 to M5, with its supply
stripes on M6 as before, and the top read its abstract with the M6
obstruction taken out, so that the stripes are the only M6 shapes of the
module. The top then ran ``make final-top``, ``make gds-top`` and ``make
flat-timing`` of the project's flow, with only the module's files
replaced. No project file holds these changes. The figures show what the
fix gives and are not those of the committed module.

2 Module on M2 to M5
====================

Table 1 compares the module's final figures on both layer sets.

=====================  ==============  ==============
Figure                 M2 to M6        M2 to M5
=====================  ==============  ==============
Setup WNS, SS          +41.6 ps        +40.9 ps
Hold WNS, SS           +25.4 ps        +17.0 ps
Hold WNS, FF           +8.2 ps         +6.9 ps
Global route usage     M6 18%          M4 37%, M5 30%
Router violations      0               0
=====================  ==============  ==============

The module routed in 3 s, with 5 overflowing tracks at global routing and
none after detailed routing.

3 Top Results
=============

Global routing used M6 over the modules, and the strip kept its M2 and M4
for the lanes' logic. Detailed routing ended with no violation. Table 2
gives the top at each stage, on estimated parasitics up to global routing
and extracted ones at the end.

==================  ==========  ==========  =========  =========  =========  ============
Stage               Setup SS    TNS         Hold SS    Hold FF    Overflow   Strip util.
==================  ==========  ==========  =========  =========  =========  ============
9_repair            -0.1 ps     -0.1 ps     +23.9 ps   -3.4 ps    n/a        80.3%
10_groute           -205.5 ps   -11,819 ps  +1.1 ps    -17.6 ps   13         81.7%
13_final            -77.6 ps    -1,266 ps   +12.4 ps   -5.4 ps    0 DRC      81.7%
==================  ==========  ==========  =========  =========  =========  ============

At global routing 13 tracks stayed over the capacity that the layer
adjustments hold back, and no gcell edge was short of real tracks. The
final top holds 35,624 cells (5,455 um2, no fill or taps), 590 taps
and 32,229 fillers. Tree to final took about 75 s on 8 threads, of which
detailed routing 51 s and global routing with its repair 32 s. The GDS
holds the eight module instances of the module's own GDS (410,234
instances and 235,192 shapes in the module cell, as in the module's file)
and every standard cell once.

4 Cause and Fix
===============

Global-route estimates read 100 to 150 ps worse than extraction, mostly
because clock arrivals at the top's registers rise from 441 to 473 ps to
490 to 556 ps on the guides. Repair at global routing first added 4,039
buffers in repair_design (RSZ-0038) for 3 slew violations, because the
layout tool buffers wires over hardened blocks against crosstalk
(RSZ-9972, 8,051 nets). No limit asks for that, so those cures are
switched off by the layout tool's hook, which each back-end stage sources.
Table 3 gives both runs.

===========================  ==============  ==============
Figure                       Cures on        Cures off
===========================  ==============  ==============
Buffers of repair_design     4,039           47
Strip utilization            85.6%           81.7%
Setup WNS, SS (final)        -51.2 ps        -77.6 ps
Hold WNS, FF (final)         -4.8 ps         -5.4 ps
Slew violations (final)      17              0
===========================  ==============  ==============

Repair on extracted wires after routing (repair_routed_timing) was tried
and undone itself, since the full rows left no room (DPL-0038).

5 Failing Paths
===============

The late paths cross half the die within one cycle:

::

    max  -77.6  fab_in_valid                  u_lane2.discard_q$_SDFF_PP0_/D
    max  -72.1  u_link_fsm.marker_ready_q     u_lane0.g_ingress[0].data_n_q[53]/D
    max  -55.7  fab_out_ready                 u_egress.g_slice[1].u_skid_gate.u_icg/ENA
    max  -53.7  u_cfg_decoder.lock_threshold_q[1]  u_lane6.g_lock[3].locked_q/D
    max  -39.7  u_module7/tx_flit_ready       u_link_fsm.fab_in_ready_q/D
    min   -5.4  u_module2/phy_tx_data[496]    phy2_tx_data[496]  (FF)

The hold misses are module outputs that run straight to the south-edge
pins, where the top has no rows for a delay cell. They need a few ps more
hold margin on phy_tx_data inside the module.

6 Not Checked
=============

Sign-off was not run on this layout, because it rests on a module that
the project does not build. The clock spread at the top's registers after
routing (446 to 488 ps at SS) is over the 30 ps that sign-off allows
registers on port paths, and was not mended.
