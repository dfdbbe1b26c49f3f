Integration notes
=================

Nine ``dtt_sector`` instances form the sector ring of the track-trigger chip.
Every sector of a chip is the same routed block, delivered in one of three
revisions: the base revision from the base routed database, with ``clk`` at
756 ps, the ECO revision from the ECO database, with ``clk`` at 734 ps, the
veto revision, the ECO revision with the error veto of the trigger bits, from
the veto database, the spare revision, the veto revision with spare cells,
and the metal revision, the spare revision with a metal-only fix of the veto,
all three also at 734 ps. All five have the same ports, pins, outline and
clock tree buffers (see the specification, Revisions). The lp revision is a
later full-mask stepping with the metal revision's function and clock gates,
placed and routed again on the same floorplan (see lp revision below), and
the fast revision is its speed grade for 35 clocks per crossing at 712 ps (see
fast revision below). The compact revision has the fast revision's function
in a smaller outline of its own, with the east halo pins mirrored, for a ring
that is laid out again (see compact revision below). Every revision
carries the RTL with the mended configuration handshake (run reset-01), and
every database was made again from its synthesis. Figures below come from
sign-off run signoff-15, ``make signoff SIGNOFF_FLAGS=--record``, and from
measurements on its databases, each named where it is given. The lp
revision's figures come from run lp-02, which recorded the present lp
database. Release 1.7 (run signoff-16, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone) made the same databases again
and signed off all eight, and its sign-off figures equal those of signoff-15
and lp-02. The base of signoff-15 is laid out by the flow of congestion-01, and
its ECO database is made from that base by ECO round 1 (``eco/round1.tcl``).
The veto revision's own figures are given in Veto revision below.

Veto revision
-------------

The veto database is the ECO database with the veto round
(``eco/veto/round.tcl``, record in ``eco/veto/round.rst``). The round adds
four registers and 226 cells of logic, removes 69 cells, resizes one cell and
gives one a faster threshold voltage, and changes the routing of the nets on
their pins alone (``make veto-count`` in signoff-15). No other cell moves, and
the clock tree's buffers, the grid, the pins and the outline stay. At the chip
the veto revision is therefore timed and supplied as the ECO revision, and
every ECO figure of these notes holds for it within the differences below,
from signoff-15. Clock insertion and the scan registers come from its own
checks (``make eco-checks`` and ``make veto-checks``).

=================================== ================ ================
Figure at 734 ps                    ECO revision     veto revision
=================================== ================ ================
setup slack, func at SS             +20.5 ps         +20.9 ps
hold slack, func at FF              +8.2 ps          +8.2 ps
``clk`` mean arrival at SS          241.9 ps         242.1 ps
port register skew, ``clk``         9.8 ps           9.7 ps
clock insertion at SS               285.7 ps         285.7 ps
static drop, VDD and VSS            1.77%, 1.32%     1.77%, 1.32%
power on the workload               210.3 mW         210.3 mW
scan registers, longest chain       15,161, 911      15,165, 913
=================================== ================ ================

A chip that mixes revisions must not do so within one ring, because the
later revisions run 34 clocks per crossing and the base 33. Software tells
the veto and spare revisions by their ``ID`` revision, 2, and the metal
revision by 3.

Spare and metal revisions
-------------------------

The spare database is the veto database with 48 groups of spare cells in
fill sites (``eco/spare/place.tcl``, record in ``eco/spare/stage.rst``). No
other cell moves, the clock tree's buffers stay, and only the nets of the
spares were routed, with every other net's wiring held. The metal database is
the spare database with the metal fix (``eco/metal/round.tcl``, record in
``eco/metal/round.rst``), made from six spare cells in the metal and via
layers alone: every cell and every fill cell keeps its master and place, and
M8, M9, V7 and V8 are unchanged (the frozen check of the metal sign-off in
signoff-15).

=================================== ============= ============= =============
Figure at 734 ps (signoff-15)       veto          spare         metal
=================================== ============= ============= =============
setup slack, func at SS             +20.9 ps      +20.3 ps      +11.2 ps
hold slack, func at FF              +8.2 ps       +8.6 ps       +8.3 ps
``clk`` mean arrival at SS          242.1 ps      242.3 ps      242.3 ps
clock skew at the registers         20.1 ps       20.9 ps       20.9 ps
port register skew, ``clk``         9.7 ps        11.8 ps       11.8 ps
static drop, VDD                    1.77%         1.77%         1.77%
power on the workload               210.3 mW      210.5 mW      210.5 mW
utilization                         63.16%        63.41%        63.41%
scan registers                      15,165        15,213        15,213
=================================== ============= ============= =============

The metal revision keeps 9.7 ps less setup slack at SS than the veto
revision. Its worst setup end is ``u_decision.second_word[15]``, from
``u_decision.first_xnum[0]``, while the veto revision's is in a pair tester.

Each group holds one ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``OAI22x1``, ``OA21x2`` and ``XOR2x1`` (LVT), one
``SDFHx1`` and one ``TIELOx1``, 528 cells and 62.3 um\ :sup:`2` in all. Spare
gate inputs are tied low and their outputs open. Each spare flip-flop has D
tied low and shifts in a ``clk`` chain, so the chains are longer in these
revisions (see Scan). ``eco/spare/used.txt`` lists the spares that fixes have
used: the metal fix took two ``OR2x2``, two ``OAI22x1``, one ``OA21x2`` and
one ``AND2x2``.

