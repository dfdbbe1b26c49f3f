Integration notes
=================

Nine ``dtt_sector`` instances form the sector ring of the track-trigger chip.
Every sector of a chip is the same routed block, delivered in one of two
revisions: the base revision from the base routed database, with ``clk`` at
756 ps, and the ECO revision from the ECO database, with ``clk`` at 734 ps.
Both come from the same RTL and have the same ports, pins, outline and clock
tree (see the specification, Revisions). Figures below name the run they come
from: sign-off run signoff-04 and layout run pdn-02 for the base revision,
ECO round 1 for the ECO revision.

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
file is reached 280.9 ps after the ``clk`` port at the slow corner in pdn-02,
and 281.0 ps in ECO round 1.

The mean clock arrival and skew of the base revision at each corner are
listed below. The skew over all registers is the spread of their clock
arrivals, macros left out. The port register skew is the largest distance of
a port register's clock arrival from the mean, held to 5% of the period
(37.8 ps) for ``clk``.

========================================= ========= ========= =========
Figure (base revision)                    SS        TT        FF
========================================= ========= ========= =========
``clk`` mean arrival (signoff-04)         236.2 ps  171.2 ps  135.0 ps
``clk`` skew, all registers               25.1 ps   21.9 ps   19.7 ps
``clk`` port register skew (signoff-04)   13.0 ps   10.9 ps   9.4 ps
``pclk`` mean arrival (signoff-04)        137.0 ps  99.1 ps   78.7 ps
``pclk`` skew, all registers              8.4 ps    8.5 ps    9.1 ps
``pclk`` port register skew (signoff-04)  4.8 ps    4.9 ps    5.3 ps
========================================= ========= ========= =========

signoff-04 reports the skew over all ``clk`` registers only at the slow
corner (25.1 ps). The other skew figures were measured on the layout and
parasitics of signoff-04 with the functional constraints, in the same way,
and the measurement gives the same 25.1 ps at the slow corner.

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

At 756 ps, signoff-04 leaves further setup slack of +71.0 ps on the halo
output paths and +43.4 ps on the halo input paths at the slow corner. At
734 ps, ECO round 1 leaves +17.7 ps at a halo east input register.

For hold, the receiving sector's analysis takes its halo inputs with a
minimum input delay of 0, as if they changed right at its mean clock arrival.
The sending sector's halo outputs in fact change later, by the clock to
output of the port register, its inverter and its output buffer. The
receiving sector's constraints also place a ``BUFx4_ASAP7_75t_R`` driver at
every input and count its delay, about 15 ps at FF, in the data path. On the
chip the sender's output buffer drives the link instead, and its delay is
already part of the sender's output change. The hold margin of a link is
therefore the receiving sector's hold slack with its inputs undriven, plus
the sending sector's earliest output change, for two sectors of the same
revision whose ``clk`` ports switch together. It includes the receiving
sector's 8 ps hold uncertainty once, and the link wire adds its own minimum
delay to it.

================================================ ================ ================
Hold of a halo link at FF                        base             ECO
================================================ ================ ================
hold slack at the halo input registers, inputs   +6.8 ps          +13.1 ps
driven by ``BUFx4_ASAP7_75t_R``                  (signoff-04)     (ECO round 1)
hold slack at the halo input registers, inputs   -3.3 ps          +3.4 ps
undriven
earliest halo output change after the sending    51.3 ps          51.1 ps
sector's mean clock arrival, 5 fF load
hold margin of the link, before its wire         48.1 ps          54.5 ps
================================================ ================ ================

The undriven slacks and the output changes were measured with the
functional constraints, on the layout and parasitics of signoff-04 for the
base and on the ECO database with parasitics extracted as sign-off extracts
them. The driven slacks of the same measurement agree with signoff-04 and
ECO round 1. The worst ends are ``halo_e_in_data[43]`` (base) and
``halo_e_in_data[107]`` (ECO), and ``halo_w_out_data[21]`` on the output
side. The track inputs, which the chip drives from elsewhere, are at -3.9 ps
undriven in the base (``trk_l0_word[46]``, +9.0 ps driven). The fast corner
binds, since at TT and SS the driven hold slacks of signoff-04 are +14.7 and
+19.6 ps and the outputs change later.

