metal-01: the metal round and its sign-off
==========================================

The metal round (``make metal``, ``eco/metal/plan.py`` and
``eco/metal/round.tcl``) runs on a copy of the spare revision's final
database. Each run takes about a minute.

The first round (commit a970ecf) routed its 17 nets clean with every other
net held, but ``make metal-equiv`` found the round's netlist not equivalent to
the patched RTL::

    Found difference for PO: apb_prdata[0] (index 0)
    diagnosis: suspect: spare_19_INVx1_0 (INVx1_ASAP7_75t_L) net metal_net_id_read
    diagnosis: suspect: input1137 (BUFx3_ASAP7_75t_R) net net1114, may have to be the complement of the golden's ...
    Verdict: NOT-EQUIVALENT (exit 1)

The plan evaluated the read decode with the nets behind the APB input cells
as its variables. The timing repair of the base had made the input cell of
``apb_paddr[5]`` an inverter, so that variable was the port's complement,
and the plan chose an inverter of a net that is the complement of a read of
another address. The plan now takes the ports themselves as its variables
and evaluates the input cells with the rest. It then chose one ``AND2x2`` of
two existing decode nets, and the proof passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The first attempt at the proof with VETO held at 0 compared the round's
netlist against the veto RTL reading revision 3, whose VETO registers were
free, and ended INCONCLUSIVE ("no relation between the registers was
found"). Both sides now hold the four registers at 0: the golden is a
synthesis of that RTL with the registers replaced by tie cells. It is
EQUIVALENT, and NOT-EQUIVALENT at ``apb_prdata[8]`` with the round's
registers held at 1 (``METAL_HELD_VALUE=1``), as it must be.

The spare stage was changed after this (run record spare-01, stitching
links), and the round was run again on the new spare database with the same
plan and the same spares. The record run, ``signoff run
signoff/dtt_sector_metal.toml --record`` at commit 8838ec1, took 18.6
minutes::

    PASS  frozen       10 of 10 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 372 s
    SIGNOFF PASS dtt_sector_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table kept ``base_layers``, the clock tree, ports, pins, pin order
and outline, and layers M8, M9, V7 and V8, each with 0 changes. The fix
rerouted 17 nets and added, removed, resized and moved no cell (goal
``metal_cells_changed`` 0).

=================================== ============== ==============
Figure, sign-off                    spare          metal
                                    (spare-01)     (this record)
=================================== ============== ==============
setup, func at SS                   +17.0 ps       +17.2 ps
hold, func at FF                    +14.6 ps       +14.6 ps
shift setup at SS                   +616.4 ps      +616.1 ps
clock skew                          20.8 ps        20.8 ps
static drop, VDD and VSS            1.77%, 1.32%   1.77%, 1.32%
power on the workload               210.4 mW       210.4 mW
mutants caught, control             93.3%, 100%    93.3%, 100%
lines, branches covered             100%, 99.8%    100%, 99.8%
=================================== ============== ==============

On the metal database the own checks (clock insertion at most 277.6 ps at
SS, SLVT share 6.9%, scan shift through all 17 chains with the spare
revision's lengths, four-state outputs), the views check, ``make
metal-report`` (every net but the 17 with its start wiring), ``make
metal-used-check`` and ``make metal-mutants`` (25 of 25 caught) pass. The
bench on the patched RTL passes all 13 runs at 734 ps (``make metal-sim``).
