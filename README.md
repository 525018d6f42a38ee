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

Release 1.6 lays the top out again with a mended activation handshake and
times the block flat on one extraction of the merged layout, at 1.0 GHz
and in the 1.2 GHz grade (grade release 2.1). The modules' layouts are
those of release 1.5 and grade release 2.0, byte for byte. What changed:

- After the link leaves active, a group counts no training word toward its
  lock, and the lane takes no marker, until a good word without the marker
  acknowledge arrives; the lane's marker flags follow its latest good word,
  and the ready marker holds from lock until the end leaves train with a
  request (specification, section 3.6). Releases 1.5 and 2.0 could enter
  active on marker words that the partner sent before this end left
  active, without a relock (record [stale_markers](runs/stale_markers.rst)).
- Flat timing reads the module's routed layout placed in each instance of
  the top and extracted once with it, so the coupling between the top's M6
  and M7 wires and the module's wires beneath them is timed (record
  [flat_merged](runs/flat_merged.rst)). Neither level's own extraction,
  sign-off run or views holds that coupling (integration notes, section
  10).
- Flat setup at SS is judged on the reading of its floor: release 1.3's
  +28.3 ps, from which the +26.3 ps floor comes, was read with the
  reference pin as the port reference. Release 1.5's layout reads +24.0 ps
  that way, below the floor, against the +38.7 ps that this README gave it
  with the reference arrival (record release_v1_5), so release 1.5 did not
  meet that target.

**At 1.0 GHz, release 1.6 is signed off by the sign-off command at both
levels in whole runs**: SIGNOFF PASS at d2d_module (29 passed) and at
pibgorn_d2d (30 passed), frozen against release 1.3's pins, pin order and
outline, with the project's own checks passed (check-targets 30 of 30, none open).
**The grade's top is not signed off** (section below). Release 1.6 is
**not released**: `make signoff` from a clean checkout and `signoff run
--release` were not run, so release 1.5 (commit 181440b) stays the last
released design, with the handshake fault above. The figures come from the
layouts of commit 9a99308 and their whole runs (record
[release_v1_6](runs/release_v1_6.rst), run table rows in runs/signoff.csv).

Release 1.5 builds from commit 181440b, release 1.4 from 5b94d1c,
release 1.3 from 7f09ee8, release
1.2 from d483bfa, release 1.1 from de15e1c and release 1.0 from 8fa8af6,
each with `make signoff`. These release commits predate the locked limits
of the 1.2 GHz grade (d2d_module_1g2 and pibgorn_d2d_1g2), so the sign-off
command's lock item fails on a checkout of any of them, while every other
check repeats. The ECO drill's edits (eco/) apply to release 1.6's top
(`make drill-top`), and its sign-off (`make drill-signoff`) last ran on
release 1.4 at commit 5b94d1c.

