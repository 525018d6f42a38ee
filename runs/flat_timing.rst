==================================
Flat Timing of pibgorn_d2d
==================================

1 Run
=====

``make flat-timing`` reads the final netlists of the top and of the
module, links the top, reads the top's SPEF and the module's SPEF once for
each of u_module0 to u_module7 (``read_spef -path``), and reads the top's
functional constraints after the tree, with scan_en held as in sign-off.
The module's crossing bounds (six set_max_delay and set_false_path -hold
commands on its registers) are applied inside each copy. Each run loads
one corner: setup at SS, hold at SS and hold at FF. Every end is sorted by
where its path lies: inside one module, at the top alone, or across a
module's boundary.

The committed top does not route yet, so the run was made on the top
routed over an M6-free module (the run record of that routing). The three
sessions took 31 s on 8 threads for about 420,000 cells. The check was
seen to fail on a missing SPEF and on an unknown run name.

2 Results
=========

Table 1 compares the flat figures with each level's own, which time the
top against the module's timing views and the module against its port
budgets.

==========  ==========  ============  ============  ==========  ============
Check       Flat, top   Flat, module  Flat, across  Top alone   Module alone
==========  ==========  ============  ============  ==========  ============
Setup, SS   -72.1 ps    +40.9 ps      -6.7 ps       -77.6 ps    +40.9 ps
Hold, SS    +2.8 ps     +35.3 ps      +25.0 ps      +12.4 ps    +17.0 ps
Hold, FF    -5.1 ps     +8.1 ps       -3.9 ps       -5.4 ps     +6.9 ps
==========  ==========  ============  ============  ==========  ============

Setup TNS is -1,190 ps flat against -1,266 ps for the top alone, and FF
hold TNS -456 ps against -676 ps. Inside the modules the flat figures
equal or pass the module's own, because the module's worst hold ends are
port paths, which in the flat run see the top's real drivers and wires.

3 Differences
=============

The top's port paths read differently flat, because the port delays count
from the mean clock arrival at the registers, and the flat run counts the
49,584 registers of the modules in that mean as well as the top's 8,016.
The worst SS hold end is a fabric input:

::

    top        2.8  fab_in_data[35]   u_lane0.g_ingress[0].data_n_q[35]$_DFF_P_/D

It reads +12.4 ps or more when the top is timed with the module views,
whose sign-off mean counts the top's own registers only. Across the
boundary at FF the worst ends are the module's encoder registers into
phyK_tx_data (-3.9 ps flat, -5.4 ps against the views), 315 ends, all on
wires that the top cannot pad.

4 Not Checked
=============

The shift mode and the typical corner were not timed flat. The figures
rest on a module routed on M2 to M5 in a scratch copy of its flow, and on
the replay macro's typical-only view, so paths through the macros are
estimates.
