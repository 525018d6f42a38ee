==========================================
Top Placement with Lane Fences and Scan
==========================================

1 Run
=====

``make place-top`` ran the top from synthesis through floorplan, pins,
power grid, scan swap, global placement, chain stitching, repair and
detailed placement, and ``make check-floorplan-top`` judged the result. The
RTL was the rewritten top (source digest ``0286f8e13f7ecc1d``, the sixteen
files of the design list) with DESKEW_DEPTH 5, and the constraints were
those of constraints/pibgorn_d2d.func.sdc at SS (5% OCV, 10% on the replay
macros, 30 ps setup uncertainty). The modules enter through the abstract
and the timing model of the placed module, so every figure here rests on
placement parasitics and ideal clocks and is an estimate.

Synthesis gave 21,640 cells with 8,016 flip-flops and 166 clock gates, and
21,629 against the timing model of the module as placed after its macro
columns were moved onto the M4 tracks.
The scan swap turned 8,014 flip-flops into scan flip-flops. The two
asynchronous flip-flops of the core reset synchronizer stay out of the
chains.

2 Cause and Fix
===============

The first run kept rows in the channels and in the margins beside and under
the modules. Placed WNS was -389.0 ps, and repair had added some 41,500
cells. The worst path ran from ``u_cfg_decoder.busy_timeout_q[1]`` at the
centre to ``u_lane7.busy_timeout_q``, but by way of the channel at x = 88 um
and the south margin, because the comparator cells stood in the channels.
The paths from ``u_module0/rx_flit_valid`` into the egress control wandered
in the same way.

::

   -389.0  u_module0/rx_flit_valid                       u_egress.skid_lanes_q[0]$_DFFE_PP_/D
   -357.9  u_cfg_decoder.busy_timeout_q[1]$_SDFF_PP1_/QN u_lane7.busy_timeout_q$_SDFF_PP0_/D

The floorplan now keeps rows only in the north strip, so every top cell
stands over the modules. That alone gave +61.7 ps, but 4% to 25% of each
lane's registers stood over a neighbouring module, and the decoder's group
registers spread over the die.

Each lane's registers and clock gates are therefore fenced over their
module, and the link state machine and the configuration decoder in a
30 um box at the centre. The decoder's capture registers stay with lane 0,
whose pins carry the configuration fields. Synthesis names the
combinational cells flat, so the floorplan takes a flat cell into a lane
only when the grouped cells and ports on its nets all belong to that lane.
A first rule that looked at the grouped cells alone put the inverter of
``beat_taken``, which serves every lane, into lane 0, and the path from
``fab_in_valid`` to ``u_lane7.tx_valid_q`` then crossed the die twice
(-156.9 ps). Cells that touch two lanes, a centre pin, a centre register or
a shared cell are now kept shared. The lowest six rows of the strip stay
outside all fences for the shared logic and the repair buffers, because the
placer closes a fence to every other cell. With four free rows the shared
logic did not fit.

The scan swap at the top lost the supply connections of the new cells
(16,028 open pins, found by the stage check), so the top's scan, stitch and
placement steps now reconnect the supplies.

3 Results
=========

Table 1 gives the runs in order.

==================================  ==========  ==========  =======  ==========  ==========
Floorplan                           WNS         TNS         Cells    Cell area   SLVT share
==================================  ==========  ==========  =======  ==========  ==========
Rows everywhere                     -389.0 ps   -27,375 ps  63,158   7,727 um2   16.6%
Rows in the north strip only        +61.7 ps    0           25,860   4,584 um2   1.6%
Fences, first lane rule, 4 rows     -156.9 ps   -1,071 ps   26,675   4,727 um2   2.0%
Fences, shared rule, 6 free rows    +39.9 ps    0           26,342   4,647 um2   1.3%
Same, module macros on M4 tracks    +47.7 ps    0           26,492   4,650 um2   1.8%
==================================  ==========  ==========  =======  ==========  ==========

In the last run the worst setup paths start at the centre pins, as the
review expected for fab_out_ready and fab_in_valid. Both cross half the die
to the outer lanes within the 500 ps that the port budget leaves:

::

     47.7  fab_in_valid    u_lane0.discard_q$_SDFF_PP0_/D
     55.9  fab_out_ready   u_egress.accept_q[1]$_SDFF_PP0_/D
     57.1  fab_in_valid    u_cfg_decoder.config_valid_q$_SDFF_PP0_/D

Table 2 gives the floorplan of the last run.

===========================  =====================================
Figure                       Value
===========================  =====================================
Die                          689.742 x 137.700 um, ratio 5.009
Channels                     6.372 um, west 4.320 um, east 4.050 um
South margin, north strip    4.050 um, 10.260 um
Rows                         36, in the north strip only
Strip area                   6,694 um2
Utilization of the strip     69.5% (4,633 um2 of movable cells)
Cells                        26,492, 8,016 flip-flops, 166 clock gates
Thresholds                   LVT 609, RVT 25,408, SLVT 475 (1.8%)
Chains 48 to 55              972, 945, 946, 1,167, 1,146, 946, 944, 948 flops
===========================  =====================================

Chains 51 and 52 are the longest because the flip-flops of the centre box
join the chain of the strip in which they stand. The floorplan check passed
every item, and it fails on the faults of
tests/cases/floorplan/bad_top_floorplan.tcl (a shifted and a mirrored
module, a channel of 11.4 um, a moved centre pin, a register over the wrong
module and a cut chain).

4 Not Checked
=============

Hold was not judged, because the clocks are ideal (worst -8.8 ps). There is
no clock tree or routing at the top. The early sign-off of the top first
failed its derate item, because the typical and fast module views given to
it were the slow view, which sign-off takes for a typical view only. The
top's make include now writes typical and fast views of the placed module,
and the early run passes with them.
