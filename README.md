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

Eight routed databases are delivered. The first seven have the same outline
(die 190.512 x 136.08 um) and pins, the first five share their clock tree
buffers, and the lp and fast revisions are placed and routed again. The
compact revision is the fast revision in its own die of 187.056 x 133.38 um
with the east halo pins mirrored:

| revision | database | RTL | clk | clocks per crossing | pair tests per crossing | largest latency | `ID` |
|---|---|---|---|---|---|---|---|
| base | `build/dtt_sector/layout/.../base/6_final.*` | frozen at `cc50404` | 756 ps, 1.323 GHz | 33 | 330 | 50 clocks | 0x4454_0A01 |
| ECO | `build/eco/layout/.../eco/6_final.*` | the same | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A01 |
| veto | `build/veto/layout/.../veto/6_final.*` | the same with `eco/veto/rtl.patch` | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A02 |
| spare | `build/spare/layout/.../spare/6_final.*` | the veto revision's | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A02 |
| metal | `build/metal/layout/.../metal/6_final.*` | the veto revision's with `eco/metal/rtl.patch` | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A03 |
| lp | `build/lp/spare/layout/.../spare/6_final.*` | the metal revision's with `eco/lp/rtl.patch` | 734 ps, 1.363 GHz | 34 | 340 | 50 clocks | 0x4454_0A03 |
| fast | `build/fast/spare/layout/.../spare/6_final.*` | the lp revision's with `eco/fast/rtl.patch` | 712 ps, 1.403 GHz | 35 | 350 | 51 clocks | 0x4454_0A04 |
| compact | `build/compact/spare/layout/.../spare/6_final.*` | the fast revision's | 712 ps, 1.403 GHz | 35 | 350 | 51 clocks | 0x4454_0A04 |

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

The spare revision is the veto database with 48 groups of 11 spare cells
(528 cells, 0.25% of the core) in fill sites, placed by a scripted stage that
moves no other cell and routes only the spares' nets, with every other net's
wiring held ([eco/spare/stage.rst](eco/spare/stage.rst)). The metal revision
narrows the veto to each output's own flags (specification, Metal fix) and is
made from five of those spares in the metal and via layers alone
([eco/metal/round.rst](eco/metal/round.rst)): no cell is added, removed,
moved or resized, and sign-off checks the base layers and the power layers
M8, M9, V7 and V8 against the spare database.

![Spare revision, spare cells enlarged](doc/layout_spare.png)

The spare revision drawn by `make spare-picture` from the database of
spare-01, with each spare cell enlarged to be seen.

The lp revision is a later full-mask stepping with the metal revision's
function and clock gates (specification, Clock gating;
[eco/lp/lp.rst](eco/lp/lp.rst)). Each register-file port is clocked only
when it reads or writes, and synthesis gates the register groups that hold
in most clocks, chosen from the workload's load shares
([runs/power-02.rst](runs/power-02.rst)). It is built by make from its RTL
through synthesis and layout on the released floorplan, and gets the spare
revision's 48 spare groups. Its power on the workload falls from 210.4 mW to
70.9 mW, and that of the standard cells alone from 33.2 mW to 25.3 mW.

![lp revision, clock gates and spare cells enlarged](doc/layout_lp.png)

The lp revision drawn by `make lp-picture` from the database of lp-01, with
its 400 clock gates and its spare cells enlarged.

The fast revision is the lp stepping's speed grade for 35 clocks per
crossing at 712 ps (specification, Framing and Revisions;
[eco/fast/fast.rst](eco/fast/fast.rst)). A start is accepted in the 34th to
36th clock of a frame, the pair slot runs up to 35 clocks, and `ID` reads
revision 4. The largest frame length is one RTL parameter, and the RTL built
at 34 is proved equal to the lp RTL, on which the lp revision's own checks
pass. The lp database missed 712 ps by 5.3 ps in sign-off
([runs/speed-01.rst](runs/speed-01.rst)), which was traced to the lp flow's
routability target. Without it, and with the groups that have a synchronous
reset now gated too, the fast layout meets 712 ps with 16.5 ps to spare
([runs/fast-01.rst](runs/fast-01.rst)).

![fast revision, clock gates and spare cells enlarged](doc/layout_fast.png)

The fast revision drawn by `make fast-picture` from the database of
fast-01, with its 442 clock gates and its spare cells enlarged.