lp revision
-----------

The lp revision is a later full-mask stepping, not a change of the metal
revision's database. It has the metal revision's RTL with clock gates added
(``eco/lp/rtl.patch``), and its database is built again from synthesis on
the released floorplan: the outline, pins and pin order, macro places,
power grid, channels and blockages are those of the other revisions, while
every cell, the clock tree and the wiring are new. Its registers, register
map and ``ID`` (0x4454_0A03) are the metal revision's, so software cannot tell
the two apart, and in ``func`` mode every output equals the metal
revision's in every clock. Its scan chains are its own.

Run lp-02 recorded the figures of the present lp database, and release 1.7
(signoff-16) signed it off with every check in one run.
The figures below set the metal revision's sign-off in signoff-15 against
the lp revision's in lp-02. Clock insertion and the scan registers come from
each database's own checks (``make metal-checks`` and ``make
lp-final-checks``), and the clock gates are those of each final netlist.

=================================== ============= =============
Figure at 734 ps                    metal         lp
                                    (signoff-15)  (lp-02)
=================================== ============= =============
setup slack, func at SS             +11.2 ps      +19.4 ps
hold slack, func at FF              +8.3 ps       +2.3 ps
``clk`` mean arrival at SS          242.3 ps      251.9 ps
clock insertion at SS               285.9 ps      291.4 ps
clock skew at the registers         20.9 ps       35.1 ps
port register skew, ``clk``         11.8 ps       17.1 ps
static drop, VDD and VSS            1.77%, 1.32%  0.45%, 0.36%
power on the workload               210.5 mW      71.2 mW
utilization                         63.41%        62.67%
clock gates                         15            404
scan registers, chains              15,213, 17    15,213, 17
=================================== ============= =============

The mean ``clk`` arrival at SS is 9.6 ps later than in the metal revision,
which moves the port budgets and the halo transfer by that much. A ring must
not mix lp sectors with sectors of another revision, because the halo link's
hold margin between two sectors assumes neighbours with equal insertion (see
Halo link timing). The lp revision's later arrival and its thin hold slack
at FF are not covered by that analysis. The worst hold end at FF, +2.3 ps,
is the scan input of ``u_scan.merge_pair[75]``, driven from
``u_scan.halo_e_out_data[104]``. The lp database carries the spare
revision's 48 spare groups, placed by the same stage, so that a later fix can
again be made in the metal and via layers. The floorplan check of the lp
database gives 62.7% with spares, inside the floorplan band, and global
routing of the lp layout ends with 35 tracks of overflow on 35 gcell edges,
which stands in the pending list.

fast revision
-------------

The fast revision is a speed grade of the lp stepping for 35 clocks per
crossing: ``clk`` at 712 ps, frames of 33 to 35 clocks, 350 pair tests per
crossing and ``dec_valid`` at E+51 in a 35-clock schedule (see the
specification, Framing and Revisions). It is built again from its RTL through
synthesis and layout on the released floorplan, like the lp revision, and
carries the same 48 spare groups. ``ID`` reads 0x4454_0A04. Its scan chains
are its own. The figures below come from its sign-off in signoff-15, against
the lp revision's in lp-02 (see lp revision). The fast revision's clock
insertion and scan registers come from ``make fast-final-checks``, its
standard-cell power from ``make fast-power-cells`` and its clock gates from
``make fast-gates``, all in signoff-15, and the lp revision's from the
matching lp targets on the database of lp-02.

=================================== ============= =============
Figure                              lp, 734 ps    fast, 712 ps
                                    (lp-02)       (signoff-15)
=================================== ============= =============
setup slack, func at SS             +19.4 ps      +3.9 ps
hold slack, func at FF              +2.3 ps       +3.0 ps
``clk`` mean arrival at SS          251.9 ps      260.6 ps
clock insertion at SS               291.4 ps      303.3 ps
clock skew at the registers         35.1 ps       39.3 ps
port register skew, ``clk``         17.1 ps       15.8 ps
static drop, VDD and VSS            0.45%, 0.36%  0.51%, 0.50%
power on the workload               71.2 mW       70.2 mW
standard cells without register     25.7 mW       24.5 mW
files
utilization                         62.67%        62.02%
clock gates                         404           440
scan registers, chains              15,213, 17    15,213, 17
=================================== ============= =============

