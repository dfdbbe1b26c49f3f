compact-03: a power grid for each track store, and hold at the halo inputs
===========================================================================

The compact revision stacks two track stores at each side edge of the core,
0.08 um apart. Its grid script gave all four stores one macro grid with a
halo of 0.2 um, so the halos of a stacked pair overlapped, and each store's
M5 straps stopped short of the other store. Over the upper store of each
pair they began at y 30.596 um, above its lowest M4 VSS strip (30.288 to
30.384 um), which was left without a via, one strip in 19 of the pin. The
layout tool's drop analysis warned of it on the VSS pins of stores 0 and 2
(5.3% of each pin's metal), while sign-off's grid and drop checks passed.

The compact revision now has a grid script of its own
(``eco/compact/pdn.tcl``). The supplies, the core grid and the histogram
grid moved from ``flow/pdn.tcl`` into ``flow/pdn_core.tcl``, which both
scripts source, so the other revisions run the same grid commands in the
same order (their grids, built again on the floorplans of base, lp and
fast, are the same shapes in the same order). Each track store gets its own grid, and the halo on a side
that faces another register file is found by query from the macros'
outlines and cut to less than half the gap (0.03 um here). The outer halo
stays 0.2 um. Compared with the released grid on the same floorplan, 8 M5
VSS straps reach further down, 6 M7 VSS straps change their ends, and 8
vias more join the stores' strips. Every M4 supply strip of the four stores
then has a via from M5 (19 of 19 VSS and 18 of 18 VDD each).

Trials
------

The unjoined strip could also be removed by widening the stacked gap, so that each
store's halo stays clear of the other's. Both were laid out at 8 threads
from the compact-02 netlist and timed by ``signoff run --only slack -j 4``
on a copy of ``signoff/dtt_sector_compact.toml`` that names the database
before spares:

============================ =============== ===============================
figure                       tA: a grid for  tB: gap 0.62 um (upper stores
                             each store      moved up by 0.54 um, pins kept)
============================ =============== ===============================
setup, func at SS            +30.8 ps        +16.6 ps
hold, func at SS, TT, FF     +14.1, +11.0,   +15.6, +11.0, +6.2 ps
                             +5.3 ps
global-route overflow        4 edges         9 edges
standard cells (flow report) 14,836 um2      14,788 um2
hold buffers                 4,211           4,160
drop-analysis warning        none            none
============================ =============== ===============================

The wider gap moved the upper stores' pin columns and the placement around
them, and its worst setup path is a west halo input
(``halo_w_in_data[57]``). The grid for each store left the placement and
routing of compact-02 as they were (its timing by sign-off's slack items is
that of compact-02 before spares, +30.8 ps and +5.3 ps), so it was taken.

Hold repair at the east halo inputs
-----------------------------------

compact-02 found that the flow's hold repair after global routing stopped
with ends still inside its 5 ps margin. The flow's database after that
repair was timed again in a session outside the make files, with the flow's
own libraries, constraints and global-route parasitics. 24 clock ends lie
inside the margin, all of them port registers of the east halo link
(``u_scan.halo_e_data[*]`` and ``u_scan.halo_e_valid``), at +1.1 to +5.0 ps
of hold with the 15 ps extra input margin, and at +22.9 to +55.9 ps of setup
at SS.

The repair keeps setup 25 ps over the limit (``SETUP_SLACK_MARGIN``) and
puts a hold buffer on a path only where the end's setup stays above that
margin. On these paths one buffer costs about 30 ps at SS (29.1 to 39.3 ps
for the three on ``halo_w_in_data[20]`` in compact-02's SS report) and gives
a few ps at FF. Setup above the margin at the 24 ends is at most 31 ps, and
with the buffer's own wire the repair finds no buffer that fits, so it only
resizes cells there and stops. The flow also reads setup at these ends 9 to
31 ps lower than sign-off does (``halo_e_data[39]`` +37.9 ps against +68.6,
``[32]`` +33.1 against +58.3, ``[16]`` +42.7 against +51.4), because its
budget refers to another register and its clock estimate is later (traced
in compact-02).

A second hold pass was tried on that database with other setup margins, each
measured and then taken back:

=========================================== ======== ========= ========= =========
second hold pass after the flow's repair    buffers  ends      worst     worst
                                            added    inside    hold      setup
                                                     5 ps      (flow)    (flow)
=========================================== ======== ========= ========= =========
none (the flow's state)                     0        24        +1.14 ps  +20.5 ps
same margins                                676      23        +1.14 ps  +20.5 ps
setup margin 10 ps                          679      11        +1.14 ps  +14.3 ps
setup margin 0                              682      5         +1.24 ps  +1.8 ps
setup checks may fail                       685      0         +5.33 ps  +0.02 ps
setup margin 10 ps, only ends that miss     3        11        +1.14 ps  +12.7 ps
setup margin 0, only ends that miss         7        5         +1.24 ps  +1.8 ps
=========================================== ======== ========= ========= =========

The passes over all ends put about 680 buffers at other ends (lane port
words, the pair ring's data and scan inputs), which the repair reads inside
its margin with its allowance for wires. The last pass was laid out as trial
tC, in the global-route stage after the flow's repair, and timed by
sign-off's slack items:

============================ ====================== ======================
figure                       tA (flow as released)  tC (with the pass)
============================ ====================== ======================
worst hold, func at FF       +5.3 ps,               +5.7 ps,
                             ``halo_e_data[30]``    ``halo_e_data[30]``
worst setup, func at SS      +30.8 ps,              +18.1 ps,
                             ``halo_w_data[20]``    ``halo_e_valid``
hold buffers                 4,211                  4,218
hold buffers, area           349.1 um2              349.7 um2
============================ ====================== ======================

The buffer that the pass put on ``halo_e_valid`` costs 29.4 ps at SS and
made it the worst setup path, while the worst hold end gained 0.4 ps. The
cause is thus the setup margin that hold repair keeps, against a buffer
that costs about 30 ps of setup for a few ps of hold at these inputs. No
setting gains hold there without about that much setup, so the settings and
constraints stay as released, and so does the hold buffer area.

Results
-------

``make signoff-compact SIGNOFF_FLAGS=--record`` at commit 9b7434e rebuilt
the layout from the floorplan, placed the 48 spare groups and signed off
the database with spares in 21.5 minutes (largest process 10.3 GB)::

    PASS  grid         7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_decision_latency=51 bench_pair_tests_per_crossing=350 synth_cells=65796
        die_area_um2=24950 core_area_um2=23584 cell_area_um2=12216 power_mw=70.319 period_ns=0.712
        setup_slack_ns=0.031484 hold_slack_ns=0.003534
    SIGNOFF PASS dtt_sector_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold path at FF is compact-02's, a halo input with no hold
buffer (``timing/func/FF/hold.rpt``, trimmed)::

                    0.0183    0.0004    0.1362 ^ u_scan.u_window.centre_odd[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1362 v input external delay
     1    7.4556    0.0165    0.0080    0.1442 v halo_e_in_data[39] (in)
     1   11.4774    0.0229    0.0258    0.1700 v rebuffer2465/Y (BUFx4_ASAP7_75t_R)
                    0.0301    0.0063    0.1763 v u_scan.halo_e_data[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0168    0.0020    0.1639 ^ u_scan.halo_e_data[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1719   clock uncertainty
                              0.0009    0.1728   library hold time
                                        0.0035   slack (MET)

Sign-off's drop analysis reads, as in compact-02::

    drop/VDD  0.39314 % (at most 3), 2.75 mV at u_lane0.u_hist.u_ram_b1_odd.u_ram (44.512, 101.424)
    drop/VSS  0.39886 % (at most 3), 2.79 mV at u_lane3.u_hist.u_ram_b1_odd.u_ram (181.456, 100.656)

Sign-off's grid and drop checks name no macro pin, before or after. The
layout tool's drop analysis, which the flow runs in the final report of
the database before spares and of the database with spares, warned of the
two VSS pins in release 1.5 (signoff-13) and warns of no pin now. Its VSS
worst drop went from 1.05% to 0.89% in that analysis. The lines before and
after are kept with the tools' log excerpts
(``tools/excerpts/compact-03-drop.txt``). In the log of signoff-13 the same
analysis of the other databases (base, ECO, veto, spare, metal, lp and
fast, with and without spares where a revision has both) gives no such
warning, so no other revision has a block pin with metal left unjoined.

The 15 recorded figures equal those of compact-02, wire length included
(529,483 um), and the database before spares has the DEF of trial tA. The
grid changed no cell, wire or timing path of the signal nets.
The grid commands shared with the other revisions were then moved into
``flow/pdn_core.tcl`` (commit 7d7a2cf), and ``make compact-spare`` built both final DEFs
again, equal to those of this run.

================================== ================== ==================
figure                             compact-02         compact-03
================================== ================== ==================
setup slack, func at SS            +31.5 ps           +31.5 ps
hold slack, func at FF             +3.5 ps            +3.5 ps
global-route overflow              4 edges            4 edges
router violations                  0                  0
utilization with spares            63.2%              63.2%
hold buffers                       4,211              4,211
static drop, VDD and VSS           0.39%, 0.40%       0.39%, 0.40%
layout tool's drop warning         2 VSS pins         none
M4 store strips without a via      2 of 148           0 of 148
power on the workload              70.3 mW            70.3 mW
================================== ================== ==================

The own checks of the database with spares pass: the spare report (528
spares in 48 groups, only fill replaced, wiring of every other net held),
the floorplan check (utilization 63.2%, outline, pins and mirrored halo
pins), clock insertion at every corner and mode (292.6 ps at SS, limit
380 ps), SLVT share 9.8%, scan shift through all 17 chains and the
four-state outputs, and the equivalence of the final netlist with spares
with the fast RTL (EQUIVALENT). The standard
cells without the register files draw 24.676 mW (bound 28.0 mW), the
hand-off views match the routed block's port arcs within 2 ps at three
corners, and ``make compact-area`` gives the same 4,211 hold buffers of
349.15 um2 and 12,328.1 um2 of standard cells as compact-02. The picture
``doc/layout_compact.png`` was drawn again from this database and came
out the same, since it shows cells and not the grid.

No ECO stage was needed, since sign-off found no violation on the routed
database.

Not run here
------------

The trials were judged by sign-off's slack items alone. The hold trace and
the second hold passes were run in sessions of their own outside the make
files, on a copy of the flow's folder. Other downsizing and the clock-gate
and tree-cell sizing were not tried. The 4 edges of overflow stay in
``signoff/pending``.
