closure-01: setup margin of the base revision
=============================================

final-06 met 756 ps at sign-off by only 3.8 ps, and the ECO revision must
reach 734 ps with sizing, threshold swaps and buffers alone. Three trials on
the RTL of that run (70,663 to 72,326 cells after synthesis) looked for the
lost margin. Each went from synthesis to GDS in a core of 186.2 x 131.8 um,
larger than final-06's because of the fixed outline of closure-02, so their
figures compare among themselves and not with final-06.

Cause
-----

Synthesis maps every register to a plain flip-flop (``DFFHQNx1``), and the
scan swap after the floorplan replaces it with ``SDFHx1``. At SS with 20 ps of
slew the plain flip-flop needs 12 ps of setup on a rising and 2 ps on a
falling D, the scan flip-flop 24 and 19 ps. The clock-to-output of the two is
within 2 ps, but the scan flip-flop's QN also drives the next flip-flop of its
chain. So every register path loses 12 to 17 ps that synthesis never saw, and
placement started below zero::

    wns max -83.2
    u_pair.g_tester[2].u_tester.pass$_SDFF_PP0_/D    -83.2   d_lower_high_carry[0] -> 10 FAx1 -> pass

Timing repair after the tree and after global routing then aims at zero slack
(``SETUP_SLACK_MARGIN = 0``), so whatever routing and extraction take away
comes off the final margin. In final-06 the repair left 12.5 ps after the
tree and 10.4 ps after global routing, the flow's final report read 6.2 ps
and sign-off 3.8 ps.

Fix
---

- Synthesis times clk 36 ps short of the layout's period
  (``SYNTH_ALLOWANCE_PS`` in the Makefile, so 720 ps for the base revision):
  about 16 ps for the scan flip-flop's setup and load, the rest for the tree
  and routing. The constraints are the same file, read with the shorter period.
- Repair after the tree and after global routing keeps 40 ps of setup slack in
  hand (``SETUP_SLACK_MARGIN``), so that the routed block meets about 716 ps
  by the flow's own report. The trial here used 30 ps, and closure-02 settled
  on 40.

=====================================  ==========  ==========  ==========
figure                                 as before   allowance   both
=====================================  ==========  ==========  ==========
synthesis clock                        756 ps      720 ps      720 ps
repair margin                          0           0           30 ps
synthesis estimate                     -34 ps      -11 ps      -11 ps
placed worst slack, SS, ideal clocks   -83.2 ps    +0.7 ps     +0.7 ps
WNS after the tree, before repair      -92.2 ps    -4.8 ps     -4.8 ps
flow's final setup slack               +12.9 ps    +15.2 ps    +34.3 ps
flow's final clk period                743.1 ps    740.8 ps    721.7 ps
cells after routing                    86,142      87,038      87,133
routed utilization                     63.4%       63.8%       64.0%
SLVT share                             5.4%        5.4%        7.2%
global route overflow                  446         548         437
router violations                      0           0           0
=====================================  ==========  ==========  ==========

The allowance alone moves the placed design from -83 to +1 ps at 756 ps for
0.3% more cell area, yet the final slack hardly moves, because repair still
stops at zero. The repair margin gives the final margin, with threshold swaps
on 15,726 cells after the tree, and costs 0.1% of area beyond the allowance.
Sign-off, the scan and four-state checks and equivalence were not run on these
trials, whose RTL was replaced at RTL freeze.
