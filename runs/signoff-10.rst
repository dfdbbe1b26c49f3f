signoff-10: release 1.2
=======================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
fe727dc, next to the locked limits, with an empty build folder and an empty
environment but for the tool paths. It rebuilt synthesis and the base layout
to GDS, ECO round 1, the veto revision (synthesis of the patched RTL and the
veto round), the spare stage, the metal revision (synthesis of the patched
RTL and the metal round), their final reports, the five sign-off
configurations with the release bars (nothing may be open, and the record is
compared), the floorplan checks, the own checks on the five databases, the
touched-cell counts, the spare and metal placement, wiring and used-spare
checks, the equivalence proofs, the mutants of the metal revision's changed
lines, the hand-off views of the five revisions with their check, and the
power split. It took 131.5 minutes (7,892 s) on this machine and ended::

    SIGNOFF PASS dtt_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dtt_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_veto: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtt_sector_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS signoff: signoff-full check-floorplan checks signoff-eco eco-count eco-equiv eco-checks views
    views-check eco-views eco-views-check signoff-veto veto-count veto-equiv veto-equiv-off veto-checks
    veto-views veto-views-check signoff-spare spare-report spare-floorplan spare-equiv spare-equiv-netlist
    spare-checks spare-views spare-views-check signoff-metal metal-report metal-count metal-used-check
    metal-equiv metal-equiv-off metal-mutants metal-checks metal-views metal-views-check power-split

The five reports carry ``"release": true``. The record check compared the
main figures of each revision with runs/signoff.csv (signoff-06 for the base
and ECO revisions, signoff-08 for the veto revision, spare-01 and metal-01)
and passed each (17 or 18 items), so the rebuild repeats those runs.

=================================== ========== ========== ========== ========== ==========
figure                              base       ECO        veto       spare      metal
=================================== ========== ========== ========== ========== ==========
``clk`` period                      756 ps     734 ps     734 ps     734 ps     734 ps
setup slack, func at SS             +41.4 ps   +16.2 ps   +16.1 ps   +17.0 ps   +17.2 ps
hold slack, func at FF              +7.6 ps    +16.8 ps   +16.5 ps   +14.6 ps   +14.6 ps
shift setup at SS                   +903.8 ps  +905.1 ps  +616.5 ps  +616.4 ps  +616.1 ps
clock skew                          19.9 ps    20.0 ps    19.7 ps    20.8 ps    20.8 ps
static drop, VDD                    1.73 %     1.77 %     1.77 %     1.77 %     1.77 %
power on the workload               205.1 mW   210.3 mW   210.3 mW   210.4 mW   210.4 mW
pair tests, largest latency         330, 50    340, 50    340, 50    340, 50    340, 50
frozen: cells added, nets rerouted             399, 1122  227, 546   528, 222   0, 17
=================================== ========== ========== ========== ========== ==========

The own checks passed on all five databases: clock insertion at every corner
and mode, SLVT share (7.1% base, 7.0% ECO and veto, 6.9% spare and metal),
scan shift through all 17 chains (15,156, 15,156, 15,160, 15,208 and 15,208
flip-flops), four-state outputs and the views check (port arcs within 2 ps).
The touched-cell counts, which now include reconnected cells, gave 985 cells
(1.17%) for ECO round 1, 306 (0.36%) for the veto round and 1,291 (1.53%) for
both, and 9 (0.01%) for the metal round and 1,861 (2.21%) for all rounds
against the base. The spare report found only fill replaced, and both wiring
checks found every unchanged net with its start wiring. ``eco/spare/used.txt``
equals the metal round's table. The proofs (``eco-equiv``, ``veto-equiv``,
``veto-equiv-off``, ``spare-equiv``, ``spare-equiv-netlist``,
``metal-equiv``, ``metal-equiv-off``) are EQUIVALENT, and the metal
revision's 25 mutants of its changed lines are caught.

Not run here: the proofs with the VETO registers held at 1, which must fail
(shown in veto-01 and metal-01), the negative probes of the wiring and spare
checks (spare-01), and CI.
