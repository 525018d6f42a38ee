# Pibgorn-D2D

Pibgorn-D2D is a die-to-die link controller for a compute chiplet, in ASAP7 at
a 1.0 GHz core clock. Eight copies of the hardened partition `d2d_module`
(about 18,000 cells and four fakeram7_128x64 each) sit in a row under the top
`pibgorn_d2d`, which holds the fabric retiming stages, the link state machine,
training and the configuration decoder. Each module carries one 256-bit flit
per cycle each way over four groups of five wires with a balanced line code,
protected by CRC-16 and go-back-N retry over a 64-flit window, so the block
moves 2.048 Tb/s in each direction.

![pibgorn_d2d after routing: eight modules in a row along the south edge, the top's logic in the north strip](runs/pictures/pibgorn_d2d_final.png)

*pibgorn_d2d after routing (689.7 x 137.7 um), from `make pictures`. The
module alone is in [runs/pictures/d2d_module_final.png](runs/pictures/d2d_module_final.png).*

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their coverage in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **signed off** at release 1.3: one `make signoff` from a
clean checkout of commit 7f09ee8 gave **SIGNOFF PASS** at d2d_module and
at pibgorn_d2d, with every recorded figure held to runs/signoff.csv and
the frozen check passed against release 1.2's layouts, the project's own
checks passed, and `signoff run --release` then passed on both levels
(record release_v1_3). Release 1.3 is commit 7f09ee8. The hand-off views
and the integration notes come from that build, whose layouts and views
equal those of the record runs.

Release 1.3 moves every clock gate's test enable from test_mode to scan_en,
so that in capture each gate follows its functional enable and scan tests
it (review finding C5). It is a metal-only ECO of release 1.2's routed
layouts at both levels (specification, section 6.2): 73 gates and 60 nets
in the module, 142 gates and 96 nets at the top. Only wires and vias on
the signal layers changed (module M1 to M5, top M1 to M7). The base layers,
every cell and its place, the clock tree, the pins, the outline and the
supply layers are release 1.2's, which sign-off's frozen check shows
(cells added, removed, resized and moved: 0 at both levels). make rebuilds
release 1.2's databases from rtl/ and flow/ and checks their final DEFs
against release 1.2's SHA-256 before the ECO. The release 1.3 RTL is that
RTL with the patch in eco/, which make applies to a copy. The capture test
detects a stuck-at fault of either value on every gate's enable, 146 of
146 in the module and 284 of 284 at the top, where release 1.2 detects
none.

Release 1.2 (commit d483bfa, record release_v1_2) gave the top its clock
distribution designed from the data flow (specification, section 7.1).
Release 1.1 (commit de15e1c, record release_v1_1) was signed off at both
levels, and release 1.0 (commit 8fa8af6, record release_v1) at the module
only.

The outline was fixed at RTL freeze (specification section 7): d2d_module
79.596 x 123.390 um (die_area_um2 9,821.4) and pibgorn_d2d 689.742 x
137.700 um (die_area_um2 94,977, 5.009:1). The figures below come from the
whole sign-off runs of record release_v1_3, which the clean build of
commit 7f09ee8 repeated (records in [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, module | 1.0 GHz, slack >= 0 | +38.7 ps (TT +177 ps, FF +251 ps) | release_v1_3 |
| Hold at SS and FF, module | slack >= 0 | +25.7 ps, +5.9 ps | release_v1_3 |
| Setup at SS, top | 1.0 GHz, slack >= 0 | +35.1 ps (TT +138 ps, FF +192 ps) | release_v1_3 |
| Hold at SS and FF, top | slack >= 0 | +35.4 ps, +8.1 ps | release_v1_3 |
| Flat timing, both levels | slack >= 0 | setup +28.3 ps SS; hold +26.0 ps SS, +7.3 ps FF | make eco-flat-timing (release_v1_3) |
| Hold delay cells, top | at most 6,500 (release 1.1: 12,993) | 4,781 (2,733 from hold repair, 2,048 port cells) | check-targets (release_v1_3) |
| Port registers against the mean clock arrival, top | within 50 ps | 41.1 ps SS | release_v1_3 |
| Scan shift | 100 MHz | +6.5 ns setup slack (top); all 62 chains shift a pattern | release_v1_3, make scan-shift |
| Clock-gate enables tested by scan capture | every stuck-at fault on every gate's enable detected | module 146 of 146, top 284 of 284 (release 1.2: 0) | make scan-capture (release_v1_3) |
| scan_en change between shift and capture | setup and hold at every SE pin | worst +3.80 ns setup, +4.56 ns hold (top, SS) | make scan-enable-timing (release_v1_3) |
| Metal-only change of release 1.2 | no cell added, removed, resized or moved | 0, 0, 0, 0 at both levels; 60 and 96 nets routed again | sign-off frozen, check-targets (release_v1_3) |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 1.4% module, 2.4% top's own cells, 1.6% whole block (218,569 cells) | check-targets (release_v1_3) |
| Module utilization | 52% | 52.7% placed | check-targets |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | check-floorplan-top |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Placement legality, top | every row position has a row; sign-off placement check | 506 of 506 row positions; check_placement clean | release_v1_3 |
| Static IR drop, module share | <= 0.5% | 0.458% VDD, 0.449% VSS at 35.8 mW | release_v1_3 |
| Static IR drop, top share | <= 2.5% | 2.26% VDD, 2.45% VSS at 313.1 mW | release_v1_3 |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply; top M2-M7 signal, M8-M9 supply | release_v1_3 |
| Port buffers | one at every top port | every switching port | release_v1_3 |
| No fakeram7_64x256 | none at any level | none | check-targets, make handoff |
| Cells, module | about 24,000 (limit 48,000) | 17,891 synthesized (release 1.3 RTL), 22,477 final | release_v1_3 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 22,238 synthesized (release 1.3 RTL), 38,753 final | release_v1_3 |
| DRC and LVS | clean | module and top clean; DRC on the windows that sign-off draws; LVS traces the metal to the cells' pins, as the kit has no LVS deck | release_v1_3 |
| Coverage | 90% lines and branches | module 100%, 98.7%; top 100%, 99.2% | release_v1_3 |
| Mutants | 85% of 30, 70% of 20 in control | module 93.3%, 90%; top 100%, 100% | release_v1_3 |
| Power, workload at TT | not above release 1.1's 313.2 mW | 35.8 mW a module, 313.1 mW in all | check-targets (release_v1_3) |

Figures that rest on an abstract or on the typical-only model of the replay
macro are estimates: the top's timing, which sign-off reads through the
module's timing views (flat timing of both netlists stands beside it), the
top's power and IR drop, which count each module with its own run's power
through its abstract, and every path through a replay macro, timed on the
macro's typical view with a 10% derate.

Weak points: the top's IR drop on VSS leaves 0.05% of its 2.5% share (its
worst node is at the modules' supply pins, whose nearest VSS pads stand 22
to 27 um to the side), and hold at FF leaves 5.9 ps in the module and 8.1
ps at the top, on a fabric input whose register the lane balance, made at
SS alone, leaves closer to the mean at FF. The top's port registers stand
up to 41.1 ps from the mean at SS, of the 50 ps that the clocks check
allows. The ECO's new wires couple to the clock and data nets beside the
clock gates, which cost the module 1.0 ps of setup at SS and moved its
boundary arcs by up to 4.3 ps (record release_v1_3). The capture test is a
zero-delay simulation, and its last fault at the top is first detected at
pattern 25 of 32. DRC runs on the windows that sign-off draws, not on the
whole die. Surviving mutants are listed in [tb/README.rst](tb/README.rst),
section 6. The bump map under the block is an assumption of the
integration notes.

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
| `make gds-module`    | d2d_module routed (release 1.2), with its GDS                 |
| `make gds-top`       | pibgorn_d2d routed (release 1.2), with its GDS                |
| `make eco-gds`       | both levels' release 1.3 GDS, the top's holding the module's  |
| `make final-timing-top` | the final timing of release 1.2's top, one corner a session, as sign-off times it |
| `make own-checks`    | scan shift and capture, scan_en timing, four-state reset, targets, flat timing, floorplan checks, the release 1.2 base, the module views against release 1.2, and the cases that must fail |
| `make eco-module`, `make eco-top` | the release 1.3 ECO stage of each level on release 1.2's final database |
| `make handoff`       | the hand-off views in build/handoff                           |
| `make model`         | the Murphi models (outside CI)                                |

The hand-off views, all written by `make handoff` from the release 1.3 databases of the ECO stage:

| View | Files | Made by |
|---|---|---|
| GDS | pibgorn_d2d.gds (holding the module's), d2d_module.gds | `make eco-gds` |
| LEF abstract | pibgorn_d2d.lef, d2d_module.lef | `make eco-views-top`, `make eco-views-module` |
| Liberty timing model | pibgorn_d2d_{ss,tt,ff}.lib, d2d_module_{ss,tt,ff}.lib | `make eco-views-top`, `make eco-views-module` |
| Netlist | pibgorn_d2d.v, d2d_module.v | `make eco-top`, `make eco-module` |
| Parasitics | pibgorn_d2d.spef, d2d_module.spef (one rule set serves every corner) | `make eco-top`, `make eco-module` |
| Constraints | *.func.sdc, *.shift.sdc of both levels | constraints/ |
| Memory release | setup_platform.sh, which removes fakeram7_64x256 from the kit's lists | scripts/ |

Build results go to `build/`, which is not part of the repository.
