Revisions
=========

The ``dtt_sector`` block is delivered as eight routed databases, one for each
revision, and each is signed off by a configuration of its own in
``signoff/``. The first seven have the same outline (die 190.512 x 136.08 um)
and pins. The first five also share their clock tree buffers, while the lp
and fast revisions are placed and routed again. The compact revision is the
fast revision in a die of 187.056 x 133.38 um with the east halo pins
mirrored.

+----------+--------------------+------------+--------------+------------+--------------+
| revision | clk                | clocks per | pair tests   | largest    | ``ID``       |
|          |                    | crossing   | per crossing | latency    |              |
+==========+====================+============+==============+============+==============+
| base     | 756 ps, 1.323 GHz  | 33         | 330          | 50 clocks  | 0x4454_0A01  |
+----------+--------------------+------------+--------------+------------+--------------+
| ECO      | 734 ps, 1.363 GHz  | 34         | 340          | 50 clocks  | 0x4454_0A01  |
+----------+--------------------+------------+--------------+------------+--------------+
| veto     | 734 ps, 1.363 GHz  | 34         | 340          | 50 clocks  | 0x4454_0A02  |
+----------+--------------------+------------+--------------+------------+--------------+
| spare    | 734 ps, 1.363 GHz  | 34         | 340          | 50 clocks  | 0x4454_0A02  |
+----------+--------------------+------------+--------------+------------+--------------+
| metal    | 734 ps, 1.363 GHz  | 34         | 340          | 50 clocks  | 0x4454_0A03  |
+----------+--------------------+------------+--------------+------------+--------------+
| lp       | 734 ps, 1.363 GHz  | 34         | 340          | 50 clocks  | 0x4454_0A03  |
+----------+--------------------+------------+--------------+------------+--------------+
| fast     | 712 ps, 1.403 GHz  | 35         | 350          | 51 clocks  | 0x4454_0A04  |
+----------+--------------------+------------+--------------+------------+--------------+
| compact  | 712 ps, 1.403 GHz  | 35         | 350          | 51 clocks  | 0x4454_0A04  |
+----------+--------------------+------------+--------------+------------+--------------+

+----------+--------------------------+----------------------------------------------------+----------------------------+
| revision | sign-off configuration   | database                                           | RTL                        |
+==========+==========================+====================================================+============================+
| base     | ``dtt_sector``           | ``build/dtt_sector/layout/.../base/6_final.*``     | frozen at ``cc50404``,     |
|          |                          |                                                    | with the reset mend of     |
|          |                          |                                                    | ``2279fd7`` and            |
|          |                          |                                                    | ``d7f0b67``                |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| ECO      | ``dtt_sector_eco``       | ``build/eco/layout/.../eco/6_final.*``             | the same                   |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| veto     | ``dtt_sector_veto``      | ``build/veto/layout/.../veto/6_final.*``           | the same with              |
|          |                          |                                                    | ``eco/veto/rtl.patch``     |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| spare    | ``dtt_sector_spare``     | ``build/spare/layout/.../spare/6_final.*``         | the veto revision's        |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| metal    | ``dtt_sector_metal``     | ``build/metal/layout/.../metal/6_final.*``         | the veto revision's with   |
|          |                          |                                                    | ``eco/metal/rtl.patch``    |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| lp       | ``dtt_sector_lp``        | ``build/lp/spare/layout/.../spare/6_final.*``      | the metal revision's with  |
|          |                          |                                                    | ``eco/lp/rtl.patch``       |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| fast     | ``dtt_sector_fast``      | ``build/fast/spare/layout/.../spare/6_final.*``    | the lp revision's with     |
|          |                          |                                                    | ``eco/fast/rtl.patch``     |
+----------+--------------------------+----------------------------------------------------+----------------------------+
| compact  | ``dtt_sector_compact``   | ``build/compact/spare/layout/.../spare/6_final.*`` | the fast revision's        |
+----------+--------------------------+----------------------------------------------------+----------------------------+

Throughput and latency are measured by the testbench's workload runs in
sign-off.

Base revision
-------------

.. figure:: layout.png
   :alt: Routed layout of the base revision

   The routed base, with every placed standard cell coloured by its unit and
   the register-file macros hatched. The four track links enter at the north
   edge into the selection lanes and histograms, whose 16 macros form the row
   across the die. Below it the window scan sits on the west side between the
   halo links on the west and east edges, and the four track-store macros feed
   the pair ring and the ten pair testers that fill the south half, where the
   decision word and APB leave the block. The picture is drawn by
   ``make picture`` (``scripts/layout_picture.py``) from the routed DEF that
   signoff-15 signs off.

