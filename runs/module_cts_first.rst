==================================
First Clock Tree of d2d_module
==================================

1 Run
=====

``make repair-module`` built the trees of core_clk and phy_rx_clk on the
detailed placement and repaired setup and hold with the SS and FF corners
loaded together. The SDC was read again after the tree with
``clock_tree_built`` set, so that the port delays count from the registers'
mean clock arrival, and scan_en was left free so that hold repair also saw
the shift paths. Clock wires were estimated as M5.

2 Receive Insertion Delay
=========================

The first tree used BUFx4 to BUFx12 with the root on BUFx12. Its worst hold
paths were all 256 phy_rx_data inputs, which the PHY launches at the
phy_rx_clk pin edge with a minimum delay of 0 ps:

::

    min  -201.5  phy_rx_data[109]  u_rx_frontend.rx_word[109]$_DFF_P_/D   (SS)
    min  -113.4  phy_rx_data[64]   u_rx_frontend.rx_word[64]$_DFF_P_/D    (FF)

The data path from the pin to rx_word must outlast the receive tree's
insertion delay plus the hold time and uncertainty, so every picosecond of
that tree comes back as padding on 256 inputs. The tree was rebuilt from
BUFx8 to BUFx24 with a BUFx24 root and a slew aim of 45 ps, which took one
level out of both trees. Tighter skew limits (20 ps) were tried once and gave
deeper trees with more insertion delay and no better hold at the fabric
inputs, so the limit stayed at 30 ps.

Table 1 gives the two trees, with placement parasitics.

=================================  ====================  ====================
Figure                             BUFx4 to BUFx12       BUFx8 to BUFx24
=================================  ====================  ====================
core_clk latency (SS)              246 to 271 ps         199 to 236 ps
phy_rx_clk latency (SS)            173 to 178 ps         139 to 154 ps
phy_rx_data hold, SS               -201.5 ps             -169.6 ps
phy_rx_data hold, FF               -113.4 ps             -100.1 ps
tx_flit_data hold, SS              -49.6 ps              -55.9 ps
=================================  ====================  ====================

The rest of the padding is bought with the HB delay cells. The platform bars
them with its other small cells, and the repair frees them for hold repair
alone. One HB4xp67 gives about 70 ps at SS, where a BUFx2 gives 20.

3 Replay Macro Clock Pins
=========================

The clock pins of the four replay macros are taken off core_clk before the
tree is built and joined to the register tree after it. The first version
hung each pin on the nearest leaf net of any register. For slice 1 that leaf
arrived about 45 ps before the registers (199 against 246 ps). Only leaves
that drive flip-flops alone and reach core_clk through buffers qualify now,
so no macro sits behind a clock gate.

Sign-off then failed the typical clock slew limit at 41 register clock pins
(63.5 ps against 60), all on leaves that also carried a macro pin. The macro
clock pin loads 25 fF, as much as a whole leaf of flip-flops. Each macro now
gets a copy of the nearest leaf buffer, beside its pin and on the same input
net, so the leaves keep their own loads. The macros arrive with the
registers (SS, early to late):

::

    u_replay_ctl.u_ram.u_slice0/clk   191.1 : 221.7 ps
    u_replay_ctl.u_ram.u_slice1/clk   194.7 : 226.1 ps
    registers of core_clk             198.9 : 230.2 ps

4 Repair
========

After the tree, repair_design did not buffer scan_en, and setup repair built
its buffer tree instead, from the SE paths at -379 ps. Hold repair added
1,763 cells in this stage and 593 more at global route, mostly HB cells on
phy_rx_data, tx_flit_data and the scan chain links, which are short at FF.

Table 2 gives the figures before and after repair, with placement
parasitics.

=====================  ==============  ==============
Figure                 After tree      After repair
=====================  ==============  ==============
Setup WNS, SS          -378.6 ps       +12.5 ps
Setup TNS              -460,911 ps     0
Hold WNS, SS           -165.9 ps       +28.5 ps
Hold WNS, FF           -97.7 ps        +10.0 ps
Instances              20,627          22,339
Utilization            53%             55%
=====================  ==============  ==============

The worst setup ends after repair are scan_en to SE pins, which the sign-off
func mode holds at 0. The worst register path is
``u_rx_align.rcv_ack_q[0]`` to ``u_replay_ctl.retry_q[3]``.

5 Not Checked
=============

Clock gates behind the receive root reach 69 ps of clock slew at TT by the
layout tool's own extraction. Sign-off's clock check passes them, and they
were not mended.