The compact revision is the fast revision's RTL, unchanged, in an outline of
its own for a ring that is laid out again (specification, Revisions;
[eco/compact/compact.rst](eco/compact/compact.rst)). Its die of
187.056 x 133.38 um (24,949.5 um2) is 3.8% smaller. The four track stores
stand at the west and east edges of the core with their pins facing the
logic, so no bundle crosses them, and the east halo pins mirror the west so
that abutted sectors wire straight across. Hold is repaired 5 ps over the
limit inside the block and 20 ps at the link inputs, whose budgets refer to
a register that moves after routing, which took 290 um2 of cells off
against fast ([runs/area-01.rst](runs/area-01.rst),
[runs/compact-01.rst](runs/compact-01.rst),
[runs/compact-02.rst](runs/compact-02.rst)). It meets 712 ps with 31.5 ps
to spare at 63.2% utilization.

![compact revision, clock gates and spare cells enlarged](doc/layout_compact.png)

The compact revision drawn by `make compact-picture` from the database of
compact-02, with its 442 clock gates and its spare cells enlarged.

## Status

All eight revisions give **SIGNOFF PASS** with the release bars, and release
1.5 is made (see Releases) with the three listed misses of release 1.4.
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`31b44d1` (run signoff-13, [runs/signoff-13.rst](runs/signoff-13.rst)) gave
SIGNOFF PASS for the seven revisions of release 1.4 and `dtt_sector_compact`
in 190.1 minutes, and 68 of its 71 parts passed; the lp and fast floorplan
checks (utilization) and the fast mutants of the changed lines failed, as
listed. The record check found every revision's figures equal to its record
run, compact-02 for the compact revision, and every final DEF equal to the
working build's.

The compact revision's figures below are from its record run compact-02
(`make signoff-compact SIGNOFF_FLAGS=--record` at commit `2b88e39`,
[runs/compact-02.rst](runs/compact-02.rst)), which signoff-13 repeated. Its
own checks pass: clock insertion, SLVT share, scan shift through every
chain, the four-state run, the floorplan check with its outline and pin
order, the spare report, the equivalence of the final netlist with spares
and the fast RTL, and the views check. Its global routing ends 4 tracks
over, listed in `signoff/pending`.

In release 1.4, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit `08314a9` (run signoff-12, [runs/signoff-12.rst](runs/signoff-12.rst))
gave SIGNOFF PASS for the six revisions of release 1.3 and `dtt_sector_fast`,
and 60 of its 63 parts passed; the lp and fast floorplan checks and the fast
mutants of the changed lines failed, as listed. The record check found every
revision's figures equal to its record run, those of release 1.3 below and
fast-01 for the fast revision.

In release 1.3, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit `b932432` (run signoff-11, [runs/signoff-11.rst](runs/signoff-11.rst)) gave
SIGNOFF PASS for `dtt_sector`, `dtt_sector_eco`, `dtt_sector_veto`,
`dtt_sector_spare`, `dtt_sector_metal` and `dtt_sector_lp`, and 50 of its 51
parts passed, every own check, count, proof, mutant set and views check
among them. Its figures equal those of signoff-06 (base and ECO), signoff-08
(veto), spare-01, metal-01 and lp-01 ([runs/lp-01.rst](runs/lp-01.rst)), as
the record check confirmed, and the table below is from signoff-11 for the
first six revisions and from fast-01, which signoff-12 repeated, for the fast
revision.

The fast revision gives **SIGNOFF PASS** in its record run fast-01 (`make
signoff-fast SIGNOFF_FLAGS=--record` at commit `08314a9`, whose database
files are those of `e2a592b`), and the fast column of the table below is
from that run, which signoff-12 repeated.

Two targets of the lp revision are missed and stand in `signoff/pending`.
Its utilization with spares is 61.9%, below the floorplan band, because the
clock gates took the place of the load-enable multiplexers and the outline
is kept for the ring, so `make signoff` ends with its floorplan check failed.
Its global routing ends with 14 tracks of overflow at the track stores (354
in the released revisions), while the router ends clean. The fast revision
misses the same two targets (61.9% with spares, and 28 tracks of overflow
over track stores 1 and 2 after three attempts to clear them), and one of the
29 mutants of its changed lines survives because no stimulus reaches the
clock it changes, so `make fast-mutants` fails; all three stand in
`signoff/pending`.