The base is the routed database of the RTL frozen at ``cc50404`` with the
reset mend of commits ``2279fd7`` and ``d7f0b67``, at 756 ps. The mend makes
the committed configuration clear only when both reset pins are low at one
``pclk`` edge, and decides each commit in one flip-flop
(``runs/reset-01.rst``). The base is laid out from the synthesis of that
RTL, and ECO round 1, the veto round, the spare stage and the metal round
are made on the chain from its routed database. It was repaired with 40 ps
of setup margin, so it already meets 734 ps before the first ECO round
(+14.8 ps by the layout tool at the start of the round).

ECO revision
------------

The ECO revision is the base's routed database after the ECO rounds, at
734 ps. ECO round 1 mainly repairs hold at the track and halo link inputs.
Its record is ``eco/round1.rst``, which gives the paths, the touched cells,
the equivalence and the sign-off.

Veto revision
-------------

The veto revision adds the error veto of the trigger bits (specification,
Veto). When VETO (bit 8 of ``VTX_COUNT``) is set, a crossing with a frame
error, a missing halo word or a store overflow has its fire and vertex bits
at 0.

The revision is a functional ECO on the ECO database. Make applies the RTL,
model and testbench patches of ``eco/veto`` to copies in ``build/veto/src``.
The round then builds into the routed database the logic that a synthesis of
the patched RTL gives for the four new registers and the twelve changed
endpoints. Its record is ``eco/veto/round.rst``, which gives the logic
changed, the touched cells, the chains, the equivalence and the sign-off.

Spare revision
--------------

The spare revision is the veto database with 48 groups of 11 spare cells
(528 cells, 0.25% of the core) in fill sites. They are placed by a scripted
stage that moves no other cell and routes only the spares' nets, with the
wiring of every other net held. The stage places a fixed count of 48
groups, because the veto database alone fills the core to 63.16%, above the
63% target from which the count was once sized. Its record is
``eco/spare/stage.rst``, which
gives the steps, the size, the groups by unit, the chains, the timing and the
checks.

.. figure:: layout_spare.png
   :alt: Spare revision, spare cells enlarged

   The spare revision drawn by ``make spare-picture`` from the database
   that signoff-15 signs off, with each spare cell enlarged to be seen.

Metal revision
--------------

The metal revision narrows the veto to each output's own flags
(specification, Metal fix). It is made from six of the spare cells (two
OR2x2, an OA21x2, two OAI22x1 and an AND2x2) in the metal and via layers
alone, and no cell is added, removed, moved or resized.

In the veto database the veto term is driven through an inverter, and the
fire bits use both the term (an OR2 with the parity) and its complement (a
NAND2). The round's plan therefore takes the inverter's input as the term
and sorts the loads of both nets into the fire and vertex sides. It
narrows the term's fire load with an OA21 and the complement's fire and
vertex loads with an OAI22 each, which moves five pins.
Sign-off checks the base layers and the power layers M8, M9, V7 and V8
against the spare database. Its record is ``eco/metal/round.rst``, which
gives the plan, the spares used, the count, the masks, the timing and the
equivalence.

lp revision
-----------

The lp revision is a later full-mask stepping with the metal revision's
function and clock gates (specification, Clock gating). Each register-file
port is clocked only when it reads or writes, and synthesis gates the
register groups that hold in most clocks, chosen from the workload's load
shares (``runs/power-02.rst``). The revision is built by make from its RTL
through synthesis and layout on the released floorplan, and it gets the spare
revision's 48 spare groups. On the layout before the reset mend its power on
the workload was 70.9 mW against the metal revision's 210.4 mW, and that of
the standard cells alone 25.3 mW against 33.2 mW (lp-01). On the present
layout they are 71.2 mW and 25.7 mW (lp-02).

Its records are ``eco/lp/lp.rst``, which gives the gates by group, the power,
the timing, the spares, the proofs and the sign-off, and ``eco/lp/rtl.rst``,
which gives its RTL patch and tests.

.. figure:: layout_lp.png
   :alt: lp revision, clock gates and spare cells enlarged

   The lp revision drawn by ``make lp-picture`` from the database of the
   mended RTL whose figures lp-02 recorded, with its 404 clock gates and its
   spare cells enlarged.

fast revision
-------------

The fast revision is the lp stepping's speed grade for 35 clocks per
crossing at 712 ps (specification, Framing and Revisions). A start is
accepted in the 34th to 36th clock of a frame, the pair slot runs up to 35
clocks, and ``ID`` reads revision 4. The largest frame length is one RTL
parameter. The RTL built at 34 clocks is proved equal to the lp RTL, and the
lp revision's own checks pass on it.

The lp database missed 712 ps by 5.3 ps in sign-off (``runs/speed-01.rst``),
which was traced to the lp flow's routability target. The fast flow has no
such target, and it gates the groups that have a synchronous reset too
(``runs/fast-01.rst``). Its layout meets 712 ps with 3.9 ps to spare at SS
(signoff-15).

