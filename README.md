# Ignimbrite-DTT sector processor

`dtt_sector` is the displaced-track trigger sector processor of a Level-1
track-trigger ASIC, on ASAP7. Each clock it takes four fitted track words of
one azimuth sector, cuts and bins them into per-lane histograms, sums
five-bin windows across the sector edges with its two neighbours over halo
links, tests pairs of displaced tracks for a common vertex in an array of ten
pair testers, and once per bunch crossing emits a 64-bit decision word. Nine
sectors form a ring on the chip.

![Routed layout of the base revision](doc/layout.png)

The routed base, with every placed standard cell coloured by its unit and the
register-file macros hatched. The four track links enter at the north edge
into the selection lanes and histograms, whose 16 macros form the row across
the die. Below it the window scan sits on the west side between the halo links
on the west and east edges, and the four track-store macros feed the pair ring
and the ten pair testers that fill the south half, where the decision word and
APB leave the block. The picture is drawn by `make picture`
(`scripts/layout_picture.py`) from the routed DEF of signoff-06, which
signoff-07 rebuilt unchanged.

## Revisions

Two routed databases are delivered from the same RTL (frozen at commit
`cc50404`) and the same outline (die 190.512 x 136.08 um):

| revision | database | clk | clocks per crossing | pair tests per crossing | largest latency |
|---|---|---|---|---|---|
| base | `build/dtt_sector/layout/.../base/6_final.*` | 756 ps, 1.323 GHz | 33 | 330 | 50 clocks |
| ECO | `build/eco/layout/.../eco/6_final.*` | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks |

Throughput and latency are measured by the testbench's workload runs in
sign-off. The base was repaired with 40 ps of setup margin, so it already met
734 ps before the first ECO round (+16.5 ps by the layout tool), and ECO round
1 ([eco/round1.rst](eco/round1.rst)) mainly repairs hold at the track and halo
link inputs.

## Status

Both revisions are **signed off**, and release 1.0 is made (see Releases).
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`4d79018` (run signoff-07, [runs/signoff-07.rst](runs/signoff-07.rst)) gave
SIGNOFF PASS with the release bars for `dtt_sector` and `dtt_sector_eco`, and
every own check passed. Its figures equal those of signoff-06
([runs/signoff-06.rst](runs/signoff-06.rst)), as the record check confirmed,
and the table below is from signoff-07. `signoff/pending` is empty.

| target | limit | base, 756 ps | ECO, 734 ps | state |
|---|---|---|---|---|
| setup, SS with 5% OCV | 3% uncertainty (22.7 ps) | +41.4 ps | +16.2 ps | met |
| hold, every corner | 8 ps uncertainty | +7.6 ps at FF | +16.8 ps at FF | met |
| APB clock, scan shift | 10 ns, asynchronous; 100 MHz | crossings pass, shift setup +903.8 ps | crossings pass, shift setup +905.1 ps | met |
| port budgets | 45% track in, 50% decision out, 65% halo, 40% APB | slack met in every mode | slack met in every mode | met |
| clock insertion delay | at most 380 ps | 277.3 ps (own check) | 277.4 ps (own check) | met |
| port register skew | 5% of the period | 9.2 ps | 9.2 ps | met |
| SLVT share | at most 35% of cells | 7.1% | 7.0% | met |
| utilization, aspect | 63%, 1.4:1, fixed outline | 62.5%, 1.400:1 | 62.7% | met |
| routing | signals on M1 to M7 | 0 router violations, DRC and LVS pass | 0, DRC and LVS pass | met |
| static IR drop | at most 3% per rail | 1.73% VDD, 1.29% VSS | 1.77% VDD, 1.32% VSS | met |
| power on the workload | reported | 205.1 mW | 210.3 mW | estimate |
| decision latency | at most 53 clocks | 50 | 50 | met |
| pair tests per crossing | at least 330 (T = 10, C = 33) | 330 | 340 (34 clocks) | met |
| instances touched by ECO rounds | at most 6% | | 604 cells, 0.72% | met |
| ECO equivalence with the frozen netlist | proved | | equivalent, strict | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | met |
| coverage | 90% lines and branches | 100%, 99.8% | 100%, 99.8% | met |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | met |
| hand-off views | port arcs of the models as the block's | within 2 ps at 3 corners | within 2 ps at 3 corners | met |

Power and drop rest on the assumed 1.4 mW of each register file, which has no
power model, and paths through the register files on their typical-only
timing view, so those figures are estimates.

Known weaknesses: global routing still overflows by 354 tracks, one or two
tracks over the adjusted capacity at the inner track stores, while the router
ends clean ([runs/congestion-01.rst](runs/congestion-01.rst)); two mutants
survive that no port can see (tb/README.rst gives the argument); the halo
link's hold margin between two sectors is given in the integration notes,
and the hand-off Liberty model reads hold at the halo inputs up to about
10 ps better than the netlist with its parasitics
([runs/views-01.rst](runs/views-01.rst)).

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `4d79018` | signoff-07, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 55.8 minutes | SIGNOFF PASS for `dtt_sector` (base, 756 ps) and `dtt_sector_eco` (ECO, 734 ps), own checks, ECO count and equivalence, views |

Release 1.0 is commit `4d79018`. The commits after it change
documents, run records, the picture and the triage script
`eco/touched_units.py` only, none of which the build or sign-off reads.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, pair-test arithmetic, decision word, revisions |
| [doc/interface.rst](doc/interface.rst) | ports, APB registers, resets, requests that meet |
| [doc/integration.rst](doc/integration.rst) | sector ring, halo link timing, port budgets, scan, power, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [eco/round1.rst](eco/round1.rst) | ECO round 1: paths, touched cells, equivalence, sign-off |
| [runs/](runs/README.rst) | table and records of the layout and sign-off runs |
| [tools/](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and the steps they run |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
KLayout, Python 3 with pytest and KLayout's module, and the tools listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case check, sign-off lock, design, bench, coverage and mutants, synthesis and layout to GDS, the early and layout sign-off gates, the floorplan check and equivalence |
| `make sim` | the bench on the RTL, every run |
| `make final` | synthesis and layout of the base to GDS in `build/` |
| `make eco` | the ECO rounds on the base's routed database |
| `make views`, `make eco-views` | hand-off views of each revision: GDS, DEF, abstract LEF, Liberty and SPEF at three corners, netlist, SDC for each mode and corner |
| `make views-check`, `make eco-views-check` | the views' port arcs against the routed block at each corner |
| `make signoff` | both revisions from synthesis to GDS, both sign-off configurations, the own checks, the ECO count and equivalence, and the views |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs, so it is redone exactly when one of them changes, and
everything rebuilds from the committed files.
