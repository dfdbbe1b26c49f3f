Spare stage
===========

The spare stage makes the spare revision's database from the veto revision's.
It puts groups of unused cells into fill sites of the routed database, so
that a late fix can be made in the metal and via layers alone (specification,
Spare cells). It runs on a copy of the veto revision's final database
(``build/spare/start``, made before the stage and never written by it) and
changes no function: the spare revision's RTL, bench and model are the veto
revision's.

The figures of this record come from the runs that it names, on the database
of the RTL before the mend of the configuration handshake around resets
(``runs/reset-01.rst``). The same stage made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

Steps
-----

``eco/spare/place.tcl`` finds every object by query and works in this order:

#. The number of groups is 48 (``SPARE_GROUPS``), the count that the free
   area below 63% gave on the database of spare-01 (below).
#. The core is cut into a grid of 8 x 6 tiles. Each tile gets groups in
   proportion to its standard cells, and each group aims at the centre of the
   cells of its share of the tile. ``u_apb``, ``u_cfg``, ``u_decision`` and
   ``u_frame`` are too small for a share of their own, so each gets one
   group at the centre of its cells in the tile where it has most.
#. Fill is taken out. A row's free sites are what lies between the remaining
   cells, less a keep-out of 2 um round each macro, the channels under 12 um
   between facing macros and the floorplan's blockages, and less every
   stretch under M1, V1 or M2 wiring of another net (widened by 0.1 um for
   the M2 end-of-line rules), because that wiring is held and would shut in a
   spare's pins.
#. Each cell of a group, widest first, takes the nearest free site that fits
   it. Its inputs are tied to the group's own tie cell, and its output is
   left open.
#. Each spare flip-flop is stitched in ahead of the nearest register whose
   scan input comes from a register of the same ungated ``clk`` leaf, either
   directly or through repair buffers that carry only the scan path (5,329
   such links). It takes that leaf and the capturing register's scan enable
   net, so it never ends a chain and adds no skew between leaves. Where the
   scan input hangs on the launching register's own output, that output gets
   one more load, so the launching register must have 30 ps of setup slack.
   46 spare flip-flops took direct links and 2 buffered ones.
#. Fill goes back into the free sites. A gap that took no spare gets the same
   fill cells under the same names.

The changed nets are then routed in a session of their own
(``eco/route_held.tcl``), in which every other net's wiring is turned into
fixed special wiring that the router cannot move. Only the changed nets'
wiring is taken back into the patched database (``eco/splice_routes.py``),
and ``eco/finish_held.tcl`` writes it as the stage's database. Without this
step the router moved 104 unchanged nets, among them the clock trunk
``clknet_0_clk`` (run record spare-01).

Size
----

Utilization counts cells, taps and macros over the core, fill and decap
aside, as the floorplan check does:

============================================= ==============
Quantity                                      Value
============================================= ==============
core                                          24,532.7 um2
veto database, placed                         62.745 %
area below 63.0 %                             62.6 um2
group (11 cells)                              1.298 um2
groups, the whole number that fits            48
spare cells                                   528, 62.29 um2
spare database, placed                        62.999 %
============================================= ==============

A group holds one each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``OAI22x1``, ``OA21x2`` and ``XOR2x1`` in LVT, one
``SDFHx1`` and one ``TIELOx1`` (RVT), so 48 of each. The spares took the
place of 1,122 fill cells, and 872 new fill cells fill what they left. No
other start cell moved or changed (``make spare-report``).

Distance from each unit's cells to the nearest group centre, from
``make spare-report``:

=============== ======= ========= ============
Unit            Cells   Mean (um) Largest (um)
=============== ======= ========= ============
``u_pair``       44,051       8.9         23.4
unnamed (repair  15,079       9.9         30.8
and tree)
``u_scan``        5,542       9.6         23.7
``u_lane0``       3,978       8.3         23.8
``u_lane1``       3,954       8.9         20.5
``u_lane2``       3,966       7.8         22.7
``u_lane3``       3,966       9.0         30.9
``u_apb``         1,753       8.6         31.0
``u_cfg``         1,379       7.9         19.7
``u_decision``      867       7.9         18.4
``u_frame``         178       8.7         18.4
=============== ======= ========= ============

The largest distance from any standard cell to its nearest group is 31.0 um.

Scan chains
-----------

Traced by ``scripts/scan_chains.py`` on the veto and spare databases. The
scan flip-flops have an inverting output only, so each spare flip-flop
inverts its chain's output once more:

===== ======== ======== ========= =========
Chain Flops,   Flops,   Inverted, Inverted,
      before   after    before    after
===== ======== ======== ========= =========
0     910      911      no        yes
1     911      917      yes       yes
2     910      912      no        no
4     910      914      no        no
5     911      912      yes       no
6     910      911      no        yes
7     911      920      yes       no
8     913      914      yes       no
9     910      914      no        no
10    911      916      yes       no
11    910      911      no        yes
13    910      913      no        yes
14    911      914      yes       no
15    911      918      yes       no
===== ======== ======== ========= =========

Chains 3, 12 and 16 are unchanged. The 48 spare flip-flops hang on 37 leaf
nets, 0.5 to 24.1 um (median 2.8 um) from the register they are stitched
ahead of, and at most 18.4 um (median 1.5 um) from the nearest other sink of
their leaf. Sign-off times shift mode at the fast corner with the new links,
and no link needed a delay cell.

Timing and checks
-----------------

The stage's own sessions, at SS in ``func`` mode with extracted parasitics:

============== ========== ===========
Worst slack    Veto (ps)  Spare (ps)
============== ========== ===========
setup          +15.8      +15.8
hold           +17.5      +14.9
============== ========== ===========

The 222 changed nets are the 48 tie nets, 48 new scan links, the 48 nets
that now feed a spare flip-flop's scan input (46 of them launching
registers' outputs), 37 clock leaf nets and 41 scan enable nets.
``eco/wires_held.py`` finds every other net, 91,311 of them, with its start
wiring. It failed as it must on a copy of the final DEF with one held
net's point moved by one site, and ``eco/spare/report.py`` failed on a copy
with one cell moved (run record spare-01).

The spare netlist is proved equal to the veto revision's RTL
(``make spare-equiv``) and to the veto revision's final netlist, with
registers matched as settled because the spare flip-flops have no partner
(``make spare-equiv-netlist``). The project's own checks, the floorplan
check and the views check pass on the spare database (run record spare-01).
The sign-off lines are in the run record spare-01, and those of the release
in signoff-10.