| target | limit | base, 756 ps | ECO, 734 ps | veto, 734 ps | spare, 734 ps | metal, 734 ps | lp, 734 ps | fast, 712 ps | compact, 712 ps | state |
|---|---|---|---|---|---|---|---|---| --- |---|
| setup, SS with 5% OCV | 3% uncertainty (22.7 ps) | +41.4 ps | +16.2 ps | +16.1 ps | +17.0 ps | +17.2 ps | +16.7 ps | +16.5 ps | +31.5 ps | met |
| hold, every corner | 8 ps uncertainty | +7.6 ps at FF | +16.8 ps at FF | +16.5 ps at FF | +14.6 ps at FF | +14.6 ps at FF | +4.7 ps at FF | +2.3 ps at FF | +3.5 ps at FF | met |
| APB clock, scan shift | 10 ns, asynchronous; 100 MHz | crossings pass, shift setup +903.8 ps | crossings pass, shift setup +905.1 ps | crossings pass, shift setup +616.5 ps | crossings pass, shift setup +616.4 ps | crossings pass, shift setup +616.1 ps | crossings pass, shift setup +756.2 ps | crossings pass, shift setup +852.3 ps | crossings pass, shift setup +943.7 ps | met |
| port budgets | 45% track in, 50% decision out, 65% halo, 40% APB | slack met in every mode | slack met in every mode | slack met in every mode | slack met in every mode | slack met in every mode | slack met in every mode | slack met in every mode | slack met in every mode | met |
| clock insertion delay | at most 380 ps | 277.3 ps (own check) | 277.4 ps (own check) | 277.5 ps (own check) | 277.6 ps (own check) | 277.6 ps (own check) | 277.4 ps (own check) | 292.4 ps (own check) | 292.6 ps (own check) | met |
| port register skew | 5% of the period | 9.2 ps | 9.2 ps | 9.2 ps | 10.0 ps | 10.0 ps | 14.4 ps | 19.0 ps | 10.8 ps | met |
| SLVT share | at most 35% of cells | 7.1% | 7.0% | 7.0% | 6.9% | 6.9% | 8.4% | 9.1% | 9.8% | met |
| utilization, aspect | 63%, 1.4:1, fixed outline | 62.5%, 1.400:1 | 62.7% | 62.7% | 63.0% | 63.0% | 61.9% with spares, below the band (pending) | 61.9% with spares, below the band (pending) | 63.2% with spares, 1.402:1, own outline of 24,950 um2 (at most 25,000) | met; lp and fast missed |
| routing | signals on M1 to M7 | 0 router violations, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC and LVS pass; global route 14 tracks over (pending) | 0, DRC and LVS pass; global route 28 tracks over (pending) | 0, DRC and LVS pass; global route 4 tracks over (pending) | met; lp, fast and compact missed |
| static IR drop | at most 3% per rail | 1.73% VDD, 1.29% VSS | 1.77% VDD, 1.32% VSS | 1.77% VDD, 1.32% VSS | 1.77% VDD, 1.32% VSS | 1.77% VDD, 1.32% VSS | 0.45% VDD, 0.48% VSS | 0.46% VDD, 0.33% VSS | 0.39% VDD, 0.40% VSS | met |
| power on the workload | reported | 205.1 mW | 210.3 mW | 210.3 mW | 210.4 mW | 210.4 mW | 70.9 mW (goal 135); cells 25.3 mW (goal 28.0) | 70.5 mW (goal 135); cells 24.8 mW (goal 28.0) | 70.3 mW (goal 135); cells 24.7 mW (goal 28.0) | estimate |
| decision latency | at most 53 clocks | 50 | 50 | 50 | 50 | 50 | 50 | 51 | 51 | met |
| pair tests per crossing | at least 330 (T = 10, C = 33) | 330 | 340 (34 clocks) | 340 (34 clocks) | 340 (34 clocks) | 340 (34 clocks) | 340 (34 clocks) | 350 (35 clocks) | 350 (35 clocks) | met |
| instances touched by ECO rounds | at most 6% | | 985 cells with 381 reconnected, 1.17% | round 306 cells with 16 reconnected, 0.36% (goal 0.5%); with round 1, 1,291, 1.53% | 528 spares added, nothing else moved or changed | 5 spares used, 4 cells reconnected, 17 nets rerouted; over all rounds 1,861, 2.21% | a new stepping: 528 spares placed, nothing else moved | a new stepping: 528 spares placed, nothing else moved | a new stepping: 528 spares placed, nothing else moved | met |
| ECO equivalence | proved | | with the frozen netlist, strict | with the patched RTL and its synthesis; with VETO held at 0, with the frozen RTL but the `ID` read | with the veto RTL, and with the veto netlist | with the patched RTL; with VETO held at 0, with the veto revision but the `ID` read | with the lp RTL; lp RTL with the metal RTL, gates as enables, wrappers proved after reads | with the fast RTL; fast RTL at 34 clocks with the lp RTL | with the fast RTL | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100%; 25 of 25 on the changed lines | 93.3%, 100%; 20 of 20 on the changed lines | 93.3%, 100%; 28 of 29 on the changed lines (pending) | 93.3%, 100% | met; one fast survivor of the changed lines |
| coverage | 90% lines and branches | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | met |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (fast-01, record run) | SIGNOFF PASS | met |
| hand-off views | port arcs of the models as the block's | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | within 2 ps at 3 corners | met |

