.. ============================================================================
.. grade.rst  The 1.2 GHz grade of the block
.. ============================================================================

10 The 1.2 GHz Grade
====================

The 1.2 GHz grade runs the block on a core clock of 833 ps, for a PHY that
runs each wire at 19.2 GBd and deserializes 16:1. It keeps the RTL, the
deskew depth, the macros, the outline, the pins (supply straps included) and
the pin order of release 1.5, and it takes the place of pibgorn_d2d in the
chiplet floorplan without change. The grade is built as two more levels,
``d2d_module_1g2`` and ``pibgorn_d2d_1g2``, with their own constraints,
build folders, layouts and views. The 1.0 GHz levels build from the same
checkout as before.

10.1 Clocks and modes
---------------------

In func, core_clk and each phyK_rx_clk run at 833 ps. Shift runs at 100 MHz
under the 1.0 GHz shift constraints, which serve both grades. The clock
uncertainty stays absolute, because the jitter that it covers does not scale
with the period. Setup is timed at SS and hold at SS and FF, as at 1.0 GHz.
Table 19 gives the clocks and uncertainties of both grades.

=================================  ==========  ==========
Item                               1.0 GHz     1.2 GHz
=================================  ==========  ==========
core_clk and phyK_rx_clk in func   1.000 ns    0.833 ns
Every clock in shift               10.0 ns     10.0 ns
Setup uncertainty                  30 ps       30 ps
Hold uncertainty                   10 ps       10 ps
=================================  ==========  ==========

10.2 Port budgets
-----------------

The top's PHY and fabric budgets are locked limits of the grade. The PHY
ports take 333 ps (40% of the period) and the fabric ports 417 ps (50%).
The ``lnk_`` status ports and the scan ports take the fabric budget in
func, as in section 8.1.

The module's budgets are derived as in section 8, and each keeps its share
of the period. The PHY allowances of section 8.2 stay absolute. The 50 ps
transmit allowance covers the delay of one port buffer and the 10 ps
receive allowance the spread of two buffers. Neither scales with the
clock. phy_rx_data therefore takes 333 + 10 = 343 ps against the pin edge,
and phy_tx_data 333 + 50 = 383 ps, with its minimum of -35 ps as at 1.0 GHz.
The fabric-side inputs keep 50% of the period, as 500 of 1,000 ps, and the
fabric-side outputs 60%, as 600 of 1,000 ps. Four outputs take more. The
top gathers rx_flit_valid and tx_flit_ready from all eight modules and
sends the result back to every lane across the die, and the receive
chains' scan outputs run from the module's south band to the top's north
edge. Each of these takes 640 ps outside the module, which leaves the
module 163 ps after its registers' mean clock arrival (section 10.6). The
asynchronous inputs and the clock-domain crossings of section 2 are bounded
by one period.

Table 20 gives both levels' budgets beside those of 1.0 GHz, with the shift
budgets that both grades share.

===========  ==============================================  ============  ========  ========  ========
Level        Ports                                           Clock         1.0 GHz   1.2 GHz   Shift
===========  ==============================================  ============  ========  ========  ========
pibgorn_d2d  phyK_rx_data                                    phyK_rx_clk   400 ps    333 ps    3.0 ns
pibgorn_d2d  phyK_tx_data                                    core_clk      400 ps    333 ps    3.0 ns
pibgorn_d2d  ``fab_`` inputs and outputs                     core_clk      500 ps    417 ps    3.0 ns
pibgorn_d2d  ``lnk_`` outputs                                core_clk      500 ps    417 ps    3.0 ns
pibgorn_d2d  scan_in, scan_out                               chain clock   500 ps    417 ps    3.0 ns
pibgorn_d2d  scan_en                                         core_clk,     500 ps    417 ps    held
                                                             phyK_rx_clk
d2d_module   phy_rx_data, against the pin edge               phy_rx_clk    410 ps    343 ps    4.0 ns
d2d_module   phy_tx_data                                     core_clk      450 ps    383 ps    4.0 ns
d2d_module   core_rst, tx_flit_valid, tx_flit_data,          core_clk      500 ps    417 ps    4.0 ns
             rx_flit_accept, ``ctl_``
d2d_module   rx_flit_data, ``sts_``                          core_clk      600 ps    500 ps    4.0 ns
d2d_module   tx_flit_ready, rx_flit_valid                    core_clk      600 ps    640 ps    4.0 ns
d2d_module   scan_en                                         core_clk,     500 ps    417 ps    held
                                                             phy_rx_clk
