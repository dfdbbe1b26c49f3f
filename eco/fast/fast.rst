fast revision
=============

The fast revision is the lp stepping's speed grade for 35 clocks per
crossing: ``clk`` at 712 ps, frames of 33 to 35 clocks, 350 pair tests per
crossing and the decision at E+51 in a 35-clock schedule (specification,
Framing and Revisions). Its RTL is the lp revision's with
``eco/fast/rtl.patch`` (see ``eco/fast/rtl.rst``), its bench, model and cases
are patches and new case folders (see ``eco/fast/bench.rst``), and make takes
it through synthesis, the released floorplan at 712 ps with the base's
22.7 ps of setup uncertainty, the spare stage and its own sign-off
configuration (``signoff/dtt_sector_fast.toml``). Figures below are from run
fast-01 unless another run is named.

The figures of this record come from the runs that it names, on the database
of the RTL before the mend of the configuration handshake around resets
(``runs/reset-01.rst``). The same flow made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

Timing classes and fixes
------------------------

The lp database timed at 712 ps by sign-off (speed-01) missed by 5.3 ps in
five tester compares. The endpoints were sorted by class, and each class was
given its cause:

========================== ============ ============ =====================================
class                      lp at 712 ps fast         cause and fix
========================== ============ ============ =====================================
pair products              -5.23 ps     +12.06 ps    placement: the routability target
                                                     spread the testers; dropped
lane cuts and roots        +4.33 ps     +13.08 ps    logic depth of the root chain; no
                                                     change needed
ports (outputs)            +23.13 ps    +38.72 ps    budgets follow the tree; none
window scan and halo       +27.42 ps    +37.21 ps    input budgets; none
register-file pins         +38.03 ps    +40.81 ps    none
pair ring and sequencer    +45.15 ps    +52.89 ps    none
clock-gate enables         +71.55 ps    +81.73 ps    none
histogram loop             +74.43 ps    +77.26 ps    none
========================== ============ ============ =====================================

Both columns are the worst setup endpoint of each class at SS from
``make fast-measure-ends`` on sign-off's parasitics and constraints. On the
lp database it agreed with sign-off within 0.05 ps. On the fast database it
reads the worst tester compare 4.4 ps below sign-off's +16.5 ps. The
difference was traced later (run area-01): the script runs in the layout
tool, whose delay calculator counts two gate inputs on one net as switching
together, and the last gate of that path (an ``AO332x1``) has two inputs on
one net. The ports and lane-cut figures of the fast column are low for the
same reason (sign-off: +66.44 ps and +20.99 ps). The compact revision's
script (``eco/compact/measure/endpoints.tcl``) times the routed DEF in the
open timer and agrees with sign-off. The tree, Vt and logic
were left as the lp flow builds them. The hold margin at FF is 2.3 ps, at a
halo input whose budget refers to a tester's clock pin 27 ps earlier than
the port register's. The gated trees' skew is 33.2 ps (35.1 ps in lp), and
the largest insertion 292.4 ps at SS (limit 380 ps).

Clock gates
-----------

Synthesis gated the lp revision's groups and, in this revision, also those
with a synchronous reset beside their enable (``stat_snapshot``,
``count_*``, ``win_*`` and ``touched``). In the lp build synthesis found no
reset input in the whole block, took the synchronous resets for plain data
and so left those groups ungated. The fast build names ``rst_n`` and
``presetn`` as reset inputs, and each gate's enable then includes the reset,
as the specification asks. ``touched`` had an enable for each bin and now
loads one bank as a word. That gives 442 gates over 12,265 of the 15,168
registers (lp: 400 over 11,625), with 661 more bits behind inferred gates.

Layout
------

The lp hooks and settings are kept, without the routability target. Global
routing ends with 28 tracks of overflow over track stores 1 and 2, each one
M6 track over, and the router with no violation. Utilization with spares is
61.9%, below the floorplan band, as in lp. Both stand in the pending list.
The spare stage placed the released 48 groups (528 cells, 62.29 um2) in fill
sites only, and every net but the 229 changed ones kept its wiring
(``make fast-spare-report``).

Power
-----

Sign-off reads 70.5 mW on the 35-clock workload (lp: 70.9 mW at 34 clocks and
734 ps), an estimate, since the register files carry the kit's placeholder
power. The standard cells without the register files draw 24.8 mW
(``make fast-power-cells``, bound 28.0 mW). Static drop is 0.46% on VDD and
0.33% on VSS.

Equivalence
-----------

================================ ==============================================
Proof                            Verdict
================================ ==============================================
sign-off ``equiv`` and ``rtl``   final netlist against the synthesis netlist and
                                 the fast RTL, every output, register, clock,
                                 reset and macro input equal
``make fast-equiv``              final netlist with spares against the fast RTL,
                                 EQUIVALENT; the lp final netlist in its place
                                 is NOT-EQUIVALENT at ``apb_prdata[0]``
``make fast-equiv-lp``           the fast RTL built at 34 clocks against the lp
                                 RTL, EQUIVALENT; the build at 35 is
                                 NOT-EQUIVALENT
================================ ==============================================

The proofs hold ``scan_en`` and ``test_mode`` at 0, and leave registers free.

Sign-off
--------

``make signoff-fast`` (fast-01)::

    PASS  slack        42 of 42 items passed, 329 s
    PASS  power        4 of 4 items passed, 893 s
    SIGNOFF PASS dtt_sector_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the database with spares pass: clock insertion at every
corner and mode, SLVT share 9.1%, scan shift through all 17 chains
(15,208 flip-flops) and the four-state outputs on RTL and netlist. The lp
revision's checks pass on the 34-clock build (13 bench runs, 13 lockstep runs
with 0 differences, 14 gate-check runs, 20 of 20 mutants), and the fast
bench's 15 runs and 16 gate-monitor runs pass on the fast RTL. One of the 29
mutants of the fast patch survives, because no stimulus reaches the clock it
changes, and stands in the pending list.
