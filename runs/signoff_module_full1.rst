.. ============================================================================
.. signoff_module_full1.rst  First whole sign-off run of the module
.. ============================================================================

======================================
First Whole Sign-off Run of d2d_module
======================================

1 Run
=====

``signoff run signoff/d2d_module.toml`` ran every check on the routed module
of commit 4d06fbf (the deskew slip measured against each group's offset,
DESKEW_DEPTH 5), on 6 cores, in 9.5 minutes. The module was tested where it
stands, as every copy under the top-level testbench.

2 Result
========

::

    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  power        4 of 5 items passed
            fail pending/*: nothing fails under the pending row *:power: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row *:ir: remove the row
    OPEN  gatesim      0 of 20 items passed
            fail synth/test=workload: fails from seed2, seed3: BENCH FAIL cycle 0: lane 5:
            fab_out delivered a flit the partner never sent (payload b6efb30913, seq 79)
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL d2d_module (not signed off): 24 passed; failed: power, ir;
    open: gatesim, record

Every check but gate simulation and the record passed its own items. Power
and IR drop failed only on pending rows that no longer hold. Gate simulation
failed in every run from two of the random start states: the bench judged
fab_out at cycle 0, before the reset had acted, where the specification
gives the outputs no meaning. That is a fault of the bench, not of the
netlist.

Table 1 gives the main figures from report.json.

======================  ==========  ==========  ==========
Figure                  SS          TT          FF
======================  ==========  ==========  ==========
Setup slack, func       +36.9 ps    +181.0 ps   +255.0 ps
Hold slack, func        +30.6 ps    +20.2 ps    +8.2 ps
Setup slack, shift      +5.54 ns
======================  ==========  ==========  ==========

======================  ==============================
Figure                  Value
======================  ==============================
Die                     79.596 x 123.390 um, 9,821 um2
Synthesized cells       17,918
Placed cells            21,884
Utilization, final      55.7%
Clock latency, skew     204 ps, 31.6 ps
Port skew               19.7 ps
Clock slew (TT)         30.2 ps
Router violations       0
DRC violations          0 (15,751 stock markers)
Power (workload)        35.5 mW, 21.3 mW of it in the macros
Static IR drop          0.458% (3.2 mV), limit 0.5%
Lines, branches         100%, 98.7%
Mutants                 90% of 30, 85% of 20 in control
======================  ==============================

3 Not Checked
=============

The macro's timing is its typical-only view and its power is what its
Liberty and the 2.5 mW per macro give, so paths through it, power and IR drop
are estimates. The IR drop is fed over the module's M6 pin shapes, as the
module alone is judged; the top's share is judged at the top. Gate
simulation has not passed yet, and no figures are recorded in the record
file.
