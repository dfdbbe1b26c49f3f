signoff-01: first whole sign-off run
====================================

The first run of the sign-off command with every check, on the routed layout
of final-06 (RTL of commit bb12b9e, 70,643 synthesized cells, ten testers) and
the configuration of commit 051dec0 with scan inserted and the workload as
the power run. It took 40 minutes at ``-j 6``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  parasitics   0 of 3 items passed
          fail SS: 17 of 92512 loaded nets have no or partial parasitics
          (unrouted or open?): scan_out_buffer_0, scan_out_buffer_10, ...
    ERROR rtl          0 of 1 items passed
          error run: yosys exited with 1: .../final.v:437517: ERROR: Failed to
          detect width for identifier \scan_out_buffer_0!
    FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL dtt_sector (not signed off): 20 passed; failed: mutants,
    gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record

Eight of the ten failures have one cause. The scan stitch named the net
behind each new scan-out buffer like the buffer itself, and the netlist that
sign-off writes from the layout then declares a wire and an instance of the
same name, which its reader refuses. Every check that reads that netlist
(gatesim, equiv, rtl, structure, crossings, power, ir) stopped there, and
the parasitics check could not match those 17 nets. The stitch now names the
net ``scan_out_net_N``.

The mutant check caught 24 of 30 mutants over all modules, below the 85%
bar; 18 of 20 in control logic passed. The survivors are in the window
handshake, the tester's product trees and bound compare, one square-root
digit and the reset value of a synchronizer stage; each needs a better
test. The record check needs a first ``--record`` run.

============================  =========
figure                        signoff-01
============================  =========
setup slack, SS (func)        +3.8 ps
hold slack, FF (func)         +9.2 ps
clock latency (mean, SS)      220.4 ps
clock skew                    21.2 ps
port register skew            10.9 ps
clock pin slew, TT            42.1 ps
utilization                   75.2%
die                           174.7 x 124.7 um
router and DRC violations     0
lines / branches covered      100% / 99.8%
============================  =========

Not judged in this run, for the cause above: power, static IR drop,
equivalence, structure, crossings and the gate-level bench.
