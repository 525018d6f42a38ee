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

Release 1.5 is **signed off by the sign-off command at both levels**, and
meets every target of its own: one `make signoff` from a clean checkout of
commit 181440b gave **SIGNOFF PASS** at d2d_module and at pibgorn_d2d, with
every recorded figure held to runs/signoff.csv and the frozen check passed
against release 1.3's pins, pin order and outline, the project's own checks
passed (check-targets 30 of 30, none open), and `signoff run --release`
then passed on both levels (record release_v1_5). Its final DEFs and all 21
hand-off files equal those of the record build. The hand-off views, the
spare maps and the integration notes come from that build.

Release 1.5 lays out the top again and keeps release 1.4's module byte for
byte, with release 1.3's pins, pin order and outline and release 1.4's
spare groups. The function does not change. What changed, each from a
measured cause (records [top_hold_causes](runs/top_hold_causes.rst) and
release_v1_5):

- hold repair at the top repairs only ends that miss its margin, where the
  layout tool had also padded ends that met it (3,806 cells for 355 ends
  under the margin on release 1.4's global routes);
- the top's scan chains are ordered again after the clock tree, by lane
  root, clock net and clock arrival, so a hop runs from a later clock to an
  earlier one (scan hop cells 1,898 to 23);
- the tree's balance loop chooses the lanes' goal among the arrivals that
  its delay buffers reach (lanes 444.8 to 464.4 ps at SS, 453.6 to 474.4
  ps in release 1.4), which brings the port register spread to 36.9 ps;
- the ECO pads ends from core_clk input ports for sign-off's choice of
  port reference, and drops release 1.4's hold floor at SS;
- flat timing and the top's own timing fold the port reference's arrival
  into the port delays as sign-off reads a reference pin (specification,
  section 8).

The top's hold delay cells fell from 7,797 to 2,913 (release 1.3 4,781),
and flat setup at SS is +38.7 ps. Release 1.4 builds from commit 5b94d1c,
release 1.3 from 7f09ee8, release 1.2 from d483bfa, release 1.1 from
de15e1c and release 1.0 from 8fa8af6, each with `make signoff`. These
release commits predate the locked limits of the 1.2 GHz grade
(d2d_module_1g2 and pibgorn_d2d_1g2), so the sign-off command's lock item
fails on a checkout of any of them, while every other check repeats.

The outline was fixed at RTL freeze (specification section 7): d2d_module
79.596 x 123.390 um (die_area_um2 9,821.4) and pibgorn_d2d 689.742 x
137.700 um (die_area_um2 94,977, 5.009:1). The figures below come from the
whole sign-off runs of record release_v1_5 at commit 181440b, which the
clean build repeated (records in [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Module unchanged from release 1.4 | final DEF, GDS, views, netlist, SPEF, spare map by SHA-256 | 9 of 9 equal | check-targets (release_v1_5) |
| Setup at SS, module | 1.0 GHz, slack >= 0; release 1.3 +38.7 ps less 2 ps | +90.9 ps (TT +205 ps, FF +255 ps) | release_v1_5 |
| Hold at SS and FF, module | slack >= 0; FF at least +5 ps | +27.4 ps, +6.6 ps | release_v1_5 |
| Setup at SS, top | 1.0 GHz; release 1.4 +36.1 ps less 2 ps | +36.5 ps (TT +148 ps, FF +205 ps) | release_v1_5 |
| Hold at SS and FF, top | SS >= 0; FF at least +7.6 ps | +36.8 ps, +8.1 ps | release_v1_5 |
| Flat timing, both levels | setup SS at least +26.3 ps; hold SS >= 0, FF at least +5 ps | setup +38.7 ps SS; hold +27.3 ps SS, +7.1 ps FF | make flat-timing (release_v1_5) |
| Hold delay cells, top | at most 4,781 (release 1.3) | 2,913 (865 from hold repair, 2,048 port cells) | check-targets, make hold-census-top (release_v1_5) |
| Port registers against the mean clock arrival, top | within 50 ps; release at most 43 ps | 36.9 ps SS | release_v1_5 |
| Spare cells | every standard cell within 20 um of a complete group | module 33 groups, 396 cells, 16.50 um; top 57 groups, 684 cells, 16.50 um | make spare-map, check-targets (release_v1_5) |
| Interface of release 1.3 | pins, pin order, outline unchanged | 0 changes at both levels | sign-off frozen (release_v1_5) |
| ECO drill | metal only: no cell added, removed, resized or moved | 0, 0, 0, 0 at both levels; 4 and 3 nets routed again | make drill-signoff (release_v1_4) |
| Scan shift | 100 MHz | +6.5 ns setup slack (top); all 62 chains shift a pattern | release_v1_5, make scan-shift |
| Clock-gate enables tested by scan capture | every stuck-at fault on every gate's enable detected, the last in the first half of the patterns | module 146 of 146 (last at pattern 84 of 192), top 284 of 284 (29 of 192), spares in, spare flip-flops clocked in the simulation copy | make scan-capture (release_v1_5) |
| scan_en change between shift and capture | setup and hold at every SE pin | worst +3.80 ns setup, +4.64 ns hold (top, SS) | make scan-enable-timing (release_v1_5) |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 2.8% module, 2.3% top's own cells, 2.7% whole block (221,201 cells) | check-targets (release_v1_5) |
| Module utilization | 52% | 52.6% placed (53.1% with the spares) | check-targets |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | check-floorplan-top |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Static IR drop, module share | <= 0.5%; release 1.3 + 0.01 point | 0.458% VDD, 0.449% VSS at 35.5 mW | release_v1_5 |
| Static IR drop, top share | <= 2.5%; release 1.4 + 0.01 point | 2.17% VDD, 2.43% VSS at 311.0 mW | release_v1_5 |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply; top M2-M7 signal, M8-M9 supply | release_v1_5 |
| No fakeram7_64x256 | none at any level | none | check-targets, make handoff |
| Cells, module | about 24,000 (limit 48,000) | 17,891 synthesized, 22,906 final (396 spares) | release_v1_5 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 21,191 synthesized, 37,953 final (684 spares) | release_v1_5 |
| DRC and LVS | clean | module and top clean; DRC on the windows that sign-off draws; LVS traces the metal to the cells' pins, as the kit has no LVS deck | release_v1_5 |
| Coverage | 90% lines and branches | module 100%, 98.7%; top 100%, 99.2% | release_v1_5 |
| Mutants | 85% of 30, 70% of 20 in control | module 93.3%, 90%; top 100%, 100% | release_v1_5 |
| Power, workload at TT | not above release 1.4's 311.6 mW | 35.5 mW a module, 311.0 mW in all | check-targets (release_v1_5) |

Figures that rest on an abstract or on the typical-only model of the replay
macro are estimates: the top's timing, which sign-off reads through the
module's timing views (flat timing of both netlists stands beside it), the
top's power and IR drop, which count each module with its own run's power
through its abstract, and every path through a replay macro, timed on the
macro's typical view with a 10% derate.

Weak points: hold at FF leaves 8.1 ps at the top (target 7.6 ps) and 6.6
ps in the module, the top's IR drop on VSS leaves 0.07% of its 2.5% share,
and top setup at SS leaves 2.4 ps over its release target, on fab_out_ready
into lane 7's egress select register. The lanes still stand 19.6 ps apart
at SS: no finer step than one 23 ps delay buffer was found that moves a
lane in a steady direction. The top's views changed against release 1.4's
(up to 219 ps of cell delay at SS), so chip integration must time the top
again; the module's views are unchanged. The capture test clocks the spare
flip-flops in its simulation copy, because the simulator runs the netlist as
shipped too slowly: one run of the shipped module netlist reached its
3,600 s limit in four of five simulations. No fix that needs a spare
flip-flop on core_clk was drilled. The surviving mutant of the bench,
reset_sync's test_mode branch, is killed by `make reset-test-mode` and by
no bench run ([tb/README.rst](tb/README.rst), section 6). DRC runs on the
windows that sign-off draws, not on the whole die. The bump map under the
block is an assumption of the integration notes.

## The 1.2 GHz grade

The grade runs core_clk and the receive clocks at 833 ps, with release
1.5's RTL, outline, pins, pin order and supply pins, and is built with
`make GRADE=1g2` in build folders of its own (specification, section 10;
integration notes, section 11). Both grade levels are **signed off by the
sign-off command in whole runs**: SIGNOFF PASS at d2d_module_1g2 and at
pibgorn_d2d_1g2, with the frozen check passed against release 1.3's pins,
pin order and outline, and the grade's own checks passed (check-targets 37
of 37). These figures come from the layouts of commit af8dfdc and their
record runs (record [release_v2_0](runs/release_v2_0.rst), run table rows
in commit f65dd0d). The 1.0 GHz levels rebuilt from the same tree equal
release 1.5 in their final DEFs and all 21 hand-off files, and passed their
whole sign-off runs with the record compared.

Release 2.0 is **not released**: `make signoff` from a clean checkout and
`signoff run --release` were not run on any of the four levels, so release
1.5 stays the released design. Open on the grade: those release runs, the
ECO drill on the grade's layouts, and reset-x and the test_mode reset test
on the grade's netlists (they ran on the RTL, which the grades share). The
top's margins at the grade are thin: setup +3.3 ps at SS, hold +6.1 ps at
FF and a port register spread of 40.7 ps against sign-off's 41.65 ps.

| Target (grade) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, both grade levels | SIGNOFF PASS, frozen pins, pin order, outline | PASS, PASS; 0 changes | release_v2_0 |
| Setup at SS | >= 0 | module +36.7 ps, top +3.3 ps, flat +0.4 ps | release_v2_0, make GRADE=1g2 flat-timing |
| Hold at SS | >= 0 | module +32.3 ps, top +25.8 ps, flat +30.3 ps | release_v2_0 |
| Hold at FF | >= +5 ps | module +9.2 ps, top +6.1 ps, flat +7.8 ps | release_v2_0 |
| Port register spread at SS | <= 43 ps (sign-off 41.65 ps) | module 14.8 ps, top 40.7 ps | release_v2_0 |
| Power, workload at TT, 833 ps | block <= 389 mW | 378.2 mW (43.17 mW a module) | release_v2_0 |
| Static IR drop per rail | module 0.5%, top 2.5% | module 0.390% / 0.387%, top 2.183% / 2.435% | release_v2_0 |
| SLVT share | <= 25% | module 9.6%, top 5.8%, block 9.0% (LVT 5.8%, 4.3%, 5.5%) | make GRADE=1g2 check-targets |
| Cells | module 48,000 synthesized, top 28,000 | 18,045 and 22,411; top hold delay cells 3,560 (limit 4,781) | make GRADE=1g2 check-targets |
| Spares | every cell within 20 um of a complete group | module 33 groups, 16.57 um; top 57 groups, 16.95 um | make GRADE=1g2 spare-map |
| Bench at +period_ns=0.833 | 2,457 Gb/s each way; 6, 7, 6 cycles; window 64 | 2,459 / 2,459 Gb/s; 4, 5, 5 cycles; 64 | make GRADE=1g2 bench, sign-off bench |
| Scan | every chain shifts; capture faults in the first half | 62 chains shift; last first detection 9 (module), 46 (top) of 192 | make GRADE=1g2 scan-shift scan-capture |
| Module utilization, top channels | 52% +- 1 point; <= 10 um | 52.8% placed; 6.372 um | make GRADE=1g2 check-targets |
| 1.0 GHz levels unchanged | DEFs, GDS, 21 hand-off files equal to release 1.5 | equal; whole runs SIGNOFF PASS at both levels, record compared | release_v2_0 |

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
| `make own-checks`    | scan shift and capture, scan_en timing, four-state reset, the test_mode reset test, targets, flat timing, floorplan checks, spare map and coverage, and the cases that must fail |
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