The chip must therefore guarantee, for every pair of adjacent sectors:

* at the fast corner, a sector's ``clk`` arrives at its port no more than
  48.1 ps (base) or 54.5 ps (ECO) after its neighbour's, plus the minimum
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
base's 756 ps) and a hold uncertainty of 8 ps. ``pclk`` has 300 ps and 8 ps.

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

=================================== ====== ======= ===============
Chains                              Clock  Flops   Output inverted
=================================== ====== ======= ===============
0, 2, 4, 6, 9, 11, 13               clk    910     no
1, 3, 5, 7, 8, 10, 12, 14, 15       clk    911     yes
16                                  pclk   587     yes
=================================== ====== ======= ===============

The chains hold 15,156 registers in all. The lengths were counted on the
routed netlist of pdn-02 by tracing each chain through the scan inputs of its
registers (``scripts/scan_chains.py``), and the netlist of ECO round 1 gives
the same chains. An inverted output is the complement of the value shifted in.
The longest chain needs 911 shift clocks, 9.11 us at 100 MHz.

Power
-----

The block has one supply pair, VDD and VSS. In the layout of pdn-02, which
both databases keep, the grid carries both rails on these layers:

============ ============== =========== ========== =====================================
Layer        Grid           Width       Pitch      Use
============ ============== =========== ========== =====================================
M1, M2       core           0.018 um    0.54 um    rails along the cell rows
M5           core           0.12 um     2.7 um
M5           register files 0.12 um     2.16 um    joins the macros' M4 supply stripes
M6, M7       core           0.288 um    5.4 um
M6, M7       register files 0.288 um    2.7 um     over each register file and its halo
M8           core           1.6 um      5.4 um
M9           core           1.6 um      10.8 um    supply pins
============ ============== =========== ========== =====================================

The chip connects to the M9 straps, which run the height of the block and are
its supply pins in the abstract LEF (17 for VDD, 18 for VSS). M8 and M9 carry
no signals.

The register files have no power model. Sign-off adds an assumed 1.4 mW to
what each register file's timing view states, 8.65 mW per register file in
signoff-04. The static drop is held to 3% per rail inside the block, with
every M9 strap taken at the ideal supply.

========================================== =================================
Figure (signoff-04)                        Value
========================================== =================================
power on the workload                      205.2 mW, of which 173.0 mW in
                                           the 20 register files
worst static drop, VDD                     12.1 mV, 1.73%, at
                                           ``u_lane3.u_hist.u_ram_b1_odd``
worst static drop, VSS                     8.71 mV, 1.24%, at
                                           ``u_lane2.u_hist.u_ram_b1_odd``
========================================== =================================

At 0.7 V, the supply against which the drop percentages are given, the
workload power is about 293 mA per rail for each sector. Drops
add across levels, so the chip's grid, from its supply pins down to the M9
straps, adds its own drop to the block's, and the chip's supply budget must
hold both.

Hand-off views
--------------

``make views`` writes the views of the base revision from the base routed
database into ``build/dtt_sector/views``. ``make eco-views`` writes those of
the ECO revision from the ECO database into ``build/eco/views``, with ``clk``
at 734 ps. Corners are slow (SS), typical (TT) and fast (FF).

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
SDC             ``dtt_sector_func_slow.sdc`` and the    port budgets of each mode, with the
                other modes and corners                 corner's mean clock arrival written in
=============== ======================================= ==========================================

The kit has one set of RC rules, so the three SPEF files carry the same
parasitics. The hand-off constraints add each corner's mean clock arrival to
the port delays as a number, since a chip-level analysis has no access to the
block's registers.

Not checked
-----------

These were not checked for either revision:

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

The ECO database has had no whole sign-off yet. DRC, LVS, the grid, the
static drop and gate-level simulation were not run on it in ECO round 1, and
its hold at the slow and typical corners and its clock skew were not measured
for these notes.
