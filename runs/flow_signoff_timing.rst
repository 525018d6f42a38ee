.. ============================================================================
.. flow_signoff_timing.rst  Flow timing against sign-off timing at the top
.. ============================================================================

==========================================
Run Record: Flow Timing Against Sign-off
==========================================

Question
========

The top's own flow called the routed layout of signoff_full2 (commit
5462db7) short of hold at FF on fab_in_data[827] by 1.4 ps, where sign-off
met every end. A layout that the flow calls closed must be closed at
sign-off, so the two were compared on that database: same netlist, same
libraries, same SDC and derates, one corner a session.

Runs and findings
=================

Each row of Table 1 times the routed top of signoff_full2 with the module's
views. The flow runs are flow/top_timing.tcl in a scratch folder; the
sign-off figures are those of signoff_full2.

.. list-table:: Table 1. Worst slack of the routed top of signoff_full2
   :header-rows: 1

   * - Session
     - Setup SS
     - Hold SS
     - Hold FF
   * - Sign-off (signoff_full2)
     - +6.3 ps
     - +26.9 ps
     - +1.5 ps
   * - Flow, one corner, SDC read before the extraction
     - -6.0 ps
     - +25.5 ps
     - -6.7 ps
   * - Flow, one corner, extraction read before the SDC
     - +10.1 ps
     - +25.5 ps
     - +2.3 ps
   * - Same, with sign-off's own extraction of the layout
     - +7.2 ps
     - not run
     - +1.5 ps

Two causes were found.

* Port reference. Every port delay counts from the register nearest the
  mean clock arrival, which the SDC picks when it is read. The flow read the
  SDC before any parasitics, so it picked its reference on unloaded wires:
  u_lane7.busy_limit_q[0] where sign-off, which reads the extraction first,
  picks an egress register. With the extraction read first the flow's hold
  at FF moved from -6.7 to +2.3 ps and its setup from -6.0 to +10.1 ps. The
  same error in the repair stages read some fabric inputs about 45 ps short
  of hold at FF, which hold repair padded with three delay cells an input.
* Extraction. With sign-off's extraction in place of the flow's, the flow's
  session gives sign-off's FF hold to 0.1 ps and its setup to 0.9 ps. The
  flow's extraction gives the nets 16% more capacitance than sign-off's on
  average over 45,474 nets, and 1.7% less resistance, which reads setup
  3 ps and FF hold 0.8 ps better than sign-off. The cut layers' resistance,
  which sign-off sets before its own extraction, made no difference to the
  flow's extraction.

Fixes
=====

* Every top stage after the tree estimates or reads the wires before it
  reads the SDC (open_top_corners in flow/top_backend.tcl). The ECO reads
  its own extraction before the SDC.
* The final timing of the top (make final-timing-top, flow/top_timing.tcl)
  runs one corner a session with that corner's module view, the extraction
  read before the SDC and scan_en held, as sign-off times the functional
  mode.
* The ECO repairs hold with a 4 ps margin, which covers the 0.8 ps by which
  the flow's extraction reads FF hold better than sign-off's.

What stands
===========

The flow and sign-off still use different extraction engines, so about 3 ps
of setup and 1 ps of hold at FF separate them on this layout. The closing
layout is compared in record signoff_full3.
