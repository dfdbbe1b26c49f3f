seed-01: the compact layout with other router seeds
===================================================

The flow has one seed, the detailed router's (``OR_SEED``); global
placement, the clock tree and repair take none. The compact database of
compact-02 before its spare stage (router run without a seed) was routed
again from its saved global route with ``OR_SEED`` 2 and 3, at 8 threads,
in copies of its flow folder, and finished to GDS. Each of the three routed
DEFs was then timed by ``signoff run --only slack -j 4`` on a copy of
``signoff/dtt_sector_compact.toml`` that names it, as in compact-01.

The router ended with no violation in all three runs, and the DEFs of seeds
2 and 3 differ from the first. Global routing, and so its overflow of 4
tracks, is the same in all three.

=================== ============= ============= =============
figure              no seed       seed 2        seed 3
=================== ============= ============= =============
setup, func at SS   +30.8 ps      +30.7 ps      +31.7 ps
setup, func at TT   +95.8 ps      +95.9 ps      +95.4 ps
hold, func at TT    +11.0 ps      +11.1 ps      +10.7 ps
hold, func at FF    +5.3 ps       +6.1 ps       +5.5 ps
routed wire length  527,489 um    527,702 um    527,472 um
router violations   0             0             0
=================== ============= ============= =============

The router's seed moves setup at SS by 1.0 ps and hold at FF by 0.8 ps,
well inside the margins that the settings of compact-02 leave. The spare
stage after routing took hold at FF from +5.3 ps to the signed-off +3.5 ps
(compact-02), a larger change than the seed makes.

Not run here
------------

The spare stage and the full sign-off were not run on the seeded layouts.
The spread with placement cannot be measured this way, since the placer
takes no seed, and it is still unknown.
