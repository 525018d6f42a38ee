.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================
Pibgorn-D2D Integration Notes
=============================

1 Block
=======

The clock arrivals, power, IR and scan chain figures of sections 3, 6 and
8 are those of release 1.8, and those of section 11 of grade release 2.2,
each from one ``make signoff`` from a clean checkout (records release_v1_8
and release_v1_7). Release 1.8 lays the top out again on a denser power
grid, with release 1.7's RTL, which holds the activation hold-off of the
Pibgorn-D2D Design Specification, section 3.6. The pins, pin order,
outline, supply pins and the module's layout are those of release 1.5 and
grade release 2.0.

pibgorn_d2d is a hard block of 689.742 x 137.700 um in ASAP7. Its eight
d2d_module partitions (79.596 x 123.390 um each) stand in a row 2.70 um
above the south edge, from x = 4.320 um at a step of 85.968 um, so module K
lies under lane K of both fabric buses and over PHY K. The PHY pins are on
the south edge and the fabric, status and test pins on the north edge. The
block routes signals on M2 to M7, and M8 and M9 carry its power grid only.

Figures marked as estimates rest on an abstract or timing view of the
module, or on the typical-only model of the replay macros. The module is
release 1.4's, unchanged (record release_v1_4).

1.1 Changes from earlier releases
---------------------------------

Release 1.8 lays the top out again from release 1.7's netlist on a denser
grid, with M5 straps every 2.7 um and M8 pairs every 8 um (section 6). The
function, pins, pin order, outline and supply pins do not change, and the
module is release 1.4's, byte for byte. The top carries 2,617 hold delay
cells. Its views, netlist, SPEF and GDS have changed, so the chip's
timing must be run again with release 1.8's top views. Its clock arrivals
(section 3), power and IR drop (section 6) and scan chains (section 8) have
moved, and its abstract shows 45 M8 straps where release 1.7's showed 33.
The changes of release 1.7 follow.

Release 1.7 changes the activation handshake of the top's RTL (the
Pibgorn-D2D Design Specification, section 3.6) and lays the top out again,
with release 1.4's module, byte for byte, and release 1.3's pins, pin
order, outline and supply pins. After reset or an exit from active, the
link waits for REPLAY_CFG cycles before it takes any handshake word. After
an activate command it takes the word received in the command's cycle and
then waits in the same way. Software must therefore set REPLAY_CFG above
the handshake round trip of the package (section 7). The top carried
2,821 hold delay cells, and its views, netlist, SPEF, GDS, clock arrivals,
power, IR drop and scan chains moved against release 1.6's. The module's views, netlist, SPEF, GDS
and spare map are those of release 1.4, by their SHA-256. The changes of
releases 1.5 and 1.4 follow.

Release 1.5 lays out the top again from release 1.4's placement, with
release 1.4's module, byte for byte, and release 1.4's pins, pin order,
outline and spare groups. The function does not change. The top's clock
tree balances its lanes to another goal, its scan chains run in another
order (section 8), and it carries 2,913 hold delay cells where release 1.4
had 7,797. The module's views, netlist, SPEF, GDS and spare map are those
of release 1.4, by their SHA-256. The top's views, netlist, SPEF and GDS
have changed (section 10), so the chip's timing must be run again with
release 1.5's top views, and its clock arrivals (section 3) and power
(section 6) have moved a little. The changes of release 1.4 from release
1.3 follow.

Release 1.4 lays out both levels again from the release 1.3 RTL and adds
spare cell groups for later metal-only fixes (section 9). The function, the
pins, their order and the outline are those of release 1.3. Sign-off's
frozen check compares each level's final layout with release 1.3's and
finds no change of pin, pin order or outline. Everything inside the outline
was placed and routed again, so the cells' places, the clock trees and the
wires all differ from release 1.3.

Every timing view has therefore changed (section 10), and the chip's timing
must be run again with release 1.4's views and SPEF. The clock insertion
delays (section 3), the power and IR drop (section 6) and the lengths of the
top's own scan chains (section 8) have changed as well. The spare cells are
new instances, which the spare maps of the hand-off name, and the power
figures include their leakage.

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
over the input slews that the views' tables cover. It is read from the
release 1.8 views as the smallest and the largest value of every
min_clock_tree_path and max_clock_tree_path table of each clock pin (record
release_v1_8). Earlier notes read their views in other ways, so their
figures do not compare with these.

