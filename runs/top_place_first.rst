==================================
First Placement of pibgorn_d2d
==================================

1 Run
=====

``make place-top`` synthesized the top against the timing model of the
placed module, then ran the top floorplan, pins, power grid and placement.
The module enters as a hardened block through the abstract LEF and the
Liberty model that ``flow/abstract.tcl`` writes from the placed module. Both
rest on placement parasitics and ideal clocks, so every figure below is an
estimate.

2 Floorplan
===========

Table 1 gives the outline. The module step is snapped to 0.432 um, so the
top's PHY pins lie on the same M3 and M5 tracks as the module pins above
them, and the channels come out 0.372 um wider than planned.

======================  =====================
Figure                  Value
======================  =====================
Module outline          79.596 x 123.390 um
Die                     689.742 x 137.700 um
Aspect ratio            5.01
Module row              y = 4.050 um, x from 4.320 um, step 85.968 um
Channels                6.372 um
North strip             10.26 um
Lane pins over modules  11,280
Centre pins             174
======================  =====================

3 Placed Timing
===============

The top's own logic is 26,283 cells (ceiling 28,000, plan 14,000) with
8,016 flops. Placed at SS with the top's functional constraints, setup
shows WNS -253.2 ps and TNS -4,720 ps over 61 endpoints. Table 2 groups
them by startpoint.

=========  ==========================================  ===========
Endpoints  Startpoint                                  Worst slack
=========  ==========================================  ===========
18         ``u_reset_sync.stage2`` (core reset)        -79.6 ps
12         ``u_cfg_decoder.write_data_q``              -253.2 ps
10         ``fab_in_valid``                            -163.4 ps
9          ``u_lane3.active_q``                        -148.8 ps
5          ``scan_in``                                 not listed
6          module ports (scan_out, tx_flit_ready)      not listed
=========  ==========================================  ===========

The configuration write data reaches the group settings of all eight lanes
(``u_cfg_decoder.g_group[*].offset_q``) across the 690 um die in one cycle.
``fab_in_valid`` drives ``u_lane7.tx_valid_q`` and ``discard_q`` directly,
not through the clock-gate enables that the floorplan assumes for that pin
(review finding R10). The core reset leaves its synchronizer at the centre
and loads the lane counters of every lane. These need changes of the RTL
(a register stage on the configuration write and reset fanout, and the
gated enables for fab_in_valid).

4 Not Checked
=============

The top's own scan flops are not swapped and its chains are not stitched.
There is no floorplan check for the top, and no clock tree or routing.
