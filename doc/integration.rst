.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================
Pibgorn-D2D Integration Notes
=============================

1 Hand-off
==========

The block is handed over as the views of Table 1, all built by ``make`` from
the repository. Views of d2d_module serve all eight copies.

================================  ==================================================
View                              Contents
================================  ==================================================
GDS                               pibgorn_d2d with the d2d_module GDS merged in
Netlist                           both levels, after routing
LEF                               d2d_module abstract (pins on M3 and M5 south, M6 supply)
Liberty                           d2d_module at SS, TT and FF, each from its own session
SPEF                              both levels, extracted from the final layout
SDC                               func and shift for both levels
Set-up script                     makes the run-time platform copy without fakeram7_64x256
================================  ==================================================

The module routes its signals on M2 to M5. M6 carries only its supply
stripes, VDD and VSS pairs on a 5.4 um pitch, which are the abstract's
supply pins. The abstract blocks M1 to M5 over the whole outline and has no
M6 obstruction, so the top routes across the module on M6 between the
stripes and on M7. A wire placed over the module at chip level must keep the
M6 spacing to those stripes.

2 Bring-up Sequence
===================

After core_rst_n is released, the link is disabled and fab_in_ready is high.
Software brings the link up by configuration flits in lane 0 of fab_in:

1. Write GROUP_CFG of every module and group with the rotation, read offset
   and group map found for the package (the defaults suit a package without
   skew).
2. Write LINK_CMD = 1 (train) and wait until lnk_lock shows all 32 groups
   locked. A group that does not lock has a wrong rotation, offset or map.
3. Write LINK_CMD = 2 (activate). The link enters active when the partner
   has done the same, and lnk_up rises. Settings written after this command
   may be ignored, because a write taken as the link enters active is
   dropped (interface, table of requests that meet), so finish the settings
   first.
4. Send data beats while lnk_up is high. Beats offered while it is low are
   discarded and counted in lnk_discards.

If lnk_state shows error, lnk_cause gives the reason, and LINK_CMD 1 or 2
restarts training. The eight lanes are independent ordered streams, so a
fabric that needs whole beats must number them in its payload.

3 Power Feed Assumption
=======================

The chiplet's bump map is not given. Sign-off feeds VDD and VSS from bump
pads 16 um wide on the M9 straps, on a 50 um grid per rail over the block.
Integration must provide at least this density of feed points, or repeat the
IR analysis with the real map. The 3% static IR limit is shared as 2.5% for
the top grid and 0.5% inside a module. With these feed points and the
workload's power the top read 2.34% on VDD and 2.44% on VSS, and a module
0.458%, so a sparser feed would break the top's share.
