======================================
Module Cell Counts by Deskew Depth
======================================

1 Run
=====

The module ``d2d_module`` was synthesized at full size at the SS corner with
the functional constraints, once for each accepted deskew depth. The depth was
set as a synthesis parameter (``DESKEW_DEPTH=N``) and the RTL was not edited.
The counts come from ``make synth-depths``, which writes
``reports/stats.rpt`` beside each netlist, and the default depth of the RTL
(4) from ``make synth-module``.

The later runs read the working tree on commit b26fa22, in which six of the eleven
module files (clock_gate, sync_cell, reset_sync, crc16, rx_frontend and
rx_align) were not committed yet. Each run is therefore identified by the
SHA-256 digest of the source list (``sha256sum FILES | sha256sum``) of the
eleven files that the design list gives. Two states were counted: ``ea00bcd8fe3fd9cc``, with
the received CRC-16 as one long XOR chain, and ``16e27a32463d7b64``, after
that CRC was rebuilt.

2 Results
=========

Table 1 gives the counts of the later state. Totals include the four
fakeram7_128x64 macros, and areas are from the LEF outlines of the platform
copy.

=====  ======  =====  ===========  ===  ======  ====  ==========  =========  ==========
Depth  Total   Flops  Clock gates  LVT  RVT     SLVT  SLVT share  Cell area  Macro area
=====  ======  =====  ===========  ===  ======  ====  ==========  =========  ==========
4      17,390  5,935  69           755  15,928  703   4.0%        2,928 um2  1,445 um2
5      18,180  6,198  73           998  16,378  800   4.4%        3,050 um2  1,445 um2
6      18,005  6,457  77           702  16,774  525   2.9%        3,105 um2  1,445 um2
=====  ======  =====  ===========  ===  ======  ====  ==========  =========  ==========

Synthesis met the clock at every depth, by 1 to 2 ps of its own estimate.
Each entry adds 263 or 259 flip-flops (one 64-bit word in each of the four
groups, and pointer bits). The cell count does not rise evenly: depth 6 came
out 175 cells below depth 5, although it has 259 more flops, because the
combinational logic is rebuilt for each run. No depth reaches the planned
24,000 cells, and depths 5 and 6 are within 1% of each other.

Table 2 compares the two RTL states.

=====  ============================  ============================
Depth  ea00bcd8fe3fd9cc (long CRC)   16e27a32463d7b64 (CRC fixed)
=====  ============================  ============================
4      17,512, clock missed 770 ps   17,390, met
5      18,212, clock missed 768 ps   18,180, met
6      18,496, clock missed 676 ps   18,005, met
=====  ============================  ============================

3 Caveats
=========

In the first state the latest path was the received CRC check in rx_align,
from ``stage2[3].decoded_word`` to ``check_crc``, a chain of some 50 XOR
gates, and synthesis relaxed the whole clock for it. The counts do not
include scan flops, taps or repair buffers, which placement adds (19% of
cell area at depth 4).
