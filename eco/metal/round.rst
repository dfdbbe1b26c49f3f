Metal round
===========

The metal round makes the metal revision's database from the spare
revision's. It narrows the veto to the flags of each output's own inputs and
sets the ``ID`` revision to 3 (specification, Metal fix), as a fix after
base-layer tapeout: it connects spare cells that are already placed, in the
metal and via layers alone, and adds, removes, moves, resizes and swaps no
cell, fill included. The RTL change is ``eco/metal/rtl.patch``, applied after
``eco/veto/rtl.patch`` to a copy of the frozen RTL in ``build/metal/src``. The
round runs on a copy of the spare revision's final database
(``build/metal/start``).

The figures of this record come from the runs that it names, on the database
of the RTL before the mend of the configuration handshake around resets
(``runs/reset-01.rst``). The same round made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

Plan
----

``eco/metal/plan.py`` finds the nets of the fix in the start netlist, by
structure and by function, and writes them as a plan for the round:

* The veto term is the net nearest to both the fire ends
  (``second_word`` bits 8 to 15) and the vertex end (bit 34) that has the
  VETO registers (bit 257 of the configuration copies) behind it. In the
  spare database that is ``veto_net_197``, "VETO and any flag" (DR-33).
* The four flags, each already selected by the crossing's parity, are the
  inputs of the gate in front of the term, told apart by the registers
  behind each (``frame_ferr``, ``hold_west_miss``, ``hold_east_miss``,
  ``first_overflow``).
* The term's loads are split into those on the fire side (two ``OR2x2``)
  and those on the vertex side (pins A1 and B1 of one ``OA33x2``).
* A read of ``ID`` is decoded from existing nets. Every net in the read data
  cone that depends on the APB inputs alone is evaluated over all 2^15
  values of ``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``,
  from the cells' Liberty functions, and the fewest two-input gates whose
  output is exactly "read of address 0" are chosen: one ``AND2x2`` of
  ``veto_net_104`` and ``veto_net_119``.

The fix is then, with term T and the selected flags:

=================== ========== ================================== ===============
Role                Spare      Function                           Drives
=================== ========== ================================== ===============
``halo_flags``      ``OR2x2``  west or east                       ``fire_veto``
``fire_veto``       ``OA21x2`` (halo_flags or frame error) and T  both fire
                                                                  ``OR2x2`` (A)
``vertex_veto``     ``OA21x2`` (frame error or overflow) and T    the vertex
                                                                  ``OA33x2`` (A1,
                                                                  B1)
``id_select``       ``AND2x2`` read of address 0                  ``id_bit``
``id_bit``          ``OR2x2``  read data bit 0 or ``id_select``   output buffer
                                                                  of
                                                                  ``apb_prdata[0]``
=================== ========== ================================== ===============

Because T is VETO and any of the four flags, T and (frame error or overflow)
is VETO and (frame error or overflow), and likewise for the fire side. The
vertex compare path (``first_xnum[0]``, the copy select) gets no new load.

Where an inverter drives the net found as the term, that net is the
complement of T, and T is the inverter's input. The loads of both nets are
sorted into the fire and vertex sides, and each load takes the narrowed term
of its own polarity: an ``OA21x2`` as above for a load of T, and an
``OAI22x1`` with both B inputs on T for a load of the complement.

On the spare database of the mended RTL (signoff-15) the term found is
``veto_net_199``, the complement of T (``veto_net_198``, the output of an
``AO33x2``), and the flags are ``veto_net_189`` to ``veto_net_192``. The
fire bits take T through an ``OR2x2`` with the crossing's parity and the
complement through a ``NAND2x1``, and the vertex bit takes the complement on
pins A1 and B1 of an ``AO32x1``. ``ID`` is decoded by one ``AND2x2`` of
``veto_net_112`` and ``veto_net_104``:

========================== ============ ====================== =============
Role                       Spare        Spare cell             Distance to
                                                               its cells
========================== ============ ====================== =============
``halo_flags``             ``OR2x2``    ``spare_2_OR2x2_0``    5.6 um
``fire_veto``              ``OA21x2``   ``spare_2_OA21x2_0``   13.2 um
``fire_veto_complement``   ``OAI22x1``  ``spare_2_OAI22x1_0``  14.5 um
``vertex_veto_complement`` ``OAI22x1``  ``spare_15_OAI22x1_0`` 10.5 um
``id_select``              ``AND2x2``   ``spare_14_AND2x2_0``  18.2 um
``id_bit``                 ``OR2x2``    ``spare_15_OR2x2_0``   17.0 um
========================== ============ ====================== =============

