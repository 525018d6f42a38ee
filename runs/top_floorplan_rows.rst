.. ============================================================================
.. top_floorplan_rows.rst  A row at every row position of the top's core
.. ============================================================================

==============================================
Run Record: Rows at Every Position of the Top
==============================================

Question
========

Release 1.0 left the top open on one sign-off item. Its rows stood in two
strips, eight under the module row and 41 over it, with no row beside the
modules, and sign-off's check_placement stopped on that layout with
``vector::_M_range_check: __n (which is 499) >= this->size() (which is
51)`` and gave no verdict. On sign-off's own database of the release build
the same script gave the same error with the cut pieces of rows 7 and 465
removed, passed with the ten regions and their groups removed, and passed
with the regions kept and one row added at each missing row position. The
check therefore fails only where fences meet a core whose row positions
are not all present.

A production floorplan has a row at every row position and keeps cells out
of where they do not belong with placement blockages. These runs looked
for such a floorplan that keeps every cell of the top where release 1.0 put
it (logic in the north strip, PHY port buffers in the strip under the
modules). Each idea was judged at detailed placement, with sign-off's
placement check run on the DEF of that stage (``--only placement`` with
``-D top_def=`` the placed DEF), and at global route against release 1.0,
before any was routed.

Trials
======

Table 1 gives the trials in order. All start from the frozen RTL and the
module of release 1.0, and run at the flow's pinned thread counts.

.. list-table:: Table 1. Trials
   :header-rows: 1

   * - Trial
     - Stage reached
     - Outcome
   * - 1. Rows across the module row, cut at the modules by the tap step;
       one hard placement blockage over the band
     - detailed placement
     - DPL-0033: 8,226 endcaps and taps in the channel and margin rows lay
       under the blockage (DPL-9532), which the detailed placer refuses.
   * - 2. Same, with no taps in the rows under the blockage
     - clock tree
     - Sign-off's placement check passed on the placed DEF (``legal:
       check_placement: clean``) and no cell stood in the band. But global
       placement's timing-driven repair added 494 um2 of buffers where
       release 1.0 added 225, and the placed top had 41,612 cells (6,100
       um2) against 36,092 (5,603 um2). The clock tree step then failed
       legalization, 5,748 sites short (DPL-0036).
   * - 3. Rows at every row position in the two side margins only, under
       the same blockage; channels without rows
     - sign-off
     - The placement check passed on the placed DEF, and placement and
       global route matched release 1.0 (Table 2). A whole sign-off run
       gave SIGNOFF PASS (30 passed). The floorplan review then showed that
       the 914 margin rows had no tap: ``signoff run --early`` on the
       placed DEF, which CI runs, failed ``tapped_rows: 8.9658 % (at most
       2)``.
   * - 4. As trial 3, each margin row with a tap at its outer end and the
       blockage stopping one tap width short of the core's sides
     - sign-off
     - The placement check and the early run passed on the placed DEF. The
       chosen floorplan.

Trial 2 was looked into before it was dropped. On release 1.0's placed
layout, one call of repair_design found 48 long wires and added 114
buffers. With rows laid across the module row it found 241 and added 394,
although every net's estimated wire was the same (net ``_09455_``, from
``u_module3/rx_flit_data[201]``, read 1.303 fF of wire either way) and the
worst slack before repair was -164.44 ps in both. With 457 short rows at
the west core edge, or rows in the side margins alone, it found 48 again.
With ``-max_wire_length 400`` it found 1,408 long wires against 146. The
repair's choice of nets to buffer thus changes once rows stand between the
modules, and most of the added buffers sat on nets of the modules' pins
(1,739 driven by a module against 530). The cause inside the tool was not
found, so the channels keep no rows.

Placement and global route
==========================

Table 2 compares the chosen floorplan with release 1.0 at the stages where
ideas are judged. Counts are cells whose outline lies in each strip; after
legalization the band of the module row held only the 914 margin taps.
Congestion was compared by the global router's report (usage and overflow
by layer, and its tightest area), not by a picture.

