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
| base     | ``dtt_sector``           | ``build/dtt_sector/layout/.../base/6_final.*``     | frozen at ``cc50404``      |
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
   ``make picture`` (``scripts/layout_picture.py``) from the routed DEF of
   signoff-06, which signoff-07 rebuilt unchanged.

The base is the routed database of the RTL frozen at ``cc50404``, at 756 ps.
It was repaired with 40 ps of setup margin, so it already met 734 ps before
the first ECO round (+16.5 ps by the layout tool).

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
wiring of every other net held. Its record is ``eco/spare/stage.rst``, which
gives the steps, the size, the groups by unit, the chains, the timing and the
checks.

.. figure:: layout_spare.png
   :alt: Spare revision, spare cells enlarged

   The spare revision drawn by ``make spare-picture`` from the database of
   spare-01, with each spare cell enlarged to be seen.

Metal revision
--------------

The metal revision narrows the veto to each output's own flags
(specification, Metal fix). It is made from five of the spare cells in the
metal and via layers alone, and no cell is added, removed, moved or resized.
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
revision's 48 spare groups. Its power on the workload falls from 210.4 mW to
70.9 mW, and that of the standard cells alone from 33.2 mW to 25.3 mW.

Its records are ``eco/lp/lp.rst``, which gives the gates by group, the power,
the timing, the spares, the proofs and the sign-off, and ``eco/lp/rtl.rst``,
which gives its RTL patch and tests.

.. figure:: layout_lp.png
   :alt: lp revision, clock gates and spare cells enlarged

   The lp revision drawn by ``make lp-picture`` from the database of lp-01,
   with its 400 clock gates and its spare cells enlarged.

fast revision
-------------

The fast revision is the lp stepping's speed grade for 35 clocks per
crossing at 712 ps (specification, Framing and Revisions). A start is
accepted in the 34th to 36th clock of a frame, the pair slot runs up to 35
clocks, and ``ID`` reads revision 4. The largest frame length is one RTL
parameter. The RTL built at 34 clocks is proved equal to the lp RTL, and the
lp revision's own checks pass on it.

The lp database missed 712 ps by 5.3 ps in sign-off (``runs/speed-01.rst``),
which was traced to the lp flow's routability target. Without that target,
and with the groups that have a synchronous reset now gated too, the fast
layout meets 712 ps with 16.5 ps to spare (``runs/fast-01.rst``).

Its records are ``eco/fast/fast.rst``, which gives the timing classes and
fixes, the gates, the layout, the power, the proofs and the sign-off,
``eco/fast/rtl.rst``, which gives its RTL patch, and ``eco/fast/bench.rst``,
which gives its bench runs, cases and mutants.

.. figure:: layout_fast.png
   :alt: fast revision, clock gates and spare cells enlarged

   The fast revision drawn by ``make fast-picture`` from the database of
   fast-01, with its 442 clock gates and its spare cells enlarged.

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
routing. With these margins the standard cells take 290 um2 less than in the
fast revision (``runs/area-01.rst``, ``runs/compact-01.rst``,
``runs/compact-02.rst``). The revision meets 712 ps with 31.5 ps to spare at
63.2% utilization. Since compact-03 each track store has a power grid of its
own (see Known weaknesses).

Its record is ``eco/compact/compact.rst``, which gives the outline and
floorplan, the cell area by kind, the timing, the clocks, the power, the
proofs, the sign-off and the make targets.

