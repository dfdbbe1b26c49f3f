Veto round
==========

The veto round makes the veto revision's database from the ECO revision's. It
adds the error veto of the trigger bits (specification, Veto) as a functional
ECO on the routed database, with the clk period of the ECO revision, 734 ps.
The RTL change is ``eco/veto/rtl.patch``, which make applies to a copy of the
frozen RTL in ``build/veto/src``. The round runs on a copy of the ECO
revision's final database (``build/veto/start``, made before the round and
never written by it).

The figures of this record come from the runs that it names, on the database
of the RTL before the mend of the configuration handshake around resets
(``runs/reset-01.rst``). The same round made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

Logic changed
-------------

The patched RTL adds VETO as the most significant bit (257) of the
configuration set, so the synthesis of the patched RTL, with the base's
settings, has exactly four registers more than the frozen synthesis and no
register renamed:

=================================== ====== ======================================
Register                            Clock  Function
=================================== ====== ======================================
``u_apb.working[257]``              pclk   VETO as written, reset by ``presetn``
``u_apb.committed[257]``            pclk   VETO as committed, reset by both resets
``u_cfg.cfg0[257]``                 clk    copy 0, no reset
``u_cfg.cfg1[257]``                 clk    copy 1, no reset
=================================== ====== ======================================

Twelve endpoints of the frozen logic change function: the D inputs of
``u_decision.second_word`` bits 8 to 15 and 34, where the word is assembled
and the fire and vertex bits are vetoed, and the outputs ``apb_prdata[0]``,
``[1]`` and ``[8]``, which carry the new ``ID`` revision and the VETO
read-back.

``eco/veto/patch_cells.py`` takes the logic in front of the four new
registers and the twelve endpoints from the synthesis of the patched RTL,
cut at register outputs and input ports, which the routed database has under
the same names. That is 221 cells. The round script ``eco/veto/round.tcl``
finds each register, port and endpoint by query and builds the patch into
the database:

#. The new registers are scan flip-flops (``SDFHx1``). Each takes the leaf
   clock net, scan enable and chain position of the nearest scan flip-flop of
   its own clock whose leaf net reaches the clock port through buffers alone,
   and is stitched in ahead of it.
#. A port is taken behind its input buffer, so that it keeps its one load.
   The timing repair of the base had put an inverter in place of the buffers
   of ``apb_paddr[5]`` and ``test_mode``, so the patch takes each of these
   ports from a second inverter.
#. Each endpoint is connected to its new cone, and the cells that are left
   without a load are removed back to the first cell that still has one.
#. The new cells start at the mean place of their drivers and loads. Every
   other cell is locked while the legalizer runs, so it moves none of them.
#. The nets whose pins changed lose their wires and are routed again by
   incremental global routing and the detailed router. The rest of the
   routing stays.
#. Timing is then read with extracted parasitics. Setup is repaired to 10 ps
   and hold to 5 ps, and the repair runs only when an end falls short. The
   ECO revision meets both margins, so only new paths can be repaired. The
   drivers of every clock net are kept from the repair.

The round fails when the router leaves a violation, when a register or port
of the patch is not found, or when a port is buffered in an unexpected way.

Round
-----