The mean ``clk`` arrival at SS is 18.3 ps later than in the metal revision,
which moves the port budgets and the halo transfer by that much, and 8.7 ps
later than in the lp revision.
The hold slack at the halo inputs at FF is +4.0 ps with sign-off's drivers,
measured as in Halo link timing. A ring of fast sectors runs one 35-clock
schedule. Every sector must receive ``trk_bx_start`` in the same clock, as in
every revision, and must have the same largest frame length, because each
sector expects its neighbours' halo words at E+9 and E+10 of its own frame. At
starts 35 clocks apart an earlier revision times out every frame at 34 clocks,
one clock before a fast sector, so a ring must not mix fast sectors with
sectors of another revision. The halo link's margins of two fast sectors,
measured as in Halo link timing on the database and parasitics of signoff-15
(``eco/compact/measure/halo_link.tcl``), are 42.9 ps at FF, 55.8 ps at TT and
71.0 ps at SS before the link's wire, and the halo input and output paths keep
+34.1 ps and +66.3 ps of setup at SS. The link must be timed as a single-cycle
path at 712 ps with the fast views. Their check in signoff-15 and
signoff-16 (``make fast-views-check``) failed on the hold arcs of ``apb_paddr[2]`` and
``apb_paddr[3]``, where the model differs from the block by 2.5 ps at FF to
5.7 ps at SS, beyond the 2 ps bound. Every other arc, the halo arcs among
them, was within the bound.

At 712 ps the clock runs slightly faster than 35 times the crossing rate
(712.88 ps), so a crossing lasts 35.04 clocks. The system's clock is expected
to be locked to the crossing rate, at 712.88 ps or slower, and the 712 ps of
sign-off leaves that margin.

compact revision
----------------

The compact revision is the fast revision's function in an outline of its
own, for a chip whose ring is laid out again (see the specification,
Revisions). Its abstract LEF (``make compact-views``) has a die of
187.056 x 133.38 um, against 190.512 x 136.08 um for the other revisions,
so it cannot replace them in a released ring. Its pins are on the same
sides as before and every bundle keeps its bit order, but the east edge
mirrors the west:

=============== ============================== ==============================
Slots, from the West edge                      East edge
bottom
=============== ============================== ==============================
1 to 112        ``halo_w_in_data[0:111]``      ``halo_e_out_data[0:111]``
113             ``halo_w_in_valid``            ``halo_e_out_valid``
114 to 225      ``halo_w_out_data[0:111]``     ``halo_e_in_data[0:111]``
226             ``halo_w_out_valid``           ``halo_e_in_valid``
=============== ============================== ==============================

The 226 pins of each edge lie between 60.308 and 90.812 um from the die's
bottom, 0.1355 um apart, alternately on M4 and M6, and each east pin has
the same height and layer as the west pin it faces. With two compact
sectors abutted, ``halo_e_out_data[i]`` of sector s lies level with
``halo_w_in_data[i]`` of sector s+1, and ``halo_w_out_data[i]`` of sector
s+1 with ``halo_e_in_data[i]`` of sector s, so every junction wires
straight across without the crossing of the two 113-wire bundles that the
released pin order gives. The ring closure from sector 9 to sector 1 is
chip wiring, as before.

The figures below come from the sign-offs of the fast and compact revisions
in signoff-15, with clock insertion and the scan registers from their own
checks (``make fast-final-checks`` and ``make compact-final-checks``).

=================================== ============= ===============
Figure (signoff-15)                 fast, 712 ps  compact, 712 ps
=================================== ============= ===============
setup slack, func at SS             +3.9 ps       +30.8 ps
hold slack, func at FF              +3.0 ps       +4.7 ps
``clk`` mean arrival at SS          260.6 ps      232.1 ps
clock insertion at SS               303.3 ps      266.0 ps
clock skew at the registers         39.3 ps       26.9 ps
port register skew, ``clk``         15.8 ps       12.6 ps
static drop, VDD and VSS            0.51%, 0.50%  0.54%, 0.40%
power on the workload               70.2 mW       70.4 mW
utilization                         62.02%        63.01%
scan registers, chains              15,213, 17    15,213, 17
=================================== ============= ===============

The halo links between two compact sectors were measured as in Halo link
timing on the database and parasitics of signoff-15 (``make
compact-halo-link``):

================================================ ========= ========= =========
Halo link of two compact sectors (signoff-15)    FF        TT        SS
================================================ ========= ========= =========
hold slack at the halo input registers, inputs   +5.8 ps   +12.7 ps  +22.8 ps
undriven
earliest halo output change after the mean       52.9 ps   68.8 ps   94.0 ps
clock arrival, 5 fF load
hold margin of the link, before its wire         58.7 ps   81.5 ps   116.7 ps
setup slack of the halo input paths              +126.0 ps +94.5 ps  +30.8 ps
setup slack of the halo output paths             +143.3 ps +118.2 ps +71.3 ps
================================================ ========= ========= =========

For two compact sectors whose ``clk`` ports switch together the fast corner
binds, and a sector's ``clk`` can arrive at most 58.7 ps after its
neighbour's, plus the link wire's minimum delay. A compact ring must not mix
in sectors of another revision, whose outline, pins and tree differ. ``make
compact-final-checks`` writes the scan chains to
``build/compact/checks/scan/chains.txt``.

Sector ring
-----------

Sector s (1 to 9) covers azimuth ``(s - 1) x 40`` to ``s x 40`` degrees, with
``phi0`` counted from the sector's low edge, so its east neighbour is sector
s+1. The halo links join neighbours in azimuth:

=============================== =================================
Source                          Destination
=============================== =================================
sector s ``halo_e_out_*``       sector s+1 ``halo_w_in_*``
sector s ``halo_w_out_*``       sector s-1 ``halo_e_in_*``
sector 9 ``halo_e_out_*``       sector 1 ``halo_w_in_*``
sector 1 ``halo_w_out_*``       sector 9 ``halo_e_in_*``
=============================== =================================

