.. ============================================================================
.. design_review.rst  Review findings on the plan and their coverage
.. ============================================================================

=======================
Pibgorn-D2D Plan Review
=======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through one class of
failure. A second reading of the plan added the cases S1 to S5. The change
of the top's ingress and egress that the first routing called for (R10) was
reviewed in the same way: its cases were worked cycle by cycle, in unit
benches of the egress and the decoder as well, and showed no fault in the
change. That review added T1 and corrected three statements of the
documents. The floorplan change that a buffer at every top port called for
(P1), and the rows of the module row that sign-off's placement check then
called for, were reviewed once from the floorplan scripts, the placed and
routed layouts and their pictures, for faults at the strips' edges, in the
channels, at the pin rows and in the power grid. That review gave P2 and
P3 and found the rest clean. The top's clock distribution of release 1.2
(specification, section 7.1) was reviewed from the requirements and the
specification alone, working module to egress and fabric input hold at SS
and FF, PHY outputs, scan shift, the clock gates and the clocks check's
bound through the plan. That review gave C1 to C9. It found module to
egress hold, fabric input hold, PHY output timing, shift at 100 MHz apart
from C9, the gate enables and the trunk's geometry sound. The change of
release 1.3 (specification, sections 2.2 and 6 to 6.2), which moves the
clock gates' test enable to scan_en by a metal-only ECO, was reviewed once
from the requirements and the specification alone, working a gate without
branch headroom, a far branch at the top, shift and capture timing of SE,
both changes of scan_en, capture with the reset synchronizers bypassed,
func, equivalence and the top's ECO timed with the module's new views.
That review gave E1 to E11 and found shift, the capture-to-shift change at
the gates' latches, func and the polarity rule sound. The ECO provision of
release 1.4 (specification, sections 6, 7 and 9) was reviewed once from the
requirements and the specification alone, working a group in a lane fence,
the tie cells' fanout, the spare flip-flop against sign-off's checks, a
repair that touches a spare, a group against a macro or strap, the worst
VSS node and a fix that needs a core_clk flip-flop through the plan. That
review gave X1 to X9 and found the group placement, the tie cells' fanout
under the ECO stage's rule, the dont_touch protection through every repair,
the spares' effect on IR drop and the coverage figures sound, the last once
the open-row distance and the legalization margins were corrected. The
top's hold repair and chain order of release 1.5 (specification, sections
6.3, 7.1, 8 and 9.6) were reviewed once from the requirements and the
specification alone, working a chain that crosses from a lane's strip into
the centre, a chain's last register against a synchronizer's first stage,
lockup latches in shift, capture and the capture test, sign-off's scan and
equivalence checks after the reorder, the clocks check's bound with a
register moved, hold on SI in func with scan_en free, the spares and their
coverage, and flat timing's reference against the top's. That review
stopped at five serious findings, Y1 to Y5, and gave Y6 to Y13 besides. It
found lockup latches unneeded, the equivalence and scan checks unaffected,
hold on SI as the flow times it equal to sign-off's shift mode, and the
spare groups and their coverage unchanged. Table 1
keeps each finding with its failing case, its severity, the fix taken into
the specification and the test or run that covers it. The state column
says what that test or run showed on the frozen RTL of commit 400607e: the
bench runs under sign-off's bench check (all ten passed, with the steps
that catch the surviving mutants), the Murphi models
under ``make model`` (the message model run with the design's own
activation guard, 7,051,719 states in 97 s, and the pipeline model, 119,411
states in 30 s), and the layout runs of the run records. The rows C5 and
E1 to E11 give what the runs of release 1.3, on its patched RTL, showed
(record release_v1_3), the rows X1 to X9 give release 1.4's runs
(record release_v1_4), and the rows Y1 to Y13 give release 1.5's (records
top_hold_causes and release_v1_5).

