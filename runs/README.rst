Runs
====

``runs.csv`` has one row for each run that decided something. Each row has a
record of the same name here, except a run that only shows the result of a
fix, which is described in the record of the run before it (synth-02 in
synth-01). Times are in ps, setup at SS and hold at the worst corner, with 5%
derates.

=========  ==============================================================
column     meaning
=========  ==============================================================
stage      the last stage reached: synthesis, placement or final (GDS),
           or a trial on a saved database
wns_ps     worst setup slack; the synthesis estimate for synthesis rows,
           the flow's own report for later stages
tns_ps     total negative setup slack from the same report
hold_ps    worst hold slack: ideal clocks at placement, sign-off after routing
overflow   tracks over the global router's adjusted capacity
drc        violations left by the detailed router
area_um2   cell and macro area; the netlist's for synthesis rows
cells      cells without taps and fill; the netlist's for synthesis rows
=========  ==============================================================

An empty field was not measured in that run.

Notes
-----

Continuous integration runs ``make ci`` from ``.ci/run``: the model tests,
the case check, the veto revision's model tests, case check and bench on the
patched RTL (every run of the ECO revision on 34-clock frames and the veto
run), the same for the metal revision (with the metal run in place of the
veto run), sign-off's lock, design, bench, coverage and mutant checks of the base,
synthesis and layout of the base through detailed routing and GDS, the early
and layout sign-off gates, the floorplan check and the equivalence of the
final netlist with the RTL. On this machine it took 1,798 s (30.0 minutes)
for the landing of commit d140fd8, and 1,860 s (31.0 minutes, exit 0) when
``.ci/run`` was run from a clean clone of commit cc51186 with no ``HOME``
set, after release 1.0. With the veto revision's part added, ``.ci/run``
from a clean clone of commit 54cf2fe with no ``HOME`` set took 1,607 s
(26.8 minutes, exit 0), of which the veto revision's part took under a
minute. No other run was on the machine during it. With the metal
revision's part added (``make metal-ci``, 23 s on its own), ``.ci/run`` from
a clean clone of commit 8fd582a with no ``HOME`` set took 1,742 s
(29.0 minutes, exit 0), after release 1.2 had ended. The lp revision's
part (``make lp-ci``: its bench on the lp RTL, the gate checkers and the
lockstep run against the metal revision) took 55 s from a clean clone of
commit c53c7d2 with no ``HOME`` set. The landing's CI, the first whole
``.ci/run`` with it, passed in 2,118 s (35.3 minutes). The fast revision's
part (``make fast-ci``: its model tests, case check and the 15 bench runs on
the fast RTL) took 35 s in a clean clone of commit 3dc108a with no ``HOME``
set; a whole ``.ci/run`` with it has not been timed.

CI leaves the layout of the ECO, veto, spare, metal, lp and fast revisions
to ``make signoff``: the lp and fast revisions' synthesis, layout, spare
stage, sign-off, own checks, proofs, mutants of their changed lines and
standard-cell power bound, the fast revision's gate monitors and the lp
revision's checks on its 34-clock build, the released benches with the kit's read behaviour, ECO round 1, the synthesis of the patched RTL of the veto
and metal revisions, the veto round, the spare stage and the metal round,
their sign-off configurations, every database's own checks (clock insertion,
SLVT share, scan shift, four-state outputs on the netlist), the spare
revision's floorplan check and placement and wiring checks, the metal
round's wiring check and used-spare table, the touched-cell counts, the
equivalence proofs, the mutants of the metal revision's changed lines, the
hand-off views with their check and the power split. ``make signoff`` took
72.0 minutes for three revisions in signoff-09, 131.5 minutes for five in
signoff-10, 184.3 minutes for six in signoff-11 and 243.9 minutes for seven
in signoff-12.