Each link runs from a port register of one sector to a port register of its
neighbour in one clock. On the sending side the halo output register drives
the port through an inverter and an output buffer. On the receiving side the
port feeds the input register through an input buffer and hold buffers. The
link wire between the two sectors is the chip's, and it must be timed as a
single-cycle path.

All nine sectors must receive the same ``trk_bx_start`` in the same clock,
because each sector expects its neighbours' halo words in fixed clocks after
its own crossing end.

Clock
-----

``clk`` reaches every sector from the chip's tree. Inside the block the
insertion delay is held to at most 380 ps at the slow corner, and every
sector's halo registers assume that their neighbours meet the same limit. The
port budgets of every sector count from the mean clock arrival at its own
registers, so the insertion delays of two sectors of the same revision cancel
on a halo link. The ECO rounds keep the clock tree as built, so both revisions
have the same insertion delay. The latest clock pin of a register or register
file, the write clock of ``u_lane2.u_hist.u_ram_b0_odd``, is reached 285.7 ps
after the ``clk`` port at the slow corner in both revisions, by the clock
insertion check among the own checks of signoff-15 (``make checks`` and
``make eco-checks``).

The mean clock arrival and skew of both revisions at each corner are listed
below. The skew over all registers is the spread of their clock arrivals,
macros left out. The port register skew is the largest distance of a port
register's clock arrival from the mean, held to 5% of the period for ``clk``
(37.8 ps in the base, 36.7 ps in the ECO revision).

============================================ ========= ========= =========
Figure (signoff-15)                          SS        TT        FF
============================================ ========= ========= =========
``clk`` mean arrival, base                   241.9 ps  176.0 ps  140.0 ps
``clk`` mean arrival, ECO                    241.9 ps  176.0 ps  140.0 ps
``clk`` skew, all registers, base            17.3 ps   19.1 ps   20.2 ps
``clk`` skew, all registers, ECO             17.3 ps   19.1 ps   20.2 ps
``clk`` port register skew, base             8.9 ps    8.9 ps    9.8 ps
``clk`` port register skew, ECO              8.9 ps    8.9 ps    9.8 ps
``pclk`` mean arrival, base                  127.0 ps  91.2 ps   71.4 ps
``pclk`` mean arrival, ECO                   126.8 ps  91.1 ps   71.4 ps
``pclk`` skew, all registers, base           2.9 ps    3.4 ps    3.8 ps
``pclk`` skew, all registers, ECO            2.9 ps    3.4 ps    3.8 ps
``pclk`` port register skew, base            1.6 ps    2.1 ps    2.3 ps
``pclk`` port register skew, ECO             1.6 ps    2.1 ps    2.3 ps
============================================ ========= ========= =========

The skews come from the register clock arrivals that the timing of
signoff-15 recorded at each corner. Sign-off's own clock
skew figure is the largest of the three spreads, 20.2 ps at the fast corner
in both revisions, and the tables of the later revisions give that figure as
the clock skew at the registers. Their port register skew is likewise the
largest of the three corners.

Halo link timing
----------------

The halo ports have an output delay of 65% of the period on the sending
sector and an input delay of 65% on the receiving sector. The sending sector
therefore delivers its word within 35% of the period after its mean clock
arrival, and the receiving sector accepts it up to 65% after its own. The
remaining 30% is left for the link's wire, the skew between the two sectors'
clocks and the chip's own setup uncertainty on the link. Each sector has
already taken its 22.7 ps setup uncertainty inside its own share.

=========================================== ============= ============
Setup budget of a halo link                 base, 756 ps  ECO, 734 ps
=========================================== ============= ============
sending sector, port register to port       264.6 ps      256.9 ps
receiving sector, port to port register     264.6 ps      256.9 ps
wire, skew between sectors, chip            226.8 ps      220.2 ps
uncertainty
=========================================== ============= ============

At 756 ps, the halo paths of signoff-15 keep further setup slack of
+75.4 ps on the outputs and +44.9 ps on the inputs at the slow corner
(measured as described below). At 734 ps they keep +68.4 ps and +20.5 ps,
the latter at a halo east input register (``halo_e_in_data[77]``) and the
ECO revision's worst setup end.

For hold, the receiving sector's analysis takes its halo inputs with a
minimum input delay of 0, as if they changed right at its mean clock arrival.
The sending sector's halo outputs in fact change later, by the clock to
output of the port register, its inverter and its output buffer. The
receiving sector's constraints also place a ``BUFx4_ASAP7_75t_R`` driver at
every input and count its delay in the data path. On the chip the sender's
output buffer drives the link instead, and its delay is already part of the
sender's output change. The hold margin of a link is
therefore the receiving sector's hold slack with its inputs undriven, plus
the sending sector's earliest output change, for two sectors of the same
revision whose ``clk`` ports switch together. It includes the receiving
sector's 8 ps hold uncertainty once, and the link wire adds its own minimum
delay to it.

