.. ============================================================================
.. top_route_r11.rst  Port buffers at every top port
.. ============================================================================

=====================================
Run Record: Port Buffers at the Top
=====================================

Question
========

signoff_full2 left one item open at the top: 9,084 ports met logic with no
buffer of the top's own. 7,221 were PHY, receive clock, receive reset and
module scan ports wired straight to module pins, and 1,863 were fab_out_data
and ``lnk_`` outputs driven by gates. The top is the level that chip
integration receives, so each of its ports needs its own buffer. The north
strip was 83% full after hold repair, which is why output buffers had not
fitted. These runs looked for room inside the frozen outline, judged each
idea at placement and global route, and routed only the last.

Trials
======

Table 1 gives the trials in order. All start from the frozen RTL and the
module of signoff_full2, except the last two rows, which use the module
rebuilt with the 450 ps phy_tx_data budget. Slacks are the flow's at the
stage named, worst of all ends.

.. list-table:: Table 1. Trials
   :header-rows: 1

   * - Trial
     - Stage
     - Setup SS
     - Hold SS / FF
     - Global route
     - Outcome
   * - Rows in the channels and side margins, full height; port buffers placed
       by global placement
     - repair
     - -79.2 ps
     - -54.4 / -33.9 ps
     - congestion at the channel mouths
     - hold repair found 18 of about 5,400 failing ends: it passes over every
       path through a kept cell, so the port buffers are released for hold
       repair alone. The tree builder had put two root buffers on each
       receive clock.
   * - Same, lane fences two rows from the strip's foot
     - global route
     - -43.6 ps (repair)
     - +15.7 / +9.9 ps (repair)
     - 165% at a channel, 763 nets into the 3.5 um east margin
     - the margins are too narrow to route; 6,054 cells went into the
       channels, far more than their mouths can carry
   * - No margin rows; port buffers placed by script beside their pins
     - global route
     - -59.6 ps (repair)
     - +19.1 / +7.2 ps (repair)
     - 370% in the channel of lanes 6 and 7
     - repair buffers of the egress select nets legalized in the channels
   * - Channel rows only 24 um deep
     - repair
     - -211 ps
     - +19.9 / +9.4 ps
     - 192%, 1,380 nets across the channel of lanes 3 and 4
     - too little room; cells legalized up to 380 um away
   * - No channel rows; centre logic in the strip's open rows, module row
       at 2.7 um, rows up to the modules' edges
     - clock tree
     - -1,338 ps
     - -310 ps
     - not reached
     - placement spread 6,300 cells into the PHY buffer strip, which then
       became a fence of its own; the open rows were then too few for the
       shared logic (8,391 sites short)
   * - Same, ten open rows, centre 100 um wide
     - global route
     - -6.0 ps (repair)
     - +20.6 / +9.7 ps (repair)
     - overflow 862 tracks, 143% between lanes 2 and 3
     - the centre's nets crowd the strip beside it
   * - Centre back at full height in 30 um, six open rows, 41 strip rows
     - global route
     - -58.9 ps
     - +29.3 / +7.3 ps
     - overflow 18 tracks
     - fab_out_ready's BUFx2 could not drive the lanes: a BUFx16f there
   * - Same, routed
     - detailed route
     - +36.6 ps (extracted)
     - +29.8 / +5.8 ps
     - overflow 4 tracks
     - 32 shorts on M1 and M2 where the strips' outer rails touched the
       modules' outline; rows now stop one row short of the modules
   * - Module with the 450 ps budget, lanes 3 and 4 narrower than the rest
     - final
     - -28.4 ps
     - +32.8 / +9.0 ps
     - overflow 11 tracks
     - lanes 3 and 4, cut by the centre, filled up; the lanes now share the
       strip in equal parts
   * - Equal lanes, chains of lanes 3 and 4 into the centre
     - final
     - -43.5 ps
     - +18.9 / +8.6 ps
     - overflow 11 tracks
     - an ECO hold cell legalized 16.6 um from its path; hold repair now
       keeps 40 ps of setup, and threshold swaps on the routed wires mend
       what legalizing still stretches
   * - Same, with the swaps
     - final
     - +8.8 ps
     - +18.9 / +8.6 ps
     - overflow 11 tracks, DRC 0
     - a sign-off run on it failed structure and equivalence: the port kept
       its net, but the net that kept the port's name fed the logic, and
       the netlist that sign-off writes from the DEF then joined that net
       to the port, so each buffer drove its own input port (7,272 loops,
       11,436 fighting drivers). The port buffer now takes the cells off
       the port's net onto a new inner net.
   * - Inner nets renamed
     - final
     - +15.5 ps
     - +25.7 / +8.5 ps
     - overflow 11 tracks, DRC 0
     - closing layout, judged in record signoff_full3

Two faults of the receive path were found on the way. The tree builder put
a BUFx24 on each side of a receive clock's port buffer, which tool commands
refused to remove as port buffers; the CTS stage now joins their loads back
by script. A BUFx2 into the module's 6.5 fF clock pin was 15 ps slower than
the BUFx2 into a data pin, which cost 2,048 module pins a hold pad each; a
BUFx6f is as fast there as the data buffers.

Layout
======

* PHY ports: a BUFx2 each, a BUFx6f for each receive clock, in a fenced
  strip of eight rows under the modules, at the pin's x; the module row
  stands 2.7 um above the south edge.
* North ports: a BUFx2 for each output, an HB4xp67 for each fabric data
  input, which holds most of its hold delay, and a BUFx16f for fab_in_valid
  and fab_out_ready, in the top six rows beside their pins.
* North strip: 41 rows, lanes sharing it in equal parts beside a 30 um
  centre, six rows open at its foot.
* Hold cells: 9,110 delay cells besides the 2,048 HB4xp67 port cells,
  against 7,035 in signoff_full2. Most (5,837) come in the hold repair at
  global route, whose worst end there was an egress entry's data input at
  FF; the ends were not sorted further.

Figures of the closing layout (make final-timing-top): setup +15.5 ps at SS,
hold +25.7 ps at SS and +8.5 ps at FF, 45,056 cells and 6,333.0 um2 of cells,
no DRC fault after routing. The scan shift check shifts all 56 chains
through the written netlist.
