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

The design is **signed off** at release 1.2: one `make signoff` from a
clean checkout of commit d483bfa gave **SIGNOFF PASS** at d2d_module and at
pibgorn_d2d, with every recorded figure held to runs/signoff.csv, the
project's own checks passed, and `signoff run --release` then passed on
both levels (record release_v1_2). Release 1.2 is commit d483bfa, marked
by the tag v1.2. The hand-off views and the integration notes' clock table
come from that build.

Release 1.2 gives the top a clock distribution designed from the data flow
(specification section 7.1, record top_clock_trunk): a balanced trunk to
the modules' clock pins, lane trees set 150 ps after their module at SS,
and the fabric input registers 40 ps ahead of their lane. It cuts the top's
hold delay cells from 12,993 to 4,781 and the top's cells from 46,697 to
38,753. Every other figure of release 1.1 is kept, but for the top's hold
at FF, 0.8 ps lower (+8.2 ps against +9.0 ps) for the reason that record
release_v1_2 gives. The RTL and the module are those of release 1.1.

Release 1.1 (commit de15e1c, tag v1.1) was signed off at both levels
(record release_v1_1). Release 1.0 (commit 8fa8af6, tag v1.0) was signed
off at the module only. Sign-off's placement legality check gave no verdict on its top, whose rows
stood in two strips with none beside the modules. Release 1.1 gives the
top a row at every row position, with the side-margin rows each holding a
tap and one hard placement blockage over the module row, and the check
passes (record top_floorplan_rows). The RTL and the module are those of
release 1.0.

The RTL is frozen: its last change is commit 400607e. The outline was fixed
with it (specification section 7): d2d_module 79.596 x 123.390 um
(die_area_um2 9,821.4) and pibgorn_d2d 689.742 x 137.700 um (die_area_um2
94,977, 5.009:1). The figures below come from the whole sign-off runs of
record release_v1_2 on commit d483bfa, which the clean build repeated with
the same layouts and recorded figures (records in [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, module | 1.0 GHz, slack >= 0 | +39.7 ps (TT +177 ps, FF +249 ps) | release_v1_2 |
| Hold at SS and FF, module | slack >= 0 | +25.7 ps, +5.7 ps | release_v1_2 |
| Setup at SS, top | 1.0 GHz, slack >= 0 | +35.2 ps (TT +138 ps, FF +194 ps) | release_v1_2 |
| Hold at SS and FF, top | slack >= 0 | +34.5 ps, +8.2 ps | release_v1_2 |
| Flat timing, both levels | slack >= 0 | setup +25.9 ps SS; hold +26.0 ps SS, +7.4 ps FF | make flat-timing (release_v1_2) |
| Hold delay cells, top | at most 6,500 (release 1.1: 12,993) | 4,781 (2,733 from hold repair, 2,048 port cells) | check-targets (release_v1_2) |
| Port registers against the mean clock arrival, top | within 50 ps | 40.8 ps SS, 25.5 ps FF | release_v1_2 |
| Scan shift | 100 MHz | +6.5 ns setup slack (top); all 62 chains shift a pattern | release_v1_2, make scan-shift |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 1.4% module, 2.4% top's own cells, 1.6% whole block (218,569 cells) | check-targets (release_v1_2) |
| Module utilization | 52% | 52.7% placed | check-targets |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | check-floorplan-top |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Placement legality, top | every row position has a row; sign-off placement check | 506 of 506 row positions; check_placement clean | release_v1_2 |
| Static IR drop, module share | <= 0.5% | 0.458% VDD, 0.449% VSS at 35.8 mW | release_v1_2 |
| Static IR drop, top share | <= 2.5% | 2.26% VDD, 2.45% VSS at 313.1 mW | release_v1_2 |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply; top M2-M7 signal, M8-M9 supply | release_v1_2 |
| Port buffers | one at every top port | every switching port | release_v1_2 |
| No fakeram7_64x256 | none at any level | none | check-targets, make handoff |
| Cells, module | about 24,000 (limit 48,000) | 17,958 synthesized, 22,477 final | release_v1_2 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 21,095 synthesized, 38,753 final | release_v1_2 |
| DRC and LVS | clean | module and top clean; DRC on the windows that sign-off draws, 36 of 117 (module) and 194 of 966 (top); LVS traces the metal to the cells' pins, as the kit has no LVS deck | release_v1_2 |
| Coverage | 90% lines and branches | module 100%, 98.7%; top 100%, 99.2% | release_v1_2 |
| Mutants | 85% of 30, 70% of 20 in control | module 96.7%, 90%; top 100%, 100% | release_v1_2 |
| Power, workload at TT | not above release 1.1's 313.2 mW | 35.8 mW a module, 313.1 mW in all | check-targets (release_v1_2) |

Figures that rest on an abstract or on the typical-only model of the replay
macro are estimates: the top's timing, which sign-off reads through the
module's timing views (flat timing of both netlists stands beside it), the
top's power and IR drop, which count each module with its own run's power
through its abstract, and every path through a replay macro, timed on the
macro's typical view with a 10% derate.

Weak points: the top's IR drop on VSS leaves 0.05% of its 2.5% share (its
worst node is at the modules' supply pins, whose nearest VSS pads stand 22
to 27 um to the side), and hold at FF leaves 5.7 ps in the module and 8.2
ps at the top, 0.8 ps less than release 1.1, on a fabric input whose
register the lane balance, made at SS alone, leaves closer to the mean at
FF. The top's port registers stand up to 40.8 ps from the mean at SS, of
the 50 ps that the clocks check allows. The clock gates take their test
enable from test_mode, so a stuck-at-1 enable is not found by scan (review
finding C5). DRC runs on the windows that sign-off draws, not on the whole die. Three
mutants of the module survive; each was worked through and changes no
port's behaviour ([tb/README.rst](tb/README.rst), section 6). The bump map
under the block is an assumption of the integration notes.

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
| `make final-timing-top` | the top's final timing, one corner a session, as sign-off times it |
| `make own-checks`    | scan shift, four-state reset, targets, flat timing, floorplan checks |
| `make handoff`       | the hand-off views in build/handoff                           |
| `make model`         | the Murphi models (outside CI)                                |

The hand-off views, all written by `make handoff` from the final databases:

| View | Files | Made by |
|---|---|---|
| GDS | pibgorn_d2d.gds (holding the module's), d2d_module.gds | `make gds-top`, `make gds-module` |
| LEF abstract | pibgorn_d2d.lef, d2d_module.lef | `make views-top`, `make views-module` |
| Liberty timing model | pibgorn_d2d_{ss,tt,ff}.lib, d2d_module_{ss,tt,ff}.lib | `make views-top`, `make views-module` |
| Netlist | pibgorn_d2d.v, d2d_module.v | `make final-top`, `make final-module` |
| Parasitics | pibgorn_d2d.spef, d2d_module.spef (one rule set serves every corner) | `make final-top`, `make final-module` |
| Constraints | *.func.sdc, *.shift.sdc of both levels | constraints/ |
| Memory release | setup_platform.sh, which removes fakeram7_64x256 from the kit's lists | scripts/ |

Build results go to `build/`, which is not part of the repository.