================================================ ================ ================
Hold of a halo link at FF (signoff-15)           base             ECO
================================================ ================ ================
hold slack at the halo input registers, inputs   +7.3 ps          +13.2 ps
driven by ``BUFx4_ASAP7_75t_R``
hold slack at the halo input registers, inputs   -1.4 ps          +3.5 ps
undriven
earliest halo output change after the sending    47.8 ps          47.7 ps
sector's mean clock arrival, 5 fF load
hold margin of the link, before its wire         46.4 ps          51.2 ps
================================================ ================ ================

The output change is sign-off's output hold slack at the halo outputs with
the 8 ps hold uncertainty added back. The figures were measured on the
databases and parasitics of signoff-15 with sign-off's functional constraints
of each corner, by ``eco/compact/measure/halo_link.tcl`` (the script of
``make compact-halo-link``) in sessions of the open timer, once with the halo
inputs undriven and once with the drivers of sign-off. The ``clk`` and
``pclk`` ports were driven in both. With the drivers, the halo output slacks
and every halo input slack that is also sign-off's worst of its corner equal
sign-off's to 0.01 ps. The worst undriven ends are ``halo_e_in_data[89]``
(base) and ``halo_e_in_data[2]`` (ECO), and ``halo_e_out_data[28]`` on the
output side. The track inputs, which the chip drives from elsewhere, were
measured in the same way with their own drivers held back. Undriven, they are
at -1.5 ps at FF and +6.6 ps at SS in the base (``trk_l3_word[40]``), and at
+0.7 ps at FF and +15.0 ps at SS in the ECO revision (``trk_l3_word[28]``).

The fast corner binds. The same measurement gives link margins of 63.3 ps at
TT and 80.2 ps at SS in the base, and 67.8 ps and 88.6 ps in the ECO
revision, since the outputs change later there.

The chip must therefore guarantee, for every pair of adjacent sectors:

* at the fast corner, a sector's ``clk`` arrives at its port no more than
  46.4 ps (base) or 51.2 ps (ECO) after its neighbour's, plus the minimum
  delay of the link wire and less any hold uncertainty that the chip's own
  analysis adds,
* at the slow corner, the skew between the two ``clk`` ports in either
  direction plus the link's longest wire delay fits in 226.8 ps (base) or
  220.2 ps (ECO), less the chip's own setup uncertainty.

