.. ============================================================================
.. top_hold_causes.rst  Causes of the top's hold delay cells and the trials
.. ============================================================================

==================================
Run Record: Top Hold Delay Causes
==================================

1 Method
========

Release 1.4 (commit 5b94d1c) left 7,797 hold delay cells at the top against
its target of 5,000, and flat setup at SS at +25.5 ps against +26.3 ps. This
record finds the causes from the layouts and gives every trial made at them,
kept or not.

The hold census (make hold-census-top, flow/hold_census.tcl and
scripts/hold_census.py) follows each delay cell to the register pin, module
pin or port that it serves, and gives that end's worst hold path at FF: its
start, and both flip-flops' clock arrivals (mean of early and late, at FF)
and clock branches. A branch is the lane root above the flip-flop and the
first clock gate below it. Port cells are the HB4xp67 cells at the fabric
inputs, one for each of the 2,048, which the I/O stage places.

Release 1.4 was read from its clean build (final DEF 8054ae94...), release
1.3 from the final database of a rebuild of commit 7f09ee8 whose top DEF
equals the released one (01735f7e...). Both were read with the census
script of this release. The trials ran in build folders of their own, each
from the stage that its change touched, at the flow's fixed thread counts,
with the module of release 1.4 unchanged. Sign-off's slack and clocks
checks ran on each trial's final DEF with ``signoff run --only`` and a
folder of its own.

2 Census of releases 1.3 and 1.4
================================

Table 1 gives the census of both releases' final tops. Launch and capture
are the median clock arrivals at FF over the class's ends, in ps.

.. list-table:: Table 1. Hold delay cells by cause
   :header-rows: 1

   * - Cause
     - Release 1.3 cells
     - Ends
     - Release 1.4 cells
     - Ends
     - Release 1.4 launch, capture
   * - fabric input
     - 618
     - 2,019
     - 3,115
     - 2,038
     - port, 238.9
   * - scan hop
     - 1,723
     - 1,434
     - 1,898
     - 1,497
     - 267.5, 269.5
   * - module pin to register
     - 10
     - 7
     - 386
     - 214
     - module, 277.2
   * - register to register
     - 16
     - 9
     - 91
     - 41
     - 245.3, 275.7
   * - other port (receive data, scan_en)
     - 69
     - 48
     - 90
     - 48
     - port
   * - register to module pin
     - 251
     - 226
     - 88
     - 86
     - 238.4, module
   * - register to port
     - 8
     - 7
     - 31
     - 19
     - 243.5, port
   * - scan-in port
     - 28
     - 8
     - 30
     - 8
     - port, 265.4
   * - handshake input
     - 10
     - 6
     - 20
     - 9
     - port, 274.4
   * - total from hold repair
     - 2,733
     -
     - 5,749
     -
     -
   * - port cells
     - 2,048
     -
     - 2,048
     -
     -

The scan hops of both releases run mostly between two branches: in release
1.4, 1,126 cells between two gated branches, 604 from a lane root's own
leaves into a gated branch, 114 between two roots and 30 from a gated branch
to a root. Of the hops with cells, 1,054 ends capture later than they launch
(median 3.6 ps at FF) and 419 earlier or at the same time. Release 1.3 has
1,046, 522, 124 and 15, and 1,076 and 342.

The fabric input cells of release 1.4 spread over every lane (437, 589,
472, 468, 255, 529, 91 and 205 for lanes 0 to 7), where release 1.3 had 34,
141, 34, 41, 64, 275, 4 and 10.

3 Causes
========

Padding of ends that met the margin. Release 1.4's global-route stage found
355 ends under the 10 ps hold margin at FF and added 3,806 delay cells. A
probe on its own placed database (9_repair.odb) reproduced the count. The
cells' chains ended at 986 pins that had between 10 and 60 ps of FF hold
before the repair, 195 between 0 and 10 ps and 35 below 0 (run with margin
0, which still added 1,860). The repair pads ends that meet the margin
narrowly unless told to repair only missed ends (the tool layer's hook
sets that); with that it added 383 cells, and every end met the margin.
After routing, the fabric input ends that release 1.4 padded had 35 to 50
ps of FF hold. 2,438 of release 1.4's 3,115 fabric input cells and 882 of
its 1,898 scan hop cells came from this stage.

Chain order. The top's chains were stitched by location before the tree was
built, so hops run back and forth between branches whose arrivals differ by
a few ps. A hop to a later clock by more than the flip-flop's clock to
output less the margins takes a cell.

The port reference on global routes. The SDC picks the reference register
nearest the mean arrival when it is read, and the global-route stage read
it on the placement estimates. Table 2 gives the estimates' error against
the extraction on one routed layout (trial 1's final top, make
correlation-top), over the ends that the extraction reads under 30 ps of
FF hold.

