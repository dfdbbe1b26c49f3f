final-05: hold margin of 20 ps
==============================

The netlist of final-04 (70,443 cells, 15,468 registers) was laid out again
from the clock tree with a hold margin of 20 ps. Sign-off passed slack and
electrical rules on the routed DEF::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.756 setup_slack_ns=0.016642 hold_slack_ns=0.007638

The two track inputs of final-04 now meet hold. The wider margin cost 143 um2
of hold buffers and 4.9 ps of setup slack at sign-off. A second sign-off run
on the same DEF passed the layout and clock checks::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    figures: die_area_um2=21905 core_area_um2=20628 cell_area_um2=12674 wire_length_um=5.453e+05

The mean clock arrival at SS is 245.6 ps, the skew 22.4 ps, the spread of
the port registers 13.3 ps and the worst clock pin slew 33.3 ps.

=============================  ==============  ==============
figure                         final-04        final-05
=============================  ==============  ==============
hold margin in repair          10 ps           20 ps
setup slack, SS (sign-off)     +21.5 ps        +16.6 ps
hold slack, FF (sign-off)      -6.9 ps         +7.6 ps
flow's final setup slack       +13.9 ps        +14.5 ps
router violations              0               0
global route overflow          395 tracks      453 tracks
design area                    15,220 um2      15,363 um2 (74%)
cells after routing            not counted     83,677
SLVT share after routing       not counted     5.9%
=============================  ==============  ==============

Cells of the netlist by unit: u_pair 45,013, u_scan 6,026, each lane 3,506 to
3,510, u_apb 1,629, u_cfg 1,396, u_decision 863, u_frame 174, the top and the
reset synchronizers 1,309. The outline is 169.8 x 121.5 um of core at 62.9%.

Not checked in this run: the kit's DRC and LVS decks, power and IR drop by
sign-off, equivalence. The run also showed a fault of the scan stitch: the
stitch kept chains off a flip-flop whose D input came straight from the other
domain, but a synchronizer's first stage has its reset gate in between, and
the held configuration words come through a multiplexer. One chain ended on
such a flip-flop. The stitch now looks four gates back and ends each chain on
the last flip-flop that samples nothing of the other domain (582 do), and the
floorplan check looks the same way; a placement with the new stitch passed all
21 checks.
