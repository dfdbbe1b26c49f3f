signoff-15: sign-off of the databases of the mended RTL
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in the working build at
commit eae9ca2 (the layout pictures, records and documents committed after it
change no database). The build folder was empty when the session began, so
make had built every database from the committed files of this session's
commits: the base, ECO, veto, spare and metal chain and the lp, fast and
compact steppings, each with the mended RTL of ``runs/reset-01.rst``. The
run signed off the eight configurations in two groups of four side by side
at 6 cores each, with the project's own parts after them, and recorded the
figures in ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS dtt_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dtt_sector_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtt_sector_veto: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtt_sector_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtt_sector_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtt_sector_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtt_sector_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dtt_sector_fast: standard cells without register files 24.546 mW, within 28.000 mW
    dtt_sector_compact: standard cells without register files 24.783 mW, within 28.000 mW
    FAIL signoff: signoff-lp lp-views lp-views-check lp-power-cells fast-mutants fast-views-check compact-views-check power-split


The run took 224 minutes (the databases were already made) and ended with 63
of its 71 parts passed. The first group's parts all passed: the four
sign-offs, the base's floorplan and own checks (clock insertion, SLVT share,
scan shift, four-state runs, reset cones), the ECO and veto counts (1.06%
and 1.43% of the base's cells touched, limit 6%), every equivalence proof,
the spare and metal reports, counts and used-spare table, the metal mutants,
the views and their checks for base, ECO, veto, spare and metal, the
released benches with the kit's read behaviour and the base bench with all
thirteen runs. Of the second group's parts, ``fast-mutants`` failed as
listed (``touch_clear_over_mark``), and the views checks of fast and compact
failed on two port arcs:

::

    FAIL views check: slow: hold at apb_paddr[2] differs by +5.52 ps (model -102.07, block -107.59)
    FAIL views check: slow: hold at apb_paddr[3] differs by +5.68 ps (model -68.70, block -74.38)

The hand-off Liberty model gives hold at ``apb_paddr[2]`` and
``apb_paddr[3]`` up to 5.7 ps above the routed block's, against the check's
2 ps, in fast and in compact. The model is the pessimistic side. Both are
listed in ``signoff/pending``, and the fast one was traced after the run (see
Traced after the run). The lp parts that ran on the first lp layout are
superseded below, and the power split failed because the stopped lp
sign-off left no power table.

The most memory in use was 45.8 GB of 47 GB, at 03:29, while lp layouts and
sign-offs of some of their checks ran beside the run in another checkout of
the project (from 03:05 to 03:57, and again from 05:27). Before 03:05 the
most was 37.8 GB.

The lp sign-off failed its electrical check and was stopped, so that the
second group went on to fast and compact:

::

    FAIL  electrical   12 of 13 items passed, 379 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The mended RTL samples ``presetn`` with a synchronizer in ``pclk``, so the
pin reaches a flip-flop's data input, and the lp flow's port buffering had
left it without a buffer (the base chain's ``presetn`` drives a slew repair
buffer, fast's and compact's an input buffer). ``eco/lp/place_gates.tcl``
now adds a buffer beside each reset pin whose net has other loads than one
buffer. The first lp layout with it missed hold at FF by 3.1 ps at
``trk_l3_word[38]`` (``u_lane3.port_word[38]``), an input whose budget
refers to a register that moves after routing, so the lp flow takes an input
hold margin of 10 ps as the compact flow takes 15 ps. The fast flow leaves
the margin out. That layout passed sign-off's electrical and slack checks
(setup +25.9 ps at SS, hold +9.4 ps at FF), but the clock insertion check
failed on 10 clock nets without parasitics: moving the register-file gates
to their partner's leaf had emptied 10 leaves, whose buffers stayed on the
tree unrouted. The lp clock-tree hook now removes them, as the compact hook
does. The fast and compact layouts made again with all three changes are the
same, DEF for DEF, as those signed off here, so their sign-offs stand.

The lp layout with the three changes (the files of commit 2b898c7) was made
and signed off in a second checkout of the project, as run lp-02
(``make signoff-lp SIGNOFF_FLAGS=--record``)::

    SIGNOFF FAIL dtt_sector_lp (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.def

The frozen check compares the lp boundary with the base's final DEF, which
that checkout did not hold. With the base DEF of signoff-15 copied in, the
frozen check alone passed::

    PASS  frozen       3 of 3 items passed, 201 s

So every check of ``dtt_sector_lp`` passed on this database, but in two runs
and not as one SIGNOFF PASS. The lp parts of ``make signoff`` ran again in
that checkout and passed: the spare report, the floorplan check (62.7% with
spares), the three proofs, the own checks (clock insertion 291.4 ps, SLVT
8.6%, scan shift through 17 chains, the four-state runs, reset cones), the
lockstep run (14 runs), the gate checkers (15 runs), the 20 mutants of the
changed lines, the views and their check (16 views within 2 ps), and in this
checkout the standard-cell power bound (25.697 mW, within 28.0 mW) and the
power split. Global routing of that layout ends 35 tracks over on 35 gcell
edges (listed). The project's working build then made the lp database again
from the committed files, and its final DEF equals the one that lp-02 signed
off.

Figures
-------

From the sign-off reports (lp from lp-02), the own checks' clock insertion
at the slow corner and the SLVT share of each final netlist:

=============== ======== ======= ========= ==== ===== ============= ======= ========
revision        setup SS hold FF insertion SLVT util. drop VDD, VSS latency power
=============== ======== ======= ========= ==== ===== ============= ======= ========
base, 756 ps    +43.0 ps +7.3 ps 285.7 ps  6.5% 63.0% 1.73%, 1.29%  50      205.2 mW
ECO, 734 ps     +20.5 ps +8.2 ps 285.7 ps  6.4% 63.1% 1.77%, 1.32%  50      210.3 mW
veto, 734 ps    +20.9 ps +8.2 ps 285.7 ps  6.4% 63.2% 1.77%, 1.32%  50      210.3 mW
spare, 734 ps   +20.3 ps +8.6 ps 285.9 ps  6.4% 63.4% 1.77%, 1.32%  50      210.5 mW
metal, 734 ps   +11.2 ps +8.3 ps 285.9 ps  6.4% 63.4% 1.77%, 1.32%  50      210.5 mW
lp, 734 ps      +19.4 ps +2.3 ps 291.4 ps  8.6% 62.7% 0.45%, 0.36%  50      71.2 mW
fast, 712 ps    +3.9 ps  +3.0 ps 303.3 ps  8.3% 62.0% 0.51%, 0.50%  51      70.2 mW
compact, 712 ps +30.8 ps +4.7 ps 266.0 ps  9.4% 63.0% 0.54%, 0.40%  51      70.4 mW
=============== ======== ======= ========= ==== ===== ============= ======= ========

Not run here: the release bars (this is not a run from a clean checkout),
CI, and the negative probes of the own checks, apart from the reset-cone
check's run on the netlist before the mend (``runs/reset-01.rst``).

Traced after the run
--------------------

The hold arcs of ``apb_paddr[2]`` and ``apb_paddr[3]`` in the fast views
were traced on the fast database of this run at the slow corner, in layout
sessions outside the make files. The block's worst hold path from
``apb_paddr[3]`` runs through the input buffer, two AND gates (the second
with a fanout of 11 and a 71.5 ps transition) and an AO32 to the D pin of
``u_apb.working[78]``, with 74.38 ps of slack against a zero input delay in
the views check. The same slack, within 0.1 ps, comes back with the parasitics written beside the model
instead of the flow's, with the flow's constraints instead of the hand-off
ones, and with ``test_mode`` and ``scan_en`` left free. The model written
in the same session, with either set of constraints, reads 68.70 ps, and a
report of the path after the model is written gives the same stage delays
as before. Port and clock transitions from 0 to 160 ps move the block's
slack by the same steps as the model's table, so the 5.7 ps offset does
not depend on them and lies in the model writer. OpenROAD's own model
writer, run on the same DEF and parasitics, writes a scalar arc whose check
gives 90.47 ps, 16 ps on the optimistic side, so it cannot stand in. The
offset was not traced further.

=========================================== ========= =========
hold at ``apb_paddr[3]``, fall, SS          slack     offset
=========================================== ========= =========
routed block, views check                   74.38 ps
routed block, model's parasitics            74.38 ps  0
model of the layout tool                    68.70 ps  -5.68 ps
OpenROAD's model                            90.47 ps  +16.09 ps
=========================================== ========= =========

