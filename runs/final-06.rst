final-06: die at 1.4 to 1 and the present RTL
=============================================

The outline was changed to make the die, not the core, 1.4 to 1: the core is
solved from the utilization and the 2.16 um margin together. The RTL of this
run has ten pair testers, and its netlist 70,663 cells and 15,114 registers.
The run went from synthesis to GDS with the scan stitch of final-05.

=================  ======
unit               cells
=================  ======
u_pair             44,839
u_scan             5,603
u_lane0 .. 3       3,734 to 3,770 each
u_apb              1,610
u_cfg              1,390
u_decision         847
u_frame            174
top and resets     1,205
=================  ======

Floorplan and placement
-----------------------

The core is 170.4 x 120.4 um in a die of 174.7 x 124.7 um (1.401 to 1), at
63.1% of the synthesized area. All 21 floorplan and scan checks passed, and
the early sign-off run on the placed DEF passed its lock, tap, constraint and
exception checks::

    PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

At SS with ideal clocks, before repair, six endpoints failed, all in the pair
testers::

    tns max -41.2
    wns max -11.8
    u_pair.g_tester[0].u_tester.d_lower_low_ok/D   -11.8   c_product_i_carry[1] -> FAx1 -> 9 MAJx2 -> d_lower_low_ok
    u_pair.g_tester[8].u_tester.d_lower_low_ok/D    -8.3
    u_pair.g_tester[6].u_tester.d_lower_low_ok/D    -7.6
    u_pair.g_tester[6].u_tester.d_upper_low_ok/D    -4.2

The compare after the carry-save product is built as a ripple of majority
gates, 45 ps a bit. A compare in two halves, or the product's carry resolved a
stage earlier, would leave margin.

Routing and sign-off
--------------------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.756 setup_slack_ns=0.003805 hold_slack_ns=0.009231

=============================  ==============
figure                         final-06
=============================  ==============
flow's final setup slack       +6.2 ps
setup slack, SS (sign-off)     +3.8 ps
hold slack, FF (sign-off)      +9.2 ps
router violations              0
global route overflow          639 tracks
design area                    15,431 um2 (75%)
cells after routing            86,017
drop on VDD, SS (flow)         29.5 / 4.0 mV
=============================  ==============

Setup is met with 3.8 ps to spare, against 16.6 ps in final-05 with eight
testers. The kit's DRC deck passed on the GDS, on the windows that sign-off
drew::

    PASS  drc          3 of 3 items passed
          note: the deck ran on 47 of the die's 234 windows; --seed draws others
          note: 46319 markers lie in 14 rules that stock blocks break too, and are not judged

LVS passed as well (7 of 7 items; the kit has no LVS deck, so sign-off traced
the GDS's metal to the cells' pins). Not checked in this run: clocks,
placement, grid and routing by sign-off (last passed in final-05), power and
IR drop by sign-off, equivalence.
