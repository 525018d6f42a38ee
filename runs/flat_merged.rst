.. ============================================================================
.. flat_merged.rst  Flat timing on one extraction of the merged layout
.. ============================================================================

==================================================
Flat Timing on the Merged Layout of pibgorn_d2d
==================================================

1 Run
=====

Flat timing now reads one extraction of the merged layout. The top's final
DEF and the module's final DEF are merged into one flat DEF, in which each
of u_module0 to u_module7 holds the module's cells, wiring and supply
wiring at its place, and each top net that reaches a module pin is joined
with the module's net on that pin (``make merged-layout``). The layout tool
extracts that DEF once and writes one SPEF and a flat netlist
(``make merged-extract``), which ``make flat-timing`` reads. Before, each
level was extracted alone and the module's SPEF was read once for each
instance, so no file held the coupling between the top's M6 and M7 wires
and the module's wires beneath them.

Both grades were run on their existing final layouts, which were built from
an intermediate RTL, so the figures compare the two methods and are not
those of a release. The separate extraction was timed on the same final
files by the previous flat timing script, run from a scratch copy. Every
session ran on 4 threads.

2 Merge and Extraction
======================

The merge checks its own output by reading it again. Its log line of the
1.0 GHz top:

::

    merge_def: 8 copies of d2d_module, 1419088 components, 228688 nets, 4698669 wire segments, 11904 module nets joined to top nets

Every one of the module's 1,488 signal pins is reached from the top in
each copy. The module's pin shapes join the net as wiring, because the
top's wire can end on the pin clear of the module's own wire. The
extraction reported no connection fault, and every net of the 1.0 GHz
SPEF has all its pins in one resistor network. ``make merged-layout-bad`` was seen
to stop the merge on a module net without wiring and on a top net to a
renamed module pin:

::

    merge_def: ERROR module net _00001_ joins 3 pins and has no wiring
    merge_def: ERROR top net _04133_ reaches u_module0 pin tx_flit_data[0]_renamed, which the module has no signal pin of

A first extraction of the merged DEF read the top's long nets with half
their resistance (net3792 2,139 ohm, against 4,309 ohm in the top's own
SPEF), and every clock arrived up to 15 ps earlier than with separate
extraction. The extraction takes each via's resistance from the
platform's layer values (17.2 ohm a V1 cut), which the final stages carry
in their databases and a design read from DEF lacks. The extraction
session now reads the corners' libraries, which set the units, and the
platform's values before it extracts. The same session then gives each
level's own final SPEF from its final DEF, net by net, so the remaining
differences come from the merged geometry alone.

3 Worst Slacks
==============

Table 1 gives the worst slack of each run in ps, with separate extraction
(sep.) and merged extraction (mer.), for the module, the top and paths
across the boundary.

=======  =========  =========  ============  ============  ============  ==============
Grade    Reference  Run        Worst         Module        Top           Boundary
                               sep. / mer.   sep. / mer.   sep. / mer.   sep. / mer.
=======  =========  =========  ============  ============  ============  ==============
1.0 GHz  arrival    SS setup   45.7 / 42.9   81.7 / 79.5   45.7 / 43.6   46.8 / 42.9
1.0 GHz  arrival    SS hold    30.4 / 30.4   30.4 / 30.4   35.3 / 32.5   51.1 / 53.1
1.0 GHz  arrival    FF hold    7.1 / 7.1     7.1 / 7.1     11.2 / 10.2   13.0 / 12.9
1.0 GHz  pin        SS setup   41.1 / 22.3   81.7 / 79.5   41.1 / 22.3   46.8 / 42.9
1.0 GHz  pin        SS hold    30.4 / 30.4   30.4 / 30.4   35.3 / 32.5   51.1 / 53.1
1.0 GHz  pin        FF hold    7.1 / 7.1     7.1 / 7.1     11.2 / 10.2   13.0 / 12.9
1.2 GHz  arrival    SS setup   13.9 / 15.5   45.8 / 45.1   13.9 / 15.5   48.3 / 46.2
1.2 GHz  arrival    SS hold    22.9 / 29.6   36.8 / 37.0   22.9 / 29.6   59.8 / 56.2
1.2 GHz  arrival    FF hold    9.5 / 9.0     13.6 / 13.6   9.5 / 9.0     14.1 / 12.7
1.2 GHz  pin        SS setup   13.9 / 15.5   45.8 / 45.1   13.9 / 15.5   48.3 / 46.2
1.2 GHz  pin        SS hold    22.9 / 29.6   36.8 / 37.0   22.9 / 29.6   59.8 / 56.1
1.2 GHz  pin        FF hold    9.5 / 9.0     13.6 / 13.6   9.5 / 9.0     14.1 / 12.7
=======  =========  =========  ============  ============  ============  ==============

Both methods time the same 130,010 ends, of which 128,408 have a setup
path and 126,277 a hold path, and apply the module's six crossing
exceptions to the same 24,768 cells. FF hold inside a module moved by
0.1 ps or less at both grades.

The pin reference's setup at SS fell by 18.8 ps at 1.0 GHz because the
register nearest the top's mean arrival changed, from
``u_egress.g_lane[3].g_slice[12].entry1_q[62]`` to
``u_cfg_decoder.g_group[26].map_q[0]``, and the timer credits the clock
path that a port's register shares with the reference. The output
fab_out_data[1001] of lane 3 lost 40.5 ps of that credit (102.2 to
56.4 ps of slack) and lnk_state[0] at the centre gained 49.7 ps (135.9 to
189.9 ps). The arrival reference, the default, gives no such credit.