Its records are ``eco/fast/fast.rst``, which gives the timing classes and
fixes, the gates, the layout, the power, the proofs and the sign-off,
``eco/fast/rtl.rst``, which gives its RTL patch, and ``eco/fast/bench.rst``,
which gives its bench runs, cases and mutants.

.. figure:: layout_fast.png
   :alt: fast revision, clock gates and spare cells enlarged

   The fast revision drawn by ``make fast-picture`` from the database that
   signoff-15 signs off, with its 440 clock gates and its spare cells
   enlarged.

compact revision
----------------

The compact revision is the fast revision's RTL, unchanged, in an outline of
its own for a ring that is laid out again (specification, Revisions). Its die
of 187.056 x 133.38 um (24,949.5 um2) is 3.8% smaller. The four track stores
stand at the west and east edges of the core with their pins facing the
logic, so no bundle crosses them. The east halo pins mirror the west ones, so
that abutted sectors wire straight across.

Hold is repaired to 5 ps over the limit inside the block and to 20 ps over
it at the link inputs, whose budgets refer to a register that moves after
routing. These margins were chosen to save standard-cell area
(``runs/area-01.rst``, ``runs/compact-01.rst``, ``runs/compact-02.rst``),
and in signoff-15 the cells take 12,177 um2 against the fast revision's
12,502 um2. The revision meets 712 ps with 30.8 ps to spare at SS, at 63.0%
utilization. Each track store has a power grid of its own, so that every
VSS strip of the stacked stores has a via (``runs/compact-03.rst``).

Its record is ``eco/compact/compact.rst``, which gives the outline and
floorplan, the cell area by kind, the timing, the clocks, the power, the
proofs, the sign-off and the make targets.

.. figure:: layout_compact.png
   :alt: compact revision, clock gates and spare cells enlarged

   The compact revision drawn by ``make compact-picture`` from the database
   that signoff-15 signs off, with its 440 clock gates and its spare cells
   enlarged.

Status
------

Every revision carries the mended RTL, and every database was made again by
make from the committed files. Release 1.7 (commit ``7344636``, run
signoff-16, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone,
``runs/signoff-16.rst``) signed off all eight revisions with the release
bars. The record check of each compared its figures with those recorded by
signoff-15 (lp-02 for lp) and found them equal.

========== ======================== =========================================
revision   configuration            verdict
========== ======================== =========================================
base       ``dtt_sector``           SIGNOFF PASS, 30 checks (signoff-16)
ECO        ``dtt_sector_eco``       SIGNOFF PASS, 30 checks (signoff-16)
veto       ``dtt_sector_veto``      SIGNOFF PASS, 30 checks (signoff-16)
spare      ``dtt_sector_spare``     SIGNOFF PASS, 30 checks (signoff-16)
metal      ``dtt_sector_metal``     SIGNOFF PASS, 30 checks (signoff-16)
lp         ``dtt_sector_lp``        SIGNOFF PASS, 30 checks (signoff-16)
fast       ``dtt_sector_fast``      SIGNOFF PASS, 30 checks (signoff-16)
compact    ``dtt_sector_compact``   SIGNOFF PASS, 29 checks (signoff-16)
========== ======================== =========================================

Of the 71 parts of the two sign-off groups of signoff-16, 68 passed. The
three that failed are listed in ``signoff/pending``: the fast mutant
``touch_clear_over_mark`` of the changed lines, and the views checks of fast
and compact, whose hand-off model gives hold at ``apb_paddr[2]`` and
``apb_paddr[3]`` up to 5.7 ps away from the routed block. Every other part
passed, among them every own check, count, proof and views check of the
base, ECO, veto, spare, metal and lp revisions, the lp lockstep and gate
checkers, the fast gate monitors and the three standard-cell power bounds.

Targets and results
-------------------

Every target is given below with its limit and its state over the eight
revisions. The figures are those of signoff-16 (release 1.7) where no other run is
named; they equal those recorded by signoff-15 and lp-02.