d2d_module   scan_in                                         chain clock   500 ps    417 ps    4.0 ns
d2d_module   scan_out[3:0]                                   core_clk      600 ps    500 ps    4.0 ns
d2d_module   scan_out[5:4]                                   phy_rx_clk    600 ps    640 ps    4.0 ns
Both         asynchronous resets and crossings, max delay    none          1,000 ps  833 ps    10.0 ns
===========  ==============================================  ============  ========  ========  ========

A fabric-side path runs from a register on one level to a register on the
other (section 8.3). A top share of T ps leaves the module 833 - T - 30 ps,
where it left 1,000 - T - 30 ps at 1.0 GHz. Table 21 sets the module's worst
paths of Table 10 against what is left.

==========================  ========  =========  ============  ============  ========
Module path                 Grade     Top share  Module keeps  Worst path,   Left
                                                               Table 10
==========================  ========  =========  ============  ============  ========
From a fabric-side input    1.0 GHz   500 ps     470 ps        410 ps        +60 ps
From a fabric-side input    1.2 GHz   417 ps     386 ps        410 ps        -24 ps
To a fabric-side output     1.0 GHz   600 ps     370 ps        235 ps        +135 ps
To a fabric-side output     1.2 GHz   500 ps     303 ps        235 ps        +68 ps
==========================  ========  =========  ============  ============  ========

The top's own side gives the same picture from the other end. Its worst
path into the module (485 ps) stands against a share of 417 ps at the
grade, 68 ps short, and its worst path out of the module (500 ps) against
the module's 500 ps output delay leaves 0 ps, where it left 100 ps at
1.0 GHz. A flat path into the module therefore needs 485 + 410 + 30 =
925 ps on these estimates, 92 ps over the period.

On the estimates of Table 10 the module's paths from fabric-side inputs are
24 ps short, and the layout must close them with faster cells (section
10.3). The paths to fabric-side outputs keep 68 ps. At the top, the share
into the module falls 68 ps below Table 10's 485 ps, and a fabric port path
loses 84 ps (167 ps of period less 83 ps of budget). The top's worst path of
release 1.5, +36.5 ps at SS from fab_out_ready (record release_v1_5), would
then stand about 48 ps short, and needs faster cells too.

10.3 Threshold voltage and cells
--------------------------------

Synthesis maps the grade at 833 ps with the RVT, LVT and SLVT libraries,
RVT first, and takes the flip-flops and clock buffers from RVT. The layout's
repair swaps threshold and size on failing paths only. Flip-flops and clock
tree cells keep their release threshold unless a report shows the need,
because a faster clock-to-output or a changed tree takes FF hold margin.
Release 1.5 left +6.6 ps of it in the module, +8.1 ps at the top and
+7.1 ps in flat timing. SLVT stays at most 25% of the cells at each level
and in the whole block.

The module's outline is fixed, and its placed utilization must stay within
the project's 52% plus or minus one point. Area-neutral changes come first
(threshold swaps and useful skew), and stronger cells are used only where
paths need them. A pipeline stage is allowed only where no physical change
closes a path. It is added under a define that only the grade's design
files set, and not through a parameter on the module instances, which
leaves the 1.0 GHz netlist unchanged. A stage may never go on a path whose
cycle count the protocol relies on: rx_flit_accept against the two-entry
egress buffer (section 5.2), tx_flit_ready and fab_in_ready against the
four free input entries (section 4.7), the handshake inputs fab_out_ready
and fab_in_valid, the resets, and the settings and FIFO starts that must
reach a module before its ctl_active (section 5.3). The grade's short
paths at the top are of these kinds, so they are closed by the layout
alone, and the grade keeps release 1.5's RTL.

10.4 Power grids
----------------

Power scales with frequency, and static drop with power. For IR analysis
each macro counts 3.0 mW, the 2.5 mW of section 7 scaled by 1.2. Release
1.5's layouts were timed and simulated at 833 ps by the sign-off command
(record grade_census). Table 22 gives the result beside release 1.5's
figures at 1.0 GHz.

=============================  ========  ========  ========  ========
Layout                         Power     VDD       VSS       Share
=============================  ========  ========  ========  ========
d2d_module, 1.0 GHz            35.5 mW   0.458%    0.449%    0.5%
d2d_module, 833 ps             42.6 mW   0.548%    0.537%    0.5%
pibgorn_d2d, 1.0 GHz           311.0 mW  2.169%    2.426%    2.5%
pibgorn_d2d, 833 ps            316.3 mW  2.516%    2.540%    2.5%
=============================  ========  ========  ========  ========

