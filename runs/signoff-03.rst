signoff-03: whole sign-off run after the grid change
====================================================

The third run of every check, with ``--record``, on the layout of pdn-02
(frozen RTL of commit cc50404) and the project at commit fae1491. It took
26 minutes at ``-j 6``. Every check of the design passed::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row dtt_sector:ir: remove the row
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row dtt_sector:record: remove the row
    SIGNOFF FAIL dtt_sector (not signed off): 28 passed; failed: ir, record

Both failures are pending rows that no longer cover a failure: the drop is
1.73% and the run wrote the first row of ``runs/signoff.csv``. The rows are
removed, but no whole run has been made since, so the base revision has not
yet been seen to give SIGNOFF PASS.

==========================  ============  ============
figure                      signoff-02    signoff-03
==========================  ============  ============
setup slack, SS (func)      +41.9 ps      +43.4 ps
hold slack, FF (func)       +0.6 ps       +6.8 ps
clock latency (mean, SS)    245.3 ps      236.2 ps
clock skew                  24.8 ps       25.1 ps
port register skew          12.8 ps       13.0 ps
clock pin slew, TT          32.8 ps       33.2 ps
utilization                 62.7%         62.7%
cells after routing         84,470        84,920
power, workload, TT         205.2 mW      205.2 mW
static drop, worst rail     3.60%         1.73%
mutants caught              25 of 30      27 of 30
==========================  ============  ============
