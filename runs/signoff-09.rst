signoff-09: release 1.1
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
43174c7, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt synthesis and the base layout
to GDS, ran ECO round 1, the synthesis of the patched RTL and the veto round
with their final reports, the three sign-off configurations with the release
bars (nothing may be open, and the record is compared), the floorplan check,
the own checks on the three databases, the touched-cell counts, the
equivalence proofs of both ECOs, the hand-off views of the three revisions
with their check, and the power split. It took 72.0 minutes (4,318 s) on
this machine and ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_veto: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS signoff: signoff-full check-floorplan checks signoff-eco eco-count eco-equiv eco-checks views
    views-check eco-views eco-views-check signoff-veto veto-count veto-equiv veto-equiv-off veto-checks
    veto-views veto-views-check power-split

The three reports carry ``"release": true``. The record check compared the
main figures of each revision with runs/signoff.csv, written by signoff-06 for
the base and ECO revisions and by signoff-08 for the veto revision, and found
them equal (17, 18 and 18 items), so the rebuild repeats both runs exactly,
the 1.0 databases among them::

    PASS  record       17 of 17 items passed
    PASS  record       18 of 18 items passed
    PASS  record       18 of 18 items passed

===================================== ================ ================ ================
figure                                base, 756 ps     ECO, 734 ps      veto, 734 ps
===================================== ================ ================ ================
setup slack, func at SS               +41.4 ps         +16.2 ps         +16.1 ps
hold slack, func at FF                +7.6 ps          +16.8 ps         +16.5 ps
static drop, VDD                      1.73 %           1.77 %           1.77 %
power on the workload                 205.1 mW         210.3 mW         210.3 mW
pair tests per crossing, latency      330, 50 clocks   340, 50 clocks   340, 50 clocks
clock insertion at SS (own check)     277.3 ps         277.4 ps         277.5 ps
SLVT share (own check)                7.1 %            7.0 %            7.0 %
cells touched, against the round's                     604, 0.72 %      290, 0.34 %
start
cells touched over both rounds                                          894, 1.06 %
equivalence                                            with the frozen  with the patched
                                                       netlist          RTL; held VETO
                                                                        with the frozen
                                                                        RTL
scan shift, four-state outputs        pass             pass             pass
views check (port arcs within 2 ps)   pass             pass             pass
===================================== ================ ================ ================

The veto round's log repeated that of the rerun in veto-01: 227 cells added, 63
removed, 443 nets routed again, one setup end at ``second_word[34]`` repaired
by three threshold-voltage swaps, and no router violation.

Not checked: the power split prints each revision's table and does not
judge it; the commits after 43174c7 change documents, run records and the
generator of the veto cases only, whose written cases are unchanged.