The outline was fixed at RTL freeze (specification section 7): d2d_module
79.596 x 123.390 um (die_area_um2 9,821.4) and pibgorn_d2d 689.742 x
137.700 um (die_area_um2 94,977, 5.009:1). Records are in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Module unchanged from release 1.4 | final DEF, GDS, views, netlist, SPEF, spare map by SHA-256 | 9 of 9 equal | check-targets (release_v1_6) |
| Setup at SS, module | 1.0 GHz, slack >= 0; release 1.3 +38.7 ps less 2 ps | +90.9 ps (TT +205 ps, FF +255 ps) | release_v1_6 |
| Hold at SS and FF, module | slack >= 0; FF at least +5 ps | +27.4 ps, +6.6 ps | release_v1_6 |
| Setup at SS, top | 1.0 GHz; release 1.4 +36.1 ps less 2 ps | +44.2 ps (TT +124 ps, FF +165 ps) | release_v1_6 |
| Hold at SS and FF, top | SS >= 0; FF at least +7.6 ps | +16.2 ps, +9.6 ps | release_v1_6 |
| Flat timing of the merged layout | setup SS at least +26.3 ps with the reference pin; hold SS >= 0, FF at least +5 ps | setup +39.3 ps SS with the reference pin (+39.3 ps with the reference arrival); hold +16.8 ps SS, +6.9 ps FF | make flat-timing (release_v1_6) |
| Hold delay cells, top | at most 4,781 (release 1.3) | 2,690 (642 from hold repair, 2,048 port cells) | check-targets (release_v1_6) |
| Port registers against the mean clock arrival, top | within 50 ps; release at most 43 ps | 39.0 ps SS | release_v1_6 |
| Spare cells | every standard cell within 20 um of a complete group | module 33 groups, 396 cells, 16.50 um; top 57 groups, 684 cells, 16.68 um | make spare-map (release_v1_6) |
| Interface of release 1.3 | pins, pin order, outline unchanged | 0 changes at both levels | sign-off frozen (release_v1_6) |
| ECO drill | metal only: no cell added, removed, resized or moved | 0, 0, 0, 0 at both levels; 4 and 3 nets routed again | make drill-signoff (release_v1_4) |
| Scan shift | 100 MHz | +6.5 ns setup slack (top); all 62 chains shift a pattern | release_v1_6, make scan-shift |
| Clock-gate enables tested by scan capture | every stuck-at fault on every gate's enable detected, the last in the first half of the patterns | module 146 of 146 (last at pattern 84 of 192), top 284 of 284 (40 of 192), spares in, spare flip-flops clocked in the simulation copy | make scan-capture (release_v1_6) |
| scan_en change between shift and capture | setup and hold at every SE pin | worst +3.48 ns setup, +4.61 ns hold (top, SS) | make scan-enable-timing (release_v1_6) |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 2.8% module, 4.1% top's own cells, 3.0% whole block (221,270 cells) | check-targets (release_v1_6) |
| Module utilization | 52% | 52.6% placed (53.1% with the spares) | check-targets |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | check-floorplan-top |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Static IR drop, module share | <= 0.5%; release 1.3 + 0.01 point | 0.458% VDD, 0.449% VSS at 35.5 mW | release_v1_6 |
| Static IR drop, top share | <= 2.5%; release 1.4 + 0.01 point | 2.24% VDD, 2.43% VSS at 311.2 mW | release_v1_6 |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply; top M2-M7 signal, M8-M9 supply | release_v1_6 |
| No fakeram7_64x256 | none at any level | none | check-targets, make handoff |
| Cells, module | about 24,000 (limit 48,000) | 17,891 synthesized, 22,906 final (396 spares) | release_v1_6 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 21,827 synthesized, 38,022 final (684 spares) | release_v1_6 |
| DRC and LVS | clean | module and top clean; DRC on the windows that sign-off draws; LVS traces the metal to the cells' pins, as the kit has no LVS deck | release_v1_6 |
| Coverage | 90% lines and branches | module 100%, 98.7%; top 100%, 99.2% | release_v1_6 |
| Mutants | 85% of 30, 70% of 20 in control | module 93.3%, 90%; top 96.7%, 100% | release_v1_6 |
| Power, workload at TT | not above release 1.4's 311.6 mW | 35.5 mW a module, 311.2 mW in all | check-targets (release_v1_6) |

Figures that rest on an abstract or on the typical-only model of the replay
macro are estimates: the top's timing, which sign-off reads through the
module's timing views (flat timing of the merged layout stands beside it),
the top's power and IR drop, which count each module with its own run's
power through its abstract, and every path through a replay macro, timed on
the macro's typical view with a 10% derate.

Weak points: hold at FF leaves 6.6 ps in the module, 6.9 ps flat and 9.6
ps at the top, and the coupling to the top's wires took 0.3 ps of flat FF
hold and 2.5 ps of flat setup. Power is 0.4 mW under its release target, and the top's IR drop on VSS
leaves 0.07% of its 2.5% share.
No finer step than one 23 ps delay buffer was found that moves a lane's
clock in a steady direction. The top's views
changed against release 1.5's, so chip integration must time the top
again; the module's views are unchanged. An activate command at both ends
within one round trip can still bring an end into active on marker words
of the partner's earlier handshake, because the words carry no session
number (specification, section 3.6), and the hang that the message model
found in the first form of the mend has no bench or directed test. The
capture test clocks the spare flip-flops in its simulation copy, because
the simulator runs the netlist as shipped too slowly: one run of the
shipped module netlist reached its 3,600 s limit in four of five
simulations. No fix that needs a spare flip-flop on core_clk was drilled.
The surviving mutant of the bench, reset_sync's test_mode branch, is killed
by `make reset-test-mode` and by no bench run
([tb/README.rst](tb/README.rst), section 6). DRC runs on the windows that
sign-off draws, not on the whole die. The bump map under the block is an
assumption of the integration notes.

## The 1.2 GHz grade