The module draws 1.20 times its 1.0 GHz power, and its worst drop lies at
the west replay macro column. The top's worst drop lies in the north strip.
Its figure counts each module at its 1.0 GHz power, and at the grade's
module power it reads higher still. Scaling release 1.5's worst drops of
0.458% and 2.426% by 1.2 gives about 0.55% in the module and 2.91% at the
top, 3.46% in all against the block limit of 3%. Both levels therefore miss
their shares on release 1.5's grids.

The supply pins stay, the module's M6 stripes and the top's M9 straps, and
the grids are strengthened below them. The module's core and macro grids
take denser M5 straps, and the top's core grid denser M7 straps, at the
pitches of Table 24. The top's M5 straps every 2.7 um and M8 pairs every
8 um are the 1.0 GHz top's own (Pibgorn-D2D Design Specification, section
7). M8 carries supply alone, and its denser pairs take no signal track. Straps are added on the pin layers (M6 in the module,
M9 at the top) only if these grids miss their shares. They would then be a
superset of release 1.5's straps, and would be listed in the frozen table
and in the integration notes. The drops that the layout reaches are given
in record release_v2_0.

10.5 Clock trees and port registers
-----------------------------------

The grade keeps the clock distribution of section 7.1, with its trunk, its
lane roots and the lead of the module pins. Sign-off's clocks check bounds
the spread of the port registers about their mean at 5% of the period,
which is 41.65 ps at 833 ps against 50 ps at 1.0 GHz. That bound, and not
the release target of 43 ps, binds at the grade, at both levels. Release
1.5 reached 36.9 ps at the top with the fabric input roots 40 ps ahead of
their lanes. If the grade's spread comes within a few ps of the bound, the
advance is the setting to lower, at about 1 ps of extra hold delay on
every fabric input for each ps. Shift runs on the grade's trees at
100 MHz.

10.6 Flow and build folders
---------------------------

``make GRADE=1g2 TARGET`` builds a target of the 1.0 GHz build for the
grade (``make GRADE=1g2 gds-top``, for example). Table 23 gives the files
and folders of the grade's levels.

======================  ====================================  ======================================
Item                    d2d_module_1g2                        pibgorn_d2d_1g2
======================  ====================================  ======================================
Build folder            build/flow/d2d_module_1g2             build/flow/pibgorn_d2d_1g2
Sign-off configuration  signoff/d2d_module_1g2.toml           signoff/pibgorn_d2d_1g2.toml
Design file             designs/d2d_module_1g2.json           designs/pibgorn_d2d_1g2.json
Func constraints        constraints/d2d_module_1g2.func.sdc   constraints/pibgorn_d2d_1g2.func.sdc
Shift constraints       constraints/d2d_module.shift.sdc      constraints/pibgorn_d2d.shift.sdc
======================  ====================================  ======================================

The grade's design files run the testbench at +period_ns=0.833. The flow
reads the grade's setting values from flow/grade_1g2.tcl, which the
environment variable FLOW_GRADE names. Only the grade's make passes it, and
each part of the settings applies the grade's values at its end. The
designs keep their names. The grade's top instantiates d2d_module and reads
the module views, the GDS and the whole sign-off report of the
d2d_module_1g2 build.

Table 24 gives the grade's settings that differ from 1.0 GHz. The module's
synthesis also maps its flip-flops and clock gates to RVT at the grade, as
in release 1.5, and the layout's repair changes a flip-flop's threshold
only on a path that misses.

=====================  =============================================  ==========  ==================
Setting                Use                                            1.0 GHz     1.2 GHz
=====================  =============================================  ==========  ==================
scan_out_buffer        buffer on each module scan output              BUFx2       BUFx6f
scan_out_resize        the buffer that synthesis left there takes     no          yes
                       that size
module_output_pins     outputs that get a buffer of their own at      none        rx_flit_valid,
                       the pin (module_output_cell, BUFx6f)                       tx_flit_ready,
                                                                                  scan_out[5:4]
hold_margin            hold repair of the module                      10 ps       16 ps
hold_margin            hold repair of the top                         10 ps       10 ps
lane_members           cells fenced in lane K's strip                 u_laneK,    and
                                                                      g_lane[K]   accept_q[K]
top_ingress_advance    fabric input roots ahead of their lane         40 ps       24 ps
top_lead_tolerance     shortfall from its goal that a clock branch    12 ps       6 ps
                       keeps without a further delay step
core_m5_pitch          module core grid, M5 straps                    3.6 um      2.7 um
macro_m5_pitch         module macro grid, M5 straps                   2.7 um      1.8 um
m7_core_pitch          top core grid, M7 straps                       10.8 um     5.4 um
eco_skew_launch        launch slack that a register keeps when the    60 ps       25 ps
                       top's ECO delays its clock (section 7.1)
