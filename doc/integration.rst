.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================
Pibgorn-D2D Integration Notes
=============================

1 Block
=======

pibgorn_d2d is a hard block of 689.742 x 137.700 um in ASAP7. Its eight
d2d_module partitions (79.596 x 123.390 um each) stand in a row 4.05 um
above the south edge, from x = 4.320 um at a step of 85.968 um, so module K
lies under lane K of both fabric buses and over PHY K. The PHY pins are on
the south edge and the fabric, status and test pins on the north edge. The
block routes signals on M2 to M7, and M8 and M9 carry its power grid only.

Figures marked as estimates rest on an abstract or timing view of the
module, or on the typical-only model of the replay macros.

2 Pins
======

Every signal pin stands on the die edge on M3 or M5. An M3 pin is 0.018 um
wide and 0.216 um deep and uses every fifth M3 track (0.180 um). An M5 pin
is 0.024 um wide and 0.240 um deep and uses every third M5 track
(0.144 um). Pins of the two layers are interleaved along an edge in order
of x. Table 1 gives the pins by edge.

=========  ===================================  =====  =====  =====  ======================================
Where      Pins                                 Count  M3     M5     Place
=========  ===================================  =====  =====  =====  ======================================
south      phyK_tx_data, phyK_rx_data,          7,184  3,192  3,992  under module K, x from 8.22 + 85.968K
           phyK_rx_clk, phyK_rx_rst_n                                to 79.93 + 85.968K um
north      fab_in_data, fab_out_data            4,096  1,824  2,272  bits 256K+255 to 256K over module K,
                                                                     x from 20.5 + 85.968K to
                                                                     67.6 + 85.968K um
north      scan_in[6K+5:6K], scan_out[6K+5:6K]  96     48     48     over module K's own scan pins, from
                                                                     x = 46.3 + 85.968K um
north      scan_in[48+K], scan_out[48+K],       56     24     32     beside them, from x = 43.9 + 85.968K um
           lnk_retry[K], lnk_lock[4K+3:4K]
north      core_clk, core_rst_n, handshakes,    22     10     12     die centre, x = 344.0 to 345.6 um
           lnk_state, lnk_up, lnk_cause,
           lnk_discards, scan_en, test_mode
M9         VDD, VSS                             2                    28 straps each, section 6
=========  ===================================  =====  =====  =====  ======================================

Each top PHY pin stands directly under the pin of module K that it joins,
on the same layer and track. From west to east a lane holds its four groups
in order. Each group holds its 16 UIs in order, and each UI holds ten bits
of phyK_tx_data (160G+10u to 160G+10u+9) followed by four bits of
phyK_rx_data (64G+4u to 64G+4u+3). phyK_rx_clk and phyK_rx_rst_n stand
between groups 1 and 2, at x = 44.1 + 85.968K um, so the forwarded clock's
pin stands within 36 um of every data pin of its lane.

On the north edge fab_in_data[256K+i] stands over the module's
tx_flit_data[i] and fab_out_data[256K+i] over its rx_flit_data[i], the two
buses interleaved bit by bit, bits 0 to 127 west of the module's own
control pins and bits 128 to 255 east of them. The centre pins are placed
nearest the middle of the die in this order: fab_in_valid, fab_out_ready,
core_clk, fab_in_ready, fab_out_valid, then the rest.

Every switching pin meets one buffer of the top's own, placed beside the
pin: a BUFx2 on each PHY data and receive reset pin and a BUFx6f on each
receive clock, in the rows under the modules, and on the north edge a BUFx2
on each output, an HB4xp67 delay cell on each fabric data input and a
BUFx16f on fab_in_valid and fab_out_ready. core_clk enters through the root
buffer of its tree, and scan_en through the buffers of its fanout.

3 Clocks
========

Table 2 lists the clocks. core_clk comes from the chiplet's core clock and
each phyK_rx_clk from the forwarded clock of PHY K. Both run at 1.0 GHz in
func, from one package reference, and the receive clocks have an arbitrary
phase, so they are asynchronous to core_clk for timing. In shift every
clock runs at 100 MHz from its own pin. The insertion delay is that of the
timing views, from the clock pin to the earliest and the latest register,
over the input slews that the views' tables cover, read from the release
1.3 views (record release_v1_3). They round to release 1.2's figures.

=============  ========  ======================  ======================  ======================
Clock          Pins      Insertion at SS         at TT                   at FF
                         (estimate)              (estimate)              (estimate)
=============  ========  ======================  ======================  ======================
core_clk       north     367 to 621 ps           270 to 466 ps           213 to 370 ps
phyK_rx_clk    south     158 to 254 ps           114 to 188 ps           89 to 145 ps
=============  ========  ======================  ======================  ======================

