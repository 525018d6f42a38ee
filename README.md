# Pibgorn-D2D

Pibgorn-D2D is a die-to-die link controller for a compute chiplet, in ASAP7 at
a 1.0 GHz core clock. Eight copies of the hardened partition `d2d_module`
(about 23,000 cells and four fakeram7_128x64 each) sit in a row under the top
`pibgorn_d2d`, which holds the fabric retiming stages, the link state machine,
training and the configuration decoder. Each module carries one 256-bit flit
per cycle each way over four groups of five wires with a balanced line code,
protected by CRC-16 and go-back-N retry over a 64-flit window, so the block
moves 2.048 Tb/s in each direction. A 1.2 GHz grade of the same design,
`d2d_module_1g2` under `pibgorn_d2d_1g2`, serves a PHY at 19.2 GBd and
drops into the same place in the chiplet floorplan.

![pibgorn_d2d after routing: eight modules in a row along the south edge, the top's logic in the north strip](runs/pictures/pibgorn_d2d_final.png)

*pibgorn_d2d after routing (689.7 x 137.7 um), from `make pictures`. The
module alone is in [runs/pictures/d2d_module_final.png](runs/pictures/d2d_module_final.png).
The spare groups are circled in
[runs/pictures/pibgorn_d2d_spares.png](runs/pictures/pibgorn_d2d_spares.png) and
[runs/pictures/d2d_module_spares.png](runs/pictures/d2d_module_spares.png).*

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their coverage in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.8 lays the 1.0 GHz top out again on a denser power grid, with M5
straps every 2.7 um and M8 pairs every 8 um. Release 1.7's top had read
2.408% of static IR drop on VDD in the free rows at the bottom of the north
strip, where the clock trunk, the tree's roots and repair buffers stand,
over the release target of release 1.4's 2.250% plus 0.01 point. Release
1.8 reads 1.659% in those rows and 1.795% at worst, on the modules' supply
pins (record [release_v1_8](runs/release_v1_8.rst)). The RTL, the module's layout and
the grade's layouts are those of release 1.7 and grade release 2.2.
Release 1.7 had added:

- After reset, after each exit from active and after each LINK_CMD 2 taken
  outside active, the link takes no word toward a lane's fresh flag or
  marker flags for ctl_replay_timeout cycles, which must exceed the
  handshake round trip of 46 cycles (specification, section 3.6). The
  marker flags still take the word received in the cycle of the LINK_CMD
  2, which cannot be stale, so the link can enter active within that
  hold-off. Release
  1.6 could still enter active without a relock on marker words of the
  partner's earlier handshake when the partner took a command during that
  handshake; the words carry no session number, and the locked bench fixes
  their format. `make handshake-stale` runs two copies of the design
  against each other and passes 145 of 145 episodes, where 12 fail on
  release 1.6's RTL; the message model, with commands taken during a
  handshake, passes with 5,951,152 states (record
  [hold_off](runs/hold_off.rst)).
- The top's ECO reads a port register's clock with its useful-skew buffer
  in place and takes the buffer out again where the register would stand
  too far from the mean, where it had assumed a 20 ps move for buffers
  that move the clock 25 to 34 ps. At the grade the fabric input registers
  stand 24 ps ahead of their lanes, not 32 (record hold_off, section 4).

**Both grades are signed off at all four levels, and every own check
passes.** One `make signoff` from a clean checkout of commit be0ad21 ran
in 7,120 s with exit 0: SIGNOFF PASS at d2d_module (29 passed) and
pibgorn_d2d (30 passed), check-targets 30 of 30, every other own check
passed and the hand-off views written. The retry count test joined the
own checks and CI after that run, with the RTL unchanged. One `make
GRADE=1g2 signoff` from a clean checkout of commit fe2e7a6 gave SIGNOFF PASS at d2d_module_1g2 (29
passed) and pibgorn_d2d_1g2 (30 passed), with check-targets 37 of 37
(record [release_v1_7](runs/release_v1_7.rst)). The grade's layouts were
not run again at this commit. Its settings now take the top's M5 and M8
pitches from the 1.0 GHz defaults, which equal its own, and its grid stage
and top synthesis, run again from this commit, wrote a DEF and a netlist
equal to grade release 2.2's byte for byte. In the same 1.0 GHz clone,
with the run table's figures of commit c4fab53, `signoff run --release`
gave SIGNOFF PASS at d2d_module (30 passed) and pibgorn_d2d (31 passed),
the record item included; it was not run at the grade. The figures come from those clean builds (run table rows in
runs/signoff.csv).

Release 1.5 builds from commit 181440b, release 1.4 from 5b94d1c,
release 1.3 from 7f09ee8, release 1.2 from d483bfa, release 1.1 from
de15e1c and release 1.0 from 8fa8af6, each with `make signoff`. Releases
1.6 and 2.1 build from commit 9a99308 and were not released. These commits
predate the locked limits of the 1.2 GHz grade, so the sign-off command's
lock item fails on a checkout of any of them, while every other check
repeats. Release 1.7 builds from commit 81de911 and fails check-targets
on the top's VDD drop. The ECO drill's edits (eco/) apply to release 1.8's
top (`make drill-top`: 6 edits, 3 nets changed, no cell changed), and its
sign-off (`make drill-signoff`) last ran on release 1.4 at commit
5b94d1c.

The outline was fixed at RTL freeze (specification section 7): d2d_module
79.596 x 123.390 um (die_area_um2 9,821.4) and pibgorn_d2d 689.742 x
137.700 um (die_area_um2 94,977, 5.009:1). Records are in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Module unchanged from release 1.4 | final DEF, GDS, views, netlist, SPEF, spare map by SHA-256 | 9 of 9 equal | check-targets (release_v1_8) |
| Setup at SS, module | 1.0 GHz, slack >= 0; release 1.3 +38.7 ps less 2 ps | +90.9 ps (TT +205 ps, FF +255 ps) | release_v1_8 |
| Hold at SS and FF, module | slack >= 0; FF at least +5 ps | +27.4 ps, +6.6 ps | release_v1_8 |
| Setup at SS, top | 1.0 GHz; release 1.4 +36.1 ps less 2 ps | +44.8 ps (TT +151 ps, FF +207 ps) | release_v1_8 |
| Hold at SS and FF, top | SS >= 0; FF at least +7.6 ps | +29.3 ps, +10.1 ps | release_v1_8 |
| Flat timing of the merged layout | setup SS at least +26.3 ps with the reference pin; hold SS >= 0, FF at least +5 ps | setup +40.1 ps SS with the reference pin; hold +30.7 ps SS, +6.9 ps FF | make flat-timing (release_v1_8) |
| Hold delay cells, top | at most 4,781 (release 1.3) | 2,617 (569 from hold repair, 2,048 port cells) | check-targets (release_v1_8) |
| Port registers against the mean clock arrival, top | within 50 ps; release at most 43 ps | 39.9 ps SS | release_v1_8 |
| Spare cells | every standard cell within 20 um of a complete group | module 33 groups, 396 cells, 16.50 um; top 57 groups, 684 cells, 16.70 um | make spare-map (release_v1_8) |
| Interface of release 1.3 | pins, pin order, outline unchanged | 0 changes at both levels | sign-off frozen (release_v1_8) |
| ECO drill | metal only: no cell added, removed, resized or moved | 0, 0, 0, 0 at both levels; 4 and 3 nets routed again | make drill-signoff (release_v1_4) |
| Scan shift | 100 MHz | +6.5 ns setup slack (top); all 62 chains shift a pattern | release_v1_8, make scan-shift |
| Clock-gate enables tested by scan capture | every stuck-at fault on every gate's enable detected, the last in the first half of the patterns | module 146 of 146 (last at pattern 84 of 192), top 284 of 284 (25 of 192), spares in, spare flip-flops clocked in the simulation copy | make scan-capture (release_v1_8) |
| scan_en change between shift and capture | setup and hold at every SE pin | worst +3.80 ns setup, +4.62 ns hold (top, SS) | make scan-enable-timing (release_v1_8) |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 2.8% module, 4.9% top's own cells, 3.1% whole block (222,349 cells) | check-targets (release_v1_8) |
| Module utilization | 52% | 52.6% placed (53.1% with the spares) | check-targets |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | check-floorplan-top |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Static IR drop, module share | <= 0.5%; release 1.3 + 0.01 point | 0.458% VDD, 0.449% VSS at 35.4 mW | release_v1_8 |
| Static IR drop, top share | <= 2.5%; release 1.4 + 0.01 point (VDD 2.26%, VSS 2.44%) | 1.79% VDD, 2.00% VSS at 310.4 mW | release_v1_8 |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply; top M2-M7 signal, M8-M9 supply | release_v1_8 |
| No fakeram7_64x256 | none at any level | none | check-targets, make handoff |
| Cells, module | about 24,000 (limit 48,000) | 17,891 synthesized, 22,906 final (396 spares) | release_v1_8 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 22,851 synthesized, 39,101 final with 684 spares | release_v1_8 |
| DRC and LVS | clean | module and top clean; DRC on the windows that sign-off draws; LVS traces the metal to the cells' pins, as the kit has no LVS deck | release_v1_8 |
| Coverage | 90% lines and branches | module 100%, 98.7%; top 100%, 99.2% | release_v1_8 |
| Mutants | 85% of 30, 70% of 20 in control | module 93.3%, 90%; top 96.7%, 100% | release_v1_8 |
| Power, workload at TT | not above release 1.4's 311.6 mW | 35.4 mW a module, 310.4 mW in all | check-targets (release_v1_8) |

Figures that rest on an abstract or on the typical-only model of the replay
macro are estimates: the top's timing, which sign-off reads through the
module's timing views (flat timing of the merged layout stands beside it),
the top's power and IR drop, which count each module with its own run's
power through its abstract, and every path through a replay macro, timed on
the macro's typical view with a 10% derate.

Weak points: hold at FF leaves 6.6 ps in the module, 6.9 ps flat and 10.1
ps at the top. The workload's power, 310.4 mW, lies 1.2 mW under the
release 1.4 figure that the release allows.
No finer step than one 23 ps delay buffer was found that moves a lane's
clock in a steady direction. The top's views changed against release
1.7's, so chip integration must time the top again; the module's views are
unchanged. The hold-off's guarantee rests on ctl_replay_timeout exceeding
the handshake round trip, which software sets (REPLAY_CFG), and the message
model checks it as an oracle on arrival, not as a count; reset is not in
the model. The hang that the message model found in the first form of
release 1.6's mend has no bench or directed test. The capture test clocks
the spare flip-flops in its simulation copy, because the simulator runs the
netlist as shipped too slowly: one run of the shipped module netlist
reached its 3,600 s limit in four of five simulations. No fix that needs a
spare flip-flop on core_clk was drilled. The surviving mutant of the bench,
reset_sync's test_mode branch, is killed by `make reset-test-mode` and by
no bench run ([tb/README.rst](tb/README.rst), section 6). A retry counter
that keeps its count across a reset or an exit from active passes every
bench run as well; `make retry-count`, in CI and the own checks, fails 6
of 6 episodes with it and passes 6 of 6 on the released RTL. DRC runs on
the windows that sign-off draws, not on the whole die. The bump map under the
block is an assumption of the integration notes. CI took 1,168 s on a
clean clone of commit 03f7bc3 with an empty HOME (12 of 12 steps passed),
within its 20-minute aim; the directed handshake test, with two designs
simulated at RTL, took 98 s of it and the retry count test 3 s. The same
CI on commit ec4ff8c had taken 1,762 s on another machine.

## The 1.2 GHz grade

The grade runs core_clk and the receive clocks at 833 ps, with release
1.7's RTL, outline, pins, pin order and supply pins, and is built with
`make GRADE=1g2` in build folders of its own (specification, section 10;
integration notes, section 11). Grade release 2.2 keeps grade release
2.0's module layout and lays the top out again with the hold-off.
d2d_module_1g2 and pibgorn_d2d_1g2 are **signed off by the sign-off
command** in the whole runs of one clean `make GRADE=1g2 signoff` (SIGNOFF
PASS, 29 and 30 passed): setup +12.1 ps at SS and hold +8.1 ps at FF at
the top, port registers within 38.5 ps of the mean (41.65 ps), and flat
setup +2.9 ps on the merged layout, with check-targets 37 of 37 passed.
Grade release 2.2 is therefore signed off; its views and GDS come from
that build.

The last layout of the grade's top read 45.3 ps of port register spread in
sign-off, because the ECO's useful skew had estimated a 20 ps move for
buffers that moved the clock 25 to 34 ps. With the reading mended, the
registers that had taken a later clock on the estimate kept theirs and
setup fell to -37.2 ps. Three further changes closed it: the ECO's search
for fast fabric inputs repeats until it finds none new, a port register
tries a faster buffer when the first would take it past the bound and a
second buffer in a second pass, and the fabric input registers stand 24 ps
ahead of their lanes with a 6 ps tolerance, because the new tree had left
lane 7's 43.0 ps before the mean (record [hold_off](runs/hold_off.rst),
section 4). The grade's top has 26 registers on a later clock, 4 of them
behind two buffers, with its port bound at 37 ps. Not run at the grade:
`signoff run --release`, the ECO drill, and reset-x and the test_mode
reset test on the grade's netlists (they run on the RTL, which the grades
share).