.. list-table:: Table 2. Release 1.0 and the chosen floorplan before routing
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial 4
   * - Rows, row positions without a row
     - 65, 457
     - 979, 0
   * - Global placement: timing-driven buffer area, HPWL
     - 224.9 um2, 311,016 um
     - 225.1 um2, 310,350 um
   * - Global placement: cells over the band before legalization
     - 80
     - 91 (all moved out by legalization)
   * - Placed cells, area
     - 36,092, 5,602.7 um2
     - 36,924 with 914 margin taps, 5,622.7 um2
   * - Cells in the PHY strip, north strip, band
     - 7,337, 28,755, 0
     - 7,337, 28,673, 914 taps
   * - Worst slack at placement (ideal clocks)
     - +59.0 ps
     - +47.6 ps
   * - Global route: usage, overflow H / V / total
     - 13.14%, 3 / 0 / 31
     - 13.10%, 3 / 0 / 22
   * - Tightest area at global route
     - 114% at (277, 133) um
     - 114% at (192, 125) um
   * - Setup SS, hold SS / FF after repair at global route
     - +12.6 ps, +15.4 / -18.2 ps
     - +14.6 ps, +30.1 / +8.7 ps
   * - Worst setup paths at global route
     - egress select to fab_out_data, fab_out_ready
     - module rx_flit_valid to egress, fab_in_valid, egress select

The worst paths are the same kinds as before: the handshake inputs and the
egress select (review row R10). At global route, repair put 322 hold cells
on 95 PHY transmit outputs, in the PHY strip beside their port buffers,
where release 1.0 needed none. The tree reached the modules' clock pins
at 233 to 241 ps (225 to 244 ps in release 1.0) and the top's registers at
a median of 454.8 ps (456.0 ps).

ECO and hold at FF
==================

With the 4 ps hold margin of release 1.0, trial 3 ended at +7.5 ps of FF
hold in the flow's timing and +6.4 ps at sign-off (placement, slack and
electrical checks only). The ECO's margin was then raised to 10 ps, which
took trial 3 to +10.0 ps in the flow and +9.2 ps at sign-off. On trial 4
the same margin added 1,066 hold cells but left +1.76 ps at FF: the
ECO's detailed route had rerouted the clock net from the clock gate of
``u_egress.g_lane[3].g_slice[15].entry1`` to its leaf buffers, which grew
from 110.0 to 128.8 um (wire delay 15.7 to 21.5 ps), so the capture clock
of the entry1 registers came 8 ps later. Clock nets are now marked fixed
for the ECO's route (their wires stay as the tree was routed), and the
same ECO ends at +9.79 ps at FF and +22.4 ps of setup at SS, with no
violation after routing.

Sign-off
========

Trial 3 was signed off whole once (SIGNOFF PASS, 30 passed): setup +22.1
ps at SS, hold +9.2 ps at FF, IR 2.18% on VDD and 2.45% on VSS, 313.2 mW.
The chosen floorplan's whole runs are in record release_v1_1.

Open
====

The 322 hold cells on PHY transmit outputs stand in the PHY strip, where
release 1.0 had only port buffers. IR drop on VSS was not improved by the
rows: the worst node is at the supply pins of the modules (u_module3 at
302.0, 63.2 um), whose nearest VSS pads stand 22 to 27 um to the side,
where a VDD pad stands 4 um from it. M8 straps of 1.6 um in place of 0.8
um were tried on trial 4: the top's own drop fell from 1.83% to 1.51% on
VDD and from 1.77% to 1.46% on VSS in a run of the power and IR checks
alone (which counts no module power, so the block's figure is unknown), but
the wider vias changed placement and routing, and the flow's setup at SS
fell from +22.4 to +12.7 ps. The change was not taken into this release.
