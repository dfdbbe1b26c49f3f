closure-02: frozen RTL, fixed outline and chain ends
====================================================

The frozen RTL (commit cc50404, 70,100 cells and 15,164 registers after
synthesis at 720 ps) went from synthesis to GDS with the settings of
closure-01, a fixed outline and a new rule for the ends of the scan chains.
The run took 2.5 minutes on 8 threads, and a second run in another folder gave
the same synthesized and final netlists, byte for byte.

Outline
-------

The core used to follow the synthesized area at 63%, and cells grow by about
a fifth from synthesis to routing, so final-06 was routed at 75%. The core is
now fixed in the floorplan script and sized for the routed block, counted as
sign-off counts it: cells, taps and macros over the core, fill aside.

A trial of these settings in a core of 185.3 x 131.2 um routed 12,763.7 um2
of cells beside 2,570.6 um2 of macros, with taps at 5.4 um2 per 1,000 um2 of
core. For 63% the core area A then follows from::

    12,763.7 + 2,570.6 + 0.0054 A = 0.63 A,  A = 24,552 um2,

and with the die 2.16 um larger on each side at 1.4 to 1, the core is
186.26 x 131.81 um. On the grid of 0.216 by 0.54 um it is 186.192 x 131.76 um
(24,533 um2), in a die of 190.512 x 136.08 um. In this core the run needed
less repair and routed 12,669.9 um2 of cells, 62.7%.

Scan chain ends
---------------

The four-state check of final-06's netlist failed because eight clk chains
ended on flip-flops without a reset, whose scan output stays unknown in
operation. Before layout, a three-state evaluation of the synthesized netlist
(``flow/reset_registers.py``) lists the registers that are known after one
clock edge with both resets asserted and every other input unknown, their
clock gates included: 1,915 of 15,164. The stitch ends each chain on the last
flip-flop of its serpentine that is on this list and samples nothing of the
other domain, and the floorplan check holds the ends to the same list::

    scan chain 0: 910 flip-flops, clock clk, ending on u_pair.g_tester\[2\].u_tester.pass$_SDFF_PP0_
    scan chain 16: 587 flip-flops, clock pclk, ending on u_apb.committed\[217\]$_DFFE_PP_

The stitch also names the net behind a new scan-out buffer ``scan_out_net_N``,
for the fault of signoff-01.

Results
-------

=====================================  ==============  ==============
figure                                 old settings    closure-02
=====================================  ==============  ==============
synthesis clock                        756 ps          720 ps
setup repair margin                    0               40 ps
synthesized cells                      70,021          70,100
placed worst slack, SS, ideal clocks   -50.7 ps        +10.2 ps
WNS after the tree, before repair      -58.6 ps        -40.3 ps
flow's final setup slack               +14.3 ps        +47.0 ps
flow's final clk period                741.7 ps        709.0 ps
cells after routing                    83,788          84,470
routed utilization                     62.1%           62.7%
SLVT share                             5.8%            8.0%
hold buffers (tree, global route)      5,677, 595      5,885, 563
global route overflow                  419             431
router violations                      0               0
=====================================  ==============  ==============

Both columns are the frozen RTL in the fixed core; the first has the
synthesis clock and repair margin of final-06.

Sign-off and checks
-------------------

Sign-off was run on the routed DEF for slack, clocks and electrical rules::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.756 setup_slack_ns=0.041882 hold_slack_ns=0.000588

=============================  ==============  ==============
figure                         signoff-01      closure-02
=============================  ==============  ==============
setup slack, SS (func)         +3.8 ps         +41.9 ps
hold slack, FF (func)          +9.2 ps         +0.6 ps
clock latency (mean, SS)       220.4 ps        245.3 ps
clock skew                     21.2 ps         24.8 ps
port register skew             10.9 ps         12.8 ps
clock pin slew, TT             42.1 ps         32.8 ps
utilization                    75.2%           62.7%
die (um)                       174.7 x 124.7   190.5 x 136.1
router violations              0               0
=============================  ==============  ==============

The block meets 714 ps at SS, so the ECO revision's 734 ps holds 20 ps in
hand before any change. The early run on the placed DEF passed its 5 checks,
the floorplan check 22 of 22, and the routed netlist is equivalent to the RTL
with scan held off (21 s). The project's own checks passed::

    PASS clock insertion: 6 corner and mode runs, limit 380 ps at the slow corner
    PASS SLVT share: 6782 of 84470 cells are SLVT, 8.0%, limit 35%
    PASS scan shift: 17 chains, 15156 flip-flops, every pattern out after its chain's length
    PASS four-state outputs (netlist): no control output unknown in 2338 clk and 175 pclk cycles after reset, ...

Hold is now thin at the track and halo inputs: five paths lie within 11 ps,
the worst from ``trk_l0_word[45]`` to ``u_lane0.port_word[45]``. Their input
delays count from the mean clock arrival, and the lane 0 port registers are
clocked 22 ps after it at FF. The flow's repair left them 20 ps after global
routing, and routing the tree took the rest. A trial with a hold margin of
30 ps left that path at +5.5 ps by the flow's report, for about 10,900 more hold
buffers and 66% utilization, and was not taken.

A second sign-off run read the netlist that signoff-01 could not::

    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  routing      5 of 5 items passed
    FAIL  structure    4 of 6 items passed
          fail constant_output: 6 constant outputs not listed under [[allow]] ...: dec_word[58], ...
          fail unread_input: 62 unread inputs not listed under [[allow]] ...: apb_pwdata[22], ...
    figures: ... utilisation_pct=62.66

The structure check fails on six constant bits of the decision word and 62
unread inputs, upper bits of the APB write data among them. These come from
the RTL and want a reason under ``[[allow]]`` or a change of the RTL, not of
the layout. Not run on this layout: power, static IR drop, DRC, LVS,
crossings, the gate-level bench and the mutant check.