| Target (grade) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, frozen pins, pin order, outline | module PASS, 29 passed; top PASS, 30 passed; 0 changes at both | release_v1_7 |
| Setup at SS | >= 0 | module +36.7 ps, top +12.1 ps, flat +2.9 ps | release_v1_7, make GRADE=1g2 flat-timing |
| Hold at SS | >= 0 | module +32.3 ps, top +26.9 ps, flat +27.6 ps | release_v1_7 |
| Hold at FF | >= +5 ps | module +9.2 ps, top +8.1 ps, flat +8.2 ps | release_v1_7 |
| Port register spread at SS | <= 43 ps (sign-off 41.65 ps) | module 14.8 ps, top 38.5 ps | release_v1_7 |
| Power, workload at TT, 833 ps | block <= 389 mW | 375.7 mW (43.01 mW a module) | release_v1_7 |
| Static IR drop per rail | module 0.5%, top 2.5% | module 0.390% / 0.387%, top 2.173% / 2.427% | release_v1_7 |
| SLVT share | <= 25% | module 9.6%, top 5.2%, block 8.9% (LVT 5.8%, 5.4%, 5.7%) | make GRADE=1g2 check-targets (release_v1_7) |
| Cells | module 48,000 synthesized, top 28,000 | 18,045 and 23,055; top hold delay cells 3,657 (limit 4,781) | make GRADE=1g2 check-targets (release_v1_7) |
| Spares | every cell within 20 um of a complete group | module 33 groups, 16.57 um; top 57 groups, 16.43 um | make GRADE=1g2 spare-map (release_v1_7) |
| Bench at +period_ns=0.833 | 2,457 Gb/s each way; 6, 7, 6 cycles; window 64 | 2,459 / 2,459 Gb/s; 4, 5, 5 cycles; 64 | make GRADE=1g2 bench, sign-off bench |
| Scan | every chain shifts; capture faults in the first half | 62 chains shift; last first detection 9 (module), 34 (top) of 192 | make GRADE=1g2 scan-shift scan-capture (release_v1_7) |
| Module utilization, top channels | 52% +- 1 point; <= 10 um | 52.8% placed; 6.372 um | make GRADE=1g2 check-targets (release_v1_7) |

