pdn-02: supply of the histogram register files
==============================================

Sign-off on the layout of closure-02 failed the static drop on both rails::

    FAIL  ir  fail drop/VDD: 3.4283 % (at most 3), 24 mV at u_lane0.u_hist.u_ram_b1_odd.u_ram (45.376, 103.584)
              fail drop/VSS: 3.6044 % (at most 3), 25.2 mV at u_lane3.u_hist.u_ram_b0_even.u_ram (145.168, 102.816)

All 16 histogram macros lay between 21.6 and 25.2 mV, against 10.1 mV (VDD)
and 12.3 mV (VSS) for the worst standard cells. The grid is fed over the M9
pins, and every macro draws its typical view's 7.25 mW plus the 1.4 mW of
the specification, 8.65 mW or 12.4 mA on each rail.

Cause
-----

The segment currents of the analysis show where this current went. The
macro grid had three M5 straps of each rail across a register file, and
above it the core grid had three M6 straps, one M7 strap and one M8 strap of
each rail. At u_lane0.u_hist.u_ram_b1_odd the single M7 strap took the
whole macro current through three M6 to M7 via arrays of four cuts, up to
3.2 mA each, and carried up to 4.2 mA to its one M8 crossing. The M5 to M6
vias carried up to 2.1 mA and the M4 to M5 vias up to 0.9 mA, each of two
cuts. So the drop built up in the few vias and straps between M5 and M8
over the macro row, not in the M8 and M9 mesh or in the cells.

The macro in the north-east corner (u_lane3.u_hist.u_ram_b1_odd) lies east
of the last M9 strap of VDD, so its current also runs along M8 from that
strap, up to 5.6 mA in one M8 segment.

Fix
---

The macro grid now has its own M6 and M7 straps (0.288 um wide, 2.7 um
pitch) over each register file and its 0.2 um halo, and joins M8 directly.
M6 to M7 keeps the cut pitch of 0.078 um. The M8 straps of the core grid
went from 10.8 to 5.4 um, so that every macro is crossed by at least two M8
straps of each rail. With the macro straps alone, the corner macro kept
26.0 mV in the trial below. M8 carries no signals, and the macro straps take
M6 and M7 tracks only over the macros.

Grids were compared before layout on the routed database of closure-02,
with the signal wires removed, the grid built anew and the drop solved with
sign-off's instance power, resistances and M9 feed. That solver put the
old grid 7 mV higher than sign-off, so only the ranking was taken from it.
For the grid that was taken it gave 12.1 mV on VDD, as sign-off did.

==========================================  ========  ========
grid, worst macro drop in the trial         VDD       VSS
==========================================  ========  ========
old grid                                    31.2 mV   29.8 mV
M8 at 5.4 um                                26.6 mV   28.0 mV
macro M7 at 2.16 um, M8 at 5.4 um           24.0 mV   23.0 mV
macro M6 and M7 at 2.7 um                   26.0 mV   13.3 mV
macro M6 and M7 at 2.7 um, M8 at 5.4 um     12.1 mV   7.4 mV
==========================================  ========  ========

The last row was taken. Denser macro M5 straps could not be tried, since
the grid generator needs a pitch of at least 1.44 um for that pair of M5
straps.

Results
-------

The flow was run from synthesis to GDS with the new grid, once in a trial
folder and once in the project's folder, and both gave the same netlist.

==============================  ==============  ==============
figure                          closure-02      pdn-02
==============================  ==============  ==============
worst drop, VDD                 24.0 mV, 3.43%  12.1 mV, 1.73%
worst drop, VSS                 25.2 mV, 3.60%  8.7 mV, 1.24%
mean drop, VDD                  1.7 mV          0.42 mV
power at sign-off               205 mW          205.2 mW
flow's final setup slack        +47.0 ps        +42.5 ps
flow's final hold slack         +1.2 ps         +8.0 ps
setup slack at sign-off, SS     +41.9 ps        +43.4 ps
hold slack at sign-off, FF      +0.6 ps         +6.8 ps
global route overflow           431             568
router violations               0               0
cells after routing             84,470          84,920
==============================  ==============  ==============

The worst points are still register files: u_lane3.u_hist.u_ram_b1_odd on
VDD and u_lane2.u_hist.u_ram_b1_odd on VSS.

Sign-off and checks
-------------------

Sign-off on the project's folder gave the same drop as on the trial folder::

    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: wire_length_um=5.714e+05 power_mw=205.21 period_ns=0.756 setup_slack_ns=0.043363 hold_slack_ns=0.006762

The floorplan check passed 22 of 22, and the project's checks passed (clock
insertion 280.9 ps at the slow corner, SLVT share 10.3%, scan shift through
17 chains, four-state outputs on RTL and netlist). Not run on this layout:
DRC, LVS, crossings, the gate-level bench and the mutant check. The DRC
deck's spacing rules for the new M6 and M7 straps and their V6 arrays are
therefore unchecked, beyond the router's checker.
