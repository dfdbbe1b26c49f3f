fast-01: the fast revision from synthesis to sign-off at 712 ps
================================================================

The fast revision was built by make from the fast RTL (the lp revision's with
``eco/fast/rtl.patch``) through synthesis with the lp clock gates and the
reset inputs named, layout on the released floorplan at 712 ps, and the spare
stage with the released 48 groups, and signed off by ``make signoff-fast
SIGNOFF_FLAGS=--record``. The files that decide the database are those of
commit e2a592b; 08314a9 adds the record. The run took 25.5 minutes and
ended::

    PASS  slack        42 of 42 items passed, 329 s
    PASS  power        4 of 4 items passed, 893 s
    PASS  ir           2 of 2 items passed, 1036 s
    figures: bench_decision_latency=51 bench_pair_tests_per_crossing=350 synth_cells=65796 ...
        power_mw=70.458 period_ns=0.712 setup_slack_ns=0.016492 hold_slack_ns=0.002346
    SIGNOFF PASS dtt_sector_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Flow runs
---------

The measure run speed-01 found the lp database 5.3 ps short at 712 ps, in
five tester compares, and traced that to the routability target of the lp
flow (about 26 ps at 712 ps). Four fast layouts followed, each judged by
sign-off's timing (``signoff run --only timing`` on a copy of the
configuration with its own ``--out``):

============================= ======== ======== ========== ========== ====================
run                           overflow setup    setup SS,  area       decision
                                       after    hold FF
                                       routing  (sign-off)
============================= ======== ======== ========== ========== ====================
f1: no routability target     100      +34.3    +36.4,     62%        the timing fix
                                                +3.7
e1: f1 with half-density      60       +1.1     not timed  not read   dropped
bands at the stores' west                (grt)
edges
f2: f1 with the reset inputs  28       +8.2     +16.1,     62%        taken
named and ``touched`` loaded                    +3.4
by bank
f3: f2 with a hold margin     38       +4.0     +12.5,     65%        dropped
of 30 ps                                        +4.4
============================= ======== ======== ========== ========== ====================

Setup after routing is the flow's own figure after extraction, except for
e1, whose figure is from global routing. f1's full sign-off run passed
every timing, equivalence, bench, mutant and layout check, and failed only
its power and drop checks, on a workload name that the configuration gave
as a path (fixed to ``test=workload35``).

Three changes were made to reach 712 ps, in the order of the measure
record's causes:

* Placement. The routability target of 0.6 is dropped (``eco/fast/config.mk``).
  It had spread the testers, and the worst compare then had a full adder
  driving three loads at 138 ps of slew. Without it the same RTL keeps 34 ps
  at SS in sign-off.
* Gates on the groups with a synchronous reset. Synthesis found no reset
  input in the whole block and so put no gate on ``stat_snapshot``,
  ``count_*`` and ``win_*``. Naming ``rst_n`` and ``presetn`` gates them, and
  the first-touch maps ``touched`` now load one bank as a word, since each bin
  had its own enable. That gives 442 gates over 12,265 of the 15,168
  registers (400 over 11,625 in lp). It costs about 20 ps of setup against
  f1, most of it in the tester compares, and still meets 712 ps by 16 ps.
* Nothing was needed from the tree, Vt or logic. The lane roots keep 4 ps or
  more, and no cone was restructured.

The last overflow is one track over on M6 in 28 gcell edges over track
stores 1 and 2, where horizontal wires cross a store on M6 alone and a
0.57 um gcell row holds 6 tracks. A lower router reserve over the stores
(tried on f1's database alone) raised the overflow to 897 tracks, and
half-density bands at the stores' west edges (e1) cut it to 60 tracks for
24 ps of setup, so neither was kept. The overflow stands in the pending list
with the routability target's price. The router ends with no violation.

A second build of the fast layout from the same inputs repeated f2 exactly,
every stage's database hash equal.

Results
-------

=================================== ================== ==================
figure                              lp (lp-01)         fast (fast-01)
=================================== ================== ==================
period                              734 ps             712 ps
setup slack, func at SS             +16.7 ps           +16.5 ps
hold slack, func at FF              +4.7 ps            +2.3 ps
hold slack, func at SS and TT                          +8.4 ps, +7.9 ps
shift setup at SS                   +756.2 ps          +852.3 ps
clock skew at the registers         35.1 ps            33.2 ps
``clk`` mean arrival at SS          243.4 ps           253.0 ps
port register skew, ``clk``         14.4 ps            19.0 ps (limit 35.6)
static drop, VDD and VSS            0.45%, 0.48%       0.46%, 0.33%
power on the workload               70.9 mW            70.5 mW
utilization with spares             61.9%              61.9%
clock gates                         400                442
global-route overflow               14                 28
pair tests, largest latency         340, 50            350, 51
mutants, coverage                   93.3%, 100%;       93.3%, 100%;
                                    100%, 99.8%        100%, 99.8%
=================================== ================== ==================

Worst paths
-----------

Setup at SS (``timing/func/SS/setup.rpt`` of this run, clk group, trimmed)
is again a tester compare::

     9   18.0933    0.0291    0.0309    0.2153 ^ u_pair.g_tester[4].u_tester.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                    0.0343    0.0023    0.2607 ^ u_pair.g_tester[4].u_tester.c_base_i[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     4    2.6050    0.0961    0.0903    0.4968 v u_pair.g_tester[4].u_tester._3030_/SN (FAx1_ASAP7_75t_L)
                    0.0222    0.0000    0.8927 ^ u_pair.g_tester[4].u_tester.d_upper_low_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0290    0.0015    0.9348 ^ u_pair.g_tester[4].u_tester.d_upper_low_ok$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0227    0.9121   clock uncertainty
                              0.0294    0.9415   clock reconvergence pessimism
                             -0.0322    0.9092   library setup time
                                        0.0165   slack (MET)

Hold at FF (``timing/func/FF/hold.rpt``) is a halo input, whose budget
refers to a tester's clock pin at 134.8 ps while the port register is
clocked at 162.2 ps::

                              0.0000    0.1348 v input external delay
     1    5.9851    0.0149    0.0073    0.1421 v halo_e_in_data[14] (in)
     1    0.6279    0.0050    0.0115    0.1805 v input1573/Y (BUFx2_ASAP7_75t_R)
                    0.0050    0.0000    0.1806 v u_scan.halo_e_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0217    0.0020    0.1622 ^ u_scan.halo_e_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1702   clock uncertainty
                              0.0080    0.1782   library hold time
                                        0.0023   slack (MET)

The hold margin at FF is 2.3 ps, less than lp's 4.7 ps. The flow repairs
hold 20 ps over the limit, and a margin of 30 ps (f3) gained 1 ps here for
3.6 ps of setup and 3 points of utilization, so it was not kept. The
difference lies in the port budget's reference, which the flow does not see.

Not run here
------------

No ECO stage was needed, since sign-off found no violation on the routed
database. The spread of slack and overflow with the placer's seed was not
measured at 712 ps.