Inside the block core_clk runs from its pin through a balanced trunk to the
modules and the lanes (Pibgorn-D2D Design Specification, section 7.1). The
fabric input registers are clocked some 25 to 40 ps before the other
registers, which the views hold. The fabric port budgets count from the
mean arrival of core_clk at the block's registers. The chiplet's clock tree must therefore deliver core_clk
to the pin early enough that the fabric's own registers see the same edge
as those inside the block. A chip-level timing run with propagated clocks
takes this from the views.

3.1 Receive clock and data
--------------------------

PHY K launches phyK_rx_data on the rising edge of phyK_rx_clk. At the pins
the data may change at that edge and must be stable by 400 ps after it, which
the block times from the phyK_rx_clk pin edge and not from a register's
clock arrival (Pibgorn-D2D Design Specification, section 8.2). The block
samples the data with the module's receive clock tree and pads its data
paths for hold inside the module. The integrator must keep the skew between
phyK_rx_clk and its 256 data bits, from the PHY to the pins, within that
window. The receive domain has no register at the top.

4 Resets
========

Table 3 gives the resets. Their effects are stated in section 2.1 of the
Pibgorn-D2D Design Specification. Both are asserted asynchronously and
released through a two-stage synchronizer, and the functional flip-flops
take their reset value at clock edges, so the clock of a domain must run
while its reset is low.

==============  ============  ====================================================================
Reset           Domain        Release
==============  ============  ====================================================================
core_rst_n      core_clk      at the second core_clk edge at the top, and one cycle later in the
                              modules. fab_in_ready rises at the third core edge after core_rst_n.
phyK_rx_rst_n   phyK_rx_clk   at the second phyK_rx_clk edge, inside module K alone
==============  ============  ====================================================================

The resets are independent, and either may come first. The testbench starts
every clock, holds both resets low for six core cycles, releases the
receive resets and then core_rst_n four cycles later. The shortest core
reset that it checks is five cycles. A receive reset of a running link
takes the link to error, and LINK_CMD brings it back (section 7).

5 Port Timing
=============

The port budgets of the top are those of section 8.1 of the Pibgorn-D2D
Design Specification, with the driver and loads given there. The timing
views were written from the func constraints without their set_driving_cell
line, one corner to a session, so their arcs leave out the input driving
cell. Their delay arcs also leave out the 5% on-chip variation derate, while
their setup and hold checks already hold it for the paths inside the block.
Neither holds the clock uncertainty. The chiplet's own constraints must
apply the derate and the uncertainty. The views hold the func mode with
test_mode low and scan_en timed as a port, and shift has no view of its own.
Shift is timed from the netlists and SPEF with the shift constraints.

The mode constraints count port delays from the mean clock arrival through a
helper of the sign-off tools (named by SIGNOFF_SDC_TCL). In a session
without the helper and before a clock tree, they count from the clock pin.

6 Power
=======

The supply pins are the M9 straps of the top's grid, 0.8 um wide and running
the full height of the block. A VDD strap stands every 25 um from x = 6.14
um (centre), and a VSS strap 1.6 um west of each. M8 holds 33 straps running
east to west, which the abstract shows as obstructions, and the modules take
their supply from M6 through M7 straps of the top.

The chiplet's bump map is not given. Sign-off feeds each rail from bump pads
16 um wide on the M9 straps, on a 50 um grid per rail, as Table 4 gives.
Each pad feeds its strap at five points 4 um apart. Integration must
provide at least this density of feed points, or repeat the IR analysis
with the real map.

======  =================================  =====================  ====
Rail    Pad columns, x (um)                Pad rows, y (um)       Pads
======  =================================  =====================  ====
VDD     6.14 + 50n, n = 0 to 13            25, 75, 125            42
VSS     29.54 + 50n, n = 0 to 13           25, 75, 125            42
======  =================================  =====================  ====

The 3% static IR limit is shared as 2.5% for the top grid and 0.5% inside a
module, and the drops add. With these feed points and the workload's power
at TT (313.1 mW for the block, each macro counted at 2.5 mW), the top read
2.26% on VDD and 2.45% on VSS, and a module 0.458% and 0.449% (record
release_v1_3). These figures
are estimates, because the top's analysis sees each module through its
abstract and the macros' power is the assumed 2.5 mW. A sparser feed would
break the top's share.

7 Configuration
===============

The block has no configuration port. Settings and link commands arrive in
band, as configuration flits (type 2) in lane 0 of a beat taken at fab_in,
and status leaves on the ``lnk_`` outputs (Pibgorn-D2D Interface, section 3).
After reset the link is disabled and fab_in_ready is high. Software brings
the link up as follows:

