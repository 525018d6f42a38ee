.. ============================================================================
.. budgets.rst  Port budgets of both levels
.. ============================================================================

8 Port Budgets
==============

Every port delay counts from the mean clock arrival at the registers of the
level that is timed, at each corner. A level that is timed alone sees only
its own registers, so the top's clock tree must give the module registers
the same mean core_clk arrival as its own port registers. The receive clocks
reach no register of the top, so the top times phyK_rx_data from the
phyK_rx_clk port edge, and the module times phy_rx_data from the phy_rx_clk
pin edge to match (section 8.2). Minimum delays are 0 ps, apart from the
module's phy_tx_data (section 8.4). The
figures below are taken at SS (0.63 V, 100 C) with RVT cells.

The reference of a port delay is a register's clock arrival: the register
nearest the mean arrival of the level's registers at that corner, clock
gates and hardened blocks left out, which sign-off's helper picks when the
constraints are read. A -max delay counts from that register's late
arrival and a -min delay from its early arrival, with the derates of the
constraints, and no common path is credited between that register's clock
and the clock of the register at the other end of the path. This is how
sign-off reads the reference, and the chip's fabric timing takes the same
reference. At the top the level's registers are the top's own, also in
flat timing of the merged layout, which picks the register nearest the mean
of the top's registers in the flat netlist and prints that mean beside the
mean of every register. The layout tool reads an input's reference as
sign-off does, but for an output's -max delay it takes the reference's
early arrival, as for a capturing register, and credits the clock path
that the two registers share. That read the fabric outputs' setup at SS up
to 66 ps worse than sign-off. The project's own timing of one corner (the
top's final timing and flat timing) therefore folds the reference's late or
early arrival into each port delay and counts it from the clock's ideal
edge, which gives sign-off's reading (record top_hold_causes). The flow's
repair stages, which load two corners at once, keep the reference pin and
allow for the difference where it binds (section 7.1).

8.1 Top ports
-------------

Table 8 gives the top's budgets. The PHY and fabric figures are the
specification's. The ``lnk_`` outputs leave at the north edge for the same
fabric-side logic as fab_out and take the fabric budget, as do the scan
ports. In shift, every port is given 30% of the 10 ns period on each side of
the block.

==========================================  ============  ========  ========
Ports                                       Clock         func      shift
==========================================  ============  ========  ========
phyK_rx_data                                phyK_rx_clk   400 ps    3.0 ns
phyK_tx_data                                core_clk      400 ps    3.0 ns
fab_in_valid, fab_in_data, fab_out_ready    core_clk      500 ps    3.0 ns
fab_in_ready, fab_out_valid, fab_out_data   core_clk      500 ps    3.0 ns
lnk_state, lnk_up, lnk_lock, lnk_cause,     core_clk      500 ps    3.0 ns
lnk_retry, lnk_discards
scan_in, scan_out                           chain clock   500 ps    3.0 ns
scan_en                                     core_clk,     500 ps    held
                                            phyK_rx_clk
test_mode                                   none          held      held
==========================================  ============  ========  ========

Inputs are driven by BUFx4_ASAP7_75t_R. Outputs carry 8 fF on the ``fab_``
ports and 4 fF elsewhere. Sign-off holds scan_en and test_mode by case
analysis in both modes. The budget of scan_en serves only the layout runs
that leave it free, so that hold repair also covers the scan shift paths,
and the scan_en timing run of section 6.1 times its changes.

8.2 Module PHY ports
--------------------

The top's PHY pins lie directly under the module's pins, on the same layer,
and the module row sits 2.7 um above the die's south edge. The top puts one
port buffer on each PHY wire, in the rows between the two pins, so a
transmit path leaves the module through about 1.5 um of wire, a BUFx2 and
1.2 um of wire into the port's 4 fF. A receive path takes the same buffer
into the module's data pin, and the receive clock a BUFx6f into the
module's clock pin. Table 9 gives the cost at SS, from the cells' tables
with a 20 ps input slew and the platform's M3 wire figures.

=============================================  =========
Item                                           Value
=============================================  =========
BUFx2 into 4 fF and 1.2 um of wire             41 ps
Wire, 2.7 um at 36.3 ohm/um and 0.154 fF/um    0.1 ps
Late derate, 5% of the cell                    2 ps
Transmit path, top's share                     43 ps
Allowance, transmit                            50 ps
BUFx2 into a 1.5 fF data pin                   33 ps
BUFx6f into the 6.5 fF clock pin               33 ps
Allowance, receive                             10 ps
=============================================  =========

The transmit allowance rounds the 43 ps up to cover the pin's via stack and
the difference between estimated and extracted wire, so the module's
phy_tx_data budget is 400 + 50 = 450 ps. On the receive side the buffer
delays the clock by as much as the data, so the module keeps 400 + 10 =
410 ps against its clock pin, the 10 ps covering the two buffers' spread.

