compact-02: the compact revision at placement density 0.66
===========================================================

compact-01 closed the compact revision with 10 gcell edges one track over
after global routing, 5 of them in the densest part of the pair ring. Three
more trials on t9's settings changed only the placer's target density
(``PLACE_DENSITY``, 0.70 in every released flow):

===== ======== ======= ======== ===== ====== ====== ====== ======
trial density  area    overflow flow  setup  hold   hold   hold
               (um2)            setup SS     SS     TT     FF
===== ======== ======= ======== ===== ====== ====== ====== ======
t9    0.70     14,698  10       24.6  +28.1  +8.8   +9.4   +5.6
t13   0.68     14,797  7        24.6
t11   0.66     14,830  5        27.0  +31.4  +16.9  +10.5  +6.1
t12   0.62     14,832  10       -0.5
===== ======== ======= ======== ===== ====== ====== ====== ======

At 0.66 the ring's cells spread enough to leave one edge there, and setup
and hold improved; at 0.62 the placer missed 712 ps in the flow. 0.66 was
taken (commit 8aaafb0).

The first full build at 0.66 failed the own clock-insertion check: one clock
net, ``clknet_leaf_40_clk``, had no parasitics, because its buffer had no
load. The lp revision's clock-tree hook moves both gates of a register file
to the leaf of the gate nearer the file, and here that emptied a leaf whose
only sinks they were. The buffer stayed on the tree, unrouted. The compact
revision's clock-tree hook (``eco/compact/cts_post.tcl``) runs the lp hook
and then removes clock buffers without a load (commit 2b88e39). It removed
that one buffer, and the check passed. The released lp and fast databases
have no such net.

Results
-------

``make signoff-compact SIGNOFF_FLAGS=--record`` at commit 2b88e39 built the
layout, placed the 48 spare groups and signed off the database with spares
in 28.8 minutes, alone on the machine but for the own checks::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_decision_latency=51 bench_pair_tests_per_crossing=350 synth_cells=65796
        die_area_um2=24950 core_area_um2=23584 cell_area_um2=12216 power_mw=70.319 period_ns=0.712
        setup_slack_ns=0.031484 hold_slack_ns=0.003534
    SIGNOFF PASS dtt_sector_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the database with spares pass: the floorplan check
(26 items, utilization 63.2%), the spare report, clock insertion at every
corner and mode, SLVT share, scan shift through all 17 chains, the
four-state outputs, the equivalence with the fast RTL and the views check.

=================================== ================== ================== ==================
figure                              fast (fast-01)     compact-01         compact-02
=================================== ================== ================== ==================
utilization with spares             61.9%              62.6%              63.2%
standard cells with spares          12,618.1 um2       12,189.6 um2       12,328.1 um2
hold buffers                        8,118              4,100              4,211
setup slack, func at SS             +16.5 ps           +28.3 ps           +31.5 ps
hold slack, func at FF, TT, SS      +2.3, +7.9, +8.4   +4.8, +9.2, +8.7   +3.5, +10.3, +15.1
shift setup at SS                   +852.3 ps          +931.1 ps          +943.7 ps
``clk`` mean arrival at SS          253.0 ps           249.1 ps           255.8 ps
clock insertion at SS (own check)   292.4 ps           286.0 ps           292.6 ps
clock skew at the registers         33.2 ps            30.6 ps            29.5 ps
port register skew, ``clk``, SS     19.0 ps            13.0 ps            10.8 ps
SLVT share                          9.1%               8.8%               9.8%
static drop, VDD and VSS            0.46%, 0.33%       0.39%, 0.40%       0.39%, 0.40%
power on the workload               70.5 mW            69.8 mW            70.3 mW
standard cells without register     24.8 mW            24.1 mW            24.7 mW
files
global-route overflow               28                 10                 4
placed cells                        82,128             77,130             78,458
longest scan chain                  919                918                918
=================================== ================== ================== ==================