+--------------------------------+----------------------------------------------+--------------------------+
| target                         | limit                                        | state                    |
+================================+==============================================+==========================+
| setup, SS with 5% OCV          | 3% uncertainty (22.7 ps)                     | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| hold, every corner             | 8 ps uncertainty                             | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| APB clock, scan shift          | APB 10 ns and asynchronous, shift 100 MHz    | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| port budgets                   | 45% track in, 50% decision out, 65% halo,    | met                      |
|                                | 40% APB                                      |                          |
+--------------------------------+----------------------------------------------+--------------------------+
| clock insertion delay          | at most 380 ps                               | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| port register skew             | 5% of the period                             | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| SLVT share                     | at most 35% of cells                         | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| utilization, aspect            | 63%, 1.4:1, fixed outline                    | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| routing                        | signals on M1 to M7                          | met except by lp, fast   |
|                                |                                              | and compact              |
+--------------------------------+----------------------------------------------+--------------------------+
| static IR drop                 | at most 3% per rail                          | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| power on the workload          | reported                                     | estimate                 |
+--------------------------------+----------------------------------------------+--------------------------+
| decision latency               | at most 53 clocks                            | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| pair tests per crossing        | at least 330 (T = 10, C = 33)                | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| instances touched by ECO       | at most 6%                                   | met                      |
| rounds                         |                                              |                          |
+--------------------------------+----------------------------------------------+--------------------------+
| ECO equivalence                | proved                                       | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| mutants caught                 | 85% of 30, 70% of 20 in control              | met, with one fast       |
|                                |                                              | survivor on the changed  |
|                                |                                              | lines                    |
+--------------------------------+----------------------------------------------+--------------------------+
| coverage                       | 90% lines and branches                       | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| whole sign-off, release bars   | SIGNOFF PASS                                 | met: SIGNOFF PASS for    |
|                                |                                              | all eight with the       |
|                                |                                              | release bars             |
|                                |                                              | (signoff-16)             |
+--------------------------------+----------------------------------------------+--------------------------+
| hand-off views                 | port arcs of the models as the block's       | met except by fast and   |
|                                |                                              | compact                  |
+--------------------------------+----------------------------------------------+--------------------------+

The figures of the base, ECO, veto and spare revisions are as follows.

+------------------------+------------------------+------------------------+------------------------+------------------------+
| target                 | base, 756 ps           | ECO, 734 ps            | veto, 734 ps           | spare, 734 ps          |
+========================+========================+========================+========================+========================+
| setup, SS with 5% OCV  | +43.0 ps               | +20.5 ps               | +20.9 ps               | +20.3 ps               |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| hold, every corner     | +7.3 ps at FF          | +8.2 ps at FF          | +8.2 ps at FF          | +8.6 ps at FF          |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| APB clock, scan shift  | crossings pass, shift  | crossings pass, shift  | crossings pass, shift  | crossings pass, shift  |
|                        | setup +829.6 ps        | setup +829.6 ps        | setup +514.8 ps        | setup +513.1 ps        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| port budgets           | slack met in every     | slack met in every     | slack met in every     | slack met in every     |
|                        | mode                   | mode                   | mode                   | mode                   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| clock insertion delay  | 285.7 ps (own check)   | 285.7 ps (own check)   | 285.7 ps (own check)   | 285.9 ps (own check)   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| port register skew     | 9.8 ps                 | 9.8 ps                 | 9.7 ps                 | 11.8 ps                |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| SLVT share             | 6.5%                   | 6.4%                   | 6.4%                   | 6.4%                   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| utilization, aspect    | 63.0%, 1.400:1         | 63.1%                  | 63.2%                  | 63.4% with spares      |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| routing                | 0 router violations,   | 0 router violations,   | 0 router violations,   | 0 router violations,   |
|                        | DRC and LVS pass       | DRC and LVS pass       | DRC and LVS pass       | DRC and LVS pass       |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| static IR drop         | 1.73% VDD, 1.29% VSS   | 1.77% VDD, 1.32% VSS   | 1.77% VDD, 1.32% VSS   | 1.77% VDD, 1.32% VSS   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| power on the workload  | 205.2 mW               | 210.3 mW               | 210.3 mW               | 210.5 mW               |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| decision latency       | 50                     | 50                     | 50                     | 50                     |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| pair tests per         | 330                    | 340 (34 clocks)        | 340 (34 clocks)        | 340 (34 clocks)        |
| crossing               |                        |                        |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| instances touched by   |                        | 1.06% of the base's    | 0.37% in the round,    | 528 spares in fill     |
| ECO rounds             |                        | cells                  | 1.43% of the base's    | sites, no other start  |
|                        |                        |                        | cells over all rounds  | cell moved             |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| ECO equivalence        |                        | EQUIVALENT with the    | EQUIVALENT with the    | EQUIVALENT with the    |
|                        |                        | frozen netlist         | veto RTL, and with     | veto RTL and with the  |
|                        |                        |                        | VETO held at 0 with    | veto netlist           |
|                        |                        |                        | the frozen netlist     |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| mutants caught         | 93.3%, 100%            | 93.3%, 100%            | 93.3%, 100%            | 93.3%, 100%            |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| coverage               | 100%, 99.8%            | 100%, 99.8%            | 100%, 99.8%            | 100%, 99.8%            |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| whole sign-off,        | SIGNOFF PASS (release  | SIGNOFF PASS (release  | SIGNOFF PASS (release  | SIGNOFF PASS (release  |
| release bars           | 1.7, signoff-16)       | 1.7, signoff-16)       | 1.7, signoff-16)       | 1.7, signoff-16)       |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| hand-off views         | port arcs within 2 ps, | port arcs within 2 ps, | port arcs within 2 ps, | port arcs within 2 ps, |
|                        | 16 views               | 16 views               | 16 views               | 16 views               |
+------------------------+------------------------+------------------------+------------------------+------------------------+