The PHY launches phyK_rx_data on the edge of the forwarded clock at the
port, and its minimum delay of 0 ps means the data can change at that edge.
phy_rx_data is therefore timed against the phy_rx_clk pin edge and not the
mean arrival. For setup this gives the module the insertion delay of its
receive clock tree. For hold, the data path from the pin to the input
register must be longer than that insertion delay plus the register's hold
time and the 10 ps hold uncertainty, so the layout keeps the receive tree
short and pads the data path where it must. A mean-arrival budget would hide
that hold requirement until the top is timed with the module's views.

8.3 Module fabric-side ports
----------------------------

Every fabric-side port (``tx_flit_``, ``rx_flit_``, ``ctl_``, ``sts_`` and
core_rst) runs from a register on one level to a register on the other, so
the top's register and wire and the module's own path share one 1,000 ps
cycle. Each level subtracts the 30 ps setup uncertainty in its own check,
and a flat path carries it once. A top share of T ps as the module's port delay leaves the
module 1,000 - T - 30 ps, and the top then meets its part if its own path
takes no more than T.

Table 10 gives the worst path on each side. A repeated wire on M4 or M5 was
taken at 1.0 ps/um (a BUFx4 every 55 um, 55 ps per stage with its wire). The
configuration decoder, the link state machine, the egress stage's ready
register and the register that drives core_rst serve all eight modules from
the die centre, up to 350 um from module 0 and module 7. Each module's
tx_flit_ready ends at a register of its lane over the module, and
fab_in_ready is the AND of those copies at the centre. Inside the module, every
output leaves a register, while an input can pass several gates (the reset
and the input buffer's valid) before it reaches a register up to 130 um from
the north edge.

=============================  ============  ============  ============  ============
Path part                      Top, into     Top, out of   Module,       Module,
                               the module    the module    from input    to output
=============================  ============  ============  ============  ============
Clock to output, DFFHQNx1      65 ps                                     65 ps
Wire                           350 ps        350 ps        130 ps        130 ps
Logic                          40 ps         90 ps         250 ps        40 ps
Setup                                        30 ps         30 ps
Skew between the levels        30 ps         30 ps
Worst path                     485 ps        500 ps        410 ps        235 ps
Share                          500 ps        600 ps        470 ps        370 ps
=============================  ============  ============  ============  ============

The top's logic into the module is the buffer that fans a shared register out
to eight modules, and out of the module it is rx_flit_valid into the egress
control, which sits over the modules but serves every lane.
The module's input logic is five gates of 50 ps. The shares leave 15 ps and
100 ps at the top, and 60 ps and 135 ps in the module, so the module takes
500 ps as the outside delay of its fabric-side inputs and 600 ps as that of
its fabric-side outputs.

8.4 Module budgets
------------------

Table 11 gives the module's budgets. In shift, every port of the module
takes the top's 3.0 ns plus 1.0 ns for up to 700 um of repeated top wire
between the top's scan pins and the module's. The scan ports take the
fabric-side budgets in func.

=====================================================  ============  ========  ========
Ports                                                  Clock         func      shift
=====================================================  ============  ========  ========
phy_rx_data, pin edge                                  phy_rx_clk    410 ps    4.0 ns
phy_tx_data                                            core_clk      450 ps    4.0 ns
core_rst, tx_flit_valid, tx_flit_data,                 core_clk      500 ps    4.0 ns
rx_flit_accept, ``ctl_``
tx_flit_ready, rx_flit_valid, rx_flit_data, ``sts_``   core_clk      600 ps    4.0 ns
scan_en                                                core_clk,     500 ps    held
                                                       phy_rx_clk
scan_in[3:0]                                           core_clk      500 ps    4.0 ns
scan_out[3:0]                                          core_clk      600 ps    4.0 ns
scan_in[5:4]                                           phy_rx_clk    500 ps    4.0 ns
scan_out[5:4]                                          phy_rx_clk    600 ps    4.0 ns
=====================================================  ============  ========  ========

The minimum output delay of phy_tx_data is -35 ps, which keeps 35 ps of
hold margin inside the module. The top times the PHY pins against the mean
arrival of its own registers, which its clock distribution places about
150 ps at SS after each module pin (section 7.1), so that the module's
registers stand near that mean rather than at the module's own mean. The
two levels' budgets therefore compose only through that lead, and flat
timing of the merged layout checks the composed paths. With 10 ps of margin and
no port buffer one build of an earlier tree missed hold there by 16.5 ps
(record top_route_r10); the port buffer now adds its own delay to that
margin.

Inputs are driven by BUFx4_ASAP7_75t_R, and outputs carry 4 fF, which holds
the 4 um of PHY wire and a few um of wire with one or two gate inputs on the
fabric side. scan_en and test_mode are held by case analysis in both modes.
The budget of scan_en serves only the implementation runs that leave it free,
so that hold repair also covers the scan shift paths.

8.5 Asynchronous inputs
-----------------------

core_rst_n at the top and phy_rx_rst_n at the module (phyK_rx_rst_n at the
top) are asynchronous and have no budget against a clock. Each is bounded by
one period of the mode from the port to every register that it reaches,
ignoring clock latency, with no hold check, as for the clock-domain
crossings of section 2.
