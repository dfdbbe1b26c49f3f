signoff-12: release 1.4
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
08314a9, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt the six revisions of release
1.3 as signoff-11 did, and the fast revision from the synthesis of its
patched RTL through layout on the released floorplan at 712 ps and its spare
stage. Beside the seven sign-off configurations with the release bars it ran
every own check of the seven databases, the counts, the spare and metal
checks, the equivalence proofs, the mutants of the metal, lp and fast
revisions' changed lines, the lp and fast floorplan checks and spare
reports, the lp lockstep run and gate checkers, the fast gate monitors, the
lp revision's checks on the fast RTL built at 34 clocks, the released
benches with the kit's read behaviour, the hand-off views of the seven
revisions with their check, the lp and fast standard-cell power bounds and
the power split. It took 243.9 (14,632 s) minutes on this machine, with a few light
runs beside it, and ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_veto: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  utilization 61.9% (63% wanted)
    dtt_sector_lp: standard cells without register files 25.349 mW, within 28.000 mW
    touch_clear_over_mark          snapshot clear winning over a mark in the same clock           survived
    FAIL fast-mutants: touch_clear_over_mark
    dtt_sector_fast: standard cells without register files 24.813 mW, within 28.000 mW
    FAIL signoff: lp-floorplan-check fast-floorplan-check fast-mutants

Of the 63 parts of ``make signoff``, 60 passed. The three that failed are
listed misses: the lp and fast floorplan checks, each on its utilization
alone (61.9%, 21 of 22 items pass), and the fast mutants of the changed
lines, of which 28 of 29 are caught and the survivor changes a clock that no
stimulus reaches. The lp and fast floorplan rows and the fast mutant row
stand in ``signoff/pending``; the fast floorplan row was added there after
this commit (0b6e524), when the fast floorplan check was first run. The seven reports carry ``"release": true``, and the record
check compared each revision's main figures with ``runs/signoff.csv``
(signoff-06, signoff-08, spare-01, metal-01, lp-01 and fast-01) and passed
(17 or 18 items each), so the rebuild repeats those runs.

=================================== ======== ======== ======== ======== ======== ======== ========
figure                              base     ECO      veto     spare    metal    lp       fast
=================================== ======== ======== ======== ======== ======== ======== ========
``clk`` period                      756 ps   734 ps   734 ps   734 ps   734 ps   734 ps   712 ps
setup slack, func at SS             +41.4 ps +16.2 ps +16.1 ps +17.0 ps +17.2 ps +16.7 ps +16.5 ps
hold slack, func at FF              +7.6 ps  +16.8 ps +16.5 ps +14.6 ps +14.6 ps +4.7 ps  +2.3 ps
power on the workload               205.1 mW 210.3 mW 210.3 mW 210.4 mW 210.4 mW 70.9 mW  70.5 mW
pair tests, largest latency         330, 50  340, 50  340, 50  340, 50  340, 50  340, 50  350, 51
=================================== ======== ======== ======== ======== ======== ======== ========

Not run here: the negative probes of the proofs and checks (shown in
veto-01, metal-01, spare-01, kitmodel-01, the lp and fast notes and
fast-01), and CI. The commits after 08314a9 change documents and run
records, and one recipe of ``eco/fast/fast.mk`` (``fast-clock-gates``, a
report that ``make signoff`` does not run).