.. list-table:: Table 2. FF hold of each estimate less the extraction's, ps
   :header-rows: 1

   * - Estimate
     - Ends
     - Tenth percentile
     - Median
     - Ninetieth percentile
   * - placement
     - 10,640
     - -1.7
     - -0.2
     - +2.1
   * - global routes, reference kept from placement
     - 10,638
     - -4.4
     - +0.0
     - +2.5
   * - same, fabric input registers
     - 1,436
     - -9.5
     - -3.4
     - +0.0
   * - global routes, reference read again
     - 10,640
     - -2.7
     - +0.0
     - +3.1
   * - same, fabric input registers
     - 1,436
     - -4.9
     - +0.3
     - +3.5

The hold floor at SS. Release 1.4's ECO padded every end under 36 ps of
hold at SS where setup kept 120 ps, to hold release 1.3's figure within 2 ps.
On release 1.4 it padded one end (the decoder's beat register). Hold at SS
is not the limiting corner, and release 1.5 drops the target.

The port reference as the layout tool reads it. For an output's -max delay
the tool takes the reference register's early arrival with the shared clock
path credited, as for a capturing register, where sign-off takes the late
arrival. On trial 2 the tool read fab_out_data[1069] from lane 4's select
register at +22.7 ps of setup at SS, and sign-off at +89.1 ps. For inputs
both take the early arrival for -min and credit nothing (the tool's report
shows 0.00 of common path pessimism on such paths). Flat timing used the
tool's reading, which set release 1.4's and trial 2's flat setup.

4 Trials
========

Each trial changed the flow as its row says and ran the top from the stage
that the change touched. Table 3 gives each trial's hold delay cells (make
hold-census-top) and sign-off's slack and port register spread (``signoff
run --only slack,clocks``), or the flow's own timing of one corner where
sign-off was not run. Release 1.4 (record release_v1_4) heads the table.

