.. ============================================================================
.. grade_closure.rst  Closure trials of the 1.2 GHz grade
.. ============================================================================

====================================
Run Record: Closure of the Grade
====================================

1 Method
========

Each trial built the grade's levels with ``make GRADE=1g2`` from the stage
that its change touched, at the flow's fixed thread counts (module 4, top
7), in the main build folder or in a trial folder of its own, and was
judged on the top's final route with ``make GRADE=1g2 final-timing-top``
(flow/top_timing.tcl), which times one corner a session on the extraction
and folds in the port reference as sign-off reads it. The module was also
judged with ``signoff run --only slack`` and, where its grid changed,
``--only power,ir``. A whole top flow takes four to seven minutes here, so
each trial ran to the final route. The starting point was release 1.5's
layout timed at the grade (record grade_census): module -74.9 ps and top
-106.8 ps at SS.

2 Trials
========

Table 1 gives the trials in order. Setup and hold are the top's worst ends
at SS and FF by the flow's sign-off reading, with the failing classes.

.. list-table:: Table 1. Trials
   :header-rows: 1
   :widths: 6 34 14 12 34

   * - Trial
     - Change
     - Top setup SS
     - Top hold FF
     - Failing classes and result
   * - r1
     - First grade build: synthesis and layout at 833 ps with release
       1.5's settings
     - -48.9 ps
     - +6.5 ps (SS -5.5 ps)
     - scan outputs -48.9, module pins to egress -27.5, decoder -21.3,
       fab_out_ready -16.7. Module: sign-off setup +49.1 ps, hold at FF
       -1.2 ps at scan_in[4]
   * - r2
     - Module hold margin 16 ps; BUFx6f named for the scan outputs
     - -37.1 ps
     - +9.9 ps
     - Module hold at FF +13.1 ps (sign-off). The scan outputs kept the
       buffer that synthesis had left, so the BUFx6f setting had no effect
   * - r3
     - Denser grids (section 10.4); the kept scan output buffer resized to
       BUFx6f; ECO skew at 30 ps launch slack
     - -21.0 ps
     - +8.4 ps
     - Module IR 0.390% and 0.387% at 43.0 mW (sign-off, limit 0.5%).
       Scan outputs -21.0, fab_out_ready -19.2, decoder -16.0
   * - r4
     - Flip-flops of both levels mapped to RVT; a second ECO skew pass;
       fast fabric input cells; repeaters at the modules' scan outputs
     - -101.2 ps
     - +2.8 ps
     - Synthesis of the top with RVT flip-flops estimated 105 ps short
       (58 ps before). Rejected; the changes were then tried one at a time
   * - A
     - Flip-flops at RVT in the module only; second skew pass and fast
       fabric inputs
     - -53.0 ps
     - +10.5 ps
     - fab_out_ready -53.0, module pins to egress -49.7
   * - B
     - A with repeaters at the modules' scan outputs
     - -55.9 ps
     - +9.3 ps
     - Scan outputs -27.2 (A -20.2): the repeater sat away from the pin.
       Rejected
   * - C
     - A without the second skew pass and the fast inputs
     - -54.4 ps
     - +7.9 ps
     - Within 1.4 ps of A, so both ECO changes were dropped
   * - T1
     - Module lead of the top's tree 180 ps
     - -54.4 ps
     - +7.9 ps
     - No change: the tree gives leads of 163 to 173 ps, and the loop only
       shortens a lead
   * - T3
     - Top synthesis at high effort
     - -181.1 ps
     - -0.3 ps
     - Rejected
   * - T4
     - Synthesis sees the handshake inputs 250 ps later
     - -121.5 ps
     - +10.3 ps
     - fab_out_ready cleared, module pins to egress -121.5. Rejected
   * - T5
     - Module outputs rx_flit_valid, tx_flit_ready and scan_out[5:4] get a
       buffer of their own at the pin; the top's hold margin back to 10 ps
       (r2 to C had taken the module's 16 ps)
     - -47.0 ps
     - +10.1 ps
     - Module pins to egress -23.8; scan outputs -47.0: the repair took out
       the buffer by the chain's last flip-flop
   * - T6
     - T5 with both buffers kept from the repair
     - -35.1 ps
     - +8.6 ps
     - Module pins to egress -35.1, scan outputs -5.4
   * - T7
     - T6 with rx_flit_valid and tx_flit_ready at 640 ps outside the module
     - -14.6 ps
     - +8.9 ps
     - Module arc of rx_flit_valid 394 to 320 ps. Scan outputs -14.6,
       module pins to egress -5.6
   * - T8
     - T7 with the receive chains' scan outputs at 640 ps too, no buffer
       held from the repair
     - +19.7 ps
     - +8.8 ps (SS +16.7 ps)
     - No failing end. Its whole sign-off run failed only the clocks
       check: port register spread 44.1 ps against 41.65 ps, at the
       fabric input registers, 44 ps before the mean. check-floorplan-top
       failed too: u_egress.accept_q[1] stood 0.7 um beyond lane 1's strip
       in the placed layout
   * - T9
     - T8 with each accept_q[K] in lane K's fence
     - -10.2 ps
     - +10.0 ps
     - Floorplan check passed. Decoder -10.2 (fabric input through its
       HB4xp67 port cell), fabric inputs -8.2, fab_out_ready -5.3
   * - T10
     - T9 with setup-short fabric inputs taking a faster port cell in the
       ECO, from BUFx2 to HB3xp67, the first that keeps hold
     - -6.1 ps
     - +10.4 ps
     - Two inputs changed cells. fab_out_ready to count_q -6.1
   * - T11, T12
     - The same step after the ECO's repairs, for ends under 0 ps and
       then under 20 ps
     - -9.0, -8.6 ps
     - +10.0, +9.8 ps
     - The input that fails keeps HB4xp67, because its ingress register
       needs the hold delay. Not kept
   * - T13
     - T10's place in the ECO, ends under 20 ps, BUFx2 with the hold
       repair padding the ingress branch
     - -6.4 ps
     - +5.0 ps
     - Four inputs changed cells. fab_out_ready to count_q -6.4
   * - T15
     - T8 with the fabric input roots 32 ps ahead of their lanes in place
       of 40 ps (review finding G7)
     - +15.8 ps
     - +10.2 ps
     - Floorplan check failed as in T8
   * - T16
     - T15 with stray chain registers joining their lane's fence in the
       ECO
     - +16.5 ps
     - +10.2 ps
     - The floorplan check reads the placed layout, before the ECO, so
       the move could not reach it. Not kept
   * - T17
     - T9 with the 32 ps advance
     - -10.8 ps
     - +7.8 ps
     - fab_out_ready to lane 1's select -10.8, decoder -6.2
   * - T18
     - T17 with T13's fast fabric inputs
     - -14.4 ps
     - +7.6 ps
     - fab_out_ready to lane 1's select -14.4; the ECO kept that
       register's clock at 30 ps of launch slack
   * - T18c
     - T18 with the ECO moving clocks at 25 ps of launch slack
     - +0.3 ps
     - +8.2 ps (SS +30.4 ps)
     - No failing end, floorplan check passed. Its whole sign-off run
       failed only the clocks check: u_egress.valid_q 41.70 ps after the
       mean against 41.65 ps, moved by the ECO at an estimated distance
       under 35 ps
   * - T19
     - T18c with the ECO's port bound at 28 ps
     - +0.4 ps
     - +7.8 ps (SS +30.3 ps)
     - valid_q kept its clock (29.3 ps by the ECO's estimate once moved).
       Whole run SIGNOFF PASS: setup +3.3 ps, hold +6.1 ps at FF, port
       spread 40.7 ps. Kept

3 Diagnosis and fixes
=====================

The module closed on its own at the grade: synthesis and repair at 833 ps
with LVT and SLVT on failing paths took it from -74.9 ps to +36.7 ps, and
the denser grid took its drop from 0.548% to 0.390%. One scan input port
end lost 11.5 ps of FF hold between the global routes and the extraction,
which the 16 ps hold margin covers.

The top's misses that remained after the first trials all sat on module
pins that cross the die and on the top's handshake and fabric inputs. The
module drove rx_flit_valid from an INVx1 that also served its own logic,
and each receive chain's scan output from a buffer by the chain's last
flip-flop in the south band, so the top saw module arcs of 300 to 394 ps
into 7 to 27 fF of its own wire. A buffer of its own at each of those
pins, with a 640 ps budget so that the module's repair keeps the path
fast, brought the arcs to 266 to 320 ps (T5 to T8). The top's handshake and
egress logic gathers every lane's flag at the centre and sends the result
back, so its slack moves by tens of ps between layouts with small changes
upstream (A to C, T3, T4, T9 to T18). Changes to the top's synthesis moved
the misses from one input of that logic to the other and were not kept.

Two checks that the flow's timing does not read decided the last trials.
The floorplan check reads the placed layout, where an unfenced accept
register stood beside its lane's strip (T8, T15), so the accept registers
joined their lanes' fences (T9). Sign-off's clocks check bounds the port
registers at 41.65 ps of the mean, which the fabric input registers broke
at a 40 ps advance (44.1 ps, T8) and one register that the ECO had moved
broke by 0.05 ps (T18c). The 32 ps advance and the ECO's 28 ps port bound
cleared both. The ECO's fast fabric inputs and its 25 ps launch slack
recovered the setup that the fence had cost.

Table 2 gives the kept layout's figures against the census.

.. list-table:: Table 2. Release 1.5 at 833 ps and the grade's layout (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.5 at 833 ps
     - Grade
   * - Setup at SS, module / top
     - -74.9 / -106.8 ps
     - +36.7 / +3.3 ps
   * - Hold at FF, module / top
     - +6.6 / +8.1 ps
     - +9.2 / +6.1 ps
   * - Flat timing, setup SS / hold FF
     - not run
     - +0.4 / +7.8 ps
   * - Port register spread at SS, top
     - not run
     - 40.7 ps
   * - IR drop VDD / VSS, module
     - 0.548 / 0.537%
     - 0.390 / 0.387%
   * - IR drop VDD / VSS, top
     - 2.516 / 2.540% (modules at 1.0 GHz power)
     - 2.183 / 2.435%
   * - Power, module / block
     - 42.56 / 316.3 mW (modules at 1.0 GHz power)
     - 43.17 / 378.2 mW

4 Not run
=========

No trial ran DRC or the bench on netlists; the kept layout's whole runs
did (record release_v2_0). Trials A to T19 judged the top by the flow's
reading of sign-off's timing, which on T8 and T19 read setup within 3 ps
of sign-off's.
