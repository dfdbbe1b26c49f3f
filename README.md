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

Three routed databases are delivered, all with the same outline (die
190.512 x 136.08 um), pins and clock tree:

| revision | database | RTL | clk | clocks per crossing | pair tests per crossing | largest latency | `ID` |
|---|---|---|---|---|---|---|---|
| base | `build/dtt_sector/layout/.../base/6_final.*` | frozen at `cc50404` | 756 ps, 1.323 GHz | 33 | 330 | 50 clocks | 0x4454_0A01 |
| ECO | `build/eco/layout/.../eco/6_final.*` | the same | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A01 |
| veto | `build/veto/layout/.../veto/6_final.*` | the same with `eco/veto/rtl.patch` | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A02 |

Throughput and latency are measured by the testbench's workload runs in
sign-off. The base was repaired with 40 ps of setup margin, so it already met
734 ps before the first ECO round (+16.5 ps by the layout tool), and ECO round
1 ([eco/round1.rst](eco/round1.rst)) mainly repairs hold at the track and halo
link inputs. The veto revision adds the error veto of the trigger bits
(specification, Veto): with VETO (bit 8 of `VTX_COUNT`) set, a crossing with a
frame error, a missing halo word or a store overflow has its fire and vertex
bits at 0. It is a functional ECO on the ECO database
([eco/veto/round.rst](eco/veto/round.rst)): make applies the RTL, model and
testbench patches of `eco/veto` to copies in `build/veto/src`, and the round
builds the logic that a synthesis of the patched RTL gives for the four new
registers and the twelve changed endpoints into the routed database.

## Status

All three revisions are **signed off**, and release 1.1 is made (see
Releases). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit `43174c7` (run signoff-09, [runs/signoff-09.rst](runs/signoff-09.rst))
gave SIGNOFF PASS with the release bars for `dtt_sector`, `dtt_sector_eco` and
`dtt_sector_veto`, and every own check passed. Its figures equal those of
signoff-06 (base and ECO, [runs/signoff-06.rst](runs/signoff-06.rst)) and
signoff-08 (veto, [runs/veto-01.rst](runs/veto-01.rst)), as the record check
confirmed, and the table below is from signoff-09. `signoff/pending` is
empty.

| target | limit | base, 756 ps | ECO, 734 ps | veto, 734 ps | state |
|---|---|---|---|---|---|
| setup, SS with 5% OCV | 3% uncertainty (22.7 ps) | +41.4 ps | +16.2 ps | +16.1 ps | met |
| hold, every corner | 8 ps uncertainty | +7.6 ps at FF | +16.8 ps at FF | +16.5 ps at FF | met |
| APB clock, scan shift | 10 ns, asynchronous; 100 MHz | crossings pass, shift setup +903.8 ps | crossings pass, shift setup +905.1 ps | crossings pass, shift setup +616.5 ps | met |
| port budgets | 45% track in, 50% decision out, 65% halo, 40% APB | slack met in every mode | slack met in every mode | slack met in every mode | met |
| clock insertion delay | at most 380 ps | 277.3 ps (own check) | 277.4 ps (own check) | 277.5 ps (own check) | met |
| port register skew | 5% of the period | 9.2 ps | 9.2 ps | 9.2 ps | met |
| SLVT share | at most 35% of cells | 7.1% | 7.0% | 7.0% | met |
| utilization, aspect | 63%, 1.4:1, fixed outline | 62.5%, 1.400:1 | 62.7% | 62.7% | met |
| routing | signals on M1 to M7 | 0 router violations, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC and LVS pass | met |
| static IR drop | at most 3% per rail | 1.73% VDD, 1.29% VSS | 1.77% VDD, 1.32% VSS | 1.77% VDD, 1.32% VSS | met |
| power on the workload | reported | 205.1 mW | 210.3 mW | 210.3 mW | estimate |
| decision latency | at most 53 clocks | 50 | 50 | 50 | met |
| pair tests per crossing | at least 330 (T = 10, C = 33) | 330 | 340 (34 clocks) | 340 (34 clocks) | met |
| instances touched by ECO rounds | at most 6% | | 604 cells, 0.72% | round 290 cells, 0.34% (goal 0.5%), 306 with the 16 reconnected; with round 1, 894, 1.06% | met |
| ECO equivalence | proved | | with the frozen netlist, strict | with the patched RTL and its synthesis; with VETO held at 0, with the frozen RTL but the `ID` read | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | met |
| coverage | 90% lines and branches | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | met |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | met |
| hand-off views | port arcs of the models as the block's | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | met |

