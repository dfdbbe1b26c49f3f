# Ignimbrite-DTT sector processor

`dtt_sector` is the displaced-track trigger sector processor of a Level-1
track-trigger ASIC, on ASAP7. Each clock it takes four fitted track words of
one azimuth sector, cuts and bins them into per-lane histograms, and sums
five-bin windows across the sector edges with its two neighbours over halo
links. An array of ten pair testers tests pairs of displaced tracks for a
common vertex, and once per bunch crossing the block emits a 64-bit decision
word. Nine sectors form a ring on the chip.

<img src="doc/layout.png" alt="Routed layout of the base revision" width="480">

The routed base of the mended RTL, drawn from the final DEF that signoff-15
signs off, with the standard cells coloured by unit and the register-file
macros hatched. The four track links enter at the north edge, and the
decision word and APB leave the block in the south half.

## Revisions

| sign-off configuration | clk | clocks per crossing | pair tests per crossing | decision latency | `ID` | database |
|---|---|---|---|---|---|---|
| `dtt_sector` | 756 ps | 33 | 330 | 50 clocks | 0x4454_0A01 | routed base |
| `dtt_sector_eco` | 734 ps | 34 | 340 | 50 clocks | 0x4454_0A01 | ECO rounds on the base database |
| `dtt_sector_veto` | 734 ps | 34 | 340 | 50 clocks | 0x4454_0A02 | functional ECO on the ECO database |
| `dtt_sector_spare` | 734 ps | 34 | 340 | 50 clocks | 0x4454_0A02 | veto database with 528 spare cells |
| `dtt_sector_metal` | 734 ps | 34 | 340 | 50 clocks | 0x4454_0A03 | metal-only fix on the spare database |
| `dtt_sector_lp` | 734 ps | 34 | 340 | 50 clocks | 0x4454_0A03 | new stepping with clock gates |
| `dtt_sector_fast` | 712 ps | 35 | 350 | 51 clocks | 0x4454_0A04 | new stepping, speed grade of lp |
| `dtt_sector_compact` | 712 ps | 35 | 350 | 51 clocks | 0x4454_0A04 | fast RTL in its own outline |

The base is built from the RTL frozen at `cc50404` with the mend of the
configuration handshake around resets (commits `2279fd7` and `d7f0b67`,
`runs/reset-01.rst`), which every revision carries. ECO rounds on its routed
database give the ECO revision at 734 ps, and the veto revision adds the error
veto of the trigger bits by a functional ECO on that database. The spare
revision adds spare cells, and the metal revision narrows the veto with six
of them in the metal and via layers alone. Every round and stage runs on the
chain from the base laid out again with the mended RTL, so no ECO script or
patch is left out of the build. The lp revision is a later
full-mask stepping with the metal revision's function and clock gates, placed
and routed again on the same floorplan, and fast is its speed grade for 35
clocks per crossing. The compact revision is the fast RTL, unchanged, in a
die of 187.056 x 133.38 um, 3.8% smaller, with the east halo pins mirrored.

## Status

Every revision carries the mend of the configuration handshake around
resets, so every database was made again. Release 1.7 (run signoff-16:
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
`7344636`, next to the locked limits) gave **SIGNOFF PASS** for all eight
revisions with the release bars, and 68 of the 71 parts of the two sign-off
groups passed; the three that failed are listed in `signoff/pending`. The
figures below are from signoff-16 and equal those recorded by signoff-15 and
lp-02 (`runs/signoff-16.rst`, `runs/signoff-15.rst`, `runs/reset-01.rst`).

| revision, clk | setup at SS | hold at FF | clock insertion | SLVT share | utilization | static IR drop VDD, VSS (estimate) | latency | power (estimate) | router violations, listed overflow | state |
|---|---|---|---|---|---|---|---|---|---|---|
| limit | 3% uncertainty (22.7 ps) | 8 ps uncertainty | ≤ 380 ps | ≤ 35% | 63% | ≤ 3% | ≤ 53 clocks | reported | signals on M1 to M7 | |
| base, 756 ps | +43.0 ps | +7.3 ps | 285.7 ps | 6.5% | 63.0% | 1.73%, 1.29% | 50 | 205.2 mW | 0 | signed off |
| ECO, 734 ps | +20.5 ps | +8.2 ps | 285.7 ps | 6.4% | 63.1% | 1.77%, 1.32% | 50 | 210.3 mW | 0 | signed off |
| veto, 734 ps | +20.9 ps | +8.2 ps | 285.7 ps | 6.4% | 63.2% | 1.77%, 1.32% | 50 | 210.3 mW | 0 | signed off |
| spare, 734 ps | +20.3 ps | +8.6 ps | 285.9 ps | 6.4% | 63.4% | 1.77%, 1.32% | 50 | 210.5 mW | 0 | signed off |
| metal, 734 ps | +11.2 ps | +8.3 ps | 285.9 ps | 6.4% | 63.4% | 1.77%, 1.32% | 50 | 210.5 mW | 0 | signed off |
| lp, 734 ps | +19.4 ps | +2.3 ps | 291.4 ps | 8.6% | 62.7% | 0.45%, 0.36% | 50 | 71.2 mW | 0, 35 tracks over (miss) | signed off, listed miss |
| fast, 712 ps | +3.9 ps | +3.0 ps | 303.3 ps | 8.3% | 62.0% | 0.51%, 0.50% | 51 | 70.2 mW | 0, 27 tracks over (miss) | signed off, listed misses |
| compact, 712 ps | +30.8 ps | +4.7 ps | 266.0 ps | 9.4% | 63.0% | 0.54%, 0.40% | 51 | 70.4 mW | 0, 27 tracks over (miss) | signed off, listed misses |

