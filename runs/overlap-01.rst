overlap-01: two sign-offs side by side
=======================================

``make signoff`` signed off seven configurations one after the other in
243.9 minutes (signoff-12), 206 of them in the seven sign-off runs, and the
compact revision makes eight. The machine has 15 cores and 47 GB. Two
trials measured what overlaps, with the memory in use sampled every 10 s
(``free -m``) and each command timed by ``/usr/bin/time -v``.

Trials
------

In the first, ``make signoff-compact`` (synthesis, layout and spare stage of
the compact revision, then its sign-off) ran beside ``signoff run
signoff/dtt_sector_fast.toml`` on the released fast database, both at
sign-off's default core count. Runs of the open timer and of the
induction prover were on the machine too. The fast sign-off ran beside the
compact flow for its first 8 minutes and beside the compact sign-off after
that. At 06:52 the memory in use reached 47,833 MB, and the kernel stopped
the fast sign-off's main process after 17.9 minutes. The compact sign-off
went on and passed.

In the second, the compact record run (``make signoff-compact
SIGNOFF_FLAGS="--record -j 6"``, whose database was already built) ran
beside ``signoff run signoff/dtt_sector_fast.toml -j 6`` on the released fast
database, with nothing else heavy on the machine.

============================ ============ ============ =========== ===========
run                          wall time    largest      machine     load
                                          process      memory      average
============================ ============ ============ =========== ===========
first, compact (default -j)  43.2 min     8.1 GB       47.8 GB     up to 31.9
first, fast (default -j)     stopped at   10.9 GB
                             17.9 min
second, compact (-j 6)       38.0 min     8.1 GB       36.6 GB     up to 15.7
second, fast (-j 6)          33.9 min     9.9 GB
============================ ============ ============ =========== ===========

Both runs of the second trial passed, and the fast one's record item found
every figure equal to fast-01, so the core count changed no result. Alone,
the fast sign-off took 25.5 minutes in fast-01 and 34.7 minutes as a part
of signoff-12. Two sign-offs at 6 cores each therefore take about
38 minutes together against 50 to 70 minutes one after the other.

Decision
--------

``make signoff`` builds the patched sources and cases, then every database
(the released chain from base to metal beside the lp, fast and compact
steppings), and then runs two groups side by side, each with four sign-offs
at 6 cores (``SIGNOFF_JOBS``) followed by its share of the other parts. No
more than two sign-offs run at once. From the trials, each group's four
sign-offs should take about 150 minutes, and with the 16 minutes of the
databases and the other parts the whole run about 200 minutes, under the
four hours aimed at. That was an estimate. The release run signoff-13
then took 190.1 minutes with this schedule (16.6 for the databases, 173.1
for the two groups), with at most 39.1 GB in use.

A rehearsal of the new ``make signoff`` in a clean clone of 08ef65a, with
light stand-ins for the two groups' parts, made the patched sources and
cases in 19 s and every database in 15.5 minutes, the released chain
(base, ECO round, veto round, spare stage, metal round) beside the lp, fast
and compact layouts with their spare stages, while CI ran on the same
machine. Its power split failed as it must, since no sign-off had run.
The final DEF of each of the eight databases was equal to the one in the
working build, on which the compact record run and the fast sign-off of the
second trial ran (time stamps and comment lines aside).

Not run here
------------

The builds of the databases were not timed side by side, and a sign-off
beside the mutant, equivalence and view parts of the other group was not
measured on its own. Two sign-offs at 6 cores beside a third process of
several gigabytes were not tried.