=============  ========  ======================  ======================  ======================
Clock          Pins      Insertion at SS         at TT                   at FF
                         (estimate)              (estimate)              (estimate)
=============  ========  ======================  ======================  ======================
core_clk       north     398 to 632 ps           292 to 474 ps           229 to 376 ps
phyK_rx_clk    south     142 to 244 ps           102 to 184 ps           80 to 145 ps
=============  ========  ======================  ======================  ======================

Inside the block core_clk runs from its pin through a balanced trunk to the
modules and the lanes (Pibgorn-D2D Design Specification, section 7.1). The
fabric input registers are clocked some 20 to 45 ps before the other
registers, which the views hold. The fabric port budgets count from the
mean arrival of core_clk at the top's registers. The chiplet's clock tree
must therefore deliver core_clk to the pin early enough that the fabric's
own registers see the same edge as those inside the block. A chip-level
timing run with propagated clocks takes this from the views.

Table 3 gives the arrival of core_clk in the block, from sign-off's clocks
check and, at SS alone, from the layout's report of the tree.

==================================================  ====================  ========  ========
Figure                                              SS                    TT        FF
==================================================  ====================  ========  ========
core_clk at the module clock pins, early            290 to 299 ps
core_clk at the module clock pins, late             332 to 342 ps
core_clk at the top's registers, mean of early      422 to 501 ps,
and late                                            median 466 ps
mean arrival at the top's registers                 463.6 ps              341.5 ps  270.2 ps
largest distance of a port register from the mean   39.9 ps               31.6 ps   27.6 ps
port reference register, its mean arrival           463.6 ps              341.5 ps  270.2 ps
==================================================  ====================  ========  ========

The port register farthest from the mean is a fabric input register of
lane 6 (u_lane6.ingress_n_q[172] at SS and TT), ahead of the mean as
section 7.1 of the Pibgorn-D2D Design Specification intends, and at FF a
configuration register, u_cfg_decoder.g_group[18].offset_q[0]. The clocks
check allows 50 ps, and the release 43 ps. The port reference register
(section 5) is u_lane0.word_count_q[13] at SS,
u_egress.g_lane[0].g_slice[3].entry0_q[59] at TT and
u_egress.g_lane[0].g_slice[3].entry0_q[10] at FF, in sign-off's timing of
the released layout; its early and late arrivals are those of the views' clock
tree paths for that register's clock.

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

Table 4 gives the resets. Their effects are stated in section 2.1 of the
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

The chip's fabric timing is referenced to one register of the block at each
corner: the top's register whose core_clk arrival, the mean of early and
late, lies nearest the mean arrival of the top's own registers, clock gates
and the modules' registers left out. A -max budget counts from that
register's late arrival and a -min budget from its early arrival, with the
block's 5% derates, and no common clock path is credited between it and the
block's other registers. That is how sign-off reads the constraints. The
project's flat timing of the merged layout and its final timing of the top use
the same reference in that way (Pibgorn-D2D Design Specification, section
8). Table 3 (section 3) gives the register and its arrivals in release 1.8.

6 Power
=======

The supply pins are the M9 straps of the top's grid, 0.8 um wide and running
the full height of the block. A VDD strap stands every 25 um from x = 6.14
um (centre), and a VSS strap 1.6 um west of each. M8 holds 45 straps running
east to west, pairs every 8 um and further pairs over the macro rows, which
the abstract shows as obstructions, and the modules take their supply from
M6 through M7 straps of the top. Below them the top's grid runs M7 straps
every 10.8 um, M6 pairs every 5.4 um and M5 straps every 2.7 um
(Pibgorn-D2D Design Specification, section 7).

The chiplet's bump map is not given. Sign-off feeds each rail from bump pads
16 um wide on the M9 straps, on a 50 um grid per rail, as Table 5 gives.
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
module, and the drops add. Table 6 gives the workload's power at TT, with
each macro counted at 2.5 mW, and the static IR drop with these feed
points, beside releases 1.7's and 1.4's figures.

