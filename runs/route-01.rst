route-01: first layout to GDS
=============================

The netlist of 61,868 cells went through the whole flow to GDS in about two
minutes of layout on 8 threads. Detailed routing ended with no violation, and
the flow's own final timing, from extracted parasitics, met setup by 13.9 ps
and hold everywhere. Sign-off was run on the routed DEF for slack, clocks and
electrical rules only.

::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[3], scan_out[5]
    FAIL  clocks       12 of 16 items passed
          fail port_skew/func/SS/clk: 0.066718 ns (at most 0.0378), u_scan.halo_e_data[108]$_DFFE_PP_/CLK at 0.288, mean 0.2213; 20 of 905 port registers over
          fail slew/func/TT: 201.41 ps (at most 60), u_lane2.u_hist.write_touched$_DFF_P_/CLK; 269 of 13439 pins over
    figures: period_ns=0.756 setup_slack_ns=0.016633 hold_slack_ns=0.002439

Causes
------

Scan outputs. The stitch took the scan outputs off their tie cells and joined
them straight to the last flip-flop of each chain. Where the port had a
buffer, that buffer was left driving nothing, and four ports met the
flip-flop's output net directly.

Clock slew. Each macro's two clock pins (25 fF each) had been hung on the
nearest leaf net of the register tree, four macros to a leaf in the histogram
row. Those leaves drove 200 fF more than the tree builder had sized them for,
and their flip-flops saw 201 ps edges at TT.

Port skew. The tree was built without a skew bound, and the halo registers
at the east edge were clocked 67 ps after the mean at SS, against the
sign-off window of 5% of the period (37.8 ps).

An earlier run of the same flow had hung the macros on any tree net with
non-buffer loads, which included nets that only feed clock gates near the
root; a track store was then clocked at 119 ps against 281 ps at its
flip-flops. Leaves are now nets that clock flip-flops directly.

Fixes
-----

- The stitch connects the last flip-flop to the scan output's port buffer, or
  places a new buffer beside the flip-flop where the port has none.
- Each macro gets a clock buffer of its own, a copy of the nearest leaf buffer
  fed from the same net, so it is clocked at the level of that leaf's
  flip-flops without loading it.
- The tree is built with ``-max_skew 30`` and ``-max_slew 45`` (ps).

The results of the fixes are in final-02.

====================  ==========
figure                route-01
====================  ==========
setup slack (SS)      +16.6 ps
hold slack            +2.4 ps
router violations     0
design area           13,815 um2 (75%)
====================  ==========

Not checked in this run: IR drop, power, DRC and LVS by the kit's decks,
antennas, equivalence.
