lp-01: the lp revision from synthesis to sign-off
==================================================

The lp revision was built by make from the lp RTL (the metal revision's with
``eco/lp/rtl.patch``) through synthesis with clock gates on the groups of
``eco/lp/gated_groups.txt``, the released floorplan at 734 ps, the spare
stage with 48 groups, and ``signoff run signoff/dtt_sector_lp.toml
--record``, at commit 0172ca0 with the layout of its seventh flow run. The
files that decide the database did not change between that commit and
b932432, which adds the record. It ended::

    PASS  slack        42 of 42 items passed, 301 s
    PASS  power        4 of 4 items passed, 765 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_decision_latency=50 bench_pair_tests_per_crossing=340 synth_cells=65947 ...
        power_mw=70.884 period_ns=0.734 setup_slack_ns=0.016736 hold_slack_ns=0.004679
    SIGNOFF PASS dtt_sector_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Flow runs
---------

Seven flow runs led to the database. The first ran the metal RTL with the
inferred gates alone, before the RTL patch existed, and showed the register
files' clock pins at 341 ps with up to 141 ps of slew under the released
scheme, which hangs them on a buffer beside a leaf after the tree. The lp
tree now leaves a gated register file on the clock, so the tree builder
balances the macro pins through their gates, and both gates of a file are
then put on the nearer of their two leaves (5 gates moved). Hanging the gates
on buffers of their own left the macro pins 20 to 65 ps from the
flip-flops and was dropped.

Global routing first ended with 142 to 205 tracks of overflow. The placer
had filled the 6.5 um gap between the track stores and the histogram row
with window-scan and ring logic, whose own wiring took the M2 and M4 tracks
that the wires round the stores need. Two changes were kept, in
``eco/lp/config.mk``:

================================================ ======== ====== ===========
change                                           overflow DRC    flow setup
================================================ ======== ====== ===========
released settings, lp RTL                        171      0
no rows within 3.24 um of a macro's top or       156      0
bottom (``MACRO_ROWS_HALO_Y``)
and routability target 0.85                      32       0
and routability target 0.70                      18       0
and routability target 0.60                      14       0      +11.5 ps
================================================ ======== ====== ===========

Wider or narrower side halos (44 to 78), a lower or higher placement density
(17, 18), more cell inflation (27), cell padding (32) and more router passes
alone (25) were tried and not taken. At 0.6 the overflow moves between 14
and 31 with the placer's seed, and two runs with the same inputs repeated
exactly. The last 14 tracks are one track over on M6 in the first gcell
column inside the west edge of track stores 0, 1 and 2, where wires that
cross a store turn onto M5 and M7. The router ends with no violation. The
overflow stands in the pending list. The routability target costs about
20 ps of setup at the flow's end (+32.5 ps without it).

Results
-------

================================== ================== ==================
figure                             metal (signoff-10) lp (lp-01)
================================== ================== ==================
setup slack, func at SS            +17.2 ps           +16.7 ps
hold slack, func at FF             +14.6 ps           +4.7 ps
shift setup at SS                  +616.1 ps          +756.2 ps
clock skew at the registers        20.8 ps            35.1 ps
port register skew, ``clk``        10.0 ps            14.4 ps
clock insertion at SS (own check)  277.6 ps           277.4 ps
static drop, VDD and VSS           1.77%, 1.32%       0.45%, 0.48%
power on the workload              210.4 mW           70.9 mW
standard cells without registers   33.2 mW            25.3 mW
files
utilization with spares            63.0%              61.9%
placed cells                       85,260             81,618
clock gates                        15                 400
global-route overflow              354                14
pair tests, largest latency        340, 50            340, 50
mutants, coverage                  93.3%, 100%;       93.3%, 100%;
                                   100%, 99.8%        100%, 99.8%
================================== ================== ==================

The own checks pass on the database with spares: clock insertion at every
corner and mode (277.4 ps at SS, behind ``u_scan.u_window`` gate 11), SLVT
share 8.4%, scan shift through all 17 chains (15,208 flip-flops) and the
four-state outputs on RTL and netlist. The spare report finds 528 cells in
48 groups (62.29 um2, 0.254% of the core), and every net but the 225 changed
ones keeps its start wiring. The floorplan check fails on the utilization
alone (61.9%, 21 of 22 items pass), which stands in the pending list: the
clock gates took the place of the load-enable multiplexers, and the outline
is kept for the ring. The equivalence proofs pass: ``lp-equiv`` (final
netlist with spares against the lp RTL), ``lp-equiv-metal`` (lp RTL against
the metal RTL, gates as enables, register-file wrappers boxed) and
``lp-equiv-wrappers``. ``make lp-power-cells`` reads 25.349 mW, within
28.0 mW.

Hold at FF is the thinnest figure, +4.7 ps against +14.6 ps in the metal
revision. The flow repairs hold 20 ps over the limit at both corners, and
the gated trees' extra skew (35.1 ps against 20.8 ps) is not fully seen by
its estimate.

Two of the lp checks were seen to fail on a bad input after this run. The
gate check of ``make lp-synth`` (``eco/lp/gates.py``) printed a FAIL line for
each ring register when the pattern of registers that no gate may clock was
widened to ``u_pair.u_ring.*``, and ``make lp-models-check`` failed when it
was given the released register-file model in place of the lp one.

Worst paths
-----------

Setup at SS in ``func`` (``build/signoff/dtt_sector_lp/timing/func/SS/setup.rpt``
of this run, the clk group, trimmed) runs through a tester's compare chain::

    Startpoint u_pair.g_tester[3].u_tester.c_base_i[0]$_DFF_P_, endpoint u_pair.g_tester[3].u_tester.d_lower_low_ok$_DFF_P_
        10   14.9429    0.0251    0.0363    0.2153 ^ u_pair.g_tester[3].u_tester.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                        0.0396    0.0006    0.2612 ^ u_pair.g_tester[3].u_tester.c_base_i[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    3.1896    0.1377    0.0988    0.6897 ^ u_pair.g_tester[3].u_tester._4609_/SN (FAx1_ASAP7_75t_L)
                        0.0118    0.0000    0.9199 ^ u_pair.g_tester[3].u_tester.d_lower_low_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0323    0.0022    0.9576 ^ u_pair.g_tester[3].u_tester.d_lower_low_ok$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0227    0.9349   clock uncertainty
                                  0.0298    0.9646   clock reconvergence pessimism
                                 -0.0280    0.9366   library setup time
                                            0.0167   slack (MET)

Hold at FF (``FF/hold.rpt``, clk group) is a halo input. Its budget refers to
a tester's clock pin at 129.0 ps, and the port register is clocked at
155.6 ps::

                                  0.0000    0.1290 v input external delay
         1    4.2756    0.0123    0.0051    0.1341 v halo_e_in_data[14] (in)
         1   15.8309    0.0410    0.0178    0.1519 v input1531/Y (BUFx2_ASAP7_75t_SL)
                        0.0616    0.0153    0.1672 v u_scan.halo_e_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0188    0.0006    0.1556 ^ u_scan.halo_e_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1636   clock uncertainty
                                 -0.0011    0.1625   library hold time
                                            0.0047   slack (MET)

Not run here
------------

The hand-off views and their check ran on the same database after the
sign-off run and passed, with every port arc of the models within 2 ps of
the block's at the three corners. The proofs hold ``scan_en`` at 0. No second run checked the spread of
the slack between two builds from the same inputs, beyond the two flow runs
that repeated exactly.
