signoff-04: base revision signed off
====================================

A whole run of every check, without ``--record``, on the layout of pdn-02
(frozen RTL of commit cc50404) and the project at commit 1067fa4, after the
stale pending rows of signoff-03 were removed. It took 24 minutes at
``-j 8``::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal those of signoff-03 (setup +43.4 ps, hold +6.8 ps at
756 ps, static drop 1.73%), as the record check confirms. The ECO revision
was not part of this run.