The grade runs core_clk and the receive clocks at 833 ps, with release
1.6's RTL, outline, pins, pin order and supply pins, and is built with
`make GRADE=1g2` in build folders of its own (specification, section 10;
integration notes, section 11). Grade release 2.1 keeps grade release
2.0's module layout and lays the top out again with the mended handshake.
d2d_module_1g2 is **signed off by the sign-off command** in its whole run
(SIGNOFF PASS, 29 passed). **pibgorn_d2d_1g2 is not signed off**: its
whole run passed 29 checks and failed the clocks check, whose port
register spread at SS is 45.3 ps against 41.65 ps (u_egress.accept_q[6]),
and flat setup at SS on the merged layout is -4.3 ps against 0. Both stand
in signoff/pending with their figures, so check-targets gives 35 passed and
2 open. The figures come from the layouts of commit 9a99308
and their whole runs (record [release_v1_6](runs/release_v1_6.rst)).

The new top first missed setup at SS by 13.6 ps at sign-off, on u_module0's
rx_flit_valid into lane 7's egress select register across the die. The
ECO's useful skew had left that register's clock alone because the layout
tool read its fabric outputs at +17.3 ps, where flat timing, reading them
as sign-off does, gave +71.5 ps. At the grade
the ECO now reads a path to an output as sign-off does (the reference's
late arrival, no common path credit), and the register takes the later
clock. A clock leaf that the tree left more than 6 ps behind its siblings
takes its buffer's fastest threshold, which kept lane 3's egress registers
within the clocks check's 41.65 ps on the first new layout. The ECO moved
accept_q[6] later while its own reading kept it within 28 ps of the mean,
and sign-off reads it 45.3 ps from the mean; that estimate was not mended
in this release.

Release 2.1 is **not released**: `make signoff` from a clean checkout and
`signoff run --release` were not run. Open on the grade: those release
runs, the ECO drill on the grade's layouts, reset-x and the test_mode reset
test on the grade's netlists (they ran on the RTL, which the grades share),
the port register spread and the flat setup above. The top's margins are
thin: setup +5.2 ps at SS and hold +8.9 ps at FF.

| Target (grade) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, frozen pins, pin order, outline | module PASS; top FAIL on clocks (port spread), 29 passed; 0 changes at both | release_v1_6 |
| Setup at SS | >= 0 | module +36.7 ps, top +5.2 ps, flat **-4.3 ps** (open) | release_v1_6, make GRADE=1g2 flat-timing |
| Hold at SS | >= 0 | module +32.3 ps, top +26.1 ps, flat +26.8 ps | release_v1_6 |
| Hold at FF | >= +5 ps | module +9.2 ps, top +8.9 ps, flat +9.3 ps | release_v1_6 |
| Port register spread at SS | <= 43 ps (sign-off 41.65 ps) | module 14.8 ps, top **45.3 ps** (open) | release_v1_6 |
| Power, workload at TT, 833 ps | block <= 389 mW | 376.6 mW (43.17 mW a module) | release_v1_6 |
| Static IR drop per rail | module 0.5%, top 2.5% | module 0.390% / 0.387%, top 2.181% / 2.434% | release_v1_6 |
| SLVT share | <= 25% | module 9.6%, top 5.4%, block 8.9% (LVT 5.8%, 4.2%, 5.5%) | make GRADE=1g2 check-targets |
| Cells | module 48,000 synthesized, top 28,000 | 18,045 and 21,683; top hold delay cells 3,731 (limit 4,781) | make GRADE=1g2 check-targets |
| Spares | every cell within 20 um of a complete group | module 33 groups, 16.57 um; top 57 groups, 16.74 um | make GRADE=1g2 spare-map |
| Bench at +period_ns=0.833 | 2,457 Gb/s each way; 6, 7, 6 cycles; window 64 | 2,459 / 2,459 Gb/s; 4, 5, 5 cycles; 64 | make GRADE=1g2 bench, sign-off bench |
| Scan | every chain shifts; capture faults in the first half | 62 chains shift; last first detection 9 (module), 23 (top) of 192 | make GRADE=1g2 scan-shift scan-capture |
| Module utilization, top channels | 52% +- 1 point; <= 10 um | 52.8% placed; 6.372 um | make GRADE=1g2 check-targets |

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
| `make own-checks`    | scan shift and capture, scan_en timing, four-state reset, the test_mode reset test, the stale handshake test, targets, flat timing of the merged layout, floorplan checks, spare map and coverage, and the cases that must fail |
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