.. list-table:: Table 1. Findings, fixes and coverage
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - fab_out_ready low for two cycles at full rate. With the accept
       registered twice and one skid entry, acknowledged flits found no room
       and were lost.
     - serious
     - Acceptance is decided inside the module against a free slot of its
       two-flit output buffer. The top egress is a two-entry buffer with a
       registered ready, and every lane pops together.
     - bench run ``stall``
     - passes
   * - R2
     - fab_out_ready low for a few hundred cycles. Every refused flit drew a
       nak and the retry limit put the link in error.
     - serious
     - A flit dropped for a full output buffer sets busy. The sender stops
       and holds its timer while it sees busy, busy drops never count toward
       the retry limit, and one nak restarts the flow.
     - bench run ``stall`` (long stall part)
     - passes
   * - R3
     - Flit n corrupted, then n+1 sent. Two naks came back and the duplicates
       were naked again, which replayed everything in a loop.
     - serious
     - One nak per gap, none again until the expected flit arrives.
       Duplicates are dropped without a nak and acknowledged again.
     - Murphi message model, bench run ``retry`` (one replay per error)
     - passes
   * - R4
     - The partner stops acknowledging. Every window fills, fab_in_ready stays
       low and the config beat that would leave error is never taken.
     - serious
     - Outside active the top holds fab_in_ready high, takes config and
       discards data beats with a count. Leaving active flushes every lane's
       transmit state.
     - bench runs ``silent`` and ``window``, ``make retry-count``
     - passes
   * - R5
     - One die commanded active long before the other sends flits into the
       other's training checker, reaches the retry limit and breaks lock.
     - serious
     - Activation handshake with ready marker and marker acknowledge. An
       active receiver that sees training words leaves active. After reset,
       an exit from active or an activate command, the link takes no marker
       for a hold-off longer than the handshake round trip, beyond the word
       received in the cycle of the command, and markers and
       lock count only from a word without the acknowledge (specification,
       section 3.6).
     - bench run ``handshake``, ``make handshake-stale``, Murphi message
       model
     - passes
   * - R6
     - Depths 2 and 3 carry no data and depth 4 leaves no word skew, because
       the pointer synchronizer delays what the core side can read.
     - serious
     - The specification derives m = 3 and the smallest working depth 4, and
       the skew range (D - 3) x 16 - 1 UI. The depth is chosen among the
       working depths.
     - bench run ``skew`` (both ends, worst phase, one word beyond)
     - passes
   * - R7
     - Bumps fed as single points read 3.0 to 3.4% of drop at the top, over
       the share and the total.
     - serious
     - 16 um bump pads on the M9 straps as feed points, extra straps over
       the macro columns, 2.5% top and 0.5% module.
     - signoff ir at both levels
     - passes: top 1.79% (VDD) and 2.00% (VSS), module 0.458% (record
       release_v1_8)
   * - R8
     - 900 PHY pins at 0.18 um on one layer are off the M5 track grid and do
       not fit the module edge.
     - moderate
     - M3 pins on every fifth track (0.180 um) and M5 pins on every third
       (0.144 um), the same at the top.
     - floorplan check, signoff routing of the module
     - passes at both levels (signoff routing, record release_v1_1)
   * - R9
     - A config beat was consumed whole, so data in lanes 1 to 7 of that beat
       was never sent.
     - moderate
     - Only the lane 0 config flit is consumed. Module 0 gets an empty lane,
       lanes 1 to 7 go to their modules.
     - bench run ``config``
     - passes
   * - R10
     - fab_out_ready must reach 4,096 egress loads, which does not close from
       a pin at one end of the edge. With both ports at the centre driving
       clock-gate enables, one gate per 64 bits, the routed top still missed
       setup by 77.6 ps, because a clock gate is clocked ahead of its
       registers.
     - moderate
     - fab_in_valid and fab_out_ready sit at the centre of the north edge and
       reach no clock-gate enable. The ingress registers load in every
       cycle, and fab_in_valid sets only each lane's tx_flit_valid. The egress keeps two fixed entries per lane, and
       fab_out_ready only picks between next states prepared for a transfer
       and for none.
     - routed timing of the top at SS, sign-off slack check
     - passes: routed top with a buffer at every port, setup +29.2 ps at
       SS (record release_v1_1)
   * - P1
     - A buffer of the top's own at each of its 11,436 switching ports. The
       plan's 10 um north strip, 83% full after hold repair, had no room for
       the output buffers, and its 4 um south margin held no rows for the
       PHY ports' buffers.
     - moderate
     - The module row stands 2.7 um above the south edge, over a fenced
       strip of eight rows that holds a buffer at the x of each PHY pin,
       and the north strip has 41 rows. The lanes share the strip in equal
       parts beside the 30 um centre, and the north ports' buffers stand in
       its top six rows beside their pins. The module's phy_tx_data budget
       takes 50 ps for the buffer.
     - sign-off electrical check (port buffers), placement and routing of
       the top, flat timing
     - passes: every port buffered, DRC and LVS clean, placement legal,
       IR 2.45% on VSS of 2.5% (record release_v1_1)
   * - P2
     - The first floorplan with a row at every row position gave the 914
       rows of the side margins no tap, because the taps were placed before
       those rows were made. 910 of them had no tap within 30 um on either
       well, and the early sign-off run on the placed top, which CI runs,
       failed its tap rule (8.97% of the rows beyond 30 um, at most 2%).
     - serious
     - Each margin row gets a tap at its outer end, and the hard placement
       blockage over the module row stops one tap width short of the
       core's sides.
     - CI's early sign-off run on the placed top (tap rule), sign-off
       placement check, floorplan check (keep-outs)
     - passes (records top_floorplan_rows, release_v1_1)
   * - P3
     - After the floorplan change the pending list still held the
       placement item, and the specification still said that neither the
       channels nor the side margins carry rows. The ECO script cited a run
       record that did not exist yet.
     - moderate
     - The pending row goes once a whole sign-off run passes the placement
       item, the specification's floorplan section describes the rows,
       blockage and taps, and record top_floorplan_rows is written.
     - whole sign-off run of the top (no pending row left unused)
     - passes (record release_v1_1)
   * - C1
     - The beat into the module leaves the fabric input register, 40 ps
       ahead of its lane at SS, and the window of the module lead left that
       advance out. At the low edge of the lead's tolerance (125 ps at SS,
       about 75 ps at FF) the beat misses hold at FF by a few ps, so every
       such path takes delay cells.
     - serious
     - The specification derives the window with the advance (83 to 122 ps
       at FF, 99 to 234 ps at SS, with the capacitance spread of C8) and
       states that the lower part of the tolerance leaves these paths to
       repair. Setting the lead at FF with a
       finer last step is open.
     - hold_census.py on the final layout (module pin class), sign-off hold
       at FF
     - passes, with 321 delay cells on module pins (records top_clock_trunk,
       release_v1_2)
   * - C2
     - The PHY outputs launch from the modules, whose pins stand 161 ps (SS)
       and 91 ps (FF) from the top's mean. Read as port registers they would
       break the clocks check's 50 ps bound, and the plan did not say what
       that check counts.
     - serious
     - The specification states that the mean and the bound count the top's
       own registers, the modules being read through their timing views,
       and that the lead holds the module's boundary registers at the
       lanes' arrival, which flat timing checks.
     - sign-off clocks check at SS, TT and FF; flat timing
     - passes: 40.8 ps at SS of 6,287 port registers; flat setup +25.9 ps
       SS, hold +7.4 ps FF (record release_v1_2)
   * - C3
     - The module's port budgets count from its own mean, the top's from
       its own, and the text still said that the module's registers stand
       50 ps ahead of the top's at FF, which the new tree no longer does.
     - moderate
     - The budgets section states that the levels compose through the lead
       of section 7.1 and that flat timing checks the composed paths.
     - flat timing across the hierarchy
     - passes (record release_v1_2)
   * - C4
     - With equal 500 ps func budgets on the scan ports of both levels, a 1
       GHz run that times scan_in, scan_out or scan_en across the top would
       miss by hundreds of ps.
     - moderate
     - No change. Sign-off holds scan_en low in func and times shift at 100
       MHz with 3.0 ns budgets, and the flow takes scan_en out of timing.
     - sign-off slack in func and shift
     - passes, shift setup +6.5 ns (record release_v1_2)
   * - C5
     - The clock gates take their test enable from test_mode, which stays
       high in capture, so a stuck-at-1 fault on a gate's enable changes no
       capture result and no scan pattern can find it.
     - moderate
     - Release 1.3 takes the test enable from scan_en, as a metal-only ECO
       of release 1.2 at both levels (specification, section 6.2).
     - capture test ``make scan-capture`` on both final netlists, and
       ``make scan-capture-bad`` on release 1.2's; whole sign-off runs with
       the frozen check (record release_v1_3)
     - closed: 146 of 146 enable faults detected in the module and 284 of 284 at the top, none on release 1.2; frozen check passed at both levels with no cell changed (record release_v1_3)
   * - C6
     - Section 6 named ICGx1 gates and section 7.1 ICGx5, and the depth of
       a gated branch depends on which is built.
     - minor
     - Section 7.1 states that the top's gates are sized from ICGx1 to ICGx5
       before their trees are built, that repair may resize them after, and
       that the module's are left.
     - count of gate cells by type in the routed top
     - passes: of the top's 142 gates, 107 are ICGx5, and timing repair
       later resized 33 to ICGx4 and 2 to ICGx3 (record release_v1_2)
   * - C7
     - Figures of the plan that its own numbers did not support: the FF to
       SS scaling (1.76 by the reviewer against 1.65), and the 40 ps of
       fabric input hold delay in the floorplan section.
     - minor
     - The scaling is given as 1.65 to 1.75 and the floorplan section
       refers to section 7.1.
     - sign-off clocks check (fabric input registers 25.5 ps ahead of the
       mean at FF, 40.8 ps at SS)
     - passes (record release_v1_2)
   * - C8
     - The common path credit of Table 14 (17.4 ps at FF) exceeds 10% of
       the module pin's arrival (161 ps), the most that a path parting
       before the pin could earn.
     - minor
     - None to the distribution. The paths part at the pair node, not at
       the pin, and 10% of its arrival (127 ps at FF) gives 12.7 ps. The
       other 4.7 ps (7.7 ps at SS) come from the libraries' input
       capacitance ranges, whose low end the early side reads, so early
       and late delays differ by about 3.7% without derates. The
       specification's lead window now counts that spread.
     - make common-path-top on the routed top, one corner a session
       (record top_common_path)
     - closed: the credit splits into 12.5 to 12.7 ps of derate and 4.6 to
       4.8 ps of capacitance range at FF in every lane
   * - C9
     - Scan paths from a fabric input register to a lane register cross
       from a root 25 ps early at FF and miss hold by some 12 ps unless
       repaired.
     - minor
     - No change. The flow leaves scan_en free, so hold repair pads these
       paths with the functional ones.
     - sign-off hold in shift at SS and FF
     - passes, shift hold +8.2 ps at FF (record release_v1_2)
   * - S1
     - A partner that last sent busy and then fails, or whose fabric never
       takes flits, holds busy for good. The sender holds its timer, no
       retry limit is reached, and fab_in_ready stays low, so no config can
       enter.
     - serious
     - Per-lane flit timeout and busy timeout (FLIT_TIMEOUT, BUSY_TIMEOUT)
       move the link to error, after which the top takes config by itself.
     - bench run ``silent`` (dead partner after busy, stalled partner
       fabric)
     - passes
   * - S2
     - With both ends commanded at once, training words in flight after the
       switch made each active end leave active. Ignoring them instead left a
       hang when the last marker word was corrupted.
     - serious
     - The marker acknowledge in the training word, active only on the
       partner's acknowledge or a good flit, and training words ignored after
       activation until the lane's first good flit.
     - bench run ``handshake`` (15-cycle delay, corrupted marker word),
       Murphi message model
     - passes
   * - S3
     - Training words and acknowledged flits still waiting for the fabric
       need the one receive port while fab_out_ready is low.
     - serious
     - The module detects training words itself and reports them on
       sts_train_word. After leaving active it drains the output buffer
       first, then presents raw words with sts_raw_valid, which the checker
       takes whatever rx_flit_accept says.
     - bench run ``stall`` (retrain with the output buffers full)
     - passes
   * - S4
     - The deskew margin left out phase wander, so a group trained at the
       edge of the skew range slipped when the phase moved by 0.1 cycle.
     - serious
     - A phase wander of 2 UI either way is stated, and the working depth
       and skew range include it.
     - bench run ``skew`` (phase moved by 2 UI during traffic at both ends)
     - passes
   * - S5
     - Flits taken in one beat can leave in different beats, and a fabric
       that expects whole beats cannot regroup them.
     - moderate
     - The specification states that the eight lanes are independent ordered
       streams, and that a fabric that needs whole beats numbers them in its
       payload.
     - bench run ``retry`` (one lane delayed, per-lane scoreboards)
     - passes
   * - T1
     - The link enters active at the edge that takes a settings write.
       The decoder then sees the active state and drops the write, although
       lnk_state still showed train when the beat was offered and in the
       cycle after it was taken.
     - moderate
     - The outcome is stated in the interface's table of requests that
       meet: such a write is ignored, and a LINK_CMD taken at that edge acts
       on the active link.
     - bench run ``config`` (writes offered around the activation edge)
     - passes
   * - E1
     - A gate whose nearest scan_en branch has no headroom: the plan gave
       no next choice, order or distance bound, and judged a branch's slew
       only before the gate was added, so a far fallback could load a
       branch past sign-off's limits with no cell allowed to repair it.
     - serious
     - The gates are taken in the database's order, each within 25 um of
       its branch. After the route a branch above 160 ps stops the stage,
       as does a gate with no branch.
     - ECO stage record of each gate (branch, distance, load and slew
       before and after); sign-off electrical at every corner
     - passes: every gate served, at most 3.3 um (module) and 19.1 um (top) from its branch, worst branch slew 105 and 138 ps; electrical passed at both levels (record release_v1_3)
   * - E2
     - Equivalence held scan_en and test_mode low, where every gate's SE is
       0 in both releases, so release 1.2's netlist, or one with a gate
       left on test_mode, passed against the release 1.3 RTL.
     - serious
     - Equivalence and the RTL check hold scan_en low alone and leave
       test_mode free.
     - sign-off equiv and rtl; the same equiv on release 1.2's module DEF
       must fail
     - passes on release 1.3 at both levels; release 1.2's module DEF fails with 4,896 registers different (record release_v1_3)
   * - E3
     - No run showed that a gate closes in capture: scan shift passes with
       either connection and the bench runs in func.
     - serious
     - A gate-level capture test on each final netlist: a stuck-at-0 and a
       stuck-at-1 on every gate's enable, each judged by scan patterns
       against the fault-free netlist. It must detect none on release 1.2.
     - ``make scan-capture``, ``make scan-capture-bad``
     - passes: every enable fault detected at both levels; release 1.2 detects none (record release_v1_3)
   * - E4
     - The new SE wires end beside each gate's clock pins, and their
       coupling moves the module's clock latency and boundary arcs, on
       which the top's FF hold rests (76 ps tx_flit_data hold time, a few
       ps of margin); the plan set no bound on that change.
     - serious
     - The top's ECO is timed and signed off with the module's release 1.3
       views, and each boundary arc of those views is held within 5 ps,
       and each pin capacitance within 1 fF, of release 1.2's.
     - ``make eco-views-compare`` (and its bad case); sign-off slack of the
       top
     - passes: largest change 4.3 ps at SS, 1.9 ps at FF, 0.56 fF; top setup +35.1 ps SS, hold +8.1 ps FF (record release_v1_3)
   * - E5
     - Capture pulsed core_clk and the receive clocks together. The
       receive registers are clocked some hundreds of ps before the core
       registers, and func does not time the receive-to-core crossings for
       hold, so a crossing could capture the new value.
     - serious
     - The receive clocks capture a quarter period after core_clk, before
       scan_en rises, so every core register has captured before a receive
       register changes.
     - capture test, which applies that order
     - passes: the capture test applies the order and detects every fault (record release_v1_3)
   * - E6
     - The plan put the change of scan_en at the middle of the low phase,
       which leaves 2.5 ns, not 5 ns, and left out the top's tree to the
       module's scan_en pins.
     - moderate
     - scan_en changes at the falling edge, 5 ns from either capture edge.
       The timing run gives the top's delay to each module pin.
     - ``make scan-enable-timing`` at SS and FF
     - passes: worst +3.80 ns setup and +4.56 ns hold at the top at SS, 0.65 to 1.09 ns to the module pins (record release_v1_3)
   * - E7
     - The plan did not say where release 1.2's SHA-256 is kept or what
       compares it, so a base that drifted would pass the frozen check.
     - moderate
     - The sums stand in the eco folder, and each ECO stage and the whole
       sign-off build check the rebuilt DEFs against them first.
     - ``make check-eco-base`` (and its bad case)
     - passes; a DEF with one line added fails (record release_v1_3)
   * - E8
     - A chosen branch loses all its wires and is routed again, which can
       change the slew that chose it, or fail to route.
     - moderate
     - No change: the router cannot extend a routed net in part. The
       stage stops on a routing violation and records each branch's load
       and slew after the route.
     - ECO stage record
     - no routing violation; branch slews after the route are recorded (record release_v1_3)
   * - E9
     - The plan said that scan controls every reset, while the reset pins
       are held inactive in capture, and it did not say that the block
       must be reset after test.
     - minor
     - Sections 2.1 and the integration notes state what the resets do in
       test and that every reset must be asserted with test_mode low after
       it.
     - documents
     - closed
   * - E10
     - Section 7.1 still said that test_mode opens every gate in shift, and
       the 0.4 fF per gate was thought not to hold for the top's ICGx5.
     - minor
     - Section 7.1 corrected. The SE pin of every ICG size used is 0.40
       fF in the libraries, so the figure stands.
     - documents
     - closed
   * - E11
     - test_mode drivers left with no load serve no function and could be
       flagged as unloaded.
     - minor
     - No change: a metal-only change keeps every cell. Sign-off's
       structure check takes a driver without load.
     - sign-off structure
     - passes at both levels (record release_v1_3)
   * - X1
     - A fix takes the buffer of the module's centre group, as the drill
       does. On the fixed layout the spare map finds 32 complete groups of
       the 33 planned and fails. On the base layout it passes, but the
       hand-off map still offers the taken buffer as free.
     - serious
     - The spare map and its check run on each release's own final layout,
       and the hand-off map is written from it. A group that a released fix
       has used reads incomplete, with the cell named, and the release
       lowers its planned group count (TARGET_MODULE_SPARE_GROUPS,
       TARGET_TOP_SPARE_GROUPS) by the groups that its fixes use, naming
       the fix. Coverage is measured to the complete groups alone.
     - ``make spare-map`` on release 1.4 (every group complete), and the
       spare map on the drill's layout (the drill's group incomplete, its
       used cells named)
     - see record release_v1_4
   * - X2
     - The top's power may exceed release 1.3's by the spares' leakage
       alone, some 7 uW for the 684 top spares (estimate). Release 1.4 is a
       new layout, and about 30 more small switching cells among its hold
       and repair cells, at some 0.2 uW each (estimate), use that up, so
       the target passes or fails on layout noise.
     - serious
     - The comparison stays as one of release 1.4's own targets, set with
       the release. Section 9.7 states that it takes in the new layout's
       hold and repair cells and wires, so it bounds the whole release. The
       record gives the measured figure, and a miss is explained from the
       power report and kept in the pending list under the key top_power.
     - sign-off power check of the whole run, ``make check-targets``
       (top_power)
     - see record release_v1_4
   * - X3
     - A fix that needs one core_clk register in rx_align takes a spare
       flip-flop whose SE and SI stay tied low. The design then holds a
       working register in no chain. No pattern sets or observes it, it is
       an unknown source for every flip-flop that it feeds in capture, and
       the scan shift test still passes with the chains unchanged.
     - serious
     - The flip-flop is stitched by metal edits into the nearest chain of
       its clock, between two neighbouring flip-flops of that chain (its
       SI on the first one's QN net, the second one's SI on its QN net),
       and its SE joins the nearest non-inverted scan_en branch. The
       chain's inversion count grows by one, and the scan shift test,
       which traces every chain from the layout, shifts it.
     - the rule of section 9.6. No clocked fix is drilled.
     - open: not exercised
   * - X4
     - The ECO stage routes a changed net again whole, so the leaf net that
       takes the spare's CLK changes for all its sinks, and excepting the
       flip-flop alone leaves the frozen clock tree item different. At the
       top such a leaf can carry port registers, which stand 40.8 ps from
       the mean at SS against the clocks check's 50 ps. A gated leaf would
       clock a free-running register only while its gate is open.
     - serious
     - The CLK joins a leaf net of an ungated branch of the core_clk tree
       that drives no port register. The fix lists the flip-flop and that
       net under the frozen table's except, with its reason, and sign-off's
       clocks check (skew and port register spread) and hold judge the
       result.
     - the rule of section 9.6. No clocked fix is drilled.
     - open: not exercised
   * - X5
     - A fix that uses both NAND2 gates and the AOI22 of a group takes all
       8 loads off its tie-high net, and the ECO stage's rule of one driver
       and at least one load for every changed net stopped the stage,
       although the fix is sound.
     - moderate
     - A tie net may end with its tie cell alone, and the stage reports
       that it keeps no load. Any other changed net must keep one driver
       and a load.
     - module drill, whose edits also move the centre group's NAND2 and
       AOI22 inputs from its tie-high net to its tie-low net and so empty
       the tie-high net
     - see record release_v1_4
   * - X6
     - A fix that takes a constant from a group's tie net connects a working
       pin to it. The stage took dont_touch only off a spare whose pin
       moves and the tie net on that pin, so the tie net stayed dont_touch
       while an edit connected to it.
     - moderate
     - The ECO stage takes dont_touch off every net that an edit
       disconnects a pin from or connects a pin to, the tie nets among
       them, besides the spare cells that it takes.
     - the same module drill edits, which connect to the tie-low net
     - see record release_v1_4
   * - X7
     - The 23 flip-flops of the PHY port strip stand about 124 um from the
       nearest core_clk net, in the free rows at the bottom of the north
       strip. That much clock wire adds about 19 fF to a leaf, some 40
       times the 0.45 fF pin that a clocked fix counts.
     - moderate
     - The strip's groups keep their flip-flop, so that every group is the
       same and complete. Section 9.6 states that these flip-flops are not
       for core_clk fixes, and that a top fix that needs a core_clk
       flip-flop takes one of the north strip's groups.
     - the rule of section 9.6
     - closed
   * - X8
     - The scan_en timing run covers every scan flip-flop's SE pin, and the
       spare flip-flops' SE pins, 33 in the module and 57 at the top, are
       tied low with no path from scan_en. The run would fail on them, or
       leave them out without saying so.
     - moderate
     - The run leaves out the spare flip-flops by name (``spare_*``),
       reports how many it left out, and still fails on any other SE pin
       without a timed path.
     - ``make scan-enable-timing``
     - see record release_v1_4
   * - X9
     - The patched RTL of a clocked fix names a new register, which the
       netlist holds as a spare flip-flop (``spare_LEVEL_xI_yJ_dff``) with
       an inverted output only. The edits cannot rename an instance, the
       plan named no pairing, and the drill takes a buffer alone.
     - moderate
     - Sign-off's equivalence check pairs renamed registers unaided, as its
       documentation states. A clocked fix that it cannot pair names the
       RTL register and the spare flip-flop in its configuration.
     - equivalence check of a clocked fix. No clocked fix is drilled.
     - open: not exercised
   * - Y1
     - Ends reached from an input port were repaired to 3 ps above the
       register ends' margin in the ECO, for a common clock path credit
       taken as the root's alone. The reference register is whichever lies
       nearest the mean, so the shared path, and the gap to sign-off, would
       vary from end to end, up to an estimated 14 ps.
     - serious
     - The layout tool credits no common path to an input's reference pin
       (its report shows 0.00 on such paths), so the gap is the reference
       pick: a session with both corners loaded picks the register nearest
       the mean at both, sign-off the one nearest the FF mean. The ECO
       measures the difference of their early FF arrivals and pads ends from
       core_clk input ports, module input pins among them, until sign-off's
       reading would reach 13 ps, 3 ps above the register ends' margin for
       the measured tail (sign-off up to 2.75 ps worse at the tenth
       percentile, 5.0 ps at worst).
     - top sign-off hold at FF, record release_v1_5; the per-end comparison
       of record top_hold_causes
     - passes: sign-off hold at FF +8.1 ps, target +7.6 ps
   * - Y2
     - The fabric input registers stand 40 ps ahead of their lane, and the
       ECO clocks a register fed from a handshake input 20 ps later. With
       the lanes 21 ps apart either could reach about 50 ps from the mean,
       the clocks check's bound, and the specification's table of the tree
       belonged to an earlier tree.
     - serious
     - The ECO keeps a port register's clock buffer only while the
       register stands within 35 ps of the mean at SS with the buffer in
       place, where it first assumed a 20 ps move for buffers that move it
       25 to 34 ps. The lanes' goal is chosen among
       the arrivals that the delay buffers reach rather than the latest
       lane, which moves the mean some 6 ps earlier, toward the fabric input
       registers (port register spread 33.3 ps at SS in trial 7, 43.7 ps in
       trial 6). The advance stays 40 ps.
     - sign-off's clocks check, records top_hold_causes and release_v1_5
     - passes: port register spread 36.9 ps at SS, bound 43 ps
   * - Y3
     - After the reorder, two flip-flops that stand side by side may lie far
       apart in the chain and on different leaf nets. A spare stitched
       between neighbours by place could meet a hop across leaves with some
       8 to 14 ps of derate pessimism at FF and no delay cell to spare.
     - serious
     - Section 9.6 stitches a clocked spare between two flip-flops that
       follow each other in the chain of the final netlist and hang on the
       spare's own leaf net, chosen where such a pair lies within a few um.
     - the rule of section 9.6. No clocked fix is drilled.
     - open: not exercised
   * - Y4
     - Section 8 counted port delays from the mean of the level's
       registers. For flat timing that would be every register, the
       modules' 49,584 among them, some 19 ps later at FF than the top's.
     - serious
     - Section 8 states that the top's level is its own registers, in flat
       timing too. Flat timing picks the register nearest the mean of the
       top's registers in the flat netlist, as it did, and now prints that
       mean beside the mean of every register.
     - ``make flat-timing`` logs, record release_v1_5
     - passes: flat timing printed 448.6 ps (top) and 494.8 ps (all) at SS
   * - Y5
     - Section 7.1 said the port cell alone covers a fabric input's hold. It
       left out the 3.7% early and late capacitance gap, about 9 ps at FF,
       and took every lane's fabric input registers 25 ps ahead of the mean,
       which only the early lanes are.
     - serious
     - Section 7.1 gives the need as about 51 ps less the register's
       distance ahead of the mean, against some 44 ps from the port cell,
       and states that the later lanes' fabric inputs take one delay cell
       each.
     - hold census of the released top, record release_v1_5
     - passes: 744 fabric input cells in the census
   * - Y6
     - The first reorder grouped flip-flops by leaf net alone, so chains 51
       and 52 could alternate between their lane and the centre's fence
       wherever arrivals interleave.
     - minor
     - The groups run under their root first: the lane's, its fabric input
       registers', and the centre's, each once.
     - ``9_scan_order.rpt`` of the released top (roots and groups of each
       chain)
     - passes: each chain crosses two or three roots once each
   * - Y7
     - Section 6.3 said a chain holds its lane strip's flip-flops, which is
       wrong for chains 51 and 52, and did not say where the scan-out buffer
       goes.
     - minor
     - Section 6.3 names the centre's flip-flops of those chains and places
       the scan-out buffer beside the new last flip-flop, as stitching does.
     - text
     - closed
   * - Y8
     - The ECO's later clocks come after the order is fixed, so a hop into
       a moved register runs to a later clock.
     - minor
     - Section 7.1 states that the ECO's hold repair runs after the moves,
       at both corners.
     - ``flow/top_eco.tcl`` order of steps; top sign-off hold at SS and FF
     - passes: sign-off hold +36.8 ps at SS and +8.1 ps at FF
   * - Y9
     - The synchronizer rule of the reorder can swap an early flip-flop
       behind a later one.
     - minor
     - At the top the rule cannot fire, because the reset synchronizer's
       stages have an asynchronous reset and are no scan flip-flops;
       section 6.3 says so.
     - ``check-floorplan-top`` scan chain check on the placed chains
     - closed
   * - Y10
     - Two clock-to-output figures at FF, 25 and 41 ps, stood for the same
       flip-flop.
     - minor
     - Section 6.3 gives the load of each.
     - text
     - closed
   * - Y11
     - The 1.6 ps in hand rested on a 0.8 ps flow-to-sign-off offset given
       without its spread.
     - minor
     - Record top_hold_causes gives the per-end spread: sign-off reads
       register ends 0.8 ps worse on the median and 1.5 ps at the tenth
       percentile.
     - per-end comparison, record top_hold_causes
     - closed
   * - Y12
     - The SS hold figure came from release 1.4, with its SS padding in
       place.
     - minor
     - Section 7.1 and the record give release 1.5's own figure.
     - top sign-off hold at SS, record release_v1_5
     - closed: +36.8 ps at SS
   * - Y13
     - The top's budget table named no budget for scan_en and test_mode.
     - minor
     - Table 8 gives both and says where they are held.
     - text
     - closed

