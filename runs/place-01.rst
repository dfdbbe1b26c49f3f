place-01: first placement at full size
======================================

The first full-size netlist (62,549 cells, 13,455 registers) was taken through
floorplan, scan insertion and placement at 756 ps. The outline came from the
netlist at 62.1% (161.6 x 116.6 um core), and all 21 floorplan and scan checks
passed. Figures are at SS with ideal clocks, scan flip-flops, clock gates,
5% derates and 22.7 ps of setup uncertainty, before any timing repair.

Cells by unit
-------------

=================  ======
unit               cells
=================  ======
u_pair             34,622
u_scan             6,925
u_lane0 .. 3       3,814 to 3,843 each
u_apb              1,536
u_cfg              1,317
u_decision         878
u_frame            215
top and resets     1,735
=================  ======

Worst paths
-----------

::

    tns max -287.01
    wns max -51.74
    u_pair.g_tester[7].u_tester.pass/D             -51.7   d_ni[4] -> 14 stages of OA332/OA331 -> pass
    u_lane2.u_sqrt_upper.step_root[11][0]/D        -43.8   step_radicand[8] -> 24 stages
    u_pair.g_tester[6].u_tester.d_ni[23]/D         -34.8
    u_lane3.u_sqrt_lower.step_root[11][0]/D        -34.7
    u_pair.g_tester[4].u_tester.c_lower_high[16]/D -17.1

Fifteen endpoints failed, all inside the pair testers and the lane square
roots. The tester's pass compare is a ripple of five OA332 gates after a
151 ps clock-to-output of a lightly sized scan flip-flop. The square-root step
that ends in ``step_root[11]`` takes 24 stages in one clock.

Hold was -3.0 ps at FF with ideal clocks. Timing repair had not run yet.
