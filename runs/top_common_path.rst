.. ============================================================================
.. top_common_path.rst  Common path credit of the module-to-egress paths
.. ============================================================================

==================================================
Run Record: Common Path Credit, Module to Egress
==================================================

Question
========

The review of the clock plan (finding C8) found the common path credit of
the module-to-egress hold paths, 17.4 ps at FF and 29.1 ps at SS (Table 14
of the specification), above 10% of the module pin's arrival, 161 ps at FF.
With 5% derate on each side, a path that parts from its partner before the
module pin should earn at most that much.

Run
===

``make common-path-top`` times the routed top of release 1.2 (commit
d483bfa, the build of record release_v1_2) with the sign-off extraction,
one corner a session. For each lane it reads the worst hold path from the
module's clock pin into that lane's egress registers twice: with the
constraints' derates, and with both derates set to 1.0. It took 6 s.

Findings
========

Every path parts from its capturing register's clock at the pair node of
its two lanes (clock_pair_2_3 for lane 2), not at the module pin. The
credit with derates is the difference of late and early arrival there, and
without derates about a quarter of it remains::

    lane     credit     derate   capacity     common     pin_late
    2         17.40      12.72       4.68      127.2        150.2    (FF)
    2         29.12      21.39       7.73      213.9        251.8    (SS)

The part that remains comes from the libraries. Each input pin of the clock
buffers carries a capacitance range (for BUFx16f, 1.94 to 2.60 fF on A),
and the early side reads the low end, the late side the high end. At the
port of core_clk, for example, the early path sees 3.37 fF and a 10.7 ps
slew, the late path 3.98 fF and 11.8 ps. The trunk's delays therefore
differ by about 3.7% between early and late before any derate, at both
corners. The derate part, 12.7 ps at FF, is 10% of the nominal arrival at
the pair node, 127 ps, as the plan expects. All eight lanes agree within
0.3 ps.

Table 1 gives the credit in its two parts, for all lanes.

.. list-table:: Table 1. Credit of the worst module-to-egress hold path
   :header-rows: 1

   * - Corner
     - Credit
     - Derates
     - Capacitance ranges
     - Arrival at the pair node
   * - FF
     - 17.2 to 17.4 ps
     - 12.5 to 12.7 ps
     - 4.6 to 4.8 ps
     - 125 to 127 ps
   * - SS
     - 28.8 to 29.1 ps
     - 21.1 to 21.4 ps
     - 7.7 to 7.8 ps
     - 211 to 214 ps

Outcome
=======

The credit is right, and no change of the distribution follows. The bound in
the finding left out the capacitance ranges. The same spread acts on the
clock paths that two registers do not share, half of it on each side, so the
pessimism p of the plan's lead window grows by about 1.85% of those paths
(some 250 ps together at FF), or 4.6 ps. The window at FF then narrows from
78 to 127 ps to about 83 to 122 ps (at SS from 92 to 241 ps to 99 to 234
ps), which still holds the 85 to 100 ps that
the 150 ps lead at SS gives there. The specification's derivation now names
the spread. Nothing was routed or signed off in this run.
