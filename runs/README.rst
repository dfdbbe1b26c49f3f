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

Continuous integration runs ``make ci`` from ``.ci/run``. The case check and
the veto revision's case check run first and alone, because the case
generators rewrite ``tests/cases`` in place while every bench reads it. Three
makes then run side by side. The first synthesizes and lays out the base
through detailed routing and GDS, runs the early sign-off gate on the placed
block beside the rest of the layout, and once the block is routed runs the
floorplan check, the equivalence of the final netlist with the RTL and the
layout sign-off gate, split into three runs with one constraint audit each.
The second runs sign-off's lock, design, bench, coverage and mutant checks.
The third runs the model tests, the base bench with all of its runs, and the
RTL parts of the veto, metal, lp and fast revisions (their model tests, case checks and bench runs, and the lp
revision's gate checks and lockstep run). Only the first make runs layout
stages, and the layout keeps 8 threads. Each make's output is kept in
``build/ci`` and printed when its group ends, and ``make ci`` fails if any
part failed, which a broken flow hook showed once.

The serial CI took 1,798 s for the landing of d140fd8 (release 1.0), 2,118 s
with the lp part and 2,459 s with the fast part. With the parts side by side
and the layout gate in one run, ``.ci/run`` from a clean clone of 490c68d
with no ``HOME`` set took 2,159 s (36.0 minutes, exit 0) at a load average of
10 to 34 from other runs. With the gate split, ``.ci/run`` from a clean
clone of 0812c5e with no ``HOME`` set took 1,880 s (31.3 minutes, exit 0),
beside the layouts of a release rehearsal (load average up to 17). Each of
the three gate runs took 26 minutes, as long as the single run had, because
a constraint audit runs on one core and takes about 25 minutes whether alone
or not. Synthesis, layout and that audit together set CI's length, so it
cannot come much below 30 minutes while the audits are in it. The split
gains no time that these two runs can show, and it runs three sign-off
processes where there was one (the largest process of either run held
7.2 GB). The processes of the run with the single gate held 19.4 GB
together at most; that sum was not taken for the split. With the fast
lockstep added to the revisions' make, ``.ci/run`` from a clean clone of
4611e30 with no ``HOME`` set took 1,729 s (28.8 minutes, exit 0) with no
other run on the machine, and the revisions' make ended after 3.4 minutes.
After release 1.6, ``.ci/run`` from a clean clone of 8b31dee with no ``HOME``
set took 1,217 s (20.3 minutes, exit 0) with no other run on the machine.
Why it took 8.5 minutes less than the run from 4611e30 was not traced.
After release 1.7, ``.ci/run`` from a clean clone of 36b061d with ``HOME``
set to an empty folder took 1,572 s (26.2 minutes, exit 0) with no other run
on the machine. With the bench runs ``reset_bound`` and ``reset_commit``,
``.ci/run`` from a clean clone of 84be294 with ``HOME`` set to an empty
folder took 2,827 s (47.1 minutes, exit 0) with no other run on the machine. The base was routed
at 02:55, seven minutes after the three makes started, and the three layout
sign-off gates then ran until 03:35 (39.5 minutes). In them the constraint
audits (constrained, exceptions, sdc) took 2,319 to 2,365 s each, against
318 to 320 s in the early gate on the placed base. Why the audits take this
long on the routed base was not traced. With the frames of every committed
reset value in ``reset_bound``, ``.ci/run`` from a clean clone of 9a94a3b
with ``HOME`` set to an empty folder took 2,696 s (44.9 minutes, exit 0).
The base was routed at 09:27, seven minutes after the start, and the
constraint audits took 2,216 to 2,276 s each on the routed base, against
323 to 326 s in the early gate. Sign-off's faults check ran beside the
layout gates for three of those minutes.

CI leaves the layout of the ECO, veto, spare, metal, lp, fast and compact
revisions to ``make signoff``: the lp, fast and compact revisions'
synthesis, layout, spare stage, sign-off, own checks, floorplan checks,
proofs, mutants of their changed lines and standard-cell power bound, the fast revision's gate monitors and the lp
revision's checks on its 34-clock build, the released benches with the kit's read behaviour, ECO round 1, the synthesis of the patched RTL of the veto
and metal revisions, the veto round, the spare stage and the metal round,
their sign-off configurations, every database's own checks (clock insertion,
SLVT share, scan shift, four-state outputs on the netlist), the spare
revision's floorplan check and placement and wiring checks, the metal
round's wiring check and used-spare table, the touched-cell counts, the
equivalence proofs, the mutants of the metal revision's changed lines, the
hand-off views with their check and the power split. The induction proof
of the fast revision (``make fast-touch-proof``) and the compact measure
targets are run by hand. ``make signoff`` took
72.0 minutes for three revisions in signoff-09, 131.5 minutes for five in
signoff-10, 184.3 minutes for six in signoff-11 and 243.9 minutes for seven
in signoff-12, each part after the other. It now builds every database first
and signs off two configurations at a time (overlap-01), and took 190.1
minutes for eight in signoff-13 and 169.4 minutes for eight in signoff-16.
