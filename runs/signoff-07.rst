signoff-07: release 1.0
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
4d79018, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt synthesis and the base layout
to GDS, ran the ECO round and its final report, both sign-off configurations
with the release bars (nothing may be open, and the record is compared), the
floorplan check, the own checks on both databases, the touched-cell count, the
ECO equivalence, and the hand-off views of both revisions with their check.
It took 55.8 minutes on this machine and ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS signoff: signoff-full check-floorplan checks signoff-eco eco-count eco-equiv eco-checks views views-check eco-views eco-views-check

Both reports carry ``"release": true``. The record check compared the main
figures of each revision with runs/signoff.csv, written by signoff-06, and
found them equal (17 and 18 items), so the rebuild repeats signoff-06
exactly::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=205.13 period_ns=0.756 setup_slack_ns=0.041363 hold_slack_ns=0.007626 ...
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=210.28 period_ns=0.734 setup_slack_ns=0.016156 hold_slack_ns=0.016808 ... eco_touched_share=0.0071777

=====================================  ================  ================
figure                                 base, 756 ps      ECO, 734 ps
=====================================  ================  ================
setup slack, func at SS                +41.4 ps          +16.2 ps
hold slack, func at FF                 +7.6 ps           +16.8 ps
static drop, VDD and VSS               1.73 %, 1.29 %    1.77 %, 1.32 %
power on the workload                  205.1 mW          210.3 mW
pair tests per crossing, latency       330, 50 clocks    340, 50 clocks
clock insertion at SS (own check)      277.3 ps          277.4 ps
SLVT share (own check)                 7.1 %             7.0 %
cells touched by the ECO round                           604, 0.72 %
floorplan check                        22 of 22          not run
scan shift, four-state outputs         pass              pass
views check (port arcs within 2 ps)    pass              pass
=====================================  ================  ================

The ECO netlist was proved equivalent to the frozen netlist (strict,
register by register, with scan held off), and the frozen check found no
change of ports, logic, clock tree, pins, pin order or outline.

Not checked
-----------

The floorplan check runs on the base only, since the ECO round keeps the
outline, macros and pins (which the frozen check confirms). Power and drop
rest on the assumed 1.4 mW of each register file, and paths through the
register files on their typical-only timing view.
