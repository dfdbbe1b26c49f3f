area-01: what fast-01's cell area is made of, and what each repair margin costs
================================================================================

The compact revision is the fast RTL in a die of at most 25,000 um2 at 63%
utilization, so about 730 um2 of standard cells must come off the released
fast database (fast-01). This run measures that database before an outline
is chosen: how the endpoint script reads it against sign-off, what its cell
area is made of and which flow setting made each part, what the hold and
setup repair margins cost in area and in sign-off timing, and which wires
cross the four track stores. The scripts are in ``eco/compact/measure/``.
Unless another file is named, fast-01 figures are from its database with
spares (``build/fast/spare/layout/results/asap7/dtt_sector/spare/6_final.def``)
and from its sign-off run (``build/signoff/dtt_sector_fast/timing``).

Endpoint script against sign-off
--------------------------------

``eco/fast/measure/endpoints.tcl`` read the worst tester compare of fast-01
at +12.06 ps, 4.4 ps below sign-off's +16.49 ps. The two reports of that path
(``u_pair.g_tester[4].u_tester.c_base_i[0]`` to ``d_upper_low_ok``) agree in
every clock arrival, pessimism removal (29.4 ps), uncertainty, library setup
(32.2 ps), load and slew up to the last gate, an ``AO332x1`` whose inputs
``B2`` and ``B3`` are both on net ``_2891_``::

    sign-off          2    0.9600    0.0167    0.0254    0.8480 ^ u_pair.g_tester[4].u_tester._5102_/Y (OA21x2_ASAP7_75t_L)
                      1    0.5361    0.0222    0.0447    0.8927 ^ u_pair.g_tester[4].u_tester._5103_/Y (AO332x1_ASAP7_75t_R)
    endpoints.tcl     2    1.0   16.7   25.4  848.1 ^ u_pair.g_tester[4].u_tester._5102_/Y (OA21x2_ASAP7_75t_L)
                      1    0.5   23.1   48.9  897.0 ^ u_pair.g_tester[4].u_tester._5103_/Y (AO332x1_ASAP7_75t_R)

