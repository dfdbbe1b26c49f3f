# Ignimbrite-DTT sector processor

`dtt_sector` is the displaced-track trigger sector processor of a Level-1
track-trigger ASIC, on ASAP7. Each clock it takes four fitted track words of
one azimuth sector, cuts and bins them into per-lane histograms, sums
five-bin windows across the sector edges with its two neighbours over halo
links, tests pairs of displaced tracks for a common vertex in an array of ten
pair testers, and once per bunch crossing emits a 64-bit decision word. Nine
sectors form a ring on the chip.

![Routed layout](doc/layout.png)

## Status

The base revision is **signed off at 756 ps**: the whole sign-off run
signoff-04 ([runs/signoff-04.rst](runs/signoff-04.rst); layout of pdn-02,
project at commit `1067fa4`) gave SIGNOFF PASS with 30 checks passed. The
ECO revision at 734 ps is not signed off yet.
RTL is frozen at commit `cc50404`; the outline is fixed at a die of
190.512 x 136.08 um. Figures are from signoff-03 unless a row names another
run. Open items are listed in `signoff/pending`.

| target | limit | measured | state |
|---|---|---|---|
| main clock, base revision | 756 ps at SS, 5% OCV, 3% uncertainty | setup slack +43.4 ps | met |
| hold, every corner | 8 ps uncertainty | +6.8 ps at FF | met |
| APB clock | 10 ns, asynchronous | crossings pass | met |
| clock insertion delay | at most 380 ps at SS | 280.9 ps worst pin (own check, pdn-02) | met |
| port register skew | sign-off window | 13.0 ps | met |
| SLVT share | at most 35% of cells | 10.3% (own check, pdn-02) | met |
| utilization, aspect | 63%, 1.4:1 | 62.7%, 1.400:1 | met |
| routing layers | signals on M1 to M7 | 0 router violations, DRC and LVS pass | met |
| static IR drop | at most 3% per rail | 1.73% VDD, 1.24% VSS (pdn-02) | met |
| decision latency | at most 53 clocks | 50 | met |
| pair tests per crossing | at least 330 (T = 10, C = 33) | 330 | met |
| tester count | 3 to 10, nearest 85,000 cells | 10 (70,483 cells at trial synthesis) | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 100% | met |
| coverage | 90% lines and branches | 100%, 99.8% | met |
| equivalence, gate-level bench, power | pass | pass (205.2 mW on the workload) | met |
| whole sign-off, base | SIGNOFF PASS | SIGNOFF PASS (signoff-04) | met |
| ECO revision at 734 ps | signed off, at most 6% of instances touched | round 1 on pdn-02: setup +17.7 ps and hold +13.1 ps at 734 ps by sign-off's slack check, 0.72% of instances touched, equivalent to the frozen netlist; no whole sign-off yet ([eco/round1.rst](eco/round1.rst)) | **open** |

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, pair-test arithmetic, decision word |
| [doc/interface.rst](doc/interface.rst) | ports, APB registers, resets, requests that meet |
| [doc/integration.rst](doc/integration.rst) | sector ring, clock and port budgets, bring-up |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/README.rst) | table and records of the layout runs |
| [tools/](tools/README.rst) | the synthesis, layout, simulation and equivalence tools and their versions |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
KLayout, Python 3 with pytest, and the tools listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case check, sign-off lock, design, bench, coverage and mutants, synthesis and layout to GDS, the early and layout sign-off gates, the floorplan check and equivalence |
| `make sim` | the bench on the RTL, every run |
| `make final` | synthesis and layout to GDS in `build/` |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | the full sign-off run and the project's own checks |
| `make eco` | the ECO rounds on the base's routed database |

`build/` may be a link to a cache folder; every stage rebuilds from the
committed files.
