reset-01: resets of one domain alone and the committed configuration
======================================================================

Two faults in the ``pclk`` side of the configuration handshake made a sector
run on a configuration that software never committed, with nothing in
``COMMIT``, the status registers or the decision word to show it.

The committed copy cleared when the ``pclk`` views of both resets were low.
Each view asserts with its pin but releases two ``pclk`` edges after it, so
``rst_n`` released and ``presetn`` asserted a few nanoseconds later (or the
reverse) left both views low for up to two ``pclk`` cycles although the pins
never overlapped. The next edge cleared the copy, and the reload after
``rst_n`` carried the reset values.

The same views reached the load enable of the 257 committed flip-flops
through ``ready``, ``error``, ``apb_pready`` and ``start_commit``. A reset
asserted inside the setup and hold window of the edge that completes a
commit could therefore load some bits of the copy and keep others, and
neither reset alone clears them. The working registers, which ``rst_n``
keeps, had the same path through the commit terms of the APB response, and
the status registers could load a clk-side snapshot that ``rst_n`` was
clearing on an edge asynchronous to ``pclk``.

Fix
---

Commits 2279fd7 and d7f0b67 change ``rtl/apb_regs.sv``,
``rtl/cfg_sync.sv`` and ``rtl/dtt_sector.sv``, which every revision carries:

* ``u_rst_sample_pclk``, a two-stage synchronizer in ``pclk``, samples both
  reset pins. The committed copy clears only when both samples are low, that
  is when both pins were low at one ``pclk`` edge.
* The commit is decided in one flip-flop (``commit_load``) at the edge that
  completes the write. The copy loads, and the request rises, at the next
  edge, so every bit follows that one decision.
* The working registers clear on the sampled ``presetn``. Configuration
  writes wait on the sampled ``rst_n``, and their enable (``config_write``)
  has no term of the ``rst_n`` view that asserts at once.
* The clk side's status snapshot has no reset, so it changes only at its
  load, inside the handshake that the ``pclk`` side follows.

The port behaviour is unchanged except that a commit reaches the committed
copy and the ``clk`` domain one ``pclk`` cycle later, and that a
configuration write caught by the assertion of ``rst_n`` can wait up to two
more ``pclk`` cycles. The interface description gives both.

Bench run ``reset_order``
-------------------------

The run holds twelve sequences, six of each order, with sets A and B
committed in turn: ``rst_n`` released and ``presetn`` asserted 1 to 13 ns
later, and ``presetn`` released and ``rst_n`` asserted 1 to 13 ns later, at
spread ``pclk`` phases, each followed by four frames checked against the
committed set. Both sets differ from the reset values in every decision
word after the resets, and the generator stops if one matches.

On the RTL of 8c124d5 (scratch copies, each revision's patches applied as
make applies them):

::

   ERROR at 1563.219 ns, cycle 560: crossing 4 (number 0, E at cycle 511) decision word
   under set A: expected 002a0f040c091400 seen 004813040c090000: fire expected 20 seen 0;
   candidates expected 7 seen 9; tests expected 21 seen 36;
   error limit of 100 reached
   BENCH FAIL

The word seen is the one that the reset values give. The twelve other runs
pass on that RTL, ``reset_both`` among them.

========== ======================= ==========================================
revision   RTL of 8c124d5          mended RTL (f43dec7)
========== ======================= ==========================================
base       BENCH FAIL              ``make sim``: 13 of 13 BENCH PASS
ECO        BENCH FAIL (at 734 ps)  the base bench at 734 ps: BENCH PASS
veto       BENCH FAIL              ``make veto-sim``: 14 of 14 pass
metal      BENCH FAIL              ``make metal-sim``: 14 of 14 pass
lp         BENCH FAIL              ``make lp-sim``: 14 of 14 pass
fast       BENCH FAIL              ``make fast-sim``: 16 of 16 pass
========== ======================= ==========================================

The compact revision has the fast RTL. The left column comes from scratch
copies of the RTL of 8c124d5, and its base and ECO rows were seen twice. The
right column is from ``make sim veto-ci metal-ci lp-ci fast-ci`` and the
base bench at ``+period_ns=0.734``, all on the RTL of f43dec7. Sign-off's bench takes at most twelve runs and each design file
lists twelve, so ``reset_order`` runs in ``make sim`` and the revision benches
(CI and ``make signoff``), not in sign-off's bench, coverage and mutants.

The second fault
----------------

A zero-delay simulation resolves a reset at a clock edge one way, so no
bench run can show the second fault. The repaired structure was checked in
two ways.

``scripts/check_reset_cones.py`` (``make check-reset-cones``, one of the
checks of every revision) lists the registers whose next state or clock-gate
enable reaches a view of a reset that asserts with its pin, while that reset
does not clear them. A reset clears a register when, with the pin and its
synchronizers held asserted, the register's next state is known and its
clock runs. On the synthesized netlist of 8c124d5 it fails:

::

   FAIL u_apb.committed (257 bits): presetn via next-state
   FAIL u_apb.committed (257 bits): rst_n via next-state
   FAIL u_apb.working (257 bits): rst_n via next-state

On the mended RTL the only entries are the commit decision flip-flop and the
pipeline data behind the lane, tester and scan clock gates, whose enables
hold ``!rst_sync_n`` so that their registers see the reset. Those are
allowed in ``scripts/reset_cones_allowed.txt`` with their reasons, and the
check passes.

The allowed groups were read one by one in every revision's RTL, and the
clock gates that synthesis adds in lp, fast and compact were traced in their
netlists. Every lane, tester and scan register behind a gate with a reset
term either loads on every gated edge, so the reset's further edges rewrite
it, or loads only on a term that is itself in the gate enable, and each is
read only behind a valid bit or tag that ``rst_n`` clears. The 42 gates that
synthesis infers in fast with a reset term hold only registers that
``rst_n`` clears. No gate enable holds a view of ``presetn``.

Not checked: glitches of the gate-level logic at the enables, the ICG
latches' behaviour under a reset edge (argued, not simulated), resets shorter
than their minimum, and test mode.

Layouts
-------

Every revision carries the mended RTL, so every database was made again by
make from the new synthesis: the base layout, ECO round 1, the veto round,
the spare stage and the metal round on the chain from it, and the lp, fast
and compact layouts with their spare stages. No script was retired. Two
stages needed a change to run on the new databases:

* The veto database fills the core to 63.16% before spares (62.7% before),
  so the spare stage's count, sized from a 63% target, came out negative.
  The stage now places the spare revision's 48 groups by count, as lp, fast
  and compact already did (63.4% with them).
* On the new veto database synthesis gives the veto term through an
  inverter, and the fire bits use both the term (an OR2 with the parity)
  and its complement (a NAND2). The metal plan found the complement as the
  term nearest to both ends and no flags behind it. The plan now takes the
  inverter's input as the term, sorts the loads of both nets into the fire
  and vertex sides, and narrows each with a spare of its polarity: OA21 for
  the term's fire load, OAI22 for the complement's fire and vertex loads.
  The fix takes six spares (five before) and moves five pins.
  ``make metal-equiv`` gives EQUIVALENT against the metal RTL.

Utilization with spares, by ``flow/check_floorplan.py`` (band 62% to 64%):

========== ================ ================
revision   released         mended RTL
========== ================ ================
base       62.5%            63.0%
spare      63.0%            63.4%
lp         61.9% (miss)     62.5%
fast       61.9% (miss)     62.0%
compact    63.2%            63.0%
========== ================ ================

The lp and fast floorplan checks pass, and their rows left
``signoff/pending``.