Five pins are moved, and 18 nets are routed with every other net held.
``make metal-equiv`` proves the round's netlist equal to the metal RTL
(EQUIVALENT). The tables below are those of metal-01.

Round
-----

``eco/metal/round.tcl`` takes, for each role, the nearest spare of its kind
that no earlier fix used (``eco/spare/used.txt``), measured from the cells
that its inputs come from and its output goes to. It frees the spare's tied
inputs, connects it as planned and moves the planned pins. The 17 changed
nets (five new, the term, the four flags, two read decode nets, the old read
data bit 0 net and the five tie nets that lost a spare) are routed with every
other net held, as in the spare stage (``eco/route_held.tcl``). The round
writes the spares it used into ``eco/spare/used.txt``, which the next fix
reads, and ``make metal-used-check`` holds the committed table to the
round's.

=================== ========================= ====================
Role                Spare                     Distance to its cells
=================== ========================= ====================
``halo_flags``      ``spare_3_OR2x2_0``       6.6 um
``fire_veto``       ``spare_2_OA21x2_0``      12.5 um
``vertex_veto``     ``spare_15_OA21x2_0``     4.2 um
``id_select``       ``spare_14_AND2x2_0``     16.8 um
``id_bit``          ``spare_15_OR2x2_0``      3.1 um
=================== ========================= ====================

Count
-----

From ``make metal-count`` (``eco/count_cells.py`` and
``eco/touched_units.py``), against the spare database:

=========================================== =============================
Kind                                        Cells
=========================================== =============================
spares used                                 5 (2 ``OA21x2``, 2 ``OR2x2``,
                                            1 ``AND2x2``)
existing cells reconnected                  4 (``u_decision``: 3,
                                            ``u_apb``: 1, the output
                                            buffer of ``apb_prdata[0]``)
added, removed, moved, resized, swapped     0
nets with new wiring                        17 of 91,533
=========================================== =============================

Over all rounds against the base database (timing round, veto round, spare
stage and this round), 1,861 of the base's 84,189 cells are touched (2.21%),
within the 6% of the specification. That count takes the 528 spares as added
cells and the used spares and reconnected cells as touched.

Masks
-----

The rerouted nets use every signal layer from M1 to M7, so the fix changes
the masks of M1 to M7 and V1 to V6. The base layers (every cell, fill
included, in its place) and M8, M9, V7 and V8 are unchanged, which the
sign-off of ``dtt_sector_metal`` checks with ``base_layers`` and ``layers``
in its frozen table. A fix that kept each changed net's old wiring and
added only new branches would change fewer masks. That was not attempted.

Timing
------

Setup slack at SS in ``func`` mode, read from the extracted parasitics of
the start and final databases in a one-off session:

=========================== ============= =============
End                         Spare (ps)    Metal (ps)
=========================== ============= =============
``second_word[34]`` vertex  +15.8         +15.3
``second_word`` bits 8-15   +93.4 to      +42.9 to
                            +120.4        +70.1
``apb_prdata[0]``           +615.9        +619.0
=========================== ============= =============

The fire bits lose about 50 ps to the two spares and their wiring, and keep
at least +42.9 ps. The vertex bit loses 0.5 ps.

Equivalence
-----------

=============================================== ===========================
Proof                                           Result
=============================================== ===========================
round netlist against the patched RTL           EQUIVALENT
(``make metal-equiv``)
round netlist with its VETO registers held at   EQUIVALENT
0 against the veto RTL reading revision 3
(``make metal-equiv-off``)
the same with the registers held at 1           NOT-EQUIVALENT at
(``METAL_HELD_VALUE=1``)                        ``apb_prdata[8]``, as it
                                                must be
=============================================== ===========================

The first plan took ``apb_paddr[5]`` inverted, because a repair put an
inverter in place of that port's input buffer, and the round's netlist was
not equivalent at ``apb_prdata[0]``. The plan now takes the ports themselves
as its variables (run record metal-01).
