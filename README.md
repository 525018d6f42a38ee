# Pibgorn-D2D

Pibgorn-D2D is a die-to-die link controller for a compute chiplet, in ASAP7 at
a 1.0 GHz core clock. Eight copies of the hardened partition `d2d_module`
(about 18,000 cells and four fakeram7_128x64 each) sit in a row under the top
`pibgorn_d2d`, which holds the fabric retiming stages, the link state machine,
training and the configuration decoder. Each module carries one 256-bit flit
per cycle each way over four groups of five wires with a balanced line code,
protected by CRC-16 and go-back-N retry over a 64-flit window, so the block
moves 2.048 Tb/s in each direction.

![d2d_module after routing: replay macros at mid-height on the west and east edges, PHY pins along the south edge, fabric pins along the north edge](runs/pictures/d2d_module_final.png)

*d2d_module after routing (79.6 x 123.4 um), from `make pictures`.*

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their coverage in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The module d2d_module passes every check
of its whole sign-off run except gate simulation, which fails on a fault of
the testbench before reset, and the record file. The top pibgorn_d2d is
placed; its routing, GDS and sign-off are open: with the module's signals
now on M2 to M5 the top's congestion is cured, but its repair after the
clock tree did not converge (hold and the R10 enables), so no routed top
exists. Module figures come from commit 4d06fbf (record
signoff_module_full1); the module has since moved its signals to M2 to M5,
which a partial sign-off run (slack, electrical, routing, drc, lvs) passed
with setup +41.6 ps and hold +4.2 ps at FF (record top_route_centre_gates).
The RTL is not frozen. Each row names the run that gave it (records in
[runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, module | 1.0 GHz, slack >= 0 | +36.9 ps (TT +181 ps, FF +255 ps) | signoff_module_full1 |
| Hold at SS and FF, module | slack >= 0 | +30.6 ps, +8.2 ps | signoff_module_full1 |
| Setup at SS, top (placed, ideal clocks) | within 50 ps of 1.0 ns | +47.7 ps (RTL before the lane registers) | top_place_lanes |
| Setup at SS, top (routed) | slack >= 0 | not routed; -77.6 ps in a scratch trial | top_route_m6_free |
| Scan shift, module | 100 MHz | +5.54 ns setup slack; 6 chains shift a pattern | signoff_module_full1, scan-shift |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 1.2% module, 1.8% top logic | check-targets |
| Module utilization | 52% | 52.6% placed, 55.7% final | check-floorplan, signoff_module_full1 |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | top_place_lanes |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Static IR drop, module share | <= 0.5% | 0.458% (3.2 mV at 35.5 mW) | signoff_module_full1 |
| Static IR drop, top share | <= 2.5% | not run | open |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply | top_route_centre_gates |
| No fakeram7_64x256 | none at any level | none | check-no-64x256 |
| Cells, module | about 24,000 (limit 48,000) | 17,918 synthesized, 21,884 placed | signoff_module_full1 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 21,670 synthesized, 26,492 placed | top_place_lanes |
| DRC and LVS, module | clean | 0 violations, LVS clean | signoff_module_full1 |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches (top) | signoff top function run |
| Mutants | 85% of 30, 70% of 20 in control | module 90%, 85%; top 100%, 100% | signoff function runs (tb2_mutants) |

Open items stand in [signoff/pending](signoff/pending), each with its
figure or reason.

## Building

The project needs the machine's sign-off command `signoff`, the ASAP7 kit and
OpenROAD flow platform as installed (`$PDK_ROOT`, `$FLOW_HOME`), Verilator,
Yosys, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. Murphi models need Debian's `rumur`.

| Command              | Result                                                        |
|----------------------|---------------------------------------------------------------|
| `make ci`            | the test command: what continuous integration runs            |
| `make platform`      | run-time copy of the ASAP7 platform without fakeram7_64x256   |
| `make synth-module`  | synthesized d2d_module                                        |
| `make place-module`  | d2d_module through detailed placement                         |
| `make place-top`     | pibgorn_d2d through detailed placement                        |
| `make model`         | the Murphi models (outside CI)                                |

Build results go to `build/`, which is not part of the repository.