====================================  ===========  ===========  ===========
Figure                                Release 1.8  Release 1.7  Release 1.4
====================================  ===========  ===========  ===========
power of the block at TT              310.4 mW     309.6 mW     311.6 mW
power of one module at TT             35.4 mW      35.4 mW      35.5 mW
IR drop of the top grid, VDD          1.79%        2.41%        2.25%
IR drop of the top grid, VSS          2.00%        2.42%        2.43%
IR drop in a module, VDD              0.458%       0.458%       0.458%
IR drop in a module, VSS              0.449%       0.449%       0.449%
====================================  ===========  ===========  ===========

The top's worst nodes lie at the supply pins of the modules, VSS at
u_module3 (302.0, 63.2 um) and VDD at u_module1 (130.1, 63.5 um). These figures are estimates,
because the top's analysis sees each module through its abstract and the
macros' power is the assumed 2.5 mW. A sparser feed would break the top's
share.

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
   has done the same, and lnk_up rises. REPLAY_CFG must exceed the
   handshake round trip of the package (Pibgorn-D2D Design Specification,
   section 3.6). Finish the settings first, because a settings write taken
   as the link enters active is ignored (Pibgorn-D2D Interface, section 4,
   Table 6).
4. Send data beats while lnk_up is high. Beats offered while it is low are
   discarded and counted in lnk_discards.

If lnk_state shows error, lnk_cause gives the reason, and LINK_CMD 1 or 2
restarts training. After a slip (cause 3), first write one GROUP_CFG
register of every module with its value, because a slip holds until the
module's FIFO restarts. The eight lanes are independent ordered streams, so
a fabric that needs whole beats must number them in its payload.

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
constraints. scan_en reaches its last gate or flip-flop up to 1.51 ns after
the port at SS (0.78 ns at FF; release 1.3 1.51 and 0.76 ns), of which the
module's own tree takes up to 0.35 ns at SS, so a tester that moves it at a
clock edge must keep that delay away from the edge (``make
scan-enable-timing``, records release_v1_4 and release_v1_8). After test, assert core_rst_n and every phyK_rx_rst_n with
test_mode low before the link is used.

ASAP7's scan flip-flops have an inverted output only, so a chain with an
odd number of flip-flops returns the complement of what was shifted in.
Table 7 gives the chains of release 1.8's final layouts. The module's
chains have release 1.3's lengths. The top's own chains hold the registers
of the activation handshake that releases 1.6 and 1.7 add, and since
release 1.5 run in order of clock arrival rather than of place
(specification, section 6.3).
``make scan-shift`` reports them from the final layout of each level. The
spare flip-flops of section 9 are on no chain.

==================  ============  ==========  =======
Chains              Clock         Flip-flops  Inverts
==================  ============  ==========  =======
6K, 6K+2            core_clk      1,163       yes
6K+1, 6K+3          core_clk      1,164       no
6K+4, 6K+5          phyK_rx_clk   771         yes
48                  core_clk      1,028       no
49                  core_clk      1,006       no
50                  core_clk      1,004       no
51                  core_clk      1,238       no
52                  core_clk      1,210       no
53                  core_clk      1,004       no
54                  core_clk      1,006       no
55                  core_clk      1,004       no
==================  ============  ==========  =======

The longest chain, 51, takes 1,238 shift cycles (12.4 us at 100 MHz). A
later fix that takes a spare flip-flop adds it to a chain of its clock,
which lengthens that chain by one and changes whether it inverts
(section 9.3).

9 ECO Provision
===============

Both levels carry spare cell groups, so that a later logic fix can be made
in the metal layers alone, with every cell of the released layout in its
place (Pibgorn-D2D Design Specification, section 9). A group is 12 cells on
two neighbouring rows: two NAND2, two NOR2, an AOI22 and an OAI22 gate, two
INVx2 inverters, a BUFx4, an SDFHx1 scan flip-flop and a tie-high and a
tie-low cell. Every input of a group is on one of its own two tie nets,
each driven by its own tie cell, and every output is unconnected. The
spares are therefore static and change no function, and no clock reaches
the spare flip-flops.

9.1 Placement
-------------