The figures of the metal, lp, fast and compact revisions are as follows.

+------------------------+------------------------+------------------------+------------------------+------------------------+
| target                 | metal, 734 ps          | lp, 734 ps             | fast, 712 ps           | compact, 712 ps        |
+========================+========================+========================+========================+========================+
| setup, SS with 5% OCV  | +11.2 ps               | +19.4 ps               | +3.9 ps                | +30.8 ps               |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| hold, every corner     | +8.3 ps at FF          | +2.3 ps at FF          | +3.0 ps at FF          | +4.7 ps at FF          |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| APB clock, scan shift  | crossings pass, shift  | crossings pass, shift  | crossings pass, shift  | crossings pass, shift  |
|                        | setup +510.2 ps        | setup +800.8 ps        | setup +873.7 ps        | setup +903.3 ps        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| port budgets           | slack met in every     | slack met in every     | slack met in every     | slack met in every     |
|                        | mode                   | mode                   | mode                   | mode                   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| clock insertion delay  | 285.9 ps (own check)   | 291.4 ps (own check)   | 303.3 ps (own check)   | 266.0 ps (own check)   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| port register skew     | 11.8 ps                | 17.1 ps                | 15.8 ps                | 12.6 ps                |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| SLVT share             | 6.4%                   | 8.6%                   | 8.3%                   | 9.4%                   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| utilization, aspect    | 63.4% with spares      | 62.7% with spares      | 62.0% with spares      | 63.0% with spares      |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| routing                | 0 router violations,   | 0 router violations,   | 0 router violations,   | 0 router violations,   |
|                        | DRC and LVS pass       | DRC and LVS pass       | DRC and LVS pass       | DRC and LVS pass       |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| global route overflow, | none listed            | 35 tracks over         | 27 tracks over         | 27 tracks over         |
| listed                 |                        | (pending)              | (pending)              | (pending)              |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| static IR drop         | 1.77% VDD, 1.32% VSS   | 0.45% VDD, 0.36% VSS   | 0.51% VDD, 0.50% VSS   | 0.54% VDD, 0.40% VSS   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| power on the workload  | 210.5 mW               | 71.2 mW                | 70.2 mW (goal 135 mW)  | 70.4 mW (goal 135 mW)  |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| standard cells alone   | 33.2 mW                | 25.7 mW                | 24.5 mW (goal 28.0 mW) | 24.8 mW (goal 28.0 mW) |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| decision latency       | 50                     | 50                     | 51                     | 51                     |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| pair tests per         | 340 (34 clocks)        | 340 (34 clocks)        | 350 (35 clocks)        | 350 (35 clocks)        |
| crossing               |                        |                        |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| instances touched by   | 0.01% in the round (6  | a new stepping, with   | a new stepping, with   | a new layout of the    |
| ECO rounds             | spares, 4 cells),      | 528 spares placed and  | 528 spares placed and  | fast RTL, with 528     |
|                        | 2.11% of the base's    | nothing else moved     | nothing else moved     | spares placed          |
|                        | cells over all rounds  |                        |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| ECO equivalence        | EQUIVALENT with the    | with the lp RTL, and   | with the fast RTL, and | with the fast RTL      |
|                        | metal RTL, and with    | the lp RTL with the    | the fast RTL with the  |                        |
|                        | VETO held at 0 with    | metal RTL (gates as    | lp RTL                 |                        |
|                        | the frozen netlist     | enables, wrappers      |                        |                        |
|                        |                        | proved after reads)    |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| mutants caught         | 93.3%, 100%            | 93.3%, 100%            | 93.3%, 100%            | 93.3%, 100%            |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| mutants of the changed | 25 of 25               | 20 of 20               | 28 of 29 (pending)     | none, the RTL is the   |
| lines                  |                        |                        |                        | fast revision's        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| coverage               | 100%, 99.8%            | 100%, 99.8%            | 100%, 99.8%            | 100%, 99.8%            |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| whole sign-off,        | SIGNOFF PASS (release  | SIGNOFF PASS (release  | SIGNOFF PASS (release  | SIGNOFF PASS (release  |
| release bars           | 1.7, signoff-16)       | 1.7, signoff-16)       | 1.7, signoff-16)       | 1.7, signoff-16)       |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| hand-off views         | port arcs within 2 ps, | port arcs within 2 ps, | two hold arcs up to    | two hold arcs up to    |
|                        | 16 views               | 16 views               | 5.7 ps off (pending)   | 5.7 ps off (pending)   |
+------------------------+------------------------+------------------------+------------------------+------------------------+

