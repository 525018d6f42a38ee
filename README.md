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

The design is **not signed off**. The RTL is frozen: its last change is
commit 400607e, and later changes need a reason from a report, a review or
a failing test. The outline was fixed with it (specification section 7):
d2d_module 79.596 x 123.390 um (die_area_um2 9,821.4) and pibgorn_d2d
689.742 x 137.700 um (die_area_um2 94,977, 5.009:1).

d2d_module gave **SIGNOFF PASS** in a whole sign-off run (record
signoff_full2). pibgorn_d2d is routed, with its GDS holding the module's,
and its whole run is SIGNOFF OPEN. The one open sign-off item is the
check that every port has a buffer: 1,863 fab_out_data and lnk_ outputs
leave logic gates, and 7,221 PHY and scan ports wired straight to module
pins are counted as logic although the module buffers them. The Murphi
message model still checks session bits rather than the design's guard on
good flits. The figures
below come from commit 89b1cba (layouts and sign-off runs of record
signoff_full2 unless a row says otherwise; records in
[runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, module | 1.0 GHz, slack >= 0 | +27.9 ps (TT +176 ps, FF +253 ps) | signoff_full2 |
| Hold at SS and FF, module | slack >= 0 | +34.2 ps, +7.6 ps | signoff_full2 |
| Setup at SS, top | 1.0 GHz, slack >= 0 | +6.3 ps (TT +117 ps, FF +168 ps) | signoff_full2 |
| Hold at SS and FF, top | slack >= 0 | +26.9 ps, +1.5 ps | signoff_full2 |
| Flat timing, both levels | slack >= 0 | setup +10.1 ps SS; hold +23.1 ps SS, +1.6 ps FF | make flat-timing, signoff_full2 |
| Scan shift | 100 MHz | +5.5 ns setup slack (module); every chain shifts a pattern | signoff_full2, make scan-shift |
| Fabric input to PHY output | <= 6 cycles | 4 | bench workload |
| Deskew FIFO read to fabric output | <= 7 cycles | 5 | bench workload |
| Retry request to first replayed flit | <= 6 cycles | 5 | bench retry |
| Window | 64 flits | 64 | bench window |
| Throughput each way | 2,048 Gb/s | 2,048 transmit, 2,048 receive | bench workload |
| SLVT share | <= 25% of cells | 1.2% module, 2.4% top's own cells, 1.4% whole block (213,140 cells) | check-targets |
| Module utilization | 52% | 52.6% placed | check-targets |
| Top outline | 5:1 | 689.742 x 137.700 um, 5.009:1 | check-floorplan-top |
| Top channels | <= 10 um | 6.372 um between modules | check-floorplan-top |
| Static IR drop, module share | <= 0.5% | 0.458% VDD, 0.449% VSS at 35.6 mW | signoff_full2 |
| Static IR drop, top share | <= 2.5% | 2.34% VDD, 2.44% VSS at 307.6 mW | signoff_full2 |
| Layers | module M1-M6, top M1-M7 | module M2-M5 signal, M6 supply; top M2-M7 signal, M8-M9 supply | signoff_full2 |
| No fakeram7_64x256 | none at any level | none | check-targets |
| Cells, module | about 24,000 (limit 48,000) | 17,918 synthesized | signoff_full2 |
| Cells, top's own logic | about 14,000 (limit 28,000) | 21,447 synthesized | signoff_full2 |
| DRC and LVS | clean | module and top clean | signoff_full2 |
| Coverage | 90% lines and branches | module 100%, 98.7%; top 100%, 99.2% | signoff_full2 |
| Mutants | 85% of 30, 70% of 20 in control | module 93.3%, 85%; top 96.7%, 100% | signoff_full2 |
| Power, workload at TT | none | 35.6 mW a module, 307.6 mW in all | signoff_full2 |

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