Power and drop are estimates. The register files have only the kit's
placeholder Liberty power, a fixed energy on every edge of their two clocks
(7.25 mW each at 756 ps, 7.46 mW at 734 ps), and sign-off adds the assumed
1.4 mW of the locked limits to each. The 20 register files so count 173.0 of
the base's 205.1 mW and 177.2 of the later revisions' 210 mW, in the power
and in the currents of the drop alike. Without them the block draws 32.2 mW
(base) and 33.0 to 33.2 mW (later revisions). The integration notes, section
Power, give the split by group and kind from which a chip budget can replace
the register files' share ([runs/power-01.rst](runs/power-01.rst)). Paths
through the register files are timed on their typical-only view, so those
figures are estimates too.

Known weaknesses: global routing still overflows by 354 tracks, one or two
tracks over the adjusted capacity at the inner track stores, while the router
ends clean ([runs/congestion-01.rst](runs/congestion-01.rst)); two mutants
survive that no port can see (tb/README.rst gives the argument), in every
revision; the halo link's hold margin between two sectors is given in the
integration notes, and the hand-off Liberty model reads hold at the halo
inputs up to about 10 ps better than the netlist with its parasitics
([runs/views-01.rst](runs/views-01.rst)). In the veto revision, no mutant of
sign-off's draw falls on the changed lines, which a one-off probe of eleven
hand-made mutants covers instead ([runs/veto-01.rst](runs/veto-01.rst)); its
sign-off leaves placement out of the frozen items, because the round removes
63 cells. In the metal revision the 25 mutants of the changed lines are a
make target (`make metal-mutants`). The metal fix reroutes its 17 nets
whole, so it changes the masks of M1 to M7 and V1 to V6, where keeping the
old wiring and adding branches would change fewer. The spare flip-flops
invert the output of the chains that hold an odd number of them. The
equivalence proofs hold scan off and do not look at glitches or crossings.
In the lp revision hold at FF has only +4.7 ps of slack, the clock skew at
the registers is 35.1 ps (20.8 ps in the metal revision), and its mean clock
arrival is 10.3 ps later, so lp sectors must not share a ring with sectors of
another revision. Synthesis did not gate the listed groups that have a
synchronous reset beside their enable (662 bits, given earlier as 1,036),
because it found no reset input in the whole block; the fast revision names
the resets and gates them. The proof of the lp RTL
against the metal RTL boxes the register-file wrappers, which a separate
proof covers after reads only, and both rest on the rule that read data are
used only in the clock after a read, which simulation checks. In the fast
revision hold at FF has only +2.3 ps of slack, at a halo input, and the mean
clock arrival is 9.6 ps later than in lp, so fast sectors must not share a
ring with sectors of another revision. Its endpoint report, run in the
layout tool, read the worst tester compare 4.4 ps below sign-off's figure,
because that tool's delay calculator counts two gate inputs on one net as
switching together ([runs/area-01.rst](runs/area-01.rst)); the compact
revision's report uses the open timer and agrees with sign-off. The fast
mutant that survives is proved to change nothing on any reachable state
(`make fast-touch-proof`), but the bench still cannot see it.
In the compact revision the extra hold margin at the link inputs costs setup
there (its worst setup path, +31.5 ps, is a halo input with three hold
buffers), while its worst hold, +3.5 ps at FF, is a halo input with no hold
buffer. The flow read that path at +3.0 ps after global route, inside its
5 ps margin, and its repair stopped there with other halo inputs inside the
margin too; why it left them was not traced. No clock gate or tree cell was
resized, and the layout tool's power recovery resized nothing. The router's
seed moves its setup at SS by 1.0 ps and hold at FF by 0.8 ps
([runs/seed-01.rst](runs/seed-01.rst)); the placer takes no seed, so the
spread with placement is unknown. The lowest of the 19 VSS
strips of track stores 0 and 2 has no via (5.3% of the pin), because the
grid's straps over the upper store of each stacked pair start above it; the
strip is joined only inside the register file, sign-off's grid and drop
checks pass, and the floorplan was not changed
([runs/compact-02.rst](runs/compact-02.rst)).

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `4d79018` | signoff-07, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 55.8 minutes | SIGNOFF PASS for `dtt_sector` (base, 756 ps) and `dtt_sector_eco` (ECO, 734 ps), own checks, ECO count and equivalence, views |
| 1.1 | `43174c7` | signoff-09, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 72.0 minutes | SIGNOFF PASS for `dtt_sector` (base), `dtt_sector_eco` (ECO) and `dtt_sector_veto` (veto, 734 ps), own checks on all three, ECO counts and equivalence proofs, views, power split |
| 1.2 | `fe727dc` | signoff-10, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 131.5 minutes | SIGNOFF PASS for `dtt_sector`, `dtt_sector_eco`, `dtt_sector_veto`, `dtt_sector_spare` (spare cells) and `dtt_sector_metal` (metal-only fix), own checks on all five, counts, spare and metal checks, equivalence proofs, mutants of the metal fix, views, power split |
| 1.3 | `b932432` | signoff-11, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 184.3 minutes | SIGNOFF PASS for the five revisions of 1.2 and `dtt_sector_lp` (clock gates, a later stepping), own checks on all six, counts, spare, metal and lp checks, equivalence proofs, mutants of the metal and lp changes, views, power bound and split; the lp floorplan check fails on its utilization, a listed miss |
| 1.4 | `08314a9` | signoff-12, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 243.9 minutes | SIGNOFF PASS for the six revisions of 1.3 and `dtt_sector_fast` (712 ps, 35 clocks per crossing), own checks on all seven, counts, spare, metal, lp and fast checks, equivalence proofs, mutants of the metal, lp and fast changes, lp checks on the fast RTL at 34 clocks, views, power bounds and split; the lp and fast floorplan checks (utilization) and one fast mutant fail, listed misses |
| 1.5 | `31b44d1` | signoff-13, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, 190.1 minutes, two sign-offs side by side | SIGNOFF PASS for the seven revisions of 1.4 and `dtt_sector_compact` (the fast revision in its own outline of 24,950 um2 at 63.2%), own checks on all eight, counts, spare, metal, lp, fast and compact checks, equivalence proofs, mutants of the metal, lp and fast changes, lp checks on the fast RTL at 34 clocks, views, power bounds and split; the lp and fast floorplan checks (utilization) and one fast mutant fail, listed misses |