The listed misses of `signoff/pending` are the global-route overflow of lp,
fast and compact (the router ends clean), `fast-mutants` (one of 29 mutants
of the changed lines that no stimulus reaches), and `fast-views-check` and
`compact-views-check` (the hand-off Liberty model reads hold at
`apb_paddr[2]` and `apb_paddr[3]` up to 5.7 ps away from the routed block).
These and every other known weakness are described in Revisions
([doc/revisions.rst](doc/revisions.rst)), section Known weaknesses.

After release 1.7, commits `2b0a520` to `0d7c4b8` added two bench runs,
`reset_bound` and `reset_commit`, with new case folders from the case
generator, and named them in the base's sign-off faults. The bench file and
the release's cases are unchanged. `reset_bound` has frames under the
committed reset values after both resets that hold each value to its bound,
so that a one-unit change of any reset value fails the run, apart from seven
changes that no input can show (the testbench description gives the reasons).
`reset_commit` has `COMMIT` writes whose access phase sees `rst_n` asserted
after a clean setup phase, which must answer `apb_pslverr` and leave the
committed set in force. Together they catch faults of `rtl/apb_regs.sv` that
the runs of release 1.7 missed: 28 one-unit changes of a committed reset
value (`D0_DISP`, `D0_MAX`, `RINV_MAX`, `ETA_B0` to `ETA_B2`, `Z_WINDOW` and
each of `THR0` to `THR7`, up and down where the field allows), and the APB
access decoded on `apb_psel || apb_penable`. The runs are
in `make sim` and the revision benches, not in sign-off's bench (twelve runs
at most). No RTL, constraint or layout input changed, and no full sign-off
has run on these commits. `.ci/run` from a clean clone of `9a94a3b`, with
`HOME` set to an empty folder, passed in 2,696 s, and sign-off's faults
check, run on that clone's routed base, passed 10 of 10
(`signoff run --only faults`, 183 s).

Power and drop are estimates, because the register files have only the
kit's placeholder power. Paths through the register files are timed on their
typical-only view, so those slacks are estimates too.

## Releases

| release | commit | run | added |
|---|---|---|---|
| 1.0 | `4d79018` | signoff-07 | base and ECO |
| 1.1 | `43174c7` | signoff-09 | veto |
| 1.2 | `fe727dc` | signoff-10 | spare and metal |
| 1.3 | `b932432` | signoff-11 | lp |
| 1.4 | `08314a9` | signoff-12 | fast |
| 1.5 | `31b44d1` | signoff-13 | compact |
| 1.6 | `dbc34b2` | signoff-14 | a power grid for each track store of compact |
| 1.7 | `7344636` | signoff-16 | the mended reset handling of the configuration handshake, in every revision |

Up to release 1.6, each release rebuilds the databases of the one before
with the same figures. Release 1.7 makes every database again with the
mended RTL; its figures are those of signoff-15 and lp-02.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, pair-test arithmetic, decision word, revisions |
| [doc/interface.rst](doc/interface.rst) | ports, APB registers, resets, requests that meet |
| [doc/integration.rst](doc/integration.rst) | sector ring, veto, spare, metal, lp and fast revisions, halo link timing, port budgets, scan, power, views |
| [doc/revisions.rst](doc/revisions.rst) | each revision, status, all targets and results, known weaknesses, releases |
| [doc/building.rst](doc/building.rst) | the make targets of every revision |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| `eco/` | the record of each revision, listed in Revisions |
| [runs/](runs/README.rst) | table and records of the layout and sign-off runs |
| [tools/](tools/README.rst) | the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
KLayout, Python 3 with pytest and KLayout's module, OpenROAD's own timer for
the measure scripts, SymbiYosys with Yices for `make fast-touch-proof`, and
the tools listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI from `.ci/run` |
| `make sim` | the bench on the RTL, with all of its runs |
| `make final` | synthesis and layout of the base to GDS in `build/` |
| `make picture` | the base layout picture, `doc/layout.png` |
| `make signoff` | all eight revisions built and signed off |
| `make signoff-full`, `make signoff-eco`, `make signoff-veto`, `make signoff-spare`, `make signoff-metal`, `make signoff-lp`, `make signoff-fast`, `make signoff-compact` | one revision's sign-off (`signoff-full` is the base) |

A release is signed off with `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout. The targets of every revision are described in Building
([doc/building.rst](doc/building.rst)).