## Building

The project needs the machine's sign-off command `signoff`, the ASAP7 kit and
OpenROAD flow platform as installed (`$PDK_ROOT`, `$FLOW_HOME`), Verilator,
Yosys, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. Murphi models need Debian's `rumur`.

| Command              | Result                                                        |
|----------------------|---------------------------------------------------------------|
| `make ci`            | the test command: what continuous integration runs            |
| `make signoff`       | both levels to GDS, the whole sign-off run of each, the own checks and the hand-off views |
| `make platform`      | run-time copy of the ASAP7 platform without fakeram7_64x256   |
| `make synth-module`  | synthesized d2d_module                                        |
| `make gds-module`    | d2d_module routed, with its GDS                               |
| `make gds-top`       | pibgorn_d2d routed, with its GDS holding the module's         |
| `make final-timing-top` | the final timing of the top, one corner a session, as sign-off times it |
| `make own-checks`    | scan shift and capture, scan_en timing, four-state reset, the test_mode reset test, the stale handshake test, the retry count test, targets, flat timing of the merged layout, floorplan checks, spare map and coverage, and the cases that must fail |
| `make spare-map`     | each level's spare map and coverage report                    |
| `make drill`, `make drill-signoff` | the ECO drill on spare buffers and its sign-off, outside `make signoff` |
| `make handoff`       | the hand-off views in build/handoff                           |
| `make model`         | the Murphi models (outside CI)                                |
| `make GRADE=1g2 TARGET` | any target above for the 1.2 GHz grade, in build/flow/*_1g2, build/signoff/*_1g2 and build/handoff_1g2 |

The hand-off views, all written by `make handoff` from the final layouts:

| View | Files | Made by |
|---|---|---|
| GDS | pibgorn_d2d.gds (holding the module's), d2d_module.gds | `make gds-top`, `make gds-module` |
| LEF abstract | pibgorn_d2d.lef, d2d_module.lef | `make views-top`, `make views-module` |
| Liberty timing model | pibgorn_d2d_{ss,tt,ff}.lib, d2d_module_{ss,tt,ff}.lib | `make views-top`, `make views-module` |
| Netlist | pibgorn_d2d.v, d2d_module.v | `make final-top`, `make final-module` |
| Parasitics | pibgorn_d2d.spef, d2d_module.spef (one rule set serves every corner) | `make final-top`, `make final-module` |
| Spare maps | pibgorn_d2d.spares.csv, d2d_module.spares.csv | `make spare-map` |
| Constraints | *.func.sdc, *.shift.sdc of both levels | constraints/ |
| Memory release | setup_platform.sh, which removes fakeram7_64x256 from the kit's lists | scripts/ |

Build results go to `build/`, which is not part of the repository.
