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

Not run here
------------

The spread with the placer's seed was not measured, and no trial at 0.66
was repeated. The 4 edges of overflow stand in ``signoff/pending``. Why the
flow placed no hold buffer on ``halo_e_in_data[39]`` despite the 20 ps
margin at the inputs was not traced; sign-off leaves it +3.5 ps. The
layout tool's drop analysis still warns that 5.3% of the VSS pin metal of
track store 0 is not joined by a wire or via, while sign-off's grid and
drop checks pass; not traced.