Because every pair of neighbours has a link in each direction, the hold bound
applies to the skew between adjacent sectors either way. Both bounds assume
that the neighbours come from the same database, so that their insertion
delays are equal at each corner.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers.
Minimum input and output delays are 0 for every port. The constraints assume
every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. ``clk`` has a setup uncertainty of 22.7 ps in both revisions (3% of the
base's 756 ps, which the ECO revision keeps) and a hold uncertainty of 8 ps. ``pclk`` has 300 ps and 8 ps.

================================================ ===== ====== ====== ========== ==========
Ports                                            Dir   Clock  Budget base,      ECO,
                                                                     756 ps     734 ps
================================================ ===== ====== ====== ========== ==========
``trk_bx_start``, ``trk_l*_valid``,              in    clk    45%    340.2 ps   330.3 ps
``trk_l*_word``
``halo_w_in_*``, ``halo_e_in_*``                 in    clk    65%    491.4 ps   477.1 ps
``halo_w_out_*``, ``halo_e_out_*``               out   clk    65%    491.4 ps   477.1 ps
``dec_valid``, ``dec_word``                      out   clk    50%    378.0 ps   367.0 ps
``apb_psel``, ``apb_penable``, ``apb_pwrite``,   in    pclk   40%    4000 ps    4000 ps
``apb_paddr``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``  out   pclk   40%    4000 ps    4000 ps
``scan_en``, ``test_mode``, ``scan_in[15:0]``    in    clk    40%    302.4 ps   293.6 ps
``scan_out[15:0]``                               out   clk    40%    302.4 ps   293.6 ps
``scan_in[16]``                                  in    pclk   40%    4000 ps    4000 ps
``scan_out[16]``                                 out   pclk   40%    4000 ps    4000 ps
``rst_n``, ``presetn``                           in    none   max    756 ps     734 ps
                                                              delay
================================================ ===== ====== ====== ========== ==========

The budget is the port delay outside the block, as a share of the period of
the port's clock. ``rst_n`` and ``presetn`` have no port budget. They are
asserted asynchronously and released through the reset synchronizers, and
their paths to every register are held to one ``clk`` period, with hold not
checked. In shift mode every port has 40% of the 10 ns period against its
clock, 4000 ps.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are decoded from the APB
inputs of the same transfer without a register, so the APB path through a
sector gets the 20% of the ``pclk`` period that the two budgets leave.

The timing models are written without the input drivers, so that the chip's
own drivers are not counted twice.

Resets and bring-up
-------------------

Reset lengths, the effect of each reset and the first accepting clock after
each are given in the interface description, Resets.

At power-up ``rst_n`` and ``presetn`` are asserted together, with both clocks
running. After their release each sector loads its committed configuration
into the ``clk`` domain, and ``COMMIT`` shows ready. The configuration
registers are then written over APB and committed, and ``COMMIT`` is read
until ready is 1 and no commit is in progress. A commit made while the links
are idle completes without traffic.

The first ``trk_bx_start`` is sent to all nine sectors only after every
sector is ready. A sector that is not yet ready ignores a start without a
flag. Its crossing numbers would then lag its neighbours', and the neighbours
would flag that crossing's halo words from it as missing.

Scan
----

The block has 17 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 15 hold the ``clk`` registers and chain 16 the ``pclk`` registers. In
shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. ``test_mode`` holds the synchronized resets inactive, and every chain
ends on a register with a reset, so its scan output is known in operation
once the block has been reset.

=================================== ====== ======= ======= ===============
Chains                              Clock  Flops,  Flops,  Output inverted
                                           base,   veto
                                           ECO
=================================== ====== ======= ======= ===============
0, 2, 4, 6, 9, 11, 13               clk    910     910     no
1, 3, 5, 8, 10, 12, 14, 15          clk    911     911     yes
7                                   clk    911     913     yes
16                                  pclk   592     594     no
=================================== ====== ======= ======= ===============

In the spare and metal revisions the spare flip-flops lengthen 15 of the
``clk`` chains, and each inverts its chain's output once more:

===== ====== ===== =========== =====
Chain Flops, Spare Flops,      Output
      veto   flops spare and   inverted
                   metal
===== ====== ===== =========== =====
0     910    1     911         yes
1     911    5     916         no
2     910    2     912         no
3     911    2     913         yes
4     910    2     912         no
5     911    2     913         yes
6     910    7     917         yes
7     913    3     916         no
8     911    1     912         no
9     910    4     914         no
10    911    6     917         yes
11    910    4     914         no
12    911    0     911         yes
13    910    3     913         yes
14    911    4     915         yes
15    911    2     913         yes
16    594    0     594         no
===== ====== ===== =========== =====

The chains hold 15,161 registers in the base and ECO revisions, 15,165 in
the veto revision and 15,213 in the spare and metal revisions. The veto
round stitches the clk-side VETO copies into chain 7 and the working and
committed VETO into chain 16, each ahead of the nearest register of its
clock, so that no chain changes its last register and, with two registers
more, none changes its output inversion. The own checks of signoff-15
counted the lengths on the routed netlists by tracing each chain through the
scan inputs of its registers (``scripts/scan_chains.py``), and shifted
patterns through every chain in simulation. An inverted output is the complement of the value
shifted in. The longest chain needs 911 shift clocks (9.11 us at 100 MHz) in
the base and ECO revisions, 913 in the veto revision and 917 in the spare
and metal revisions. The fast revision's 17 chains, placed and stitched
again, hold 15,213 registers with spares, the longest 918 (``make
fast-final-checks`` writes them to ``build/fast/checks/scan/chains.txt``).

Power
-----

The block has one supply pair, VDD and VSS. In the layout of signoff-15, which
both databases keep, the grid carries both rails on these layers:

============ ================= =========== ========== =====================================
Layer        Grid              Width       Pitch      Use
============ ================= =========== ========== =====================================
M1, M2       core              0.018 um    0.54 um    rails along the cell rows
M5           core              0.12 um     2.7 um
M5           register files    0.12 um     2.16 um    joins the macros' M4 supply stripes
M6, M7       core              0.288 um    5.4 um
M6, M7       histogram         0.288 um    2.7 um     over each histogram register file
             register files                           and its halo
M6           track stores      0.288 um    5.4 um     leaves M6 tracks over each store for
                                                      signals
M7           track stores      0.288 um    2.7 um     over each track store and its halo
M8           core              1.6 um      5.4 um
M9           core              1.6 um      10.8 um    supply pins
============ ================= =========== ========== =====================================

A track store obstructs M1 to M4, so M6 is the only horizontal signal layer
across it, and its own grid keeps M6 at the core's pitch (see
``runs/congestion-01.rst``). A store is still crossed by five M6 straps of
each rail. The chip connects to the M9 straps, which run the height of the
block and are its supply pins in the abstract LEF (17 for VDD, 18 for VSS). M8
and M9 carry no signals.

