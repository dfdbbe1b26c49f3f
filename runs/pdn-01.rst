pdn-01: pitches of the power grid
=================================

The flow's drop analysis on final-02 read 57 mV worst and 19 mV mean on VDD
at SS, against a limit of 3% per rail (21 mV at TT). Three grids were
compared on the routed database of final-02, with the signal wires removed,
the grid built anew and the drop solved at TT (0.7 V) with the default
activity. Bumps were taken 16 um wide and 50 um apart for each rail on M9.

Cause
-----

The first grid had M5 straps every 5.4 um, M7 every 10.8 um and the M8 and
M9 mesh every 21.6 um. Most of the drop was spread evenly over the die (a
mean of 20 mV), so it lay in the straps and the mesh rather than around
single cells. The worst points were the histogram macros, whose typical view
gives 7.3 mW each.

Fix
---

The M7 straps and the M8 and M9 mesh were halved in pitch (variant B), and
then the M5 straps as well (variant C, now in the flow). M5 loses about a
tenth of its tracks, and M7 the same. M5 use after global routing was 22%.

============================  ==========  ==========  ==========
grid (VDD, TT)                A (first)   B           C (taken)
============================  ==========  ==========  ==========
M5 strap pitch                5.4 um      5.4 um      2.7 um
M7 strap pitch                10.8 um     5.4 um      5.4 um
M8 and M9 mesh pitch          21.6 um     10.8 um     10.8 um
worst drop, cells             46.7 mV     26.3 mV     18.3 mV
mean drop, cells              20.2 mV     6.6 mV      4.6 mV
worst drop, macros            52.8 mV     30.6 mV     30.3 mV
============================  ==========  ==========  ==========

The next run with grid C (final-03) gave 34.0 mV worst and 4.1 mV mean on
VDD at SS in the flow's own analysis, against 57.3 and 19.1 before.

The power in these figures is the flow's estimate with default activity and
the register files' typical view (146 mW for the 20 macros, where the
specification assumes 1.4 mW each), so the macro figures are pessimistic.
Sign-off judges the drop with the workload's activity, and that was not run.