Table 8 gives where the groups stand. In the module they stand on a grid
over the core. A grid point that falls on a replay macro or its halo moves
along its column to just beyond the halo, and is dropped where its column
already has a group. Of the 35 points, the two at mid-height of the west
and east columns are dropped in this way. At the top the groups stand in a
line through the middle of each lane's fence and of the centre fence in
the north strip, and through the PHY port strip under the modules.

===========  ====================================  ==========  ==========
Level        Region                                Groups      Cells
===========  ====================================  ==========  ==========
d2d_module   core, 5 x 7 grid of 15.70 x 17.47 um  33          396
pibgorn_d2d  each lane's fence in the north strip  4 per lane  48 per lane
pibgorn_d2d  centre fence in the north strip       2           24
pibgorn_d2d  PHY port strip                        23          276
pibgorn_d2d  whole top                             57          684
===========  ====================================  ==========  ==========

The spares are 1.73% of the module's 22,906 standard cells and 1.75% of
the top's 39,101 in release 1.8. Every standard cell lies within 16.50 um
of a complete group in the module and within 16.70 um at the top, where
the specification allows 20 um.

9.2 Spare maps
--------------

The hand-off holds a spare map of each level, d2d_module.spares.csv and
pibgorn_d2d.spares.csv (section 10), written from the release's final
layout. Each line gives one spare cell, with the columns of Table 9.

=============  ===================================================================
Column         Content
=============  ===================================================================
group          group name, spare_LEVEL_xI_yJ
instance       instance name
cell           library cell
x_um, y_um     placed origin (lower left corner) of the cell in um
orientation    placed orientation
pins           PIN=NET for each input, and for a tie cell its output
=============  ===================================================================

An instance is named spare_LEVEL_xI_yJ_ROLE, with LEVEL module or top and
ROLE one of nand2_0, nand2_1, nor2_0, nor2_1, aoi22, oai22, inv_0, inv_1,
buf, dff, tiehi and tielo. The tie nets are spare_LEVEL_xI_yJ_high and
spare_LEVEL_xI_yJ_low. In the module, I and J are the column and row of the
group's grid point, counted from the south-west corner, and a dropped point
leaves its name unused. At the top, J is 0 for the PHY port strip and 1 for
the north strip, and I counts the groups of that line from the west. The
module's map gives places in the module's own coordinates. Module K stands
unrotated with its origin at (4.320 + 85.968K, 2.700) um in the top.

9.3 Metal-only fixes
--------------------

A fix is written as a list of edits in the eco folder (eco/NAME.edits), one
edit a line. An edit makes a new signal net (net), takes a pin off its net
(disconnect), puts a pin on a net (connect), or names a pin whose slack is
reported before and after (report).
The ECO stage applies the list to a copy of the level's released routed
database and routes again only the nets that the edits change, on M2 to M5
in the module and M2 to M7 at the top, with every other wire fixed. It
stops if a cell is added, removed, moved or resized, or on any routing or
antenna violation, and it writes the database, DEF, netlist and SDC with
the extracted SPEF.

Sign-off judges each fix with a configuration of its own, with the level's
limits and a frozen check against the released layout. That check holds
every cell in its place (fill included), the clock tree, the pins, their
order, the outline and the supply layers that carry no signal (M6 and its
vias in the module, M8, M9 and their vias at the top). A fix therefore
changes only the wires and vias of the signal layers.

A module fix is made once in the module and serves all eight copies. It
renews the module's GDS, netlist, SPEF and timing views, and with them the
top's GDS, which holds the module's, and the top's timing views, which are
written with the module's. The top's own layout stays as released, but the
top must be timed again with the module's new views, in sign-off and in the
chip's timing. A fix at the top renews the top's GDS, netlist, SPEF and
timing views alone.

A fix that needs a core_clk flip-flop takes a spare flip-flop, moves its CLK
pin to the nearest ungated leaf of the core_clk tree and stitches it into
the nearest chain of that clock. At the top such a fix takes a group of the
north strip (J = 1), because the PHY port strip lies more than 120 um from
the nearest core_clk net.

Chip-level flows must leave every spare as it is placed. A spare looks
unused, because its outputs are unconnected, so any step that removes,
resizes or moves unused cells must exclude the instances named spare_*,
their tie cells and their tie nets. A group without its tie cells leaves
its inputs floating, and a removed or moved group leaves cells farther from
a spare than the maps promise.

