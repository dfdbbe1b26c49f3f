compact revision
================

The compact revision is the fast revision's function in an outline of its
own, for a chip whose sector ring is laid out again. It is built by make from
the fast RTL (``build/fast/src``, the released RTL with the patches of
``eco/veto``, ``eco/metal``, ``eco/lp`` and ``eco/fast``) through synthesis,
layout in a die of 187.056 x 133.38 um at 712 ps, the spare stage with the
released 48 groups and its own sign-off configuration
(``signoff/dtt_sector_compact.toml``). Its bench, model and cases are the
fast revision's, and ``ID`` reads 0x4454_0A04. The rules in
``eco/compact/compact.mk`` run the fast revision's rules with the compact
folders, settings and floorplan options. Figures are from run compact-02
(``runs/compact-02.rst``, trials in ``runs/compact-01.rst``) unless another
run is named. Run compact-03 (``runs/compact-03.rst``) gave each track store
a grid of its own and repeated every recorded figure of compact-02.

The figures of this record come from the runs that it names, on the database
of the RTL before the mend of the configuration handshake around resets
(``runs/reset-01.rst``). The same flow made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

Outline and floorplan
---------------------

================================ ======================= =======================
Figure                           fast (fast-01)          compact (compact-02)
================================ ======================= =======================
die                              190.512 x 136.08 um     187.056 x 133.38 um
die area                         25,925 um2              24,949.5 um2
core                             186.192 x 131.76 um     182.736 x 129.06 um
track stores                     two facing pairs at 30% two stacked at each
                                 and 70% of the width    side edge, pins inward
east halo pins, from the bottom  ``in``, then ``out``    ``out``, then ``in``
utilization with spares          61.9%                   63.2%
================================ ======================= =======================

The floorplan script (``flow/floorplan.py``) takes the outline as options, and
without them it still writes the released outline, macros and pins. Lanes sit
under their link pins at the north edge, with the 16 histogram register files
in one row below them and channels of the released width. In the band
below the histogram row the placer put the window scan and the west halo
flip-flops in the west, the lanes' later stages in the middle and testers
in the east. The pair ring and testers fill the south half, and decision
and APB lie at the south edge under their pins, with ``clk`` at its centre. The four track stores
stand at the west and east edges of the core, two stacked on each side, with
their pin edges facing the logic. No wire crosses them there, and the halo
pins lie above them, between 60.3 and 90.8 um. The east edge mirrors the
west: ``halo_e_out_data`` and ``halo_e_out_valid`` take the low slots and
``halo_e_in_*`` the upper ones, so each output is level with the east
neighbour's input of the same bit. The power grid
(``eco/compact/pdn.tcl``) has the released straps, fitted to the new core.
The histogram register files share one macro grid found by cell name. Each
track store has a grid of its own, whose halo on the side that faces the
other store of its pair is cut to 0.03 um, less than half the 0.08 um gap,
so that its M5 straps reach every M4 supply strip of its pins. With one
grid for all four stores, as up to compact-02, the overlapping halos left
the lowest VSS strip of each upper store without a via (compact-03).

The floorplan check (``make compact-floorplan-check``) holds the compact
outline, the stores at the side edges, every bundle in bit order along its
edge and each west halo pin level with its mirrored east pin on the same
layer. It fails on the fast database and on a trial with narrower channels.

Cell area
---------

======================== ============ ============== =========================
kind                     fast-01      compact-02     made by
                         (um2)        (um2)
======================== ============ ============== =========================
scan registers           5,537.1      5,552.5        the RTL's registers
clock gates              178.5        175.4          synthesis (442 gates)
clock tree buffers       99.6         100.1          the tree builder
hold buffers             651.9        349.2          hold repair: 8,118 cells
                                                     at 20 ps; 4,211 at 5 ps
                                                     and 20 ps at the inputs
placement repair         391.2        376.4          timing-driven placement
setup repair             123.0        168.5          setup repair, 40 and 25 ps
port, tie, chain cells   117.4        117.8          the flow
other logic              5,306.8      5,306.6        synthesis
taps and end cells       141.5        112.2          the tap script
reset synchronizers,     9.0          7.2            synthesis, repair
resizing
spare cells              62.3         62.3           48 groups
standard cells           12,618.1     12,328.1
register files           2,570.6      2,570.6
floorplan check total    15,188.7     14,898.8
======================== ============ ============== =========================

The areas come from ``make compact-area`` on each database with spares
(``eco/compact/measure/area_by_kind.py``). 290 um2 of standard cells came
off, all of it and more in hold buffers (303 um2), while the lower
placement density of 0.66 added some repair. In compact-01, at 0.70, 428 um2
came off and utilization was 62.6%. No register, gate or spare was
removed, and nothing was added to fill the core. The clock gates and tree
cells were left as synthesis and the tree builder sized them. No gate was
resized, and the 40 register-file port gates keep their cells.

Timing and clocks
-----------------

The flow is the fast revision's with five settings changed and one hook
added (``eco/compact/config.mk``), each chosen by the trial layouts of
compact-01 and compact-02:

================================ ============ ============ ==============================
setting                          fast         compact      reason
================================ ============ ============ ==============================
hold repair margin               20 ps        5 ps         many hold buffers padded ends
                                                           far from the limit
