==================================
First Placement of d2d_module
==================================

1 Run
=====

``make check-floorplan`` ran the module from synthesis through floorplan,
pins, power grid, scan swap, global placement, chain stitching and detailed
placement, then the floorplan check. The netlist was that of the default
deskew depth (4), 17,512 cells, with the functional constraints at SS.

2 Core Size
===========

The first floorplan sized the core from the synthesized area scaled by 1.30
for scan flops, taps and repair buffers. The placed design came out at 48.7%
utilization, under the 52% target. The measured standard-cell area after
detailed placement, 3,545 um2, was entered as ``placed_cell_area`` in the
flow settings, and the next run met the target.

Table 1 gives the outline before and after.

===================  =====================  =====================
Figure               Estimate (x 1.30)      Measured area
===================  =====================  =====================
Placed cell area     3,871 um2 (estimate)   3,545 um2
Module outline       82.080 x 127.440 um    79.596 x 123.390 um
Core                 81.000 x 126.360 um    78.516 x 122.310 um
Utilization          0.487                  0.520
===================  =====================  =====================

The 898 PHY pins take 71.7 um of the south edge (x 3.90 to 75.61 um), so
at this pin pitch the module can't be made much narrower than 75 um.

3 Placed Timing
===============

Placed timing at SS with the functional constraints (5% OCV, 10% on the
macros, 30 ps setup uncertainty), ideal clocks and placement parasitics.
Table 2 gives the two RTL states of the cell-count record.

======================  ====================  ====================
Figure                  ea00bcd8fe3fd9cc      16e27a32463d7b64
======================  ====================  ====================
Netlist cells           17,512                17,390
Placed cells            20,216                19,949
Utilization             0.520                 0.514
Setup WNS (core_clk)    -690 ps               +77.7 ps
Setup TNS               -20,208 ps            0
Violating endpoints     33                    0
SLVT share (placed)     10.2%                 1.2%
======================  ====================  ====================

In the first state the failing endpoints came from two paths of the RTL:

* ``u_rx_align.stage2[3].decoded_word[47]`` to ``u_rx_align.check_crc``,
  -690 ps. The received CRC-16 over the flit was one chain of about 50 XOR
  gates in a single cycle.
* ``u_tx_flit.read_slot_q[4]`` to ``u_tx_flit.fill[3].word[48..63]`` and to
  ``u_replay_ctl.u_ram.u_slice3/wd_in[48..63]``, -574 to -638 ps, 32
  endpoints. These are the CRC field bits (flit bits 255:240).

After the CRC was rebuilt the same two paths lead the list with slack to
spare: the CRC check at +77.7 ps, the replay address from
``u_replay_ctl.outstanding_q[6]`` at +86.4 ps and the transmit CRC fill at
+94.1 ps. Hold was not judged, because the clocks are still ideal.

4 Not Checked
=============

Clock tree, routing and hold repair were not run. The shift mode was not
timed at placement.