9.4 ECO drill
-------------

The release build exercised the ECO stage on a scratch copy of each level's
final layout, which is not released. Each drill puts a group's BUFx4 in
front of the D pin of one register, which keeps the function, and the
buffer stands within 2 um of that register. In the module it is
spare_module_x2_y3_buf, the buffer of the centre group, ahead of
u_rx_align.stage1[0].aligned_word[57]. The module's drill also moves the
same group's NAND2 and AOI22 inputs from the group's tie-high net to its
tie-low net, as a fix that needs a constant low does, which leaves the
tie-high net with its tie cell alone. At the top it is spare_top_x14_y1_buf
of lane 3's fence, ahead of u_egress.g_lane[3].g_slice[14].entry0_q[1].
Table 10 gives the slack
through the register's D pin from the stage's reports, before and after
the edits.

===========  ===============  ==============  ===============  ==============
Slack        d2d_module,      d2d_module,     pibgorn_d2d,     pibgorn_d2d,
             before           after           before           after
===========  ===============  ==============  ===============  ==============
setup, SS    268.2 ps         224.1 ps        685.4 ps         630.4 ps
hold, SS     179.3 ps         217.5 ps        110.5 ps         162.7 ps
hold, FF     86.4 ps          103.5 ps        41.4 ps          65.0 ps
===========  ===============  ==============  ===============  ==============

The module's drill changed four nets, one of them the emptied tie-high net,
and the top's three. Sign-off judged the module's drill with its frozen,
equivalence, RTL, placement, routing, timing and electrical checks, and
each of them passed. The frozen check found no cell added, removed,
resized or moved, and four nets routed again. The top's drill passed the
same checks, with no cell added, removed, resized or moved and three nets
routed again (record release_v1_4).

10 Views
========

Table 11 gives the hand-off views. ``make handoff`` rebuilds whatever is out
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
Spare map         d2d_module.spares.csv,                 ``make spare-map``
                  pibgorn_d2d.spares.csv
Set-up script     setup_platform.sh                      ``make platform`` runs it
================  =====================================  ===================================

The corners are SS (0.63 V, 100 C), TT and FF. Each Liberty view is written
in a session with its own corner alone, and the top's with the module view
of the same corner in place of the eight modules. ASAP7 has one set of
extraction rules, so one SPEF of each level serves every corner. The set-up
script makes the run-time platform copy without fakeram7_64x256.

Each level's SPEF and Liberty view come from that level's extraction alone,
so neither holds the coupling between the top's M6 and M7 wires over a
module and the module's wires beneath them, its clock tree on M4 and M5
among them. Timing of the chip from these views leaves that coupling out.
The project's flat timing reads one extraction of the merged layout instead
(``make flat-timing``), and Table 11a gives what the coupling moved on
release 1.6's final layouts, with the reference arrival (record
flat_merged). Release 1.8's layouts read on the merged layout alone, with
the reference pin for setup, +40.1 ps of setup at SS and +30.7 and +6.9 ps
of hold at SS and FF (record release_v1_8), and grade release 2.2's +2.9,
+27.6 and +8.2 ps with the reference arrival (record release_v1_7). On the
method's first layouts it made every register's clock arrive 1 to 14 ps
later at SS and up to 7 ps later at FF, most at the module's registers.

.. table:: Table 11a. Flat worst slack in ps, each level extracted alone / merged layout

   =======  ===============  ===============  ===============
   Grade    Setup SS         Hold SS          Hold FF
   =======  ===============  ===============  ===============
   1.0 GHz  +41.8 / +39.3    +18.5 / +16.8    +7.2 / +6.9
   1.2 GHz  -10.7 / -18.7    +24.9 / +26.8    +9.9 / +9.6
   =======  ===============  ===============  ===============

The top's abstract carries every signal pin of section 2 and blocks M1 to
M7 over the whole outline. On M8 it shows the 45 straps as obstructions of
their own shape, and M9 has no obstruction, since its straps are the VDD and
VSS pins.

