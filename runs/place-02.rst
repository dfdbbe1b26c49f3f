place-02: placement of the revised RTL
======================================

The revised RTL (70,150 cells, 14,882 registers) was placed at 756 ps in a
core of 169.3 x 121.0 um, sized at 63.0%. All 21 floorplan and scan checks
passed: 16 chains of 892 or 893 flip-flops in clk and one of 587 in pclk. The
placed design holds 76,611 cells, taps and fill aside, and fills 71.1% of the
core. Figures are at SS with ideal clocks, before timing repair.

Cells by unit
-------------

=================  ======
unit               cells
=================  ======
u_pair             43,007
u_scan             6,558
u_lane0 .. 3       3,749 to 3,784 each
u_apb              1,547
u_cfg              1,376
u_decision         841
u_frame            220
top and resets     1,555
=================  ======

Flavours: 10,760 LVT, 51,440 RVT and 7,930 SLVT cells (11.3% SLVT).

Worst paths
-----------

::

    tns max -161.5
    wns max -53.4
    u_scan.merge_pair[82]/D                                -53.4  u_lane3.u_hist.scan_odd[18] -> 5 FAx1 -> merge_pair
    u_lane0.u_sqrt_lower.g_step[10].g_result.root_q[0]/D   -30.8  g_step[8].radicand_q -> 21 stages
    u_scan.merge_pair[83]/D                                -27.2
    u_lane1.u_sqrt_lower.g_step[10].g_result.root_q[0]/D   -18.2
    u_pair.g_tester[0].u_tester.c_lower_low[16]/D           -1.1

Eight endpoints failed. The worst is the lane merge of the histogram scan:
the four lanes' scan registers lie across the whole width, and their sum runs
through five full-adder cells of 100 to 190 ps each before the merge register
in the centre. A register stage after the lane sum, or a carry-save sum of the
four lanes, would remove it. The square-root step into ``g_step[10]`` is the
second path. The tester paths of place-01 are no longer among the worst.
