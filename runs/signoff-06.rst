signoff-06: both revisions from a clean checkout
================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
05521bc (next to the locked limits, so the lock was compared), with an empty
build folder and an empty environment but for the tool paths. It took 51.7
minutes on this machine with nothing else running but one documentation
session.

The base is the layout of congestion-01 (track stores on a grid of their
own, soft blockages under the channel mouths) on the netlist of pdn-02, which
synthesis gives again now that the ECO revision's uncertainty floor no longer
reaches it.

Base revision
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 340 s
    PASS  ir           2 of 2 items passed, 967 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtt_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The floorplan check passed its 22 items, and the own checks passed: clock
insertion 277.3 ps at SS (limit 380 ps), SLVT share 7.1%, scan shift through
all 17 chains, four-state outputs on RTL and netlist.

=====================================  ============  ============  ============
figure                                 signoff-04    signoff-05    signoff-06
=====================================  ============  ============  ============
layout                                 pdn-02        rebuilt       rebuilt
synthesized cells (sign-off count)     70,080        71,102        70,080
placed cells                           84,920        85,221        84,169
global route overflow                  568           495           354
setup slack, func at SS                +43.4 ps      +31.2 ps      +41.4 ps
hold slack, func at FF                 +6.8 ps       +2.8 ps       +7.6 ps
static drop, VDD and VSS               1.73, 1.24 %  1.73, 1.24 %  1.73, 1.29 %
power on the workload                  205.2 mW      205.0 mW      205.1 mW
wire length                            571,400 um    552,060 um    558,739 um
mutants caught, all and control        27/30, 20/20  27/30, 20/20  28/30, 20/20
=====================================  ============  ============  ============

The rebuilt base differs from pdn-02 by the congestion-01 changes alone: 751
fewer placed cells, 214 fewer overflowed tracks, 2.0 ps less setup slack and
0.8 ps more hold slack at sign-off. The worst setup end is
``halo_w_in_data[93]`` and the worst hold end ``trk_l3_word[9]`` to
``u_lane3.port_word[9]``.

ECO revision
------------

::

    PASS  frozen       6 of 6 items passed, 375 s
    PASS  slack        42 of 42 items passed, 322 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR power        0 of 1 items passed, 222 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload34, ...
    SIGNOFF FAIL dtt_sector_eco (not signed off): 27 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults, record

Every check but power and drop passed, DRC, LVS, gate-level simulation and
equivalence among them (setup +16.2 ps, hold +16.8 ps at 734 ps, 0.72% of
the cells touched, 340 pair tests per crossing, latency 50). The ECO
configuration named its power workload by the case's path, while sign-off
names the testbench's runs by their last path element (``test=workload34``).
With the name corrected, ``--only power,ir --record`` on the same database
passed::

    PASS  power        4 of 4 items passed, 503 s
    PASS  ir           2 of 2 items passed, 694 s
    figures: power_mw=210.28

The static drop of the ECO revision is 1.77% on VDD and 1.32% on VSS. The
touched count (604 cells, 0.72%), the equivalence with the frozen netlist and
the own checks on the ECO database passed; eco/round1.rst has the details.

A fault of the make rules showed in this run: the flow's final report writes
no 6_final.sdc for the ECO revision, so its rule was never complete and make
wrote the ECO's final database again during the touched-cell count, after the
sign-off had read it. The files were written from the same round database, and
the rule was corrected before the next run.

Not checked
-----------

The hand-off views were not part of this run.