2 Review of the 1.2 GHz Grade
=============================

The plan of the 1.2 GHz grade (specification, section 10) was reviewed in
two steps. Its first form was read against the budgets and the grade's
limits, and gave G1 to G5, all serious. Section 10 as written from them
was then reviewed once from the requirements, the grade's limits and the
specification alone, working shift at 100 MHz on the grade's trees, hold
at FF after threshold swaps, IR drop with the supply pins kept, the levels
check with two module levels, the 1.0 GHz build, the port register spread
at 833 ps, the spares and the ECO drill, the bench's throughput, the
composed port budgets and the deskew FIFO. That review gave G6 to G9 as
serious and G10 to G18 as minor, and found shift at 100 MHz, hold at FF,
the PHY budgets with their -35 ps minimum, the deskew depths and skew
range, and the latency limits sound. Table 2 keeps each finding with its
fix and the test or run that covers it. The state column gives what the
grade's runs showed (records grade_census and grade_closure).

.. list-table:: Table 2. Findings on the 1.2 GHz grade, fixes and coverage
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - The grade's limits join the locked set, so a commit without their
       copies, release 1.5's among them, fails the lock item at the
       1.0 GHz levels too.
     - serious
     - The copies landed in the grade's first commit. Section 10 and the
       README say that earlier release commits no longer pass the lock
       item.
     - CI's lock step; the whole runs of the grade's levels
     - closed: lock item passed in both grade whole runs and CI
   * - G2
     - Release 1.5's drops scale to about 0.55% in the module and 2.91% at
       the top at the grade's power, while the supply pins are held.
     - serious
     - Denser grids below the pins: module M5 at 2.7 um and over the
       macros at 1.8 um, top M5 at 2.7 um, M7 at 5.4 um and M8 pairs at
       8 um (section 10.4). No strap on a pin layer changed.
     - sign-off ir at both grade levels, with the frozen check
     - closed: module 0.390% and 0.387%, top 2.183% and 2.435%, frozen check passed
   * - G3
     - The module's outline is fixed and its placed utilization sits near
       the 52% bound plus one point, so upsizing or a pipeline stage
       leaves it.
     - serious
     - Area-neutral closure first: threshold swaps by the repair, pin
       buffers and tighter output budgets where the top needs them. No
       pipeline stage.
     - make GRADE=1g2 check-targets (utilization)
     - closed: 52.8% placed (53.3% with the spares)
   * - G4
     - The grade's top instantiates d2d_module, so its levels check could
       read the 1.0 GHz module's run and GDS.
     - serious
     - pibgorn_d2d_1g2's configuration names the d2d_module_1g2 build's
       LEF, GDS, views and whole run. The grade keeps release 1.5's RTL,
       with no define.
     - the levels item of pibgorn_d2d_1g2's whole run
     - closed: levels item read d2d_module_1g2's report, PASS
   * - G5
     - A faster threshold on flip-flops or clock tree cells, or a changed
       tree, takes the FF hold margin that the grade inherits.
     - serious
     - The module's synthesis maps flip-flops and clock gates to RVT. The
       repair swaps a flip-flop only on a failing path, which its report
       shows.
     - sign-off hold at FF on both grade levels, flat timing
     - closed: hold at FF +9.2 ps module, +6.1 ps top, +7.8 ps flat
   * - G6
     - At +period_ns=0.833 a clock of two rounded half periods would run
       at 834 ps, and the bench would read 2,455 Gb/s against 2,457.
     - serious
     - The bench forms its period in whole ps, with half periods of 416
       and 417 ps, so it runs at 833 ps.
     - the grade's bench (2,459 Gb/s); a workload run at 0.834 ns reads
       2,456 Gb/s and fails the goal
     - closed
   * - G7
     - Sign-off's clocks check bounds the port register spread at 5% of
       the period, 41.65 ps at the grade, below the 43 ps target.
     - serious
     - Section 10.5 names the check's bound as the binding one at both
       levels. The fabric input roots stand 24 ps ahead of their lanes,
       and the ECO's port bound is 37 ps, read with the buffer in place
       (section 10.6).
     - the clocks item of both grade levels' whole runs
     - passes: 38.5 ps at SS in release 2.2, clean build (record
       release_v1_7), after 45.3 ps in release 2.1
   * - G8
     - A pipeline stage on a handshake, flow-control, reset or settings
       path loses flits or breaks the settings' order.
     - serious
     - Section 10.3 forbids a stage on those paths. The grade keeps
       release 1.5's RTL.
     - the grade's design files list release 1.5's sources with no define
     - closed
   * - G9
     - Two sign-off levels have the design d2d_module, and the grade's top
       could be judged against the 1.0 GHz module's report.
     - serious
     - The grade's top names the grade module's report under [[macro]],
       and its sign-off and hand-off go to folders of their own
       (build/signoff/pibgorn_d2d_1g2, build/handoff_1g2).
     - the levels item of pibgorn_d2d_1g2's whole run
     - closed: levels passed; pointed at the 1.0 GHz module report it fails
   * - G10
     - The grid pitches were not derived from where release 1.5's drop
       lies, and the power scale of 1.2 is a lower bound.
     - minor
     - Record grade_census places the drops (module at the west macro
       column, top in the north strip), and the grade's own runs measure
       power and drop.
     - sign-off power and ir at both grade levels
     - closed: module 43.17 mW, block 378.2 mW
   * - G11
     - No check held the grade's pins to release 1.5's.
     - minor
     - Both grade configurations carry the frozen check against release
       1.3's interface, which release 1.5 keeps.
     - the frozen item of both grade levels' whole runs
     - closed: 0 changes of pins, pin order and outline at both levels
   * - G12
     - A hold margin of 16 ps for every module end, to cover one port end.
     - minor
     - Kept: it cost the module 1,511 delay cells more than release 1.5,
       all placed after the utilization is measured, and the module's FF
       hold stays above the 5 ps target.
     - module hold at FF
     - kept: 4,637 module delay cells against 3,126 in release 1.5
   * - G13
     - Table 21 left out the top's side of the module's paths.
     - minor
     - Section 10.2 gives both sides and the flat sum.
     - text
     - closed
   * - G14
     - A FLOW_GRADE left in the caller's environment, a value derived
       before the grade's override, or GDS time stamps could break the
       1.0 GHz comparison.
     - minor
     - make no longer passes FLOW_GRADE to the 1.0 GHz recipes, the grid
       values are set before the override and derived after it, and the
       GDS writer stores no time stamps.
     - a 1.0 GHz rebuild from the grade's commit compared by SHA-256
     - closed: all 21 hand-off files and both DEFs equal to release 1.5
   * - G15
     - The plan did not say whether the ECO drill runs on the grade.
     - minor
     - Not drilled at the grade. The spare groups are placed and mapped as
       at 1.0 GHz.
     - make GRADE=1g2 spare-map
     - open: no drill at the grade
   * - G16
     - A register moved by the ECO at 30 ps of launch slack keeps about
       10 ps on the paths it launches.
     - minor
     - Those paths are timed by sign-off like every other.
     - sign-off setup of pibgorn_d2d_1g2
     - closed: top setup +3.3 ps at SS
   * - G17
     - No area estimate of the grade's module was given.
     - minor
     - Record grade_closure gives the placed utilization.
     - make GRADE=1g2 check-targets
     - closed: 52.8% placed
   * - G18
     - Table 25 rounded the 31 UI range at 52.08 ps per UI.
     - minor
     - 1,613.9 ps.
     - text
     - closed
