signoff-11: release 1.3
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
b932432, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt the five released revisions as
signoff-10 did, and the lp revision from the synthesis of its patched RTL
through layout on the released floorplan and its spare stage. Beside the six
sign-off configurations with the release bars it ran every own check of the
six databases, the counts, the spare and metal checks, the equivalence
proofs, the mutants of the metal and lp revisions' changed lines, the lp
revision's floorplan check, spare report, lockstep run and gate checkers,
the released benches with the kit's read behaviour, the hand-off views of
the six revisions with their check, the lp revision's standard-cell power
bound and the power split. It took 184.3 minutes (11,055 s) on this machine
and ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_veto: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  utilization 61.9% (63% wanted)
    dtt_sector_lp: standard cells without register files 25.349 mW, within 28.000 mW
    FAIL signoff: lp-floorplan-check

Of the 51 parts of ``make signoff``, 50 passed. The one that failed is the
lp revision's floorplan check, on its utilization alone (21 of 22 items
pass), which stands in ``signoff/pending`` with its cause. The six reports
carry ``"release": true``, and the record check compared each revision's
main figures with ``runs/signoff.csv`` (signoff-06, signoff-08, spare-01,
metal-01 and lp-01) and passed (17 or 18 items each), so the rebuild repeats
those runs. The lp layout repeated lp-01 exactly: global routing ended with
the same 14 tracks of overflow, and the spare stage found the same 61.682%
before its 48 groups.

=================================== ========== ========== ========== ========== ========== ==========
figure                              base       ECO        veto       spare      metal      lp
=================================== ========== ========== ========== ========== ========== ==========
``clk`` period                      756 ps     734 ps     734 ps     734 ps     734 ps     734 ps
setup slack, func at SS             +41.4 ps   +16.2 ps   +16.1 ps   +17.0 ps   +17.2 ps   +16.7 ps
hold slack, func at FF              +7.6 ps    +16.8 ps   +16.5 ps   +14.6 ps   +14.6 ps   +4.7 ps
power on the workload               205.1 mW   210.3 mW   210.3 mW   210.4 mW   210.4 mW   70.9 mW
pair tests, largest latency         330, 50    340, 50    340, 50    340, 50    340, 50    340, 50
SLVT share                          7.1%       7.0%       7.0%       6.9%       6.9%       8.4%
scan flip-flops in 17 chains        15,156     15,156     15,160     15,208     15,208     15,208
=================================== ========== ========== ========== ========== ========== ==========

Every proof passed (``eco-equiv``, ``veto-equiv``, ``veto-equiv-off``,
``spare-equiv``, ``spare-equiv-netlist``, ``metal-equiv``,
``metal-equiv-off``, ``lp-equiv``, ``lp-equiv-metal``,
``lp-equiv-wrappers``), the 25 metal and 20 lp mutants of the changed lines
were caught, the lp lockstep run (13 runs) and gate checkers (14 runs)
passed, ``kitmodel-sim`` passed for the base, veto and metal benches, and
every views check kept the port arcs within 2 ps at three corners.

Not run here: the negative probes of the proofs and checks (shown in
veto-01, metal-01, spare-01, kitmodel-01 and the lp notes), and CI.