Power and drop are estimates. The register files have only the kit's
placeholder Liberty power, a fixed energy on every edge of their two clocks
(7.25 mW each at 756 ps, 7.46 mW at 734 ps), and sign-off adds the assumed
1.4 mW of the locked limits to each. The 20 register files therefore account
for 173.0 mW of the base's 205.2 mW and for 177.2 mW of the 210.3 to
210.5 mW of the ECO, veto, spare and metal revisions, in the power and in
the currents of the drop alike. Without them the block draws 32.2 mW (base)
and 33.1 to 33.2 mW (ECO to metal). The integration notes, section Power,
give the split by group and kind, from which a chip budget can replace the register files' share
(``runs/power-01.rst``). Paths through the register files are timed on their
typical-only view, so those figures are estimates too.

Known weaknesses
----------------

Listed misses
~~~~~~~~~~~~~

The rows of ``signoff/pending`` are the targets that a revision misses and
that sign-off accepts as listed.

+--------------------------+----------+--------------------------------+-----------+--------------+
| row                      | revision | target missed                  | figure    | run          |
+==========================+==========+================================+===========+==============+
| ``lp-global-route``      | lp       | global route overflow          | 35 tracks | lp-02        |
|                          |          |                                |           | layout       |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``fast-global-route``    | fast     | global route overflow          | 27 tracks | signoff-15   |
|                          |          |                                |           | layout       |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``fast-mutants``         | fast     | mutants of the changed lines   | 28 of 29  | signoff-14   |
|                          |          | caught                         |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``compact-global-route`` | compact  | global route overflow          | 27 tracks | signoff-15   |
|                          |          |                                |           | layout       |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``fast-views-check``     | fast     | hand-off model's port arcs     | 5.68 ps   | signoff-15   |
|                          |          | within 2 ps of the block       |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``compact-views-check``  | compact  | hand-off model's port arcs     | 5.67 ps   | signoff-15   |
|                          |          | within 2 ps of the block       |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+

The overflow figures are the gcell edges over the adjusted capacity, and the
tracks over it, at the end of global routing in the layout logs of the
databases that release 1.7 signs off (signoff-16, the same as in signoff-15
and lp-02). The
sign-offs find no router violation and pass the routing check.

=========== ============== ===============
revision    gcell edges    tracks over
=========== ============== ===============
lp          35             35
fast        27             27
compact     27             27
=========== ============== ===============

In lp and fast most of the overflow lies over track stores 1 and 2 (28 of
35 tracks and 20 of 27), as in their earlier layouts, which ended with 14
and 28 tracks. In compact, whose stores stand at the west and east edges, 26
of the 27 tracks lie in the open core east of the middle, where the earlier
layout had 4 at a register file's pin edge and in the pair ring
(``runs/congestion-02.rst``). No layout change was tried on them.

The views checks of fast and compact fail on the hold arcs of
``apb_paddr[2]`` and ``apb_paddr[3]``, where the hand-off Liberty model is
up to 5.7 ps pessimistic against the routed block at SS (3.6 ps at TT,
2.6 ps at FF). The offset was traced to the model writer: the block gives
the same slack with the model's parasitics and with either set of
constraints, and the offset does not change with the port and clock
transitions (``runs/signoff-15.rst``, Traced after the run). OpenROAD's own
model writer is 16 ps optimistic on the same arc, so it cannot stand in.

One of the 29 mutants of the fast revision's changed lines survives,
because no stimulus reaches the clock it changes, so ``make fast-mutants``
fails (signoff-16, as in signoff-15 and signoff-14).

Every revision
~~~~~~~~~~~~~~

- Two mutants survive that no port can see, in every revision.
  ``tb/README.rst`` gives the argument.
- The halo link's hold margin between two sectors is given in the
  integration notes. The hand-off Liberty model reads hold at the halo inputs
  up to about 10 ps better than the netlist with its parasitics
  (``runs/views-01.rst``).
- The equivalence proofs hold scan off and do not look at glitches or
  crossings.
- Power and static drop are estimates, and so are the figures of paths
  through the register files (see Targets and results).
- The bench runs ``reset_order``, ``reset_bound`` and ``reset_commit`` are
  not in sign-off's bench, coverage or mutants. Sign-off's bench takes at
  most twelve runs and each design file lists twelve, so these runs are in
  ``make sim`` and in the revision benches of CI and ``make signoff``.
- The reset-cone check allows the commit decision flip-flop and the
  pipeline data behind the lane, tester and scan clock gates. Those entries
  rest on an argument, each group read in the RTL and netlists, and not on
  a proof (``runs/reset-01.rst``).

Base database
~~~~~~~~~~~~~

- Global routing of the base ends with 276 tracks over the adjusted
  capacity on 276 gcell edges, while the router ends with no violation (the
  layout of signoff-15). The earlier layout had 354, one or two over the
  adjusted capacity at the inner track stores (``runs/congestion-01.rst``).
  Of the 276 tracks, 145 lie over and beside track stores 1 and 2, 42 at
  histogram register files, 1 over track store 3 and 88 in the open core
  between those stores and the histogram row (``runs/congestion-02.rst``).
  The ECO, veto, spare and metal revisions are built on this routed
  database.