The module's abstract serves all eight copies. The module routes its
signals on M2 to M5, and M6 carries only its supply stripes, VDD and VSS
pairs on a 5.4 um pitch, which are the abstract's supply pins. The abstract
blocks M1 to M5 over the whole outline and has no M6 obstruction, so the
top routes across the module on M6 between the stripes and on M7.

Release 1.8's and release 1.7's module views are release 1.4's, byte for
byte. Release 1.8's top views differ from release 1.7's, and release 1.7's
from release 1.6's; neither pair was compared with
scripts/compare_views.py. Release 1.5's module views are release 1.4's,
byte for byte. Its top's
views differ from release 1.4's: with scripts/compare_views.py on each
corner's pair of views and scan_en left out, the largest change of cell
delay is 219.0, 139.2 and 95.8 ps at SS, TT and FF, on lnk_discards[4];
of a setup or hold constraint 143.2, 93.6 and 71.2 ps, on fab_in_data[5]
at SS and fab_in_data[454] at TT and FF; of output transition 353.5,
222.2 and 153.7 ps, on scan_out[55]; and of input capacitance 11.2 fF, on
scan_in[51].

Every view of release 1.4 differs from release 1.3's, because both levels
were laid out again. Table 12 gives the largest change of any boundary arc
of the module's views against release 1.3's views (commit 7f09ee8), read at
each index point of release 1.3's tables, with scan_en left out.
``make views-compare`` makes the comparison, with COMPARE_VIEW_DIR naming
the view folder of a release 1.3 build.

===========  ======  =========================  ==========================  ====================
Level        Corner  Cell delay                 Setup or hold constraint    Output transition
===========  ======  =========================  ==========================  ====================
d2d_module   SS      66.1 ps, phy_tx_data[143]  76.1 ps, phy_rx_data[117]   88.2 ps, scan_out[5]
d2d_module   TT      42.1 ps, phy_tx_data[364]  60.1 ps, ctl_rotate[13]     90.1 ps, scan_out[5]
d2d_module   FF      31.1 ps, scan_out[4]       45.6 ps, tx_flit_data[127]  90.1 ps, scan_out[5]
===========  ======  =========================  ==========================  ====================