4 Capacitance
=============

Table 2 compares net capacitance between the merged extraction and each
level's own. A joined net is compared with the sum of the top's net and
the module's port net.

==================================  =========================  =========================
Nets                                1.0 GHz                    1.2 GHz
==================================  =========================  =========================
Module nets under top M6 or M7      17,066 nets, +2.3%         18,589 nets, +2.1%
Largest, clock                      clknet_leaf_1__06464_      clknet_0_core_clk
                                    13.06 to 14.16 fF (+8.3%)  15.55 to 16.42 fF (+5.6%)
Largest, signal                     net1244                    net758
                                    16.89 to 17.78 fF (+5.2%)  8.71 to 9.52 fF (+9.3%)
Other module nets, largest          net570, +1.43 fF (+15.4%)  net530, +1.15 fF (+15.0%)
Joined nets, largest                port_net_11415, +2.14 fF   net6204, +2.87 fF
Top's own nets, largest             _20980_, +2.54 fF (+7.9%)  clock_half_east_net, +2.41 fF
Top clock trunk                     clock_half_east_net        clock_root_net
                                    27.05 to 29.42 fF (+8.8%)  28.65 to 30.95 fF (+8.0%)
All nets                            323,664 to 328,942 fF      326,855 to 331,968 fF
==================================  =========================  =========================

No net lost capacitance by more than 0.001 fF. The top's clock trunk runs
on M6 and M7 over the modules' north edge, and the module nets outside
the top's wires gain from the top's wires and cells beside the module's
edges.

5 Clock Arrivals and Ends
=========================

With merged extraction the clock reached every register later, by 1.1 to
13.5 ps at SS (late arrival) and 0.5 to 7.4 ps at FF over both grades,
the most at the module registers. The mean over the top's registers moved from 462.0 to
469.6 ps at SS and from 266.5 to 271.0 ps at FF (1.0 GHz), and from 454.9
to 462.8 ps and 261.6 to 266.3 ps (1.2 GHz). Table 3 gives the largest
change of any end's slack with the arrival reference. The mean change
stayed under 2 ps in every group of ends.

=========  ==================================================  ====================================================
Run        1.0 GHz                                             1.2 GHz
=========  ==================================================  ====================================================
SS setup   -20.8 ps, u_cfg_decoder.discard_beat_q              -17.0 ps, u_link_fsm.ready_ack_seen_q[0]
SS hold    -10.6 ps, u_module3/map_q[6]; +14.6 ps at the top   -11.1 ps, u_module3/rotate_q[14]; +14.6 ps at the top
FF hold    -6.0 ps, u_module3/map_q[6]; +8.4 ps at the top     -6.1 ps, u_module3/rotate_q[14]; +8.8 ps at the top
=========  ==================================================  ====================================================

The module ends of Table 3 are boundary paths from the configuration
decoder's registers into the module's settings registers.

6 Run Time and Memory
=====================

Table 4 gives the run time of each step at 1.0 GHz, with the 1.2 GHz
figure in brackets.

=================================  ==========================  ===============
Step                               Wall time                   Peak memory
=================================  ==========================  ===============
Merge (merge_def.py, one thread)   87 s (64 s)                 2.0 GB
Merged extraction session          37 s (30 s)                 1.98 GB
of which extract_parasitics        23.8 s (19.8 s)             1.94 GB
Own extractions, for comparison    module 1.8 s, top 3.5 s     1.09 GB
Flat timing, three sessions        82 s merged, 114 s before   1.65 GB, 1.37 GB
=================================  ==========================  ===============

The flat timing memory was measured at FF up to the constraints. The own
extractions ran in the final stages, the top's on 7 threads.

7 Final Layouts
===============

The final layouts of both grades, laid out again with the mended RTL
(record release_v1_6), were timed both ways: by ``make flat-timing`` on
the merged layout, and by the previous flat timing script of commit
4ea5041, run from a scratch copy that was not kept, on each level's own
extraction. Table 5 gives the worst slacks in ps, with the reference
arrival and, for setup at SS, the reference pin in brackets.

=======  ===============================  ===============  ===============
Grade    Setup SS, sep. / mer.            Hold SS          Hold FF
=======  ===============================  ===============  ===============
1.0 GHz  +41.8 / +39.3 (+41.8 / +39.3)    +18.5 / +16.8    +7.2 / +6.9
1.2 GHz  -10.7 / -18.7 (-27.9 / -30.1)    +24.9 / +26.8    +9.9 / +9.6
=======  ===============================  ===============  ===============

At the grade the worst end is u_module0's rx_flit_valid into lane 7's
egress select register, which crosses the die from west to east, and the
coupling took 8.0 ps more from it. Its fab_out_ready ends into lanes 0
and 7 read -4.2 to -0.6 ps on the merged layout, against +1.6 ps and more
with each level alone.

8 Not Checked
=============

The shift mode and the typical corner were not timed flat. The merged DEF
was not checked for DRC or LVS, and no picture was made of it. The
equality of the extraction settings with the final stages was checked on
the 1.0 GHz levels only. Paths through the replay macros rest on its
typical-only view and are estimates.