Veto
~~~~

- No mutant of sign-off's draw falls on the changed lines. A one-off probe
  of eleven hand-made mutants covers them instead (``runs/veto-01.rst``).
- Its sign-off leaves placement out of the frozen items, because the round
  removes 63 cells.

Spare and metal
~~~~~~~~~~~~~~~

- In the metal revision the 25 mutants of the changed lines are a make target
  (``make metal-mutants``).
- The metal fix reroutes its nets whole, so it changes the masks of M1 to
  M7 and V1 to V6. Keeping the old wiring and adding branches would change
  fewer.
- The metal round's plan was generalized for a veto term behind an
  inverter, and it has been proved only on the present veto database
  (``make metal-equiv``). Another synthesis of the veto RTL can give the
  term another shape.
- The spare flip-flops invert the output of the chains that hold an odd
  number of them.

lp
~~

- The clock skew at the registers is 35.1 ps (20.9 ps in the metal
  revision) and the mean clock arrival at SS is 9.6 ps later than the metal
  revision's (lp-02 against signoff-15), so lp sectors must not share a ring
  with sectors of another revision.
- Synthesis did not gate the listed groups that have a synchronous reset
  beside their enable (662 bits, first given as 1,036), because it found no
  reset input in the whole block. The fast revision names the resets and
  gates them.
- The proof of the lp RTL against the metal RTL boxes the register-file
  wrappers, which a separate proof covers after reads only. Both rest on the
  rule that read data are used only in the clock after a read, which
  simulation checks.

fast
~~~~

- Setup at SS has only +3.9 ps of slack, on a tester path, and hold at FF
  only +3.0 ps, at the scan input of a configuration register
  (``u_cfg.cfg1[200]``). The mean clock arrival at SS is 260.6 ps, 18.3 ps
  later than in the metal revision, so fast sectors must not share a ring
  with sectors of another revision.
- Its endpoint report, run in the layout tool, read the worst tester compare
  4.4 ps below sign-off's figure, because that tool's delay calculator counts
  two gate inputs on one net as switching together (``runs/area-01.rst``).
  The compact revision's report uses the open timer and agrees with sign-off.
- The fast mutant that survives is proved to change nothing on any reachable
  state (``make fast-touch-proof``), but the bench still cannot see it.

compact
~~~~~~~

- The extra hold margin at the link inputs costs setup there. The worst
  setup path, +30.8 ps at SS, is a halo input (``halo_w_in_data[48]``). The
  worst hold, +4.7 ps at FF, is the scan input of a tester register fed from
  the neighbouring tester.
- On the layout before the mend the flow's hold repair after global route
  left 24 east halo inputs inside its 5 ps margin, because it keeps setup
  25 ps over the limit and one hold buffer costs about 30 ps at SS there. A
  pass that let hold take setup to the limit gained 0.4 ps of hold at FF and
  lost 12.7 ps of setup at SS, and it was not taken (``runs/compact-03.rst``).
  The present layout's repair was not examined.
- No clock gate or tree cell was resized, and the layout tool's power
  recovery resized nothing.
- On the layout before the mend the router's seed moved setup at SS by
  1.0 ps and hold at FF by 0.8 ps (``runs/seed-01.rst``). The placer takes no seed, so the spread with
  placement is unknown.
- Up to compact-02 the lowest of the 19 VSS strips of track stores 0 and 2
  had no via (5.3% of the pin), because the grid's straps over the upper
  store of each stacked pair started above it. The layout tool's drop
  analysis warned of it, while sign-off's grid and drop checks passed. Since
  compact-03 each store has a grid of its own and every strip has a via. The
  same analysis of the other revisions' databases in signoff-13 found no
  block pin with unjoined metal (``runs/compact-03.rst``).

Releases
--------

Every release is signed off by ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of its commit.

