final-02: clock tree bounds and macro clock buffers
===================================================

The fixes of route-01 were taken through the whole flow. The RTL had changed
again since place-02, and the netlist of this run has 68,319 cells and 14,654
registers; its placement filled 71% of the core. Sign-off was run on the
routed DEF for slack, clocks and electrical rules, and all three passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.756 setup_slack_ns=0.019463 hold_slack_ns=0.003278

The tree builder kept 36 ps back from the skew bound for routing and warned
that the bound of 30 ps left no room (CTS-0911), yet the routed tree came out
at 16 ps of skew and 5.8 ps at the port registers. Every macro got a clock
buffer of its own (20 buffers for 40 clock pins). The flow's own report at SS
gave 196 to 270 ps of clock latency, the track store's read clock being the
latest, within the limit of 380 ps.

=============================  ==============  ==============
figure                         route-01        final-02
=============================  ==============  ==============
netlist cells                  61,868          68,319
setup slack, SS (sign-off)     +16.6 ps        +19.5 ps
hold slack, FF (sign-off)      +2.4 ps         +3.3 ps
port register skew, SS         66.7 ps         5.8 ps
clock skew                     not recorded    16.2 ps
clock pin slew, TT             201.4 ps        34.9 ps
mean clock arrival, clk, SS    221.3 ps        221.4 ps
router violations              0               0
global route overflow          not recorded    692 tracks
design area                    13,815 um2      14,850 um2 (74%)
=============================  ==============  ==============

The global router reported 692 tracks of overflow against its adjusted
capacity, mostly on M6, with free tracks left on every edge, and detailed
routing finished clean.

The flow's drop analysis, with bumps 50 um apart on M9, gave 57.3 mV worst
and 19.1 mV mean on VDD at SS. That led to the denser grid of pdn-01. Not
checked in this run: the kit's DRC and LVS decks, antennas by sign-off,
power and IR drop by sign-off, equivalence.