extra hold margin at the inputs  none         15 ps        the inputs' reference register
of clk                                                     moves after routing
setup repair margin              40 ps        25 ps        26 um2 on fast, no setup lost
rows beside a register file      0.54 um      1.08 um      pin columns left to the wires
placement target density         0.70         0.66         less overflow in the ring
empty clock leaves               kept         removed      a leaf emptied by the moves
                                                           of register-file gates
================================ ============ ============ ==============================

The input budgets refer to the register nearest the mean clock arrival,
which the flow picks on the unrouted tree and sign-off on the routed one, so
the flow saw more hold slack at the link inputs than sign-off (t1 missed
hold there by 1.7 ps with a 20 ps margin). The extra margin is applied by
``flow/cts_post.tcl`` as a negative minimum input delay on the track, halo
and clk scan inputs after the constraints are read on the built tree, and
it stays in the flow's constraints through routing. Sign-off's constraints
are unchanged.

Setup at SS is +31.5 ps, on a halo input whose hold buffers came from that
margin. ``make compact-measure-ends`` sorts the worst endpoints by class, and
its worst setup and hold equal sign-off's to 0.01 ps:

========================== ============ ==============================
class                      setup at SS  worst hold at FF in the class
========================== ============ ==============================
window scan and halo       +31.48 ps    +3.53 ps
lane cuts and roots        +33.32 ps    +7.16 ps
pair products              +35.37 ps    +7.75 ps
register-file pins         +45.24 ps    +13.10 ps
ports (outputs)            +63.55 ps
pair ring and sequencer    +64.62 ps    +7.24 ps
histogram loop             +84.71 ps    +10.05 ps
clock-gate enables         +97.28 ps
other                      +102.98 ps   +6.32 ps
========================== ============ ==============================

Hold is +3.5 ps at FF (a halo input), +10.3 ps at TT and +15.1 ps at SS.
The tree reaches its latest register 292.6 ps after ``clk`` at SS (limit
380 ps), with 29.5 ps of skew over the registers and 10.8 ps of port
register skew. The register files' clock pins see at most 29.6 ps of slew
against their 227 ps limit (``make compact-clock-gates``). SLVT cells are
9.8% of the total.

Power
-----

Sign-off reads 70.3 mW on the 35-clock workload, an estimate, since the
register files carry the kit's placeholder power. The standard cells without
the register files draw 24.7 mW (``make compact-power-cells``, bound
28.0 mW). Static drop is 0.39% on VDD and 0.40% on VSS.

Equivalence
-----------

================================ ==============================================
Proof                            Verdict
================================ ==============================================
sign-off ``equiv`` and ``rtl``   final netlist against the synthesis netlist and
                                 the fast RTL, every output, register, clock,
                                 reset and macro input equal
``make compact-equiv``           final netlist with spares against the fast RTL,
                                 EQUIVALENT; the lp final netlist in its place
                                 is NOT-EQUIVALENT
================================ ==============================================

The proofs hold ``scan_en`` and ``test_mode`` at 0, and leave registers free.

Sign-off
--------

``make signoff-compact`` (compact-02)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dtt_sector_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration has no frozen table, since outline, pins and placement
are all new. The floorplan check holds the pin sides and order instead. The
own checks on the database with spares pass: clock insertion at every corner
and mode, SLVT share 9.8%, scan shift through all 17 chains (15,208
flip-flops), the four-state outputs on RTL and netlist, the floorplan check
(26 items), the spare report (528 spares in 48 groups, only fill replaced,
every other net's wiring held) and the hand-off views, whose port arcs match
the routed block within 2 ps at three corners. Global routing ends 4 tracks
over, which is listed with its cause in ``signoff/pending``.

Release 1.5 (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
signoff-13) built the compact database again with the same final DEF and
ended with the release bars::

    SIGNOFF PASS dtt_sector_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found the figures equal to compact-02.

``make signoff-compact SIGNOFF_FLAGS=--record`` at commit 9b7434e
(compact-03), with a grid for each track store, gave the same 15 figures::

    SIGNOFF PASS dtt_sector_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.6 (signoff-14, commit ``dbc34b2``) built this database again from
a clean checkout, with the same final DEFs, and its record check found the
figures equal to compact-03.

The hold repair after global routing leaves some east halo inputs inside
its 5 ps margin, since it keeps setup 25 ps over the limit and a hold buffer
costs about 30 ps at SS there. A second pass that let hold take setup down
to the limit gained 0.4 ps of hold at FF for 12.7 ps of setup at SS and was
not taken (compact-03).

Make targets
------------

============================ ==================================================
Target                       Action
============================ ==================================================
``compact-final``            synthesis and layout to GDS in the compact outline
``compact-spare``            the spare stage with the released 48 groups
``signoff-compact``          sign-off of the database with spares
``compact-floorplan-check``  the floorplan check with the compact outline
``compact-final-checks``     insertion, SLVT share, scan shift, four-state run
``compact-equiv``            final netlist with spares against the fast RTL
``compact-views``,           hand-off views and their port arcs
``compact-views-check``
``compact-power-cells``      standard-cell power against 28.0 mW
``compact-area``             cell area by kind
``compact-halo-link``        halo link margins between two compact sectors
``compact-measure-ends``     worst endpoints by class, by the open timer
============================ ==================================================