The script runs in the layout tool, whose delay calculator takes gate inputs
that carry one net as switching together and adds a delay for it (4.0 to
4.4 ps on this arc's rising tables). Sign-off's timer times them one by one.
With that treatment turned off, the layout tool read +16.49 ps on the same
path, so the whole difference is this one arc. The Liberty files are not the
cause: sign-off's own copies of the sequential libraries differ from the
kit's only in the ``when`` condition of the clock-gate cells' falling
``CLK`` to ``GCLK`` arcs, and the layout tool read the setup path at
+16.49 ps with the kit's copies too. On the lp database the two had agreed
within 0.05 ps (speed-01); its worst path was not checked for such a gate.

The released targets run the script in the layout tool on the flow's own
database, which the open timer cannot read, so ``eco/fast/measure/endpoints.tcl``
is left as released. ``eco/compact/measure/endpoints.tcl`` reads the routed
DEF with the cell LEFs into the open timer (OpenROAD), with sign-off's own
copy of each Liberty file where sign-off keeps one, sign-off's extracted
parasitics and its ``effective.sdc`` of the corner. It is run as::

    SIGNOFF_DIR=build/signoff/dtt_sector_fast REPORT_DEF=<routed DEF> REPORT_CORNER=slow REPORT_ENDS=3000 \
        PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -exit -no_splash -threads 4 eco/compact/measure/endpoints.tcl

and its output is read by ``eco/fast/measure/classes.py`` as before. It takes
about two minutes a corner.

================================ ========= ====================== ======================
worst path, fast-01              sign-off  released script        new script
================================ ========= ====================== ======================
setup at SS, tester compare      +16.49    +12.06                 +16.49
hold at FF, ``halo_e_data[14]``  +2.35     +2.37                  +2.35
ports (outputs), setup at SS     +66.44    +38.72                 +66.44
lane cuts and roots, setup at SS +20.99    +13.08                 +20.99
lane scan input, hold at FF      +3.49     +3.56                  +3.49
================================ ========= ====================== ======================

Sign-off's figures are the lowest endpoint slacks of each class in its
``sta.tsv`` at that corner. The class figures of the fast revision note
(ports +38.72 ps, lane cuts +13.08 ps) came from the released script and
are low by the same effect.

Cell area by kind
-----------------

``eco/compact/measure/area_by_kind.py`` sorts every component of the DEF by
its master and name, takes each master's size from the cell and register-file
LEFs, and gives logic that synthesis made its synthesized size, with the
change of size by repair on a line of its own. It stops on a line it cannot
read, a master without a LEF size or a cell it cannot place in a kind, for
example::

    FAIL area_by_kind: no LEF size for master SDFHx9_ASAP7_75t_R
    FAIL area_by_kind: cannot classify holdbuf10183 (BUFx4_ASAP7_75t_R)
    FAIL area_by_kind: unparsed component 81670 in build/compact_measure/ends/bad_line.def: - hold10183 + SOURCE TIMING + PLACED ( 33534 104220 ) N
    FAIL area_by_kind: build/compact_measure/ends/bad_count.def declares 162100 components and holds 162099

==================== ====== ========= ====== ==================================================
kind                 cells  um2       share  made by
==================== ====== ========= ====== ==================================================
scan registers       15,160 5,537.06  43.9%  the RTL's registers, swapped to scan flip-flops
                                             after the floorplan
registers without    8      3.03      0.0%   reset synchronizers
scan
clock gates          442    178.47    1.4%   synthesis, ``FAST_GROUPS`` and
                                             ``FAST_RESET_INPUTS``
clock tree buffers   569    99.55     0.8%   ``CTS_ARGS`` (-max_skew 30, -max_slew 45,
                                             BUFx12, x8, x4)
hold buffers         8,118  651.90    5.2%   ``HOLD_SLACK_MARGIN`` 20 (7,324 after the
                                             tree, 794 after global routing)
placement repair     4,491  391.17    3.1%   timing-driven global placement
cells                                        (``rebuffer*`` and ``load_slew*``)
setup repair cells   1,095  122.95    1.0%   ``SETUP_SLACK_MARGIN`` 40 after the tree
                                             and global routing (886 ``rebuffer*``,
                                             209 ``remap*`` cells of rebuilt logic)
design repair        1      0.09      0.0%   slew and load repair
buffers
resize growth        1,930  5.88      0.0%   ``SETUP_SLACK_MARGIN`` 40 (27.35 up,
                                             21.48 down)
port buffers         894    67.56     0.5%   the flow's port buffers, kept by
                                             ``SKIP_BUFFER_REMOVAL``
scan chain buffers   17     1.31      0.0%   scan stitching
tie cells            1,109  48.51     0.4%   tie fanout repair at the floorplan
other logic          49,696 5,306.80  42.1%  synthesis at 676 ps (``SYNTH_ALLOWANCE_PS`` 36)
tap and end cells    4,852  141.48    1.1%   ``TAPCELL_TCL``
spare cells          528    62.29     0.5%   the released 48 spare groups
standard cells              12,618.06
register files       20     2,570.62
floorplan check             15,188.68        61.91% of the 24,532.66 um2 core
total
fill and decap       75,100 7,929.25         not counted
==================== ====== ========= ====== ==================================================

Shares are of the standard cells. Repair cells that are already in the
placed database of the same run (``3_place.def``) are counted as placement
repair cells, since timing-driven placement repairs before any margin
applies (its log gives +362 um2 for its first repair). The floorplan check
total counts cells, taps and register files, fill and decap aside, as
``flow/check_floorplan.py`` does, and gives the 61.9% of fast-01. ``PLACE_DENSITY`` (0.70) changes no
cell area. Without spares (``build/fast/layout/.../base/6_final.def``) the
total is 15,126.40 um2 (61.66%).

What the margins serve
----------------------

``eco/compact/measure/hold_buffers.py`` follows each hold buffer's output
through the hold buffers after it to the pins it feeds, and takes their hold
slack at FF from sign-off's ``sta.tsv``. A buffer is binned by the lowest
slack it feeds, and the bins add up from the top:

=============================== ============ ==========================
hold slack at FF (sign-off)     endpoints    hold buffers feeding them
=============================== ============ ==========================
below 10 ps                     37           3
below 20 ps                     610          208
below 30 ps                     12,042       3,810
30 ps or more                   19,728       3,038
=============================== ============ ==========================

A further 1,270 hold buffers feed logic rather than an endpoint and are not
binned. Of 31,770 hold endpoints at FF, 12,042 lie within 30 ps, so the
20 ps margin pads far more than the few ends near the limit. At SS, 116 of
32,286 setup endpoints are within 40 ps and 2 within 20 ps. Hold was read at
FF alone here, and the flow repairs hold at both corners, so a buffer that
feeds only ends with 30 ps or more at FF can still serve the slow corner.

Price of each margin
--------------------

Four fast layouts were made on the released outline with one repair margin
changed on the make command line, each in ``build/compact_measure/<trial>``
(for example ``make fast-final FAST_PNR_DIR=build/compact_measure/h10
HOLD_SLACK_MARGIN=10 FAST_THREADS=8``), from fast-01's synthesis netlist.
Each was timed by sign-off alone on a copy of ``signoff/dtt_sector_fast.toml``
whose ``def`` and ``gds`` name the trial's ``6_final`` files, since the spare
stage was skipped. fast-01's row gives its base database's area (without
spares, as the trials) and its sign-off timing, which is of the database
with spares. Areas are the floorplan check total; times are in ps.

========== ======= ======= ====== ====== ========= ======= ====== ====== ====== ======
run        hold    setup   hold   setup  floorplan change  setup  hold   hold   hold
           margin  margin  bufs   repair total     (um2)   SS     FF     SS     TT
                           (um2)  (um2)  (um2)
========== ======= ======= ====== ====== ========= ======= ====== ====== ====== ======
fast-01    20      40      651.9  123.0  15,126.4          +16.49 +2.35  +8.38  +7.86
h10        10      40      382.2  119.1  14,856.6  -269.8  +26.21 -1.04  +10.18 +3.78
h5         5       40      300.8  119.3  14,777.6  -348.8  +25.35 +1.83  +5.00  +5.62
s20        20      20      655.4  73.3   15,100.7  -25.7   +28.41 +3.46  +14.29 +9.38
h10s20     10      20      349.1  67.5   14,785.0  -341.4  +26.85 +6.53  +10.45 +11.40
========== ======= ======= ====== ====== ========= ======= ====== ====== ====== ======

The hold margin is the only setting here that moves the area much: 10 ps
takes off 270 um2 of hold buffers and 5 ps 349 um2, against the 730 um2 that
the compact outline needs. The setup margin saves 26 um2 alone, because most
setup buffering (391 um2) is made by timing-driven placement before any
margin applies. Both cut (h10s20) take off 341 um2. Setup was better in every
trial (+25 to +28 ps against +16.5 ps), with the same placement; the cause
was not traced.

The worst hold path at FF is a halo input in every trial but h5, as in
fast-01, whose input delay refers to a tester's clock pin 24 to 27 ps
earlier than the port register's. h10 misses hold at FF by 1.0 ps there,
with only the port buffer on the path::

                              0.0000    0.1347 v input external delay
     1   14.1001    0.0267    0.0151    0.1498 v halo_e_in_data[87] (in)
     1    1.3662    0.0080    0.0211    0.1708 v input1653/Y (BUFx2_ASAP7_75t_R)
                    0.0080    0.0002    0.1711 v u_scan.halo_e_data[87]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0171    0.0006    0.1585 ^ u_scan.halo_e_data[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1665   clock uncertainty
                              0.0056    0.1721   library hold time
                                       -0.0010   slack (VIOLATED)

h10s20, with the same hold margin, keeps +6.53 ps at FF on
``halo_e_data[72]``, and h5 +1.83 ps on a lane scan input
(``u_lane2.fields_pipe[7]``, from ``u_lane3``), so the miss follows the
tree of one run rather than the margin alone. h5 has the thinnest hold at
SS and TT (+5.00 and +5.62 ps, both on halo inputs). The worst setup paths
are tester compares (``d_lower_low_ok`` of testers 1, 8 and 9 in h10, h10s20 and s20, at
+27.2, +26.85 and +29.6 ps) and lane roots in h10
(``u_lane0.u_sqrt_upper.g_unit[4].g_result.root_q[2]``, +26.21 ps) and h5
(``u_lane2.u_sqrt_upper.g_unit[2].g_reg.remainder_q[4]``, +25.35 ps); in s20
a halo input's setup (``halo_e_data[14]``, +28.41 ps) is lower still.

h10 was timed with ``--only timing``, which took 33 minutes, most of them
in the constraint audit, and failed only on the hold item above. To fit the
time, s20, h10s20 and h5 were timed with ``--only parasitics,slack,electrical``
(s20 also with ``clocks``, stopped during that audit after its slack and
electrical items had passed). The constraints are those of fast-01 in every
trial.

Congestion over the track stores
--------------------------------

``eco/compact/measure/store_crossings.py`` takes the routed wire segments of
every net, keeps those over a store's outline (8.36 x 28.0 um), and names
each net's bundle from the instances at its ends, following added buffers
through to the units behind them. A net with several bundles is counted
under the first of: store data, clock, testers, ring, halo links, window
scan, sequencer and crossbar, lanes. Nets over each store on fast-01, by
layer:

========================= ============== ============== ============== ==============
bundle                    store 0        store 1        store 2        store 3
                          M5 / M6 / M7   M5 / M6 / M7   M5 / M6 / M7   M5 / M6 / M7
========================= ============== ============== ============== ==============
window scan               31 / 123 / 18  39 / 110 / 23  1 / 17 / 1     1 / 14 / 1
halo links                5 / 24 / 2     4 / 20 / 6     24 / 112 / 28  15 / 115 / 24
ring                      7 / 8 / 4      11 / 23 / 5    27 / 67 / 19   35 / 62 / 17
sequencer and crossbar    0 / 3 / 0      20 / 33 / 7    19 / 49 / 10   1 / 14 / 0
testers                   13 / 25 / 4    5 / 24 / 7     5 / 18 / 5     2 / 17 / 3
store write data          0 / 0 / 0      27 / 39 / 6    7 / 9 / 0      0 / 0 / 0
store read data           4 / 4 / 0      11 / 17 / 3    3 / 3 / 0      12 / 20 / 0
store address, enables    0 / 0 / 0      0 / 2 / 0      1 / 2 / 2      0 / 0 / 0
clock                     3 / 14 / 3     1 / 19 / 6     1 / 11 / 4     0 / 7 / 1
lanes and histogram       0 / 0 / 0      0 / 0 / 0      0 / 0 / 0      0 / 4 / 0
other                     14 / 41 / 16   3 / 19 / 5     1 / 1 / 0      0 / 1 / 0
all nets                  77 / 242 / 47  121 / 306 / 68 89 / 289 / 69  66 / 254 / 46
========================= ============== ============== ============== ==============

No wire crosses a store on M1 to M3. On M4 each store has its own 204 pin
nets (128 write data and mask, 60 read data, 14 address and enables, 2
clocks) and nothing else. The west stores (0 and 1) are crossed mostly by the
window scan, the east ones (2 and 3) by the halo links and the ring. Store 1
carries the most, with the sequencer and crossbar and 27 to 39 store data
nets on M5 and M6 beside the window scan.

The flow's global route (``5_1_grt.log`` of fast-01) ends after timing
repair with 28 tracks over on 27 gcell edges
(``congestion_post_repair_timing.rpt``), all with free tracks, and the
router with no violation. By their boxes, 15 edges lie over store 1 (11 of
them in the first three gcell columns inside its west edge, x = 62.1 to
63.8 um, most with 7 wires for 6 tracks), 4 over store 2, 1 just below
store 1, 5 in one gcell row 4 um above store 1 (27 wires for 26 tracks), and
2 at x = 110.0 um, y = 28 to 29 um (3 tracks). The report gives no layer
for an edge.

Not run here
------------

The trials skipped the spare stage, so their areas and timing are those of
the routed database without spares, and fast-01's base database is their
reference. Every trial's placed database is fast-01's (``3_place.odb``
hashes equal), and no trial was repeated with another seed, so the spread
of hold and setup between runs is not known. h10 and h10s20, with the same
hold margin, differ by 7.6 ps of hold at FF. Only
h10 had the constraint checks of ``--only timing``; the other trials had
sign-off's parasitics, slack and electrical items alone, and no clock-tree
items. Hold buffers were binned by their FF slack alone. The trials used the
released floorplan in a copy of the repository at 490c68d, so that work on
the floorplan script in the same tree could not change the outline. The
margins set on the make command line reached the flow
(``repair_timing -setup_margin 40 -hold_margin 10`` in ``4_1_cts.log`` and
``5_1_grt.log`` of h10, and likewise for the others). The endpoint script's
released form in ``eco/fast/measure/`` was not changed, and the class table
of ``eco/fast/fast.rst`` still holds its low figures for ports and lane cuts.