Power and drop are estimates. The register files have only the kit's
placeholder Liberty power, a fixed energy on every edge of their two clocks
(7.25 mW each at 756 ps, 7.46 mW at 734 ps), and sign-off adds the assumed
1.4 mW of the locked limits to each. The 20 register files so count 173.0 of
the base's 205.1 mW and 177.2 of the ECO and veto revisions' 210.3 mW, in the
power and in the currents of the drop alike. Without them the block draws
32.2 mW (base) and 33.0 mW (ECO and veto). The integration notes, section
Power, give the split by group and kind from which a chip budget can replace
the register files' share ([runs/power-01.rst](runs/power-01.rst)). Paths
through the register files are timed on their typical-only view, so those
figures are estimates too.

Known weaknesses: global routing still overflows by 354 tracks, one or two
tracks over the adjusted capacity at the inner track stores, while the router
ends clean ([runs/congestion-01.rst](runs/congestion-01.rst)); two mutants
survive that no port can see (tb/README.rst gives the argument), in all three
revisions; the halo link's hold margin between two sectors is given in the
integration notes, and the hand-off Liberty model reads hold at the halo
inputs up to about 10 ps better than the netlist with its parasitics
([runs/views-01.rst](runs/views-01.rst)). In the veto revision, no mutant of
sign-off's draw falls on the changed lines, which a one-off probe of eleven
hand-made mutants covers instead ([runs/veto-01.rst](runs/veto-01.rst)); its
sign-off leaves placement out of the frozen items, because the round removes
63 cells; and the equivalence proofs hold scan off and do not look at glitches
or crossings.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `4d79018` | signoff-07, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 55.8 minutes | SIGNOFF PASS for `dtt_sector` (base, 756 ps) and `dtt_sector_eco` (ECO, 734 ps), own checks, ECO count and equivalence, views |
| 1.1 | `43174c7` | signoff-09, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 72.0 minutes | SIGNOFF PASS for `dtt_sector` (base), `dtt_sector_eco` (ECO) and `dtt_sector_veto` (veto, 734 ps), own checks on all three, ECO counts and equivalence proofs, views, power split |

Release 1.0 is commit `4d79018` and release 1.1 is commit `43174c7`. Release
1.1 rebuilds the base and ECO databases of release 1.0 with the same figures,
and adds the veto revision. The commits after it change documents, run
records and the generator of the veto cases, which writes the same cases, and
`make signoff` reads none of them.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, pair-test arithmetic, decision word, revisions |
| [doc/interface.rst](doc/interface.rst) | ports, APB registers, resets, requests that meet |
| [doc/integration.rst](doc/integration.rst) | sector ring, veto revision, halo link timing, port budgets, scan, power, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [eco/round1.rst](eco/round1.rst) | ECO round 1: paths, touched cells, equivalence, sign-off |
| [eco/veto/round.rst](eco/veto/round.rst) | veto round: logic changed, touched cells, chains, equivalence, sign-off |
| [runs/](runs/README.rst) | table and records of the layout and sign-off runs |
| [tools/](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and the steps they run |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
KLayout, Python 3 with pytest and KLayout's module, and the tools listed in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case check, the veto revision's model tests, case check and bench on the patched RTL, sign-off lock, design, bench, coverage and mutants, synthesis and layout to GDS, the early and layout sign-off gates, the floorplan check and equivalence |
| `make sim` | the bench on the RTL, every run |
| `make final` | synthesis and layout of the base to GDS in `build/` |
| `make eco` | the ECO rounds on the base's routed database |
| `make veto-sim` | the veto revision's bench on the patched RTL, every run |
| `make veto` | the veto round on the ECO revision's routed database |
| `make views`, `make eco-views`, `make veto-views` | hand-off views of each revision: GDS, DEF, abstract LEF, Liberty and SPEF at three corners, netlist, SDC for each mode and corner |
| `make views-check`, `make eco-views-check`, `make veto-views-check` | the views' port arcs against the routed block at each corner |
| `make signoff` | all three revisions from synthesis to GDS, the three sign-off configurations, the own checks, the ECO counts and equivalence proofs, the views and the power split |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs, so it is redone exactly when one of them changes, and
everything rebuilds from the committed files.
