signoff-14: release 1.6
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
dbc34b2, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt the eight revisions from
their sources, the compact revision with a power grid for each track store
(compact-03), and signed off the eight configurations with the release bars
in two groups of four, side by side at 6 cores each. Beside them it ran
every own check of the eight databases, the counts, the spare and metal
checks, the equivalence proofs, the mutants of the changed lines, the
floorplan checks and spare reports of the three steppings, the lp lockstep
run and gate checkers, the fast gate monitors, the lp revision's checks on
the fast RTL built at 34 clocks, the released benches with the kit's read
behaviour, the hand-off views of the eight revisions with their check, the
standard-cell power bounds of the three steppings and the power split. It
ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_veto: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dtt_sector_lp: standard cells without register files 25.349 mW, within 28.000 mW
    dtt_sector_fast: standard cells without register files 24.813 mW, within 28.000 mW
    dtt_sector_compact: standard cells without register files 24.676 mW, within 28.000 mW
    FAIL signoff: lp-floorplan-check fast-floorplan-check fast-mutants

Of the 71 parts of ``make signoff``, 68 passed. The three that failed are
the listed misses of release 1.4 and 1.5, unchanged: the lp and fast
floorplan checks, each on its utilization alone (61.9%), and the fast
mutants of the changed lines, where ``touch_clear_over_mark`` survives. All
three stand in ``signoff/pending``. The compact floorplan check (26 of 26),
spare report, equivalence of the final netlist with spares against the fast
RTL, own checks, views check and power bound passed. The eight reports
carry ``"release": true``, and the record check compared each revision's
main figures with ``runs/signoff.csv`` (signoff-06, signoff-08, spare-01,
metal-01, lp-01, fast-01 and compact-03, whose figures equal compact-02's)
and passed (17 or 18 items each). The final DEF of every configuration
equals the one in the working build (comment lines aside), for the compact
revision the one of compact-03. The layout tool's drop analysis in the
final reports of all eleven databases gives no block-pin warning.

=================================== ======== ======== ======== ======== ======== ======== ======== ========
figure                              base     ECO      veto     spare    metal    lp       fast     compact
=================================== ======== ======== ======== ======== ======== ======== ======== ========
``clk`` period                      756 ps   734 ps   734 ps   734 ps   734 ps   734 ps   712 ps   712 ps
setup slack, func at SS             +41.4 ps +16.2 ps +16.1 ps +17.0 ps +17.2 ps +16.7 ps +16.5 ps +31.5 ps
hold slack, func at FF              +7.6 ps  +16.8 ps +16.5 ps +14.6 ps +14.6 ps +4.7 ps  +2.3 ps  +3.5 ps
power on the workload               205.1 mW 210.3 mW 210.3 mW 210.4 mW 210.4 mW 70.9 mW  70.5 mW  70.3 mW
die                                 25,925   25,925   25,925   25,925   25,925   25,925   25,925   24,950
                                    um2      um2      um2      um2      um2      um2      um2      um2
=================================== ======== ======== ======== ======== ======== ======== ======== ========

Time and memory
---------------

The run took 124.7 minutes (2:04:44 by the shell's timer), 65.4 minutes
less than signoff-13 with the same parts, with no other run on the machine.
Memory was sampled every 10 seconds.

=============================== ============= ==========================================
phase                           minutes       notes
=============================== ============= ==========================================
patched sources and cases       0.3
databases                       10.9          released chain beside the steppings
sign-off groups                 113.5         two groups side by side, 6 cores each
power split                     0.1
=============================== ============= ==========================================

=============== ======= =============== =======
first group     minutes second group    minutes
=============== ======= =============== =======
base            27.6    metal           27.3
ECO             24.8    lp              27.5
veto            22.3    fast            22.2
spare           21.6    compact         22.5
other parts     11.9    other parts     14.0
=============== ======= =============== =======

The most memory in use at once was 37.6 GB of 47 GB, four minutes into the
sign-off groups, and the largest single process held 11.8 GB. The mean load
was 10.2 on 15 cores. signoff-13 ran beside a few light runs, and this run
beside none. Why each sign-off took 5 to 17 minutes less than in
signoff-13 was not traced.

Not run here: the negative probes of the proofs and checks (shown in
veto-01, metal-01, spare-01, kitmodel-01, the lp and fast notes, fast-01
and compact-01), the fast lockstep with the lp RTL (not a part of ``make
signoff``), and CI.