1. Write GROUP_CFG of every module and group with the rotation, read offset
   and group map found for the package. The defaults suit a package without
   skew.
2. Write LINK_CMD = 1 (train) and wait until lnk_lock shows all 32 groups
   locked. A group that does not lock has a wrong rotation, offset or map.
3. Write LINK_CMD = 2 (activate). The link enters active when the partner
   has done the same, and lnk_up rises. Finish the settings first, because
   a settings write taken as the link enters active is ignored (Pibgorn-D2D
   Interface, section 4, Table 6).
4. Send data beats while lnk_up is high. Beats offered while it is low are
   discarded and counted in lnk_discards.

If lnk_state shows error, lnk_cause gives the reason, and LINK_CMD 1 or 2
restarts training. The eight lanes are independent ordered streams, so a
fabric that needs whole beats must number them in its payload.

8 Test
======

Every functional flip-flop is on one of 56 scan chains, each with one clock
and no lockup latch. Hold test_mode high for the whole test, which passes
each reset pin straight to its registers, and hold core_rst_n and every
phyK_rx_rst_n high. To shift, raise scan_en, which opens every clock gate,
and clock core_clk and every phyK_rx_clk at 100 MHz. To capture, lower
scan_en at a falling clock edge, apply one rising edge on core_clk and,
a quarter period later, one on every phyK_rx_clk, and raise scan_en again at
the next falling edge. In capture each clock gate follows its functional
enable (specification, section 6.1). Capture is timed by the func
constraints. scan_en reaches its last gate or flip-flop up to 1.51 ns
after the port at SS (0.76 ns at FF), so a tester that moves it at a clock
edge must keep that delay away from the edge. After test, assert
core_rst_n and every phyK_rx_rst_n with test_mode low before the link is
used. ASAP7's scan flip-flops have an inverted output only, so a
chain with an odd number of flip-flops returns the complement of what was
shifted in. Table 5 gives the chains of the layout of the whole sign-off run
(record release_v1_3), which are those of release 1.1. The top's chains are stitched by location, so their
lengths can change with the layout, and ``make scan-shift`` reports them.

==================  ============  ============  =======
Chains              Clock         Flip-flops    Inverts
==================  ============  ============  =======
6K, 6K+2            core_clk      1,163         yes
6K+1, 6K+3          core_clk      1,164         no
6K+4, 6K+5          phyK_rx_clk   771           yes
48 to 52, 54, 55    core_clk      998 to 1,232  no
53                  core_clk      999           yes
==================  ============  ============  =======

The longest chain, 51, takes 1,232 shift cycles (12.3 us at 100 MHz).

9 Views
=======

Table 6 gives the hand-off views. ``make handoff`` rebuilds whatever is out
of date and collects them in build/handoff. It fails if a view is missing
or if any view names fakeram7_64x256. Each row's target rebuilds that view
alone.

================  =====================================  ===================================
View              Files                                  Target
================  =====================================  ===================================
GDS               d2d_module.gds, pibgorn_d2d.gds        ``make gds-module``, ``make gds-top``
LEF abstract      d2d_module.lef, pibgorn_d2d.lef        ``make views-module``,
                                                         ``make views-top``
Liberty           d2d_module_ss.lib, _tt, _ff,           ``make views-module``,
                  pibgorn_d2d_ss.lib, _tt, _ff           ``make views-top``
Netlist           d2d_module.v, pibgorn_d2d.v            ``make final-module``,
                                                         ``make final-top``
SPEF              d2d_module.spef, pibgorn_d2d.spef      ``make final-module``,
                                                         ``make final-top``
SDC               d2d_module.func.sdc, .shift.sdc,       constraints/, as written
                  pibgorn_d2d.func.sdc, .shift.sdc
Set-up script     setup_platform.sh                      ``make platform`` runs it
================  =====================================  ===================================

The corners are SS (0.63 V, 100 C), TT and FF. Each Liberty view is written
in a session with its own corner alone, and the top's with the module view
of the same corner in place of the eight modules. ASAP7 has one set of
extraction rules, so one SPEF of each level serves every corner. The set-up
script makes the run-time platform copy without fakeram7_64x256.

The top's abstract carries every signal pin of section 2 and blocks M1 to
M7 over the whole outline. On M8 it shows the 33 straps as obstructions of
their own shape, and M9 has no obstruction, since its straps are the VDD and
VSS pins.

The module's abstract serves all eight copies. The module routes its
signals on M2 to M5, and M6 carries only its supply stripes, VDD and VSS
pairs on a 5.4 um pitch, which are the abstract's supply pins. The abstract
blocks M1 to M5 over the whole outline and has no M6 obstruction, so the
top routes across the module on M6 between the stripes and on M7.
