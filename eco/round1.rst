ECO round 1
===========

Round 1 takes the routed base revision from 756 ps to the ECO revision's clk period of 734 ps. It runs on a copy
of the base's final database (``build/eco/start``, made before the round and never written by it) and changes
cells only by size, threshold voltage and added buffers. The repair keeps the netlist's logic as it is (no pin
swaps, rebuilt cones, copied gates or removed buffers), and every driver of a clock net is locked and kept from the
repair, so the clock tree stays as built. Only the changed cells are legalized, the nets on their pins lose their
wires and are routed again, and the rows are filled anew.

The base was repaired with 40 ps of setup margin at 756 ps (``SETUP_SLACK_MARGIN`` in the flow settings), so that
it already meets 734 ps before the round: at 734 ps its worst setup slack is +16.5 ps by the layout tool's
extraction. The round's work is therefore mainly hold, at the registers behind the track and halo link inputs.

Setup is repaired to 10 ps by the layout tool's extraction. Hold is repaired to 5 ps, and to 15 ps at the
registers behind the track and halo inputs, because sign-off has read hold at those inputs up to 10 ps worse than
the layout tool. The repair sees the minimum input delay of these ports 10 ps early, and the constraints are set
back before the database is written. The ECO revision keeps the base's setup uncertainty of 22.7 ps, since the
base's clk limit binds the same clock.

``make eco`` runs the round and then the flow's final report and GDS merge on its result. ``make eco-count``,
``eco-equiv``, ``eco-views`` and ``eco-checks`` follow from that database, and ``make signoff`` runs them all with
the ECO revision's sign-off (``signoff/dtt_sector_eco.toml``).

The figures of this record come from the runs that it names, on the database of the RTL before the mend of the
configuration handshake around resets (``runs/reset-01.rst``). The same round made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

Paths
-----

The figures below are from signoff-06, ``make signoff`` from a clean checkout of commit 05521bc, whose base is the
layout of congestion-01. The layout tool's report of the round, at 734 ps::

    timing before the round
    worst slack max 16.5
    worst slack min 11.3
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.489 |  -0.914 | u_scan.halo_e_data\[32\]$_DFF_P_/D
        final |     217 |     399 |            0 |    +0.2% |   6.878 |   0.000 | u_scan.halo_e_data\[110\]$_DFF_P_/D
    timing after the round
    worst slack max 16.5
    worst slack min 16.9

The 17 ends under the margin (with the minimum input delay 10 ps early) were halo east input registers
(``u_scan.halo_e_data``) and track input registers (``u_lane*.port_word``). Before the round the worst hold ends
at 734 ps were ``u_pair.u_ring.staging[328]`` (scan input, +11.3 ps), ``u_scan.halo_e_data[32]`` (+11.4 ps) and
``u_lane3.port_word[9]`` (+11.5 ps).

======================================= ============================= ==============================
figure at 734 ps                        base, before the round        after the round
======================================= ============================= ==============================
setup, layout tool                      +16.5 ps                      +16.5 ps
hold, layout tool                       +11.3 ps                      +16.9 ps
setup, sign-off (func, SS)              not run                       +16.2 ps, ``halo_w_in_data[74]``
hold, sign-off (func, FF)               not run                       +16.8 ps, ``halo_e_in_data[37]``
hold, sign-off (func, TT and SS)        not run                       +26.6 ps and +31.2 ps
router violations                       0                             0
======================================= ============================= ==============================

The router cleared the 20 violations of its first pass over the rerouted nets in six iterations, and no antenna
violation was found.

Cells touched
-------------

Cells are counted against the base's own cells by ``eco/count_cells.py`` (84,189 in signoff-06, physical cells
left out). A cell both resized and moved counts once in the total. This is the only round, so the count is also
the total over all rounds.

============================= =========
kind                          cells
============================= =========
added (hold buffers)          399
resized                       167
threshold voltage swapped     36
moved                         5
removed                       0
touched                       604
share of the base's cells     0.72 %
============================= =========

``eco/count_cells.py`` also counts reconnected cells, start cells whose pins
moved to other nets (here the loads behind each new hold buffer). With them
the round touches 985 cells (381 reconnected), 1.17 % (signoff-10).

By the unit whose register the touched cell feeds, found by following each cell's output through the netlist
(``eco/touched_units.py``; three
cells are listed twice, under two kinds, so the rows add up to 607):

============================== ======= ======= ======= ========== =======
unit                           added   resized moved   Vt swapped total
============================== ======= ======= ======= ========== =======
lanes 0 to 3 (track inputs)    327     90      0       0          417
scan (halo inputs)             65      66      3       36         170
pair array                     6       10      2       0          18
decision, frame control        1       1       0       0          2
============================== ======= ======= ======= ========== =======

The resized cells are input buffers of the ports, hold buffers of the base and repair buffers. Sign-off's own count
(``eco_touched_share``, which counts a resized and moved cell twice and divides by the placed cells) is 0.72 %,
against the limit of 6 %. No macro changed or moved, and the frozen check found no change of ports, logic, clock
tree, pins, pin order or outline.

Equivalence
-----------

``make eco-equiv`` proves the ECO revision's final netlist equal to the frozen base netlist, registers paired by
name, with scan held off (signoff-06)::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants:
    scan_en=0, test_mode=0; control_rule: off (glitches on clocks and resets are not looked for); boxes,
    compared at their pins alone: 20
    PASS equivalence of the eco netlist with the frozen netlist

Sign-off's own equivalence check compares the same netlist with the synthesized netlist and the RTL, and passed.

Sign-off of the round's database
--------------------------------

In signoff-06 the ECO revision's sign-off passed 27 checks and failed power and drop, whose workload was named by
its path rather than by the testbench's run name. With the name corrected, ``--only power,ir`` passed on the same
database (210.3 mW, drop 1.77 % VDD and 1.32 % VSS). The project's own checks passed on it: clock insertion
277.4 ps at SS, SLVT share 7.0 %, scan shift through all 17 chains and four-state outputs. The testbench passes every
run at 734 ps, with 340 pair tests in each crossing of the 34-clock workload and a largest latency of 50 clocks.