eco_skew_port_bound    distance from the mean that a port register    35 ps       37 ps
                       may reach by the ECO's move
eco_fast_input_cell    port cell of a fabric input whose setup is     none        BUFx2
                       under 20 ps in the ECO
=====================  =============================================  ==========  ==================

The module's first grade layout drove each scan output from a BUFx2 deep
in the module into about 20 fF of the top's wire, and its rx_flit_valid
from an INVx1 that also served the module's own logic, so the top missed
by up to 49 ps on these pins. Each now leaves through a buffer of its own
beside the pin, and the 640 ps budget of section 10.2 keeps the repair
from taking out the buffer by the chain's last flip-flop. The module's
hold margin is 16 ps, because one scan input port end lost 11.5 ps
between the global routes and the extraction in the first layout of the
grade.

At the top, each lane's egress accept register stands in the lane's fence
over the module that it drives, because unfenced it was placed beside the
strip, off its lane's scan chain strip. The fabric input roots stand 24 ps
ahead of their lanes, and a branch takes a further delay step once it is 6
ps short of its goal, so that the fabric input registers stay within the
clocks check's 41.65 ps of the mean (44.1 ps at 40 ps, section 10.5, and
43.0 ps at 32 ps with the 12 ps tolerance on release 2.2's tree). The ECO
moves a register's clock later while the paths it launches keep 25 ps,
where 60 ps left the egress select registers, whose own ends missed, on
their clocks. A port register keeps its buffer only while it stands within
37 ps of the mean at SS with the buffer in place, a reading that came
within 4 ps of sign-off's. A fabric input whose setup stays under 20 ps in
the ECO takes a BUFx2 in place of its HB4xp67 port cell, and hold repair
pads the branch to its ingress register. Records grade_closure and hold_off
give every trial.

10.7 The 1.0 GHz build
----------------------

The 1.0 GHz make commands are the same text as before, with GRADE unset.
Without FLOW_GRADE the flow applies no grade value, so the same checkout
rebuilds release 1.5's layouts. The release record compares the 1.0 GHz
levels' final DEFs, GDS and 21 hand-off files with release 1.5's by SHA-256.

10.8 Deskew skew range
----------------------

Section 4.3 gives the skew range in UI. A UI is one sixteenth of the core
period, 62.5 ps at 1.0 GHz and 52.1 ps at 1.2 GHz. The design's depth is
DESKEW_DEPTH 5 (section 1.1), which carries 16 x (D - 4) = 16 UI for every
framing and (D - 3) x 16 - 1 = 31 UI for a favourable one. Table 25 gives
the range in ps at depth 5.

==============================  ============  ============
Skew range                      1.0 GHz       1.2 GHz
==============================  ============  ============
Every framing, 16 UI            1,000 ps      833 ps
Favourable framing, 31 UI       1,937.5 ps    1,613.9 ps
==============================  ============  ============

The working depths do not change at 833 ps. The 0.125 cycle of wander
scales with the period, while the 60 ps step of section 4.3 and the setup
are absolute. With the read register's setup at SS taken as 30 ps, as in
Table 10, and the 30 ps setup uncertainty, setup is 60 ps, or 0.072 cycle
at 833 ps. With the 60 ps step added as well, the two come to 0.144 cycle.
At depth 5 the offset o = 1 then gives 3 + 1 + 0.125 + 0.144 = 4.27 < 5,
and o = 2 gives 5.27, which fails as it does at 1.0 GHz. At the largest
offset, o = D - 4, the inequality 3 + o + 0.125 + setup < D holds for any
setup below 0.875 cycle (729 ps at 833 ps). The offsets 0 to D - 4 and the
smallest working depth of 4 therefore stay as they are.

10.9 Throughput and latency
---------------------------

Each module carries one 256-bit flit per cycle each way, so the block
carries 8 x 256 / 0.833 = 2,458.6 Gb/s each way at the constrained period.
The testbench prints whole Gb/s. The grade's limit of 2,457 Gb/s is the
2,457.6 Gb/s of an exact 1.2 GHz clock, rounded down. Latencies are counted
in core cycles, and their limits are those of 1.0 GHz. Table 26 gives the
limits of both grades. The figures that the grade reaches are given in
record release_v2_0.

==============================================  ============  ============
Limit                                           1.0 GHz       1.2 GHz
==============================================  ============  ============
Throughput each way, at least                   2,048 Gb/s    2,457 Gb/s
Fabric input to PHY output, at most             6 cycles      6 cycles
Deskew FIFO read to fabric output, at most      7 cycles      7 cycles
Retry request to first replayed flit, at most   6 cycles      6 cycles
Window                                          64 flits      64 flits
==============================================  ============  ============
