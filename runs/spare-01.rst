spare-01: the spare stage and its sign-off
==========================================

The spare stage (``make spare``, ``eco/spare/place.tcl``) was built up on a
copy of the veto revision's final database as built from commit 8e26ff9,
at commits 42931ad to 8838ec1. Each stage run takes about a minute.

Placement
---------

The first run stopped in detailed routing with no access point for eight
spare pins (DRT-0073). Two spares of a group sat on the same site: rows that
the macros cut share a height, and the free spans of each row piece had not
been clipped to that piece, so the pieces of one height offered the same
stretch. The spans are now clipped to their row piece, and the search goes
by row height.

Held routing
------------

The next run routed clean, but ``eco/wires_held.py`` found that the router
had rewired 104 nets that the stage had not touched, among them the clock
trunk ``clknet_0_clk`` and two gated leaf nets::

    moved  clknet_0_clk
    moved  clknet_leaf_3_u_scan__0558_
    91308 nets held, 225 changed, 225 of them with new wiring
    FAIL wiring held: 104 unchanged nets rewired, 0 new nets not listed, 0 listed nets absent

The changed nets are now routed in a session of their own in which every
other net's wiring is fixed special wiring (``eco/route_held.tcl``), and
their wiring alone is spliced back (``eco/splice_routes.py``). With the
wiring held, eight spare pins had no access point again, now under held M1
and M2 wires. The sites were then kept clear of other nets' M1 and V1, and
of stretches with two or more M2 wires, which left 26 violations of M2
spacing and shorts between held wires and spare pins, and after that of any
M2 wire, which left three end-of-line violations at one spare flip-flop.
With the wires widened by 0.1 um for the end-of-line rules, the route closed
with no violation, and the wiring check passed::

    91317 nets held, 216 changed, 216 of them with new wiring
    PASS wiring held: every net but the 216 changed ones has its start wiring

Sign-off
--------

The first ``signoff run signoff/dtt_sector_spare.toml`` excepted the 1,122
replaced fill cells by name from the frozen table and failed on that list,
and on the record, which had no row yet::

    FAIL  frozen       6 of 7 items passed, 332 s
            fail listed: 1122 frozen.except names that match no change: FILLER_107_2348, ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dtt_sector_spare (not signed off): 28 passed; failed: frozen, record

Sign-off's frozen placement leaves fill out, so the list is gone and only the
spare flip-flops are excepted, from the clock tree. Every other check passed
in that run. Its figures showed the clock tree loaded by the spares: clock
skew 30.4 ps against 19.7 ps in the veto revision, port register skew
15.2 ps against 9.2 ps, clock slew 54.0 ps against 38.1 ps and hold 12.1 ps
at FF against 16.5 ps. Only scan links through repair buffers had qualified
(353 of them), and the nearest was up to 56.1 um from its spare flip-flop,
so some leaf nets reached 18 to 34 um beyond their nearest sink. The stage
now also takes direct links from a launching register with 30 ps of setup
slack (5,329 links qualify), and the spare flip-flops sit at most 18.4 um
(median 1.5 um) from a sink of their leaf.

=================================== ============== ============== ==============
Figure, sign-off                    veto           spare, first   spare
                                    (signoff-09)   links          (this record)
=================================== ============== ============== ==============
setup, func at SS                   +16.1 ps       +15.3 ps       +17.0 ps    
hold, func at FF                    +16.5 ps       +12.1 ps       +14.6 ps   
clock skew                          19.7 ps        30.4 ps        20.8 ps    
port register skew                  9.2 ps         15.2 ps        10.0 ps    
clock slew                          38.1 ps        54.0 ps        38.1 ps    
utilization                         62.74%         63.00%         63.00%     
power on the workload               210.3 mW       210.5 mW       210.4 mW    
=================================== ============== ============== ==============

The record run, ``signoff run signoff/dtt_sector_spare.toml --record`` at
commit 8838ec1, took 21.7 minutes::

    PASS  frozen       7 of 7 items passed, 326 s
            note: clock_tree: frozen.except allows 48 changes
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 943 s
    SIGNOFF PASS dtt_sector_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: 528 cells added and none removed, resized or moved, 222 nets
rerouted, static drop 1.77%, shift setup +616.4 ps, 340 pair tests and a
largest latency of 50 clocks on the 34-clock workload.

Checks
------

On the final spare database: clock insertion at every corner and mode (at
most 277.6 ps at SS), SLVT share 6.9%, scan shift through all 17 chains
(15,208 flip-flops), four-state outputs on the RTL and the netlist, the
floorplan check (utilization 63.0%, clk chains of 911 to 920 flip-flops) and
the views check (16 views, port arcs within 2 ps) pass. ``make spare-equiv``
and ``make spare-equiv-netlist`` are EQUIVALENT.

``eco/wires_held.py`` failed as it must on a copy of the final DEF with the
first point of net ``_0001_`` moved by one site (``FAIL wiring held: 1
unchanged nets rewired``), and ``eco/spare/report.py`` on a copy with cell
``_3475_`` moved by one site (``FAIL spares: 1 start cells other than fill
moved, changed or removed``).
