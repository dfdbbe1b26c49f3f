signoff-13: release 1.5
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
31b44d1, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt the seven revisions of
release 1.4 and the compact revision, from the synthesis of the fast RTL
through layout in its own outline and its spare stage, and signed off the
eight configurations with the release bars. Beside them it ran every own
check of the eight databases, the counts, the spare and metal checks, the
equivalence proofs, the mutants of the metal, lp and fast revisions'
changed lines, the floorplan checks and spare reports of the three
steppings, the lp lockstep run and gate checkers, the fast gate monitors,
the lp revision's checks on the fast RTL built at 34 clocks, the released
benches with the kit's read behaviour, the hand-off views of the eight
revisions with their check, the standard-cell power bounds of the three
steppings and the power split. It is the first whole run of the schedule
of overlap-01, and it ended::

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
the listed misses of release 1.4, unchanged: the lp and fast floorplan
checks, each on its utilization alone (61.9%), and the fast mutants of the
changed lines, where ``touch_clear_over_mark`` survives. All three stand in
``signoff/pending``. The compact floorplan check, spare report, equivalence
of the final netlist with spares against the fast RTL (EQUIVALENT), own
checks, views check and power bound passed. The eight reports carry
``"release": true``, and the record check compared each revision's main
figures with ``runs/signoff.csv`` (signoff-06, signoff-08, spare-01,
metal-01, lp-01, fast-01 and compact-02) and passed (17 or 18 items each).
The final DEF of every configuration equals the one in the working build on
which those records ran (comment lines aside).

=================================== ======== ======== ======== ======== ======== ======== ======== ========
figure                              base     ECO      veto     spare    metal    lp       fast     compact
=================================== ======== ======== ======== ======== ======== ======== ======== ========
``clk`` period                      756 ps   734 ps   734 ps   734 ps   734 ps   734 ps   712 ps   712 ps
setup slack, func at SS             +41.4 ps +16.2 ps +16.1 ps +17.0 ps +17.2 ps +16.7 ps +16.5 ps +31.5 ps
hold slack, func at FF              +7.6 ps  +16.8 ps +16.5 ps +14.6 ps +14.6 ps +4.7 ps  +2.3 ps  +3.5 ps
power on the workload               205.1 mW 210.3 mW 210.3 mW 210.4 mW 210.4 mW 70.9 mW  70.5 mW  70.3 mW
utilization                         62.5%    62.7%    62.7%    63.0%    63.0%    61.9%    61.9%    63.2%
die                                 25,925   25,925   25,925   25,925   25,925   25,925   25,925   24,950
                                    um2      um2      um2      um2      um2      um2      um2      um2
pair tests, largest latency         330, 50  340, 50  340, 50  340, 50  340, 50  340, 50  350, 51  350, 51
=================================== ======== ======== ======== ======== ======== ======== ======== ========

Time and memory
---------------

The run took 190.1 minutes (3:10:05 by the shell's timer), under the four
hours aimed at and 53.8 minutes less than the serial signoff-12 with one
configuration fewer. Memory was sampled every 10 seconds.

=============================== ============= ==========================================
phase                           minutes       notes
=============================== ============= ==========================================
patched sources and cases       0.3
databases                       16.6          released chain (10.2) beside the steppings
sign-off groups                 173.1         two groups side by side, 6 cores each
power split                     0.1
=============================== ============= ==========================================

=============== ======= =============== =======
first group     minutes second group    minutes
=============== ======= =============== =======
base            40.7    metal           39.5
ECO             37.7    lp              44.8
veto            34.6    fast            34.2
spare           30.2    compact         33.1
other parts     18.3    other parts     21.5
=============== ======= =============== =======

The most memory in use at once was 39.1 GB of 47 GB, while the lp and veto
sign-offs ran, and the largest single process held 12.0 GB. The mean load
was 9.6 on 15 cores. A few light runs went beside it: single-threaded
timing sessions on the working build's compact database and the fast
lockstep simulations.

Not run here: the negative probes of the proofs and checks (shown in
veto-01, metal-01, spare-01, kitmodel-01, the lp and fast notes, fast-01
and compact-01), the fast lockstep with the lp RTL (added after 31b44d1,
not a part of ``make signoff``), and CI.