+---------+-------------+---------------------------+-------------------------------------------------------------+
| release | commit      | run                       | verdict                                                     |
+=========+=============+===========================+=============================================================+
| 1.0     | ``4d79018`` | signoff-07, 55.8 minutes  | SIGNOFF PASS for ``dtt_sector`` (base, 756 ps) and          |
|         |             |                           | ``dtt_sector_eco`` (ECO, 734 ps), with own checks, ECO      |
|         |             |                           | count and equivalence, and views.                           |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.1     | ``43174c7`` | signoff-09, 72.0 minutes  | SIGNOFF PASS for ``dtt_sector`` (base), ``dtt_sector_eco``  |
|         |             |                           | (ECO) and ``dtt_sector_veto`` (veto, 734 ps), with own      |
|         |             |                           | checks on all three, ECO counts and equivalence proofs,     |
|         |             |                           | views and power split.                                      |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.2     | ``fe727dc`` | signoff-10, 131.5 minutes | SIGNOFF PASS for ``dtt_sector``, ``dtt_sector_eco``,        |
|         |             |                           | ``dtt_sector_veto``, ``dtt_sector_spare`` (spare cells) and |
|         |             |                           | ``dtt_sector_metal`` (metal-only fix), with own checks on   |
|         |             |                           | all five, counts, spare and metal checks, equivalence       |
|         |             |                           | proofs, mutants of the metal fix, views and power split.    |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.3     | ``b932432`` | signoff-11, 184.3 minutes | SIGNOFF PASS for the five revisions of 1.2 and              |
|         |             |                           | ``dtt_sector_lp`` (clock gates, a later stepping), with own |
|         |             |                           | checks on all six, counts, spare, metal and lp checks,      |
|         |             |                           | equivalence proofs, mutants of the metal and lp changes,    |
|         |             |                           | views, power bound and split. The lp floorplan check fails  |
|         |             |                           | on its utilization, a listed miss.                          |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.4     | ``08314a9`` | signoff-12, 243.9 minutes | SIGNOFF PASS for the six revisions of 1.3 and               |
|         |             |                           | ``dtt_sector_fast`` (712 ps, 35 clocks per crossing), with  |
|         |             |                           | own checks on all seven, counts, spare, metal, lp and fast  |
|         |             |                           | checks, equivalence proofs, mutants of the metal, lp and    |
|         |             |                           | fast changes, lp checks on the fast RTL at 34 clocks,       |
|         |             |                           | views, power bounds and split. The lp and fast floorplan    |
|         |             |                           | checks (utilization) and one fast mutant fail, as listed    |
|         |             |                           | misses.                                                     |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.5     | ``31b44d1`` | signoff-13,               | SIGNOFF PASS for the seven revisions of 1.4 and             |
|         |             | 190.1 minutes, two        | ``dtt_sector_compact`` (the fast revision in its own        |
|         |             | sign-offs side by side    | outline of 24,950 um2 at 63.2%), with own checks on all     |
|         |             |                           | eight, counts, spare, metal, lp, fast and compact checks,   |
|         |             |                           | equivalence proofs, mutants of the metal, lp and fast       |
|         |             |                           | changes, lp checks on the fast RTL at 34 clocks, views,     |
|         |             |                           | power bounds and split. The lp and fast floorplan checks    |
|         |             |                           | (utilization) and one fast mutant fail, as listed misses.   |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.6     | ``dbc34b2`` | signoff-14,               | SIGNOFF PASS for the eight revisions of 1.5, the compact    |
|         |             | 124.7 minutes, two        | revision with a power grid for each track store             |
|         |             | sign-offs side by side    | (compact-03), with the checks of 1.5. The lp and fast       |
|         |             |                           | floorplan checks (utilization) and one fast mutant fail, as |
|         |             |                           | listed misses.                                              |
+---------+-------------+---------------------------+-------------------------------------------------------------+
| 1.7     | ``7344636`` | signoff-16,               | SIGNOFF PASS for the eight revisions, every database made   |
|         |             | 169.4 minutes, two        | again with the mended reset handling of the configuration   |
|         |             | sign-offs side by side    | handshake, with the checks of 1.6, the base bench, the      |
|         |             |                           | reset-cone checks and the lp layout's reset port buffers.   |
|         |             |                           | One fast mutant and the views checks of fast and compact    |
|         |             |                           | fail, as listed misses.                                     |
+---------+-------------+---------------------------+-------------------------------------------------------------+

Each release rebuilds every database of the release before it with the same
figures and adds new revisions: release 1.1 adds the veto revision, 1.2 the
spare and metal revisions, 1.3 the lp revision, 1.4 the fast revision and
1.5 the compact revision. Release 1.6 changes only the compact revision's
power grid. Release 1.7 makes every database again from the mended RTL.

The commits between releases 1.4 and 1.5 change documents, run records and
the pending list, and one report recipe that ``make signoff`` does not run
(``fast-clock-gates``), besides the compact revision's files.

The commits between releases 1.5 and 1.6 change documents, run records and
the pending list. They add the fast lockstep with the lp RTL (``make fast-lockstep-lp``,
in CI), which ``make signoff`` does not run. They also give the compact
revision a power grid for each track store (commit ``9b7434e``, run
compact-03), and then move the grid commands that every revision uses into
``flow/pdn_core.tcl`` (commit ``7d7a2cf``). The grids of the base, lp, fast
and compact floorplans keep the same shapes in the same order.

The commits after release 1.6 mend the reset handling of every revision's
RTL (commits ``2279fd7`` and ``d7f0b67``). They add the bench run
``reset_order`` and the reset-cone check, let the metal plan take a veto term
behind an inverter and give the spare stage a fixed count of 48 groups.
Every database is made again from them, and release 1.7 signs them off.
The commits between signoff-15 and release 1.7 add the lp flow's reset port
buffers, hold margin at the link inputs and removal of unloaded clock
buffers, and change documents, run records, the pending list and a triage
script.