.. figure:: layout_compact.png
   :alt: compact revision, clock gates and spare cells enlarged

   The compact revision drawn by ``make compact-picture`` from the database
   of compact-03 (the same picture as compact-02's), with its 442 clock
   gates and its spare cells enlarged.

Status
------

All eight revisions give SIGNOFF PASS with the release bars. Release 1.6 is
made (see Releases) with the three listed misses of release 1.4.
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``dbc34b2`` (run signoff-14, ``runs/signoff-14.rst``) gave SIGNOFF PASS for
the eight revisions in 124.7 minutes, and 68 of its 71 parts passed. The
parts that failed are the lp and fast floorplan checks (utilization) and the
fast mutants of the changed lines, as listed. The record check found every
revision's figures equal to its record run, compact-03 for the compact
revision, and every final DEF equal to the working build's.

Release 1.5 (commit ``31b44d1``, run signoff-13, ``runs/signoff-13.rst``)
gave the same verdicts in 190.1 minutes, with the figures of compact-02 for
the compact revision.

The tables of Targets and results are from signoff-11 for the first six
revisions, from fast-01 for the fast revision and from compact-02 for the
compact revision, whose figures compact-03 and signoff-14 repeated.

The compact revision's record run is compact-02
(``make signoff-compact SIGNOFF_FLAGS=--record`` at commit ``2b88e39``,
``runs/compact-02.rst``), which signoff-13 repeated. Its own checks pass:
clock insertion, SLVT share, scan shift through every chain, the four-state
run, the floorplan check with its outline and pin order, the spare report,
the equivalence of the final netlist with spares and the fast RTL, and the
views check. Its global routing ends 4 tracks over, which is listed in
``signoff/pending``. Run compact-03
(``make signoff-compact SIGNOFF_FLAGS=--record`` at commit ``9b7434e``,
``runs/compact-03.rst``) gave each track store a power grid of its own and
repeated every recorded figure of compact-02.

The fast revision's record run is fast-01
(``make signoff-fast SIGNOFF_FLAGS=--record`` at commit ``08314a9``, whose
database files are those of ``e2a592b``). It gives SIGNOFF PASS, and
signoff-12 repeated it.

In release 1.4, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``08314a9`` (run signoff-12, ``runs/signoff-12.rst``) gave
SIGNOFF PASS for the six revisions of release 1.3 and ``dtt_sector_fast``,
and 60 of its 63 parts passed. The lp and fast floorplan checks and the fast
mutants of the changed lines failed, as listed. The record check found every
revision's figures equal to its record run, those of release 1.3 below and
fast-01 for the fast revision.

In release 1.3, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``b932432`` (run signoff-11, ``runs/signoff-11.rst``) gave
SIGNOFF PASS for ``dtt_sector``, ``dtt_sector_eco``, ``dtt_sector_veto``,
``dtt_sector_spare``, ``dtt_sector_metal`` and ``dtt_sector_lp``. Of its 51
parts, 50 passed, every own check, count, proof, mutant set and views check
among them. Its figures equal those of signoff-06 (base and ECO), signoff-08
(veto), spare-01, metal-01 and lp-01 (``runs/lp-01.rst``), as the record
check confirmed.

Targets and results
-------------------

Every target is given below with its limit and its state over the eight
revisions.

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
| utilization, aspect            | 63%, 1.4:1, fixed outline                    | met except by lp and     |
|                                |                                              | fast                     |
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
| whole sign-off, release bars   | SIGNOFF PASS                                 | met                      |
+--------------------------------+----------------------------------------------+--------------------------+
| hand-off views                 | port arcs of the models as the block's       | met                      |
+--------------------------------+----------------------------------------------+--------------------------+

The figures of the base, ECO, veto and spare revisions are as follows.

+------------------------+----------------------+----------------------+------------------------+----------------------+
| target                 | base, 756 ps         | ECO, 734 ps          | veto, 734 ps           | spare, 734 ps        |
+========================+======================+======================+========================+======================+
| setup, SS with 5% OCV  | +41.4 ps             | +16.2 ps             | +16.1 ps               | +17.0 ps             |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| hold, every corner     | +7.6 ps at FF        | +16.8 ps at FF       | +16.5 ps at FF         | +14.6 ps at FF       |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| APB clock, scan shift  | crossings pass,      | crossings pass,      | crossings pass, shift  | crossings pass,      |
|                        | shift setup          | shift setup          | setup +616.5 ps        | shift setup          |
|                        | +903.8 ps            | +905.1 ps            |                        | +616.4 ps            |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| port budgets           | slack met in every   | slack met in every   | slack met in every     | slack met in every   |
|                        | mode                 | mode                 | mode                   | mode                 |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| clock insertion delay  | 277.3 ps (own check) | 277.4 ps (own check) | 277.5 ps (own check)   | 277.6 ps (own check) |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| port register skew     | 9.2 ps               | 9.2 ps               | 9.2 ps                 | 10.0 ps              |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| SLVT share             | 7.1%                 | 7.0%                 | 7.0%                   | 6.9%                 |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| utilization, aspect    | 62.5%, 1.400:1       | 62.7%                | 62.7%                  | 63.0%                |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| routing                | 0 router violations, | 0 router violations, | 0 router violations,   | 0 router violations, |
|                        | DRC and LVS pass     | DRC and LVS pass     | DRC and LVS pass       | DRC and LVS pass     |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| static IR drop         | 1.73% VDD, 1.29% VSS | 1.77% VDD, 1.32% VSS | 1.77% VDD, 1.32% VSS   | 1.77% VDD, 1.32% VSS |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| power on the workload  | 205.1 mW             | 210.3 mW             | 210.3 mW               | 210.4 mW             |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| decision latency       | 50                   | 50                   | 50                     | 50                   |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| pair tests per         | 330                  | 340 (34 clocks)      | 340 (34 clocks)        | 340 (34 clocks)      |
| crossing               |                      |                      |                        |                      |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| instances touched by   |                      | 985 cells with 381   | 306 cells in the round | 528 spares added,    |
| ECO rounds             |                      | reconnected, 1.17%   | with 16 reconnected,   | nothing else moved   |
|                        |                      |                      | 0.36% (goal 0.5%), and | or changed           |
|                        |                      |                      | 1,291 or 1.53% with    |                      |
|                        |                      |                      | round 1                |                      |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| ECO equivalence        |                      | with the frozen      | with the patched RTL   | with the veto RTL,   |
|                        |                      | netlist, strict      | and its synthesis, and | and with the veto    |
|                        |                      |                      | with the frozen RTL    | netlist              |
|                        |                      |                      | except the ``ID`` read |                      |
|                        |                      |                      | when VETO is held at 0 |                      |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| mutants caught         | 93.3%, 100%          | 93.3%, 100%          | 93.3%, 100%            | 93.3%, 100%          |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| coverage               | 100%, 99.8%          | 100%, 99.8%          | 100%, 99.8%            | 100%, 99.8%          |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| whole sign-off,        | SIGNOFF PASS         | SIGNOFF PASS         | SIGNOFF PASS           | SIGNOFF PASS         |
| release bars           |                      |                      |                        |                      |
+------------------------+----------------------+----------------------+------------------------+----------------------+
| hand-off views         | within 2 ps at       | within 2 ps at       | within 2 ps at         | within 2 ps at       |
|                        | 3 corners            | 3 corners            | 3 corners              | 3 corners            |
+------------------------+----------------------+----------------------+------------------------+----------------------+

The figures of the metal, lp, fast and compact revisions are as follows.

+------------------------+------------------------+------------------------+------------------------+------------------------+
| target                 | metal, 734 ps          | lp, 734 ps             | fast, 712 ps           | compact, 712 ps        |
+========================+========================+========================+========================+========================+
| setup, SS with 5% OCV  | +17.2 ps               | +16.7 ps               | +16.5 ps               | +31.5 ps               |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| hold, every corner     | +14.6 ps at FF         | +4.7 ps at FF          | +2.3 ps at FF          | +3.5 ps at FF          |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| APB clock, scan shift  | crossings pass, shift  | crossings pass, shift  | crossings pass, shift  | crossings pass, shift  |
|                        | setup +616.1 ps        | setup +756.2 ps        | setup +852.3 ps        | setup +943.7 ps        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| port budgets           | slack met in every     | slack met in every     | slack met in every     | slack met in every     |
|                        | mode                   | mode                   | mode                   | mode                   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| clock insertion delay  | 277.6 ps (own check)   | 277.4 ps (own check)   | 292.4 ps (own check)   | 292.6 ps (own check)   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| port register skew     | 10.0 ps                | 14.4 ps                | 19.0 ps                | 10.8 ps                |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| SLVT share             | 6.9%                   | 8.4%                   | 9.1%                   | 9.8%                   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| utilization, aspect    | 63.0%                  | 61.9% with spares,     | 61.9% with spares,     | 63.2% with spares,     |
|                        |                        | below the band         | below the band         | 1.402:1, own outline   |
|                        |                        | (pending)              | (pending)              | of 24,950 um2 (at most |
|                        |                        |                        |                        | 25,000)                |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| routing                | 0 router violations,   | 0 router violations,   | 0 router violations,   | 0 router violations,   |
|                        | DRC and LVS pass       | DRC and LVS pass       | DRC and LVS pass       | DRC and LVS pass       |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| global route overflow, | none listed            | 14 tracks over         | 28 tracks over         | 4 tracks over          |
| listed                 |                        | (pending)              | (pending)              | (pending)              |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| static IR drop         | 1.77% VDD, 1.32% VSS   | 0.45% VDD, 0.48% VSS   | 0.46% VDD, 0.33% VSS   | 0.39% VDD, 0.40% VSS   |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| power on the workload  | 210.4 mW               | 70.9 mW (goal 135 mW)  | 70.5 mW (goal 135 mW)  | 70.3 mW (goal 135 mW)  |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| standard cells alone   | 33.2 mW                | 25.3 mW (goal 28.0 mW) | 24.8 mW (goal 28.0 mW) | 24.7 mW (goal 28.0 mW) |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| decision latency       | 50                     | 50                     | 51                     | 51                     |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| pair tests per         | 340 (34 clocks)        | 340 (34 clocks)        | 350 (35 clocks)        | 350 (35 clocks)        |
| crossing               |                        |                        |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| instances touched by   | 5 spares used, 4 cells | a new stepping, with   | a new stepping, with   | a new stepping, with   |
| ECO rounds             | reconnected and 17     | 528 spares placed and  | 528 spares placed and  | 528 spares placed and  |
|                        | nets rerouted, and     | nothing else moved     | nothing else moved     | nothing else moved     |
|                        | 1,861 or 2.21% over    |                        |                        |                        |
|                        | all rounds             |                        |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| ECO equivalence        | with the patched RTL,  | with the lp RTL, and   | with the fast RTL, and | with the fast RTL      |
|                        | and with the veto      | the lp RTL with the    | the fast RTL at        |                        |
|                        | revision except the    | metal RTL (gates as    | 34 clocks with the lp  |                        |
|                        | ``ID`` read when VETO  | enables, wrappers      | RTL                    |                        |
|                        | is held at 0           | proved after reads)    |                        |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| mutants caught         | 93.3%, 100%            | 93.3%, 100%            | 93.3%, 100%            | 93.3%, 100%            |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| mutants of the changed | 25 of 25               | 20 of 20               | 28 of 29 (pending)     | none, the RTL is       |
| lines                  |                        |                        |                        | unchanged              |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| coverage               | 100%, 99.8%            | 100%, 99.8%            | 100%, 99.8%            | 100%, 99.8%            |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| whole sign-off,        | SIGNOFF PASS           | SIGNOFF PASS           | SIGNOFF PASS (fast-01, | SIGNOFF PASS           |
| release bars           |                        |                        | record run)            |                        |
+------------------------+------------------------+------------------------+------------------------+------------------------+
| hand-off views         | within 2 ps at         | within 2 ps at         | within 2 ps at         | within 2 ps at         |
|                        | 3 corners              | 3 corners              | 3 corners              | 3 corners              |
+------------------------+------------------------+------------------------+------------------------+------------------------+

Power and drop are estimates. The register files have only the kit's
placeholder Liberty power, a fixed energy on every edge of their two clocks
(7.25 mW each at 756 ps, 7.46 mW at 734 ps), and sign-off adds the assumed
1.4 mW of the locked limits to each. The 20 register files therefore account
for 173.0 mW of the base's 205.1 mW and for 177.2 mW of the 210 mW of the
ECO, veto, spare and metal revisions, in the power and in the currents of the
drop alike. Without them the block draws 32.2 mW (base) and 33.0 to 33.2 mW
(ECO to metal). The integration notes, section Power, give the split by group
and kind, from which a chip budget can replace the register files' share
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
| ``lp-floorplan-check``   | lp       | utilization with spares, below | 61.9%     | lp-01        |
|                          |          | the floorplan band             |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``lp-global-route``      | lp       | global route overflow at the   | 14 tracks | lp-01        |
|                          |          | track stores                   |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``fast-floorplan-check`` | fast     | utilization with spares, below | 61.9%     | fast-01      |
|                          |          | the floorplan band             |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``fast-global-route``    | fast     | global route overflow over     | 28 tracks | fast-01      |
|                          |          | track stores 1 and 2           |           |              |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``fast-mutants``         | fast     | mutants of the changed lines   | 28 of 29  | signoff-12,  |
|                          |          | caught                         |           | signoff-13   |
+--------------------------+----------+--------------------------------+-----------+--------------+
| ``compact-global-route`` | compact  | global route overflow          | 4 tracks  | compact-03   |
+--------------------------+----------+--------------------------------+-----------+--------------+

Two targets of the lp revision are missed. Its utilization with spares is
61.9%, below the floorplan band, because the clock gates took the place of
the load-enable multiplexers and the outline is kept for the ring. As a
result ``make signoff`` ends with its floorplan check failed. Its global
routing ends with 14 tracks of overflow at the track stores (354 in the
released revisions), while the router ends clean.

The fast revision misses the same two targets, with 61.9% utilization with
spares and 28 tracks of overflow over track stores 1 and 2 after three
attempts to clear them. In addition, one of the 29 mutants of its changed
lines survives because no stimulus reaches the clock it changes, so
``make fast-mutants`` fails.

The compact revision's global routing ends with 4 tracks of overflow
(compact-02 and compact-03).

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

Base database
~~~~~~~~~~~~~

- Global routing of the base still overflows by 354 tracks, one or two
  tracks over the adjusted capacity at the inner track stores, while the
  router ends clean (``runs/congestion-01.rst``). The ECO, veto, spare and
  metal revisions are built on its routed database.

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
- The metal fix reroutes its 17 nets whole, so it changes the masks of M1 to
  M7 and V1 to V6. Keeping the old wiring and adding branches would change
  fewer.
- The spare flip-flops invert the output of the chains that hold an odd
  number of them.

lp
~~

- Hold at FF has only +4.7 ps of slack. The clock skew at the registers is
  35.1 ps (20.8 ps in the metal revision), and the mean clock arrival is
  10.3 ps later, so lp sectors must not share a ring with sectors of another
  revision.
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

- Hold at FF has only +2.3 ps of slack, at a halo input, and the mean clock
  arrival is 9.6 ps later than in lp, so fast sectors must not share a ring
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
  setup path, +31.5 ps, is a halo input with three hold buffers, while the
  worst hold, +3.5 ps at FF, is a halo input with no hold buffer. The flow
  read that hold path at +3.0 ps after global route, inside its 5 ps margin
  (``runs/compact-02.rst``).
- The flow's hold repair after global route leaves 24 east halo inputs
  inside its 5 ps margin (+1.1 to +5.0 ps in the flow), because it keeps
  setup 25 ps over the limit and one hold buffer costs about 30 ps at SS
  there. A pass that let hold take setup to the limit put 7 buffers on them,
  gained 0.4 ps of hold at FF and lost 12.7 ps of setup at SS. It was not
  taken (``runs/compact-03.rst``).
- No clock gate or tree cell was resized, and the layout tool's power
  recovery resized nothing.
- The router's seed moves setup at SS by 1.0 ps and hold at FF by 0.8 ps
  (``runs/seed-01.rst``). The placer takes no seed, so the spread with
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

Each release rebuilds every database of the release before it with the same
figures and adds new revisions: release 1.1 adds the veto revision, 1.2 the
spare and metal revisions, 1.3 the lp revision, 1.4 the fast revision and
1.5 the compact revision. Release 1.6 changes only the compact revision's
power grid.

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
