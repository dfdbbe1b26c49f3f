lp revision
===========

The lp revision is the metal revision's function built again from its RTL,
with clock gates on the register groups that hold their value in most clocks
and on each port of every register file (specification, Clock gating). Its
RTL is the metal revision's with ``eco/lp/rtl.patch`` (see ``eco/lp/rtl.rst``),
and make takes it through synthesis, the released floorplan at 734 ps with
the base's 22.7 ps of setup uncertainty, the spare stage and its own
sign-off configuration (``signoff/dtt_sector_lp.toml``). Figures below are
from run lp-01 unless another run is named.

The figures of this record come from the runs that it names, on the database
of the RTL before the mend of the configuration handshake around resets
(``runs/reset-01.rst``). The same flow made the current database from the
mended RTL, and run signoff-15 signed it off (``runs/signoff-15.rst``).

What is gated
-------------

The groups were chosen from the load shares of the metal revision's
34-clock workload (run power-02). A group is gated when it loads in a small
share of the clocks and its registers are clocked on every edge. Groups
behind the lanes', scan's and testers' own gates that load in every gated
clock gain nothing, and neither do pipelines without an enable. The port
registers of the track links, halo links and decision word and the reset
synchronizers are never gated, which ``make lp-synth`` checks on the netlist.

Synthesis turns the load enables of the listed groups into gates of the
kit's ``ICG`` cells, at most 16 registers a gate. The register-file gates are
written in the RTL as ``ICGx4`` cells, and the layout sizes every gate to its
load (mostly ``ICGx3``, ``ICGx4`` and ``ICGx8DC`` in LVT and SLVT).

=================================== ====== ====== =============================
Group                               Gates  Bits   Load share (power-02)
=================================== ====== ====== =============================
``u_pair.u_ring.ring_data``         80     1,200  0.296
``u_pair.u_ring.staging``           80     1,160  0.010
``u_pair.u_ring.shadow``            80     1,200  0.018
``u_cfg.cfg0``, ``cfg1``            34     516    0.001
``u_lane*.u_hist.snap_even``,       16     256    0.287
``snap_odd``
``u_pair.u_xbar.wr_entry``,         20     272    0.096
``store_wr_addr``
``u_pair.u_store*.rd_data``         16     240    0.088
``u_scan.u_window.held_pair``,      15     228    0.010
``east_pair`` and its flags
``u_decision.hold_*``               4      40     0.005
register-file ports                 40     20     0.04 to 0.18
                                           files
unit gates of the RTL (lanes, scan, 15     6,513  0.34
testers)
=================================== ====== ====== =============================

That makes 345 inferred gates over 5,112 bits, 40 register-file gates and the
15 gates of the earlier revisions, 400 in all, with 11,625 of the 15,168
registers behind a gate. Synthesis put no gate on the listed groups that
have a synchronous reset beside their enable (``u_lane*.u_hist.touched``,
``u_cfg.stat_snapshot``, ``u_decision.count_*``, ``u_scan.u_window.win_*``,
662 bits in all) and gave no reason, so these keep their multiplexers. It
found no reset input in the whole block and took the synchronous resets for
plain data, and ``touched`` has an enable for each bin (the fast revision
names the resets and loads ``touched`` by bank, see ``eco/fast/fast.rst``). The
register-file gates sit 2.0 to 4.5 um from their file's clock pins, both
gates of every file on one leaf, and the inferred gates a median 1.1 um from
the centre of their registers (``make lp-clock-gates``).

Power
-----

Sign-off's power on the 34-clock workload, split by ``make power-split``:

=================== ============ ============ ========================
Group               metal        lp           change
=================== ============ ============ ========================
register files      149.24 mW    17.54 mW     ports clocked only when
                                              used
registers           19.52 mW     12.67 mW     gated clock pins
clock tree          7.86 mW      6.86 mW      gates, fewer edges below
                                              them
other logic         5.81 mW      5.82 mW
table total         182.43 mW    42.88 mW
power_mw            210.43 mW    70.88 mW     with 20 x 1.4 mW assumed
=================== ============ ============ ========================

The standard cells without the register files draw 25.35 mW (goal 28.0 mW,
metal 33.19 mW), which rests on the kit's cell libraries. The register files'
share rests on the kit's placeholder Liberty and the assumed 1.4 mW each, so
``power_mw`` is an estimate. By kind the lp revision draws 31.39 mW internal,
8.73 mW switching and 2.76 mW leakage in its table.

Timing and clock
----------------

================================== ==================
Figure (lp-01)                     lp
================================== ==================
setup slack, func at SS            +16.7 ps
hold slack, func at FF             +4.7 ps
shift setup at SS                  +756.2 ps
clock insertion at SS              277.4 ps, limit 380
clock skew at the registers        35.1 ps
port register skew, ``clk``        14.4 ps, limit 36.7
register-file clock pins at SS     247.6 to 267.3 ps, slew 28 to 30 ps
                                   (limit 227 ps)
static drop, VDD and VSS           0.45%, 0.48%
utilization with spares            61.9%
global-route overflow              14 tracks
================================== ==================

Spares
------

The spare stage of the spare revision ran on the lp database with the
released set, 48 groups of 11 cells (528 cells, 62.29 um2, 0.254% of the
core), although the gates gave up more area than that. Only fill was
replaced, 225 nets were routed with every other net's wiring held, and the
largest distance from a cell to its nearest group is 23.7 um. Utilization
went from 61.68% to 61.94%.

Equivalence
-----------

================================ ===================================================
Proof                            Verdict
================================ ===================================================
``lp-equiv``: final netlist with EQUIVALENT (exit 0), registers free,
spares against the lp RTL        ``scan_en = test_mode = 0``, 20 boxes at their pins
``lp-equiv-metal``: lp RTL       EQUIVALENT (exit 0), gates as enables, register-file
against the metal RTL            wrappers boxed on both sides
``lp-equiv-wrappers``: gated     EQUIVALENT (exit 0) for ``hist_ram`` and
wrappers against ungated ones    ``track_ram``, read data after reads alone
sign-off ``equiv``, ``rtl``      6 of 6 items each, 15,168 of 15,168 registers'
                                 clocks and edges proved equal to the RTL
================================ ===================================================

The proofs hold ``scan_en`` at 0. ``lp-equiv-metal`` leaves the register
files' wrappers to ``lp-equiv-wrappers``, and the two together rest on the
rule that no unit uses read data except in the clock after a read, which
the simulations with the kit's read behaviour check (runs kitmodel-01 and
``lp-sim``).

Sign-off
--------

::

    SIGNOFF PASS dtt_sector_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks, the spare report, the views and their check pass. The
floorplan check fails on the utilization alone, and global routing ends with
14 tracks of overflow; both stand in the pending list with their causes
(run lp-01).
