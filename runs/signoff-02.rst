signoff-02: whole sign-off run on the frozen RTL
================================================

The second run of every check, on the layout of closure-02 (frozen RTL of
commit cc50404, fixed outline, chain ends on reset registers) with the
sign-off configuration of commit 5e0d330. It took 40 minutes at ``-j 6``::

    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.4283 % (at most 3), 24 mV at u_lane0.u_hist.u_ram_b1_odd.u_ram
          fail drop/VSS: 3.6044 % (at most 3), 25.2 mV at u_lane3.u_hist.u_ram_b0_even.u_ram
    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  structure    4 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    ERROR record       runs/signoff.csv has no row for dtt_sector
    SIGNOFF FAIL dtt_sector (not signed off): 25 passed; failed: mutants,
    structure, crossings, ir, record

The scan-out nets of signoff-01 are fixed, and every check that reads the
final netlist passes: equivalence with the synthesized netlist and with the
RTL, the gate-level bench from random and all-ones starts, and power on the
workload run.

Structure failed on the track word's unused fields, the unused top bits of
the APB write data and the six zero bits of the decision word, all as the
specification has them; crossings failed because no crossing was listed
yet. Both are listed in the configuration since commit db8a17f and pass on
this layout (``--only crossings,structure``). The static drop is over 3% at
the histogram register files, where the supply reaches the macros' M4
stripes through the M5 straps of the macro grid only; that is the next grid
change. Mutants need better tests for five survivors.

==========================  ============  ============
figure                      signoff-01    signoff-02
==========================  ============  ============
setup slack, SS (func)      +3.8 ps       +41.9 ps
hold slack, FF (func)       +9.2 ps       +0.6 ps
clock latency (mean, SS)    220.4 ps      245.3 ps
clock skew                  21.2 ps       24.8 ps
port register skew          10.9 ps       12.8 ps
clock pin slew, TT          42.1 ps       32.8 ps
utilization                 75.2%         62.7%
die                         174.7 x 124.7 190.5 x 136.1 um
cells after routing         85,997        84,470
power, workload, TT         not judged    205.2 mW
static drop, worst rail     not judged    3.60%
mutants caught              24 of 30      25 of 30
==========================  ============  ============