Release 1.0 is commit `4d79018`, release 1.1 is commit `43174c7`,
release 1.2 is commit `fe727dc`, release 1.3 is commit `b932432`, release
1.4 is commit `08314a9` and release 1.5 is commit `31b44d1`. Release 1.1 rebuilds the base and ECO
databases of release 1.0 with the same figures, and adds the veto revision.
Release 1.2 rebuilds the three databases of release 1.1 with the same
figures, and adds the spare and metal revisions. Release 1.3 rebuilds the
five databases of release 1.2 with the same figures, and adds the lp
revision. Release 1.4 rebuilds the six databases of release 1.3 with the
same figures, and adds the fast revision. The commits between it and
release 1.5 change documents, run records and the pending list, and one
report recipe that `make signoff` does not run (`fast-clock-gates`), besides
the compact revision's files. Release 1.5 rebuilds the seven
databases of release 1.4 with the same figures, and adds the compact
revision. The commits after `31b44d1` change documents and run records, and
add the fast lockstep with the lp RTL (`make fast-lockstep-lp`, in CI), which
`make signoff` does not run.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipeline, memories, pair-test arithmetic, decision word, revisions |
| [doc/interface.rst](doc/interface.rst) | ports, APB registers, resets, requests that meet |
| [doc/integration.rst](doc/integration.rst) | sector ring, veto, spare, metal, lp and fast revisions, halo link timing, port budgets, scan, power, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [eco/round1.rst](eco/round1.rst) | ECO round 1: paths, touched cells, equivalence, sign-off |
| [eco/veto/round.rst](eco/veto/round.rst) | veto round: logic changed, touched cells, chains, equivalence, sign-off |
| [eco/spare/stage.rst](eco/spare/stage.rst) | spare stage: steps, size, groups by unit, chains, timing and checks |
| [eco/metal/round.rst](eco/metal/round.rst) | metal round: plan, spares used, count, masks, timing, equivalence |
| [eco/lp/lp.rst](eco/lp/lp.rst), [eco/lp/rtl.rst](eco/lp/rtl.rst) | lp revision: gates by group, power, timing, spares, proofs, sign-off; its RTL patch and tests |
| [eco/fast/fast.rst](eco/fast/fast.rst), [eco/fast/rtl.rst](eco/fast/rtl.rst), [eco/fast/bench.rst](eco/fast/bench.rst) | fast revision: timing classes and fixes, gates, layout, power, proofs, sign-off; its RTL patch; its bench runs, cases and mutants |
| [eco/compact/compact.rst](eco/compact/compact.rst) | compact revision: outline and floorplan, cell area by kind, timing, clocks, power, proofs, sign-off, make targets |
| [runs/](runs/README.rst) | table and records of the layout and sign-off runs |
| [tools/](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and the steps they run |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
KLayout, Python 3 with pytest and KLayout's module, OpenROAD's own timer for
the measure scripts, SymbiYosys with Yices for `make fast-touch-proof`, and
the tools listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the case checks, then side by side the base's synthesis and layout to GDS with the early and layout sign-off gates, the floorplan check and equivalence; sign-off's lock, design, bench, coverage and mutant checks; and the model tests with the veto, metal, lp and fast revisions' RTL parts (model tests, case checks, benches, the lp gate checkers and lockstep run) |
| `make sim` | the bench on the RTL, every run |
| `make final` | synthesis and layout of the base to GDS in `build/` |
| `make eco` | the ECO rounds on the base's routed database |
| `make veto-sim` | the veto revision's bench on the patched RTL, every run |
| `make veto` | the veto round on the ECO revision's routed database |
| `make spare`, `make spare-report` | the spare stage on the veto revision's routed database, and its spares, placement and held wiring |
| `make metal-sim`, `make metal-mutants` | the metal revision's bench on the patched RTL, and the mutants of its changed lines |
| `make metal`, `make metal-count` | the metal round on the spare revision's routed database, and what it touched |
| `make lp-sim`, `make lp-lockstep`, `make lp-gate-check`, `make lp-mutants` | the lp revision's bench on its RTL, lockstep against the metal revision, gate checkers and mutants of its changed lines |
| `make lp-final`, `make lp-spare` | the lp revision from synthesis to GDS on the released floorplan, and its spare stage |
| `make fast-sim`, `make fast-gate-check`, `make fast-mutants`, `make fast34-lp-checks` | the fast revision's bench on its RTL, with the gate monitors bound in, the mutants of its changed lines, and the lp revision's checks on the fast RTL built at 34 clocks |
| `make fast-lockstep-lp`, `make fast-lockstep-lp-bad` | the fast RTL in lockstep with the lp RTL on the fast bench's inputs up to the first 35th clock without a start, and the same on an lp copy with one edit, which must fail |
| `make fast-measure` | the lp database timed at 712 ps by sign-off's timing, with its endpoints by class |
| `make fast-final`, `make fast-spare`, `make signoff-fast` | the fast revision from synthesis to GDS on the released floorplan, its spare stage and its sign-off |
| `make fast-touch-proof` | the induction proof that no snapshot clear meets a write of the same bank |
| `make compact-final`, `make compact-spare`, `make signoff-compact` | the compact revision from synthesis to GDS in its own outline, its spare stage and its sign-off |
| `make compact-final-checks`, `make compact-floorplan-check`, `make compact-equiv`, `make compact-power-cells` | the compact revision's own checks, floorplan check, equivalence with the fast RTL and standard-cell power bound |
| `make compact-area`, `make compact-halo-link`, `make compact-measure-ends` | cell area by kind, the halo link margins between two compact sectors, and the worst endpoints by class |
| `make kitmodel-sim` | the released benches with register-file models that follow the kit on an edge without a read |
| `make views`, `make eco-views`, `make veto-views`, `make spare-views`, `make metal-views`, `make lp-views`, `make fast-views`, `make compact-views` | hand-off views of each revision: GDS, DEF, abstract LEF, Liberty and SPEF at three corners, netlist, SDC for each mode and corner |
| `make views-check` and the same for each revision (`make eco-views-check` and so on) | the views' port arcs against the routed block at each corner |
| `make signoff` | all eight revisions from synthesis to GDS, then the eight sign-off configurations in two groups side by side, the own checks, the ECO counts, the spare and metal checks, the lp and fast benches, equivalence proofs and power bounds, the views and the power split |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs, so it is redone exactly when one of them changes, and
everything rebuilds from the committed files.
