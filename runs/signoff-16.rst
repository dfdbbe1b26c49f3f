signoff-16: release 1.7
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
7344636, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It built the eight databases of the
mended RTL from the committed files (the base, ECO, veto, spare and metal
chain and the lp, fast and compact steppings), and signed off the eight
configurations with the release bars in two groups of four side by side at
6 cores each, with the project's own parts after them. A first start of
this release, at commit d34ea56, was cut off when its machine was shut down
after the base and metal sign-offs had passed; it left no build and no
record. The commits between d34ea56 and 7344636 change documents, run
records, the reasons in ``signoff/pending`` and a triage script, and no
input of a database. The run ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_veto: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dtt_sector_fast: standard cells without register files 24.546 mW, within 28.000 mW
    dtt_sector_compact: standard cells without register files 24.783 mW, within 28.000 mW
    FAIL signoff: fast-mutants fast-views-check compact-views-check

The lp bound was printed in the second group's log: ``dtt_sector_lp:
standard cells without register files 25.697 mW, within 28.000 mW``.

Of the 71 parts of the two sign-off groups, 68 passed. The three that
failed are listed in ``signoff/pending``: ``fast-mutants``
(``touch_clear_over_mark`` survives, as in every release since 1.4), and
the views checks of fast and compact, which fail on the hold arcs of
``apb_paddr[2]`` and ``apb_paddr[3]`` with the same figures as signoff-15
(fast at the slow corner: +5.52 ps and +5.68 ps, model -68.70 ps against
block -74.38 ps at ``apb_paddr[3]``; compact +5.67 ps at both). The views
of base, ECO, veto, spare, metal and lp passed their check (16 views, port
arcs within 2 ps at slow, typical and fast).

The eight reports carry ``"release": true``. The record check compared each
revision's figures with ``runs/signoff.csv`` (signoff-15 for seven
revisions, lp-02 for lp) and passed with 17 or 18 items each; every compared
figure printed the same value as the recorded one but the ECO revision's
``eco_touched_share`` (0.0064715 against 0.0064716, within its bar). So the
lp database signed off in lp-02 in two runs has one SIGNOFF PASS here, from
the committed files and a clean checkout.

The own checks of the lp database in this build, which replace those of
lp-02's second checkout: clock insertion 291.4 ps at the slow corner (limit
380 ps), SLVT share 8.6%, scan shift through 17 chains of 15,213
flip-flops, lockstep 14 runs, gate checkers 15 runs, 20 mutants of the
changed lines caught, and the standard-cell power bound above.

Global routing ends with the same overflow as in signoff-15, counted by
``scripts/overflow_sites.py`` on this build's congestion reports after power
recovery and final DEFs: base 276 tracks on 247 gcells, lp 35 on 35, fast
27 on 27, compact 27 on 26. The detailed router leaves 0 violations in
each.

The final DEFs were not compared with a working build's: this machine's
working build was empty, and a third heavy job is not run beside the two
sign-off groups. The record check above is the comparison made.

Figures
-------

From the sign-off reports, the own checks' clock insertion at the slow
corner and the SLVT share of each final netlist of this run:

=============== ======== ======= ========= ==== ===== ============= ======= ========
revision        setup SS hold FF insertion SLVT util. drop VDD, VSS latency power
=============== ======== ======= ========= ==== ===== ============= ======= ========
base, 756 ps    +43.0 ps +7.3 ps 285.7 ps  6.5% 63.0% 1.73%, 1.29%  50      205.2 mW
ECO, 734 ps     +20.5 ps +8.2 ps 285.7 ps  6.4% 63.1% 1.77%, 1.32%  50      210.3 mW
veto, 734 ps    +20.9 ps +8.2 ps 285.7 ps  6.4% 63.2% 1.77%, 1.32%  50      210.3 mW
spare, 734 ps   +20.3 ps +8.6 ps 285.9 ps  6.4% 63.4% 1.77%, 1.32%  50      210.5 mW
metal, 734 ps   +11.2 ps +8.3 ps 285.9 ps  6.4% 63.4% 1.77%, 1.32%  50      210.5 mW
lp, 734 ps      +19.4 ps +2.3 ps 291.4 ps  8.6% 62.7% 0.45%, 0.36%  50      71.2 mW
fast, 712 ps    +3.9 ps  +3.0 ps 303.3 ps  8.3% 62.0% 0.51%, 0.50%  51      70.2 mW
compact, 712 ps +30.8 ps +4.7 ps 266.0 ps  9.4% 63.0% 0.54%, 0.40%  51      70.4 mW
=============== ======== ======= ========= ==== ===== ============= ======= ========

The VDD and VSS drops are the two items of each report's static IR check.

Time and memory
---------------

The run took 169.4 minutes, from 10:55:50 to 13:45:14 by the make's own
stage lines. Memory was sampled every 10 seconds.

=============================== ============= ==========================================
phase                           minutes       notes
=============================== ============= ==========================================
patched sources and cases       0.4
databases                       15.1          released chain (9.3) beside the steppings
sign-off groups                 153.9         two groups side by side, 6 cores each
power split                     0.1
=============================== ============= ==========================================

=============== ======= =============== =======
first group     minutes second group    minutes
=============== ======= =============== =======
base            35.0    metal           35.1
ECO             32.0    lp              31.8
veto            29.8    fast            34.8
spare           30.7    compact         30.7
other parts     19.4    other parts     21.5
=============== ======= =============== =======

The most memory in use at once was 38.3 GB of 47 GB, at 11:51:35, while
the ECO and lp sign-offs ran. Nothing else ran on the machine.

Not run here: the negative probes of the proofs and checks (shown in the
earlier runs named in the revision records), the fast lockstep with the lp
RTL and the induction proof of the fast revision (not parts of ``make
signoff``), and CI.