The register files have no power model of their own, only the kit's
placeholder Liberty views. These charge 1.345 pJ on every edge of ``rclk``
and ``wclk`` and 0.129 mW of leakage, whether the file is read or written or
not, so each register file draws 7.25 mW at 756 ps and 7.46 mW at 734 ps.
Sign-off adds the assumed 1.4 mW of the locked limits to each, so a register
file counts 8.65 mW in the base and 8.86 mW in the ECO revision, both in the
power and in the currents of the static drop. Of the base's 205.2 mW,
145.0 mW is thus the kit's placeholder and 28.0 mW the assumed addition
(149.2 mW and 28.0 mW of the ECO revision's 210.3 mW). Each revision's
power is taken on its own workload, 33 clocks per crossing at 756 ps for the
base and 34 at 734 ps for the ECO revision. The static drop is held to 3% per
rail inside the block, with every M9 strap taken at the ideal supply.

========================== ================================ ================================
Figure (signoff-15)        base                             ECO
========================== ================================ ================================
power on the workload      205.2 mW, of which 173.0 mW in   210.3 mW, of which 177.2 mW in
                           the 20 register files (145.0     the 20 register files (149.2
                           placeholder, 28.0 assumed)       placeholder, 28.0 assumed)
worst static drop, VDD     12.1 mV, 1.73%, at               12.4 mV, 1.77%, at
                           ``u_lane3.u_hist.u_ram_b1_odd``  ``u_lane3.u_hist.u_ram_b1_odd``
worst static drop, VSS     9.02 mV, 1.29%, at               9.24 mV, 1.32%, at
                           ``u_pair.u_store3``              ``u_pair.u_store3``
========================== ================================ ================================

At 0.7 V, the supply against which the drop percentages are given, the
workload power is about 293 mA per rail for each sector in the base and
300 mA in the ECO revision. Drops add across levels, so the chip's grid, from
its supply pins down to the M9 straps, adds its own drop to the block's, and
the chip's supply budget must hold both.

The power by group and kind below is the instance table of the power check
in signoff-15, split by ``scripts/power_split.py`` run on each revision's
power folder. It is taken at TT on each revision's workload, in mW. The table holds the
register files' placeholder power but not the assumed 1.4 mW, which sign-off
adds only to its total and to the drop analysis. The clock tree is the 428
CTS buffers and the 15 clock gates, and the registers are the scan and reset
flip-flops. Other logic includes the tie cells, and fill, decap and tap cells
draw nothing.

==================== ====== ========= ========= ======= ======== =====
base, 756 ps         cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     142.359   0.021     2.578   144.959  81.8%
registers            15169  17.812    1.088     0.024   18.924   10.7%
clock tree           443    2.072     5.369     0.002   7.443    4.2%
other logic          69473  2.374     3.376     0.112   5.862    3.3%
instance table       85105  164.618   9.854     2.716   177.188
assumed, 20 x 1.4                                       28.000
sign-off power                                          205.188
==================== ====== ========= ========= ======= ======== =====

==================== ====== ========= ========= ======= ======== =====
ECO, 734 ps          cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     146.626   0.021     2.578   149.225  81.8%
registers            15169  18.323    1.111     0.024   19.457   10.7%
clock tree           443    2.133     5.530     0.002   7.666    4.2%
other logic          69839  2.435     3.432     0.111   5.978    3.3%
instance table       85471  169.517   10.094    2.715   182.326
assumed, 20 x 1.4                                       28.000
sign-off power                                          210.326
==================== ====== ========= ========= ======= ======== =====

==================== ====== ========= ========= ======= ======== =====
veto, 734 ps         cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     146.626   0.021     2.578   149.225  81.8%
registers            15173  18.327    1.112     0.024   19.462   10.7%
clock tree           443    2.133     5.535     0.002   7.671    4.2%
other logic          69996  2.436     3.436     0.111   5.982    3.3%
instance table       85632  169.521   10.104    2.715   182.340
assumed, 20 x 1.4                                       28.000
sign-off power                                          210.340
==================== ====== ========= ========= ======= ======== =====

==================== ====== ========= ========= ======= ======== =====
metal, 734 ps        cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     146.626   0.021     2.578   149.225  81.8%
registers            15221  18.408    1.112     0.024   19.544   10.7%
clock tree           443    2.133     5.586     0.002   7.722    4.2%
other logic          70476  2.436     3.437     0.112   5.984    3.3%
instance table       86160  169.602   10.157    2.716   182.475
assumed, 20 x 1.4                                       28.000
sign-off power                                          210.475
==================== ====== ========= ========= ======= ======== =====

The veto and metal revisions' tables are from their sign-offs in signoff-15.
The spare revision's table of signoff-15 equals the metal revision's but for
0.001 mW less switching in the clock tree (210.474 mW in all). In
the metal revision the spare flip-flops and their clock pins add 0.08 mW to
the registers and 0.05 mW to the tree, and the unused spare gates, with tied
inputs, draw leakage alone. A chip's power budget takes the block without
its register files, 32.23 mW in the base, 33.10 mW in the ECO revision,
33.12 mW in the veto revision and 33.25 mW in the metal revision, and adds
its own figure for each of the 20 register files at the revision's clock, in
place of both the register files' row and the assumed 28.0 mW. The static
drop is linear in the currents. With P mW per register file it is at most
the drop above times the larger of 1 and P / 8.65 (base) or P / 8.86 (later
revisions), so up to about 15 mW per register file keeps VDD within 3% in
every revision. This bound is inferred and was not measured. The split is
printed by ``scripts/power_split.py`` (run record power-01).

==================== ====== ========= ========= ======= ======== =====
lp, 734 ps           cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     14.944    0.012     2.578   17.534   40.6%
registers            15221  11.347    1.146     0.029   12.521   29.0%
clock tree           1210   2.711     4.460     0.019   7.190    16.6%
other logic          67560  2.440     3.415     0.130   5.986    13.8%
instance table       84011  31.442    9.032     2.756   43.231
assumed, 20 x 1.4                                       28.000
sign-off power                                          71.231
==================== ====== ========= ========= ======= ======== =====

The lp revision's table is from its sign-off in lp-02. Its register files
see a clock edge on a port only in a clock in which that port reads or
writes, so their placeholder power falls to 17.5 mW, and the registers and
tree behind the 389 new gates draw 7.6 mW less than the metal revision's.
Its clock tree counts the CTS buffers and all 404 clock gates. Without the
register files it draws 25.70 mW, which ``make lp-power-cells`` holds to at
most 28.0 mW. A chip's
budget for an lp register file at P mW must take the share of clocks in
which each port is used (read 0.08 to 0.18, write 0.03 to 0.10 on the
workload, run power-02), since the placeholder charges only the edges that
pass the gates. Its static drop (0.45% VDD, 0.36% VSS) rests on the same
placeholder and the assumed 1.4 mW per file.

Hand-off views
--------------

``make views`` writes the views of the base revision from the base routed
database into ``build/dtt_sector/views``. ``make eco-views`` writes those of
the ECO revision from the ECO database into ``build/eco/views``, and ``make
veto-views``, ``make spare-views`` and ``make metal-views`` those of the
later revisions into ``build/veto/views``, ``build/spare/views`` and
``build/metal/views``, all with ``clk`` at 734 ps. Corners are slow (SS),
typical (TT) and fast (FF). In signoff-15 the views checks of the base, ECO,
veto and metal revisions (``views-check``, ``eco-views-check`` and so on)
found every port arc of the models within 2 ps of the routed block, the
largest difference at one port being 1.27 ps (setup at ``apb_paddr[5]``,
metal revision, slow corner). In signoff-16 the views checks of the spare
and lp revisions found every port arc within 2 ps at the three corners (16
views each); their largest differences are not given here.

=============== ======================================= ==========================================
View            Files                                   Content
=============== ======================================= ==========================================
GDS             ``dtt_sector.gds``                      merged layout
DEF             ``dtt_sector.def``                      routed layout
abstract LEF    ``dtt_sector.lef``                      outline, pins, supply pins on M9,
                                                        obstructions
Liberty         ``dtt_sector_slow.lib``,                timing model of the functional mode,
                ``dtt_sector_typical.lib``,             without input drivers
                ``dtt_sector_fast.lib``
netlist         ``dtt_sector.v``                        routed netlist
SPEF            ``dtt_sector_slow.spef``, ``_typical``, extracted parasitics
                ``_fast``
SDC             ``dtt_sector_func_slow.sdc``,           constraints of one mode at one corner,
                ``dtt_sector_func_typical.sdc``,        with the port delays resolved to
                ``dtt_sector_func_fast.sdc``,           numbers
                ``dtt_sector_shift_slow.sdc``,
                ``dtt_sector_shift_typical.sdc``,
                ``dtt_sector_shift_fast.sdc``
=============== ======================================= ==========================================

The kit has one set of RC rules, so the three SPEF files carry the same
parasitics.

The hand-off constraints are written by ``flow/handoff_sdc.py`` from
``constraints/func.sdc`` and ``constraints/shift.sdc``. The revision's ``clk``
period and the base's setup uncertainty are filled in, the input drivers are
kept, ``scan_en`` is held at 0 in ``func``, both clocks are propagated, and
every exception is kept. A chip-level analysis has no access to the block's
registers, so each port delay is given from the clock port as a number, in
one file for each corner. For each mode and corner the layout tool finds the
register nearest the mean clock arrival, which is sign-off's reference pin,
and reads its early and late arrival. Input delays add its late arrival to
the maximum delay and its early arrival to the minimum delay. Output delays
take its early arrival off the maximum delay and its late arrival off the
minimum delay. Each file states the mean and the reference register's
arrivals in a comment.

The hand-off constraints were compared with sign-off's on the databases and
parasitics of signoff-15 at the slow and fast corners, in sessions of the
open timer that time the track, halo and decision ports under each set. The
input ports read within 1.1 ps of sign-off's slack under these constraints.
The output ports read 20.3 to 36.6 ps tighter on the base, and up to 37.6 ps
tighter at the ECO revision's halo output and decision hold at the slow
corner, because sign-off credits the clock path that a launching register
shares with the reference register, and a fixed number cannot.

The model lumps each input's net into the pin's capacitance, so a driver at
the chip sees the whole net as its load where the port buffer is far from the
pin. With a ``BUFx4_ASAP7_75t_R`` driver, the model reads chip-level hold at
the halo inputs up to 10.4 ps better than the netlist with SPEF does (the
views checks of signoff-15 at the slow corner, 10.37 ps in the base and
9.42 ps in the ECO, veto and metal revisions). Hold of the halo links at the
chip must therefore be timed on the netlist and SPEF, or with 11 ps kept
over the model's figure.

Not checked
-----------

The eight databases had the whole sign-off in signoff-16 (release 1.7),
and DRC, LVS, the grid check, the static drop and gate-level simulation
passed on each. These were not checked for any revision:

* chip-level timing of the ring with nine sectors, the halo wires and the
  chip's clock tree,
* the register files' timing, which has a typical view only, so every figure
  on a path through a register file is an estimate,
* electromigration on the supply grid and on signal wires,
* crosstalk on setup and hold,
* power with glitches, since the activity comes from a simulation without
  cell delays, and the register files' power, which is assumed,
* LVS beyond tracing the metal to the cells' pins, since the kit has no LVS
  deck, and DRC beyond the 56 of the die's 280 windows that sign-off sampled.

The hand-off views and their checks are parts of signoff-15 and signoff-16.
The checks named in Hand-off views passed in both, and those of the fast
and compact revisions failed on the two ``apb_paddr`` hold arcs (see fast
revision).