.. list-table:: Table 3. Trials
   :header-rows: 1

   * - Trial
     - Change
     - Delay cells (from repair)
     - Fabric input, scan hop cells
     - Setup SS
     - Hold SS / FF
     - Port spread SS
   * - release 1.4
     - none
     - 7,797 (5,749)
     - 3,115, 1,898
     - +36.1 ps
     - +39.5 / +9.6 ps
     - 42.4 ps
   * - 1
     - repair of missed ends only; the ECO's SS hold floor dropped
     - 4,235 (2,187)
     - 964, 1,128
     - +38.7 ps
     - +25.6 / +9.4 ps
     - 41.6 ps
   * - 2
     - 1, and the chains ordered by clock arrival after the tree
     - 2,444 (396)
     - 256, 34
     - +39.5 ps
     - +28.4 / +7.1 ps (lane 3's fabric inputs)
     - 43.5 ps (lane 6's select register, moved later by the ECO)
   * - 3
     - 2, and the port reference read again on the global routes
     - 2,489 (441)
     - 277, 32
     - not run (census alone, then built on)
     -
     -
   * - 5
     - 3, and ends from input ports padded to 13 ps in the ECO
     - 2,532 (484)
     - 320, 32
     - +44.0 ps
     - +19.5 / +9.1 ps
     - 44.2 ps
   * - 6
     - 5, the chains ordered by root first, the register nearest the FF
       mean as the ECO's port reference, port registers moved only within
       35 ps of the mean
     - 2,609 (561)
     - 420, 24
     - +42.7 ps
     - +29.7 / +9.5 ps
     - 43.7 ps
   * - 7
     - 6, and the lanes' goal chosen among the arrivals that the delay
       buffers reach
     - 2,902 (854)
     - 734, 23
     - +33.3 ps (lane 7's select register from fab_out_ready)
     - +33.4 / +7.56 ps (scan_in[32] into module 5)
     - 33.3 ps
   * - 8
     - 7, with the session's own port reference in the ECO and sign-off's
       FF pick allowed for as an offset
     - 2,912 (864)
     - 744, 23
     - +38.7 ps (flow)
     - +27.3 / +7.7 ps (flow; scan_in[32] into module 5)
     - not run
   * - 9
     - 8, with module input pins among the padded port ends
     - 2,921
     -
     - +1.8 ps (flow; a pad on phy6_rx_data[180])
     - +30.9 / +9.4 ps (flow)
     - not run
   * - 10
     - 9, with only core_clk ports padded
     - 2,913 (865)
     - 744, 23
     - +36.5 ps
     - +36.8 / +8.1 ps
     - 36.9 ps

Trial 1 halved the cells. Trial 2 took the scan hops from 1,128 cells to
34, and its fabric input cells fell from 964 to 256 as well, for a reason
that was not looked into. Trial 2's FF
hold of +7.1 ps at sign-off, against +9.5 ps in the flow's ECO, came from
the port reference: the ECO's session, with both corners loaded, picked
another register than sign-off does at FF. Trial 5 padded the ends from
input ports and reached +9.1 ps, but its port register spread at SS, 44.2
ps, missed the release's 43 ps: lane 6's fabric input registers stood at
411.7 ps against a mean of 455.9 ps. The tree of trials 1 to 6 is release
1.4's, so the spread moved between 41.6 and 44.2 ps with the routing alone.

Trial 7 attacks the spread at the lanes. The balance loop took the latest
lane at the start (464.2 ps) as its goal, so lanes 4 and 6, 12.6 and 14.7
ps short after one buffer, took a second and ended at 474.4 and 472.3 ps,
and lane 0 took one at 18 ps short. Choosing the goal among the arrivals
that the buffers reach puts it at 456.6 ps, lanes 0, 4 and 6 take one
buffer fewer, the lanes stand at 444.8 to 464.4 ps (20.8 ps apart before),
and the mean of the top's registers moves some 6 ps earlier, toward the
fabric input registers. The fabric inputs then stand nearer the mean and
take more cells (734). Its port register spread fell to 33.3 ps, but the
ECO, timing setup against the register nearest the FF mean, read the
handshake inputs' setup too well and left lane 7's select register at
+33.3 ps at sign-off, and scan_in[32] into module 5 at +7.56 ps of FF hold,
an end that the port padding, limited to register pins, did not take.
Trial 8 put the ECO's setup back on the session's own reference and allows
for sign-off's FF reference as an offset in the port padding. Trial 9 padded module pins too and
put a delay cell on a receive data input, whose module pin and wire made
it 227 ps at SS. Trial 10 pads only ends from core_clk ports, and met every
target of the release: 2,913 delay cells, setup +36.5 ps, hold +36.8 and
+8.1 ps, port register spread 36.9 ps. The release is trial 10's flow
(record release_v1_5). Trials 8 and 9 were stopped after the flow's own
timing, and trial 3 after its census, each for the next.

Three ideas at the lanes' balance were tried on the tree alone and not
kept (section 7.1 of the specification). Resizing the lanes' roots by steps
moved the lanes to 448.9 to 479.5 ps, with lanes 4 and 6 later after a
stronger root. Resizing each branch's last delay buffer changed no lane's
arrival, since the buffer before it took the delay. A trim buffer between
a root and its tree added about 30 ps even at its strongest size, more than
one BUFx2.

5 Flat timing's port reference
==============================

Flat timing counts the top's port delays from the register nearest the
mean of the top's own registers. Up to release 1.4 it gave the layout tool
that register as a reference pin, which read the fabric outputs' setup as
for a capturing register. It now folds the register's late arrival into
-max delays and its early arrival into -min delays, as sign-off reads a
reference pin. Table 4 gives both definitions on release 1.4's final
layout and on trial 2.

.. list-table:: Table 4. Flat timing under both port references
   :header-rows: 1

   * - Layout
     - Reference
     - Setup SS
     - Hold SS
     - Hold FF
   * - release 1.4
     - reference pin (old)
     - +25.5 ps
     - +30.4 ps
     - +7.1 ps
   * - release 1.4
     - arrival folded in (new)
     - +25.5 ps
     - +30.4 ps
     - +7.1 ps
   * - trial 2
     - reference pin (old)
     - +22.7 ps
     - +29.1 ps
     - +7.1 ps
   * - trial 2
     - arrival folded in (new)
     - +44.1 ps
     - +29.1 ps
     - +7.1 ps

Release 1.4's worst flat path was a fabric input into the decoder's
capture register with four hold cells, an input, which both definitions
read alike. Trial 2's was lane 4's select register into fab_out_data[1069],
an output, which the old definition read 66 ps worse than sign-off's own
timing of the top (+22.7 against +89.1 ps).

6 Flow against sign-off
=======================

On trial 5's final top, the flow's timing of the fast corner alone (make
final-timing-top, with sign-off's reference register and the arrival
folded in) against sign-off's per-end hold at FF, over the ends that
sign-off reads under 40 ps, gave sign-off less the flow as follows.

.. list-table:: Table 5. Sign-off less the flow, FF hold, trial 5
   :header-rows: 1

   * - Ends
     - Count
     - Tenth percentile
     - Median
     - Ninetieth percentile
     - Worst
   * - register D pins
     - 3,321
     - -1.5 ps
     - -0.8 ps
     - +0.2 ps
     - -14.2 ps
   * - scan inputs
     - 6,964
     - -1.0 ps
     - -0.6 ps
     - -0.2 ps
     - -4.8 ps
   * - from input ports
     - 4,167
     - -2.75 ps
     - -0.05 ps
     - +0.04 ps
     - -5.0 ps

The ECO's 10 ps margin covers the register ends' tail. The ends from input
ports take 3 ps more. The register end at -14.2 ps read at least +9.1 ps at
sign-off, the trial's worst FF hold; which end it was was not kept.
