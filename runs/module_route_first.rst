==================================
First Routing of d2d_module
==================================

1 Run
=====

``make route-module`` took the repaired module through global routing on M2
to M6 (capacity cut by 0.25 on every layer), repair on global-route
estimates and detailed routing. The module was then filled, written out,
extracted and streamed to GDS, and its views were written at SS, TT and FF.
Every stage ran on 8 threads in under ten seconds, 24 seconds from
floorplan to the final database.

2 Macro Pin Access
==================

Detailed routing stopped at once on the committed floorplan:

::

    [ERROR DRT-0073] No access point for u_replay_ctl.u_ram.u_slice0/rd_out[0]
    (fakeram7_128x64). 552 pins have none ... 552 pins of blocks lie on no
    track of their layer (place_macro puts them on tracks), or fixed metal
    shuts them in.

The macro pins are on M4, whose tracks lie at 0.012 + 0.048 k um. The
floorplan places the macros with ``place_macro -exact`` at y = 40.230 um, a
row boundary, which leaves every pin 0.030 um off its track. Without
``-exact`` the macros snap to y = 40.272 um and every pin sits on a track.

The next route left two M4 spacing markers, one at each column, between the
lowest pin (rd_out[0]) of the upper macro and the obstruction of the macro
below it, which abutted:

::

    violation type: Metal Spacing
        srcs: net:_06263_ inst:u_replay_ctl.u_ram.u_slice0
        bbox = (17.2360, 61.8720) - (17.2600, 61.9200) on Layer M4

A gap of 0.48 um (ten M4 tracks) between the two macros of each column
cleared them. Both changes belong to the floorplan script and are not yet in
it, so the routed results below come from a copy of the flow with the two
changes, run into a scratch folder. On the committed floorplan the flow
stops at detailed routing.

3 Results
=========

Table 1 gives the figures at each stage on the changed floorplan. Stages up
to global route use estimated parasitics, the final row extracted ones.

==================  ==========  ==========  ==========  =========  =========  ===========
Stage               Setup SS    Setup TNS   Hold SS     Hold FF    Overflow   Utilization
==================  ==========  ==========  ==========  =========  =========  ===========
7_detail_place      +40.6 ps    0           ideal       ideal      n/a        53%
9_repair            +12.5 ps    0           +28.5 ps    +10.0 ps   n/a        55%
10_groute (before)  +5.1 ps     0           +20.1 ps    +2.8 ps    0          55%
10_groute           +23.4 ps    0           +27.5 ps    +10.1 ps   0          55%
13_final            +41.6 ps    0           +25.4 ps    +8.2 ps    0          55%
==================  ==========  ==========  ==========  =========  =========  ===========

The final setup figure is a fabric input (tx_flit_valid to
``u_tx_flit.ready_q``), and the worst register path has +46.4 ps. Global
routing used 26.5% of the tracks, with the tightest gcells at 91% of what
detailed routing can fill. Detailed routing ended with no violation (121
after the second round). The antenna check found nothing, and the kit has
no antenna rules.

The final netlist holds 21,518 cells (fill and taps left out), 6,198 clock
sinks and 2,356 hold cells, with an SLVT share of 1.1%. Filler cells take
138,000 more instances in the rows. Only plain fillers go in after routing,
because the decap cells carry M1 shapes of their own.

4 Sign-off
==========

``signoff run --only slack,electrical`` on the final DEF passed every item
of both checks, in under a minute each. Runs of their own passed the clocks,
routing, placement, grid, macros, drc and lvs checks on the same DEF and
GDS. DRC ran on 36 of the 117 windows and found markers only in the 14 rules
that stock blocks break too. The only failed items are rows of the pending
list under which nothing fails now. Table 2 gives the timing figures.

================  ========  ========  ========
Figure            SS        TT        FF
================  ========  ========  ========
Setup, func       +44.5 ps  +184 ps   +255 ps
Hold, func        +31.3 ps  +18.3 ps  +7.7 ps
Setup, shift      +5.54 ns  +5.68 ns  +5.76 ns
================  ========  ========  ========

Clock latency was 204 ps at SS, skew 31.6 ps, port skew 19.4 ps and clock
slew 31.5 ps at TT. The first sign-off run failed port_buffers, because five
inputs (ctl_active, ctl_fifo_start, phy_rx_rst_n, rx_flit_accept and
tx_flit_valid) ran straight into logic. Repair now puts a buffer on every
data input that hold repair left bare, kept by dont_touch.

5 Not Checked
=============

The fakeram7_128x64 macro has no layout in the kit, so its cell in the GDS
is empty and LVS takes it as its LEF pins. Paths through the macro rest on
its typical-only view and are estimates. Power, IR drop and the testbench
checks were not run.