From the layout tool's log of the round, ``make veto`` at commit 5440bbd (run
record veto-01)::

    timing before the round
    worst slack max 16.5
    worst slack min 17.4
    [INFO FLW-0033] 227 cells added, 12 endpoints connected to new logic
    [INFO FLW-0034] 63 cells without loads removed
    [INFO FLW-0037] u_apb.working\[257\]$_DFFE_PP_ on clknet_leaf_7_pclk, stitched ahead of u_apb.stat_xings\[29\]$_DFFE_PP_
    [INFO FLW-0037] u_apb.committed\[257\]$_DFFE_PP_ on clknet_leaf_7_pclk, stitched ahead of u_apb.stat_errors\[31\]$_DFFE_PP_
    [INFO FLW-0037] u_cfg.cfg0\[257\]$_DFFE_PP_ on clknet_leaf_52_clk, stitched ahead of u_cfg.cfg_active$_SDFFE_PP0P_
    [INFO FLW-0037] u_cfg.cfg1\[257\]$_DFFE_PP_ on clknet_leaf_52_clk, stitched ahead of u_cfg.in_flight\[1\]\[2\]$_SDFFE_PP0P_
    [WARNING DPL-9537] On the routed layout 7 cell(s) moved over 12 rows, u_apb.veto_cell_52 by 6.3 um, since no place was free nearer.
    [INFO FLW-0038] 443 nets to route again
    timing routed the round
    worst slack max -11.3
    u_decision.second_word[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  913.0  924.4  -11.3 (VIOLATED)
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    timing after the round
    worst slack max 15.8
    worst slack min 17.5

The one end that fell short was the vertex bit of the assembled word, whose new
cone holds the vertex compare against the selected ``VTX_COUNT`` and the veto.
Three of its new cells were given a faster threshold voltage, and it then met
setup with +15.8 ps. The router cleared the 104 violations of its first pass in
five iterations, and the four of its second pass in one. No antenna violation
was found.

Cells touched
-------------

Counted by ``make veto-count`` (``eco/count_cells.py``) against the round's
start, and by unit with ``eco/touched_units.py``. The 227 added cells are
the four registers, the 221 cells of the cones and the two port inverters:

=============== ===== ======= =====
Unit            added removed total
=============== ===== ======= =====
``u_apb``       165   38      203
``u_cfg``       20    0       20
``u_decision``  42    25      67
all             227   63      290
=============== ===== ======= =====

The 38 removed cells of ``u_apb`` carry no unit in their names. They are the
replaced read-data cones of ``apb_prdata`` bits 0 (15 cells), 1 (13) and 8
(10), traced to those ports in the start netlist, which
``eco/touched_units.py`` now reads for removed and reconnected cells
(``--start-netlist``). No start cell was moved or
resized. Sixteen start cells were reconnected to the patch: the nine
``second_word`` registers at D, the three output buffers of ``apb_prdata``
bits 0, 1 and 8 at A, and the four registers stitched behind the new ones at
SI. These were first found by comparing each start cell's pin connections in
the start and final netlists by hand. ``make veto-count`` now counts them
(``eco/count_cells.py``, kind ``reconnected``), and with them the round
touches 306 cells, 0.36%. The three cells given a faster threshold voltage are new, and count
as added. The round touches 290 of the 84,588 cells of the ECO revision,
0.34%, against the 0.5% that its sign-off configuration allows. Over both
rounds, against the base, 894 of 84,189 cells are touched (1.06%), within the
specification's 6%.

Scan chains
-----------

Traced through the scan inputs by ``scripts/scan_chains.py`` on the round's
start and on its result:

===== ====== ============== ============== ============== ==============
Chain Clock  Flops, before  Flops, after   Inverted,      Inverted,
                                           before         after
===== ====== ============== ============== ============== ==============
8     clk    911            913            yes            yes
16    pclk   587            589            yes            yes
===== ====== ============== ============== ============== ==============

Every other chain is unchanged. Each chain gains two registers, and each
register inverts (the chains are stitched from QN), so no output inversion
changes. No chain ends on a new register.

Equivalence
-----------

Three proofs cover the round, run on the database above:

================================== ============================== ===============
Proof                              Compared with                  Result
================================== ============================== ===============
``make veto-equiv``                the patched RTL, scan held off equivalent
sign-off ``equiv``                 the synthesis of the patched   equivalent
                                   RTL, register by register
sign-off ``rtl``                   the patched RTL, register by   equivalent
                                   register
================================== ============================== ===============

The equivalence checker's verdict on the round's netlist against the patched
RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; ...
    boxes, compared at their pins alone: 20

and sign-off's, in signoff-08::

    PASS  equiv        6 of 6 items passed
        outputs | 325 of 325 outputs proved equal to the synthesised netlist
        registers | 15168 of 15168 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
        registers | 15168 of 15168 registers' next states proved equal to the RTL

``make veto-equiv-off`` proves that the veto revision with its four VETO
registers held at 0 equals the frozen RTL, leaving out the ``ID`` read only:
the synthesis of the patched RTL, with each VETO register replaced by a tie
cell on its output (``eco/veto/hold_registers.py``), is compared with a copy
of the frozen RTL whose ``ID`` revision is 2. It passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming the golden powers up in whatever state serves; ...

With the four registers held at 1 instead (``make veto-equiv-off
VETO_HELD_VALUE=1``), the same proof failed, as it must::

    Found difference for PO: apb_prdata[8] (index 0)
    diagnosis: suspect: held_register_0 (TIELOx1_ASAP7_75t_R) net _1846_, should be 1; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

All these proofs hold ``scan_en`` and ``test_mode`` at 0 and do not look for
glitches or crossings.

Sign-off
--------

``make signoff-veto`` (signoff-08, working tree equal to commit c3eed27, with
``--record``) gave::

    SIGNOFF PASS dtt_sector_veto: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

====================== ==================================== ====================================
Figure at 734 ps       ECO revision (signoff-07)            veto revision (signoff-08)
====================== ==================================== ====================================
setup, func at SS      +16.2 ps, ``halo_w_in_data[74]``     +16.1 ps, ``halo_w_in_data[74]``
hold, func at FF       +16.8 ps, ``halo_e_in_data[37]``     +16.5 ps, ``halo_e_in_data[37]``
APB read feed-through, +905.2 ps, ``apb_paddr[4]`` to       +616.5 ps, ``apb_paddr[11]`` to
shift at SS            ``apb_prdata[3]``                    ``apb_prdata[8]``
clock skew, port       20.0 ps, 9.2 ps                      19.7 ps, 9.2 ps
register skew
clock insertion at SS  277.4 ps                             277.5 ps
(own check)
static drop, VDD, VSS  1.77%, 1.32%                         1.77%, 1.32%
power on the workload  210.3 mW                             210.3 mW
placed cells           84,568                               84,732
frozen                 ports, logic, clock tree, pins, pin  ports, clock tree (four new sinks
                       order, outline                       excepted), pins, pin order, outline
touched share (goal)   0.72% (6%)                           0.34% (0.5%)
====================== ==================================== ====================================

The read data of ``apb_prdata[8]`` now comes through the new cone, and the
worst feed-through from ``apb_paddr`` to ``apb_prdata`` is 289 ps longer than
the ECO revision's. The port budgets leave this path 20% of the 10 ns
``pclk`` period (40% at each port), less the 0.3 ns of uncertainty, and it
keeps 616.5 ps of that.

The own checks passed on the veto database (``make veto-checks``): clock
insertion at every corner and mode (277.5 ps at SS, limit 380 ps), SLVT share
7.0%, scan shift through all 17 chains (15,160 flip-flops) and four-state
outputs on the patched RTL and on the netlist. The hand-off views of the veto
revision (``make veto-views``) agree with the routed block within 2 ps at
every corner (``make veto-views-check``).