The worst setup path at SS is a halo input whose extra hold margin put
three hold buffers on it (``timing/func/SS/setup.rpt``, trimmed)::

                              0.4628    0.7376 v input external delay
     1    1.0676    0.0160    0.0023    0.7399 v halo_w_in_data[20] (in)
     1    0.8926    0.0121    0.0312    0.7711 v hold11668/Y (BUFx2_ASAP7_75t_R)
     1    0.6633    0.0110    0.0291    0.8002 v hold11669/Y (BUFx2_ASAP7_75t_R)
     1    0.6490    0.0152    0.0393    0.8395 v hold11670/Y (BUFx4_ASAP7_75t_R)
     1    0.8708    0.0157    0.0413    0.8808 v input1693/Y (BUFx4_ASAP7_75t_R)
                    0.0157    0.0001    0.8809 v u_scan.halo_w_data[20]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                    0.0291    0.0003    0.9523 ^ u_scan.halo_w_data[20]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                             -0.0227    0.9296   clock uncertainty
                             -0.0172    0.9124   library setup time
                                        0.0315   slack (MET)

The worst hold path at FF is another halo input, with one repair buffer
and no hold buffer, whose budget refers to a window register clocked 27.7 ps
before the port register (``timing/func/FF/hold.rpt``)::

                    0.0183    0.0004    0.1362 ^ u_scan.u_window.centre_odd[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1362 v input external delay
     1    7.4556    0.0165    0.0080    0.1442 v halo_e_in_data[39] (in)
     1   11.4774    0.0229    0.0258    0.1700 v rebuffer2465/Y (BUFx4_ASAP7_75t_R)
                    0.0301    0.0063    0.1763 v u_scan.halo_e_data[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0168    0.0020    0.1639 ^ u_scan.halo_e_data[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1719   clock uncertainty
                              0.0009    0.1728   library hold time
                                        0.0035   slack (MET)

No ECO stage was needed, since sign-off found no violation on the routed
database. ``make compact-spare`` in a clean clone of fc87d20 with no
``HOME`` set built the same database again, its final DEF equal to the
signed-off one (comment lines aside).

Traced after the run
--------------------

The worst hold path was timed again on the flow's database after global
route and its repair, with the FF libraries alone, the flow's own
constraints and wire estimates from the global routes, in a session outside
the make files. The flow's budget for ``halo_e_in_data[39]`` refers to
``u_pair.g_tester[3].u_tester.c_lower_sum[14]``, the register nearest the
mean arrival on the unrouted tree, and sign-off's to
``u_scan.u_window.centre_odd[29]``, nearest after routing. With its 15 ps of
extra input margin the flow read the path at +3.0 ps, inside its 5 ps hold
margin, and its repair at global route stopped with hold endpoints still
inside the margin, the worst at +1.1 ps. Why that repair left this one was
not traced further. It is not its setup, which has 68.6 ps at SS.

====================================== ================= ==========
part of the path at FF (ps)            flow, global route sign-off
====================================== ================= ==========
clock at the reference register        150.3             136.2
extra input margin                     -15.0             0
port to register input                 47.4              40.1
clock at the port register             171.5             163.9
uncertainty and library hold time      8.2               8.9
slack                                  +3.0              +3.5
====================================== ================= ==========

The estimates put the clock tree 8 to 14 ps later than extraction and the
input wire 7 ps slower, so the extra margin was spent on the estimate of the
reference's latency.

The drop analysis warning was traced on the routed database. Each track
store's VSS pin is 19 M4 strips, 1.536 um apart. The stores are stacked
0.08 um apart, and the grid's M5 straps over store 1 end at y 29.952 um
while those over store 0 begin at 30.596 um, above the lowest strip of store
0 (30.288 to 30.384 um). That strip has no via, which is one strip in 19 or
5.3% of the pin. Store 2 over store 3 at the east edge is the same, and is
the warning's second pin. The strip is joined to the others only inside the
register file's own layout, which the kit's abstract does not show. One
grid over each stacked pair, or a wider gap, would join it; neither was
tried, since it changes the floorplan of the signed-off database.

The layout tool's power recovery was run on the signed-off netlist with
sign-off's SS parasitics and the flow's constraints at a setup margin of
25 ps, spares held. It resized no cell, and the standard-cell area stayed
12,216.0 um2 without taps, so that command recovers no area here. Other
downsizing was not tried.

Not run here
------------

The spread with the router's seed was measured afterwards (seed-01, within
1.0 ps); the placer takes no seed, and no trial at 0.66 was repeated. The 4 edges of overflow stand in ``signoff/pending``. The
traces above were made in sessions of their own, which are not make
targets.