The module's input capacitance changed by up to 15.6 fF at every corner, on
ctl_offset[1]. Table 13 gives the same comparison of the top's views
(scripts/compare_views.py on each corner's pair of views). The status
outputs lnk_discards changed most, by up to 196 ps of delay and 348 ps of
transition at SS, and the fabric inputs' setup constraint by up to 104 ps,
at fab_in_data[268]. The top's input capacitance changed by up to 4.7 fF,
at scan_in[52].

===========  ======  ==========================  ===========================  ======================
Level        Corner  Cell delay                  Setup or hold constraint     Output transition
===========  ======  ==========================  ===========================  ======================
pibgorn_d2d  SS      196.4 ps, lnk_discards[4]   104.3 ps, fab_in_data[268]   347.9 ps, lnk_discards[0]
pibgorn_d2d  TT      125.7 ps, lnk_discards[4]   82.4 ps, fab_in_data[268]    216.2 ps, lnk_discards[0]
pibgorn_d2d  FF      93.7 ps, lnk_discards[0]    63.8 ps, fab_in_data[268]    147.1 ps, lnk_discards[0]
===========  ======  ==========================  ===========================  ======================

11 The 1.2 GHz Grade
====================

The 1.2 GHz grade of the block, pibgorn_d2d_1g2 with eight d2d_module_1g2
partitions, takes the place of pibgorn_d2d in the chiplet floorplan. Its
outline, pins, pin order and supply straps are those of sections 1 and 2,
and sign-off's frozen check found no change at either level. Its function,
registers and configuration are those of sections 4 and 7. The figures of
this section come from the grade's whole sign-off runs in its clean build
(record release_v1_7).

11.1 Clocks and port timing
---------------------------

core_clk and every phyK_rx_clk run at 833 ps in func, and every clock at
100 MHz in shift. Table 14 gives the port budgets that the grade's views
are built against, beside those of 1.0 GHz.

======================================  ============  ========  ========
Ports                                   Clock         1.0 GHz   1.2 GHz
======================================  ============  ========  ========
phyK_rx_data                            phyK_rx_clk   400 ps    333 ps
phyK_tx_data                            core_clk      400 ps    333 ps
``fab_`` inputs and outputs             core_clk      500 ps    417 ps
``lnk_`` outputs, scan_in, scan_out     core_clk      500 ps    417 ps
======================================  ============  ========  ========

Table 15 gives the arrival of core_clk in the grade's top from sign-off's
clocks check. The clocks check allows 5% of the period, 41.65 ps, between a
port register and the mean.

==================================================  ========  ========  ========
Figure                                              SS        TT        FF
==================================================  ========  ========  ========
mean arrival at the top's registers                 470.6 ps  345.9 ps  273.2 ps
largest distance of a port register from the mean   38.5 ps   35.6 ps   33.2 ps
==================================================  ========  ========  ========

The farthest port register at every corner is
u_egress.g_lane[3].g_slice[14].entry0_q[52], an egress data register of
lane 3, after the mean. The fabric input registers stand 24 ps ahead of
their lanes at the grade, against 40 ps at 1.0 GHz.

11.2 Power and IR drop
----------------------

The feed points of Table 5 serve the grade too. Table 16 gives the
workload's power at TT at 833 ps, with each macro counted at 3.0 mW, and
the static IR drop.

====================================  ===========  ===========
Figure                                1.2 GHz      1.0 GHz
====================================  ===========  ===========
power of the block at TT              375.7 mW     310.4 mW
power of one module at TT             43.0 mW      35.4 mW
IR drop of the top grid, VDD          2.17%        1.79%
IR drop of the top grid, VSS          2.43%        2.00%
IR drop in a module, VDD              0.390%       0.458%
IR drop in a module, VSS              0.387%       0.449%
====================================  ===========  ===========

The module's grid is denser than at 1.0 GHz, with M5 straps 2.7 um apart
(1.8 um over the macros), and so is the top's, with M7 straps 5.4 um
apart. The top's M5 straps and M8 pairs stand as at 1.0 GHz, 2.7 um and
8 um apart. The supply pins themselves, the module's M6 stripes and the
top's M9 straps, are unchanged. The top's abstract shows its 45 M8 straps
as obstructions, as at 1.0 GHz. The top's worst VSS node lies at the
supply pins of u_module3 (302.0, 63.2 um) and its worst VDD node at those
of u_module1 (130.1, 63.5 um), as at 1.0 GHz.

11.3 Deskew range
-----------------

A deskew entry covers 16 UI at both grades, which is 1,000 ps at 1.0 GHz
and 833 ps at 1.2 GHz. At the design's depth of 5 the FIFOs carry 16 UI of
skew between groups for every framing (833 ps at the grade) and 31 UI for a
favourable one (1,613.9 ps).

11.4 Views
----------

``make GRADE=1g2 handoff`` writes the grade's 21 hand-off files in
build/handoff_1g2, under the names of section 10; the constraints are
d2d_module_1g2.func.sdc and pibgorn_d2d_1g2.func.sdc with the shift
constraints of 1.0 GHz. Every view differs from the 1.0 GHz one, because
both levels were synthesized and laid out again at 833 ps. With
scripts/compare_views.py on each corner's pair of views, scan_en left out,
the module's largest change of cell delay is 276.6, 180.2 and 162.4 ps at
SS, TT and FF (tx_flit_ready at SS, scan_out[4] at TT and FF), of a
constraint 131.1, 86.6 and 69.3 ps (core_clk's minimum period), of output
transition 685.0, 602.5 and 563.5 ps (scan_out[4], now driven by a buffer
at the pin), and of pin capacitance 18.3 fF (scan_out[4]). The top's
largest change of cell delay is 197.0, 127.6 and 107.2 ps (scan_out[51]
at SS and TT, lnk_discards[2] at FF), of a setup constraint 187.3, 147.6
and 110.2 ps (fab_in_data[990]), of output transition 384.7, 227.7 and
146.6 ps (scan_out[52] at SS and TT, lnk_discards[0] at FF), and of pin
capacitance 5.5 fF (scan_out[51]). These top figures compare grade release
2.0's views with release 1.5's; grade release 2.2's top views were not
compared. The chip's timing of the grade must use the grade's views and
SPEF.
