fast testbench and cases
========================

The fast revision is checked by the lp revision's testbench and model with
``eco/fast/tb.patch`` and ``eco/fast/model.patch``, applied after the patches
of ``eco/veto`` and ``eco/metal`` to the copies in ``build/fast/src``. The
locked bench, model and cases stay as they are. The model frames the
stimulus by the fast revision's rule (specification, Framing): a start is
accepted in the 34th, 35th or 36th clock of an open frame, and a frame
without one closes at 35 clocks with its frame error set. A slot without a
next frame lasts 35 clocks, and ``ID`` reads revision 4.

Bench and model changes
-----------------------

=============================== ================================================================
Item                            Fast revision
=============================== ================================================================
``clk`` period without argument 0.712 ns
``ID`` revision                 4, in the read after reset and in every ``ID`` read of a case
accepting clocks                34th to 36th (model ``FRAME_MIN`` 33, ``FRAME_MAX`` 35)
slot without a next frame       35 clocks
decision latency                the bench fails a ``dec_valid`` more than 53 clocks after E
slots of a case                 the bench fails a case with a slot outside 33 to 35 clocks
generator ``PCLK``              15 ``clk`` cycles per ``pclk`` cycle, because 10 ns is 14.04
                                clocks at 712 ps
reset points                    no reset from one clock before to two clocks after E+49, E+50
                                or E+51
=============================== ================================================================

The generator's reset and handshake margins are counted in ``PCLK``, which
must not be less than one ``pclk`` cycle in clocks. The model tests hold the
framing rules as worked examples: a start in each clock from the 2nd to the
36th, frames of 33, 34 and 35 clocks in every order, a start one clock early
in a 35-clock schedule, a missing start, the timeout that discards the words
of the 36th clock, and 350 tests at S = 35.

Runs
----

``eco/fast/cases.py`` writes the cases with the patched model. The two
committed runs and the workload form the fast list. The workload is written
into ``build/fast/cases`` by make, as the 34-clock workload is.

============ ====== ========= ====== ==================================================================
Run          Clocks Crossings Events Content
============ ====== ========= ====== ==================================================================
fast_framing   4068        86     13 a candidate in lane 0 in every clock to mark it; frames of 35
                                     clocks and of 33, 34 and 35 clocks with each length after each
                                     length; a start ignored in each clock from the 2nd to the 33rd,
                                     the frame closed in its 34th, 35th or 36th clock; two ignored
                                     starts in one frame; the timeout in the 36th clock followed by a
                                     start in the 37th, by a start 20 clocks later and by a regular
                                     frame; starts one and two clocks early in a 35-clock schedule; a
                                     missing start; starts two clocks apart; frames that open from
                                     idle in the clock of the decision word before them on both sets,
                                     each followed by a commit; the ``ID`` read and the status
                                     registers
fast_reset     8686        95     83 35-clock traffic with words up to the last clock of a frame;
                                     ``rst_n`` alone three times at 64 clocks, ``presetn`` alone three
                                     times at 4 ``pclk`` cycles and both three times, each in a
                                     randomly drawn clock of a frame; after each of these ``rst_n``
                                     pulses and the one below, a start with a word on every link in
                                     its first clock and two more before the reload (all ignored); a
                                     commit that gets ``apb_pslverr`` in the first clock after
                                     ``rst_n`` alone; reads in the first ``pclk`` cycle after each
                                     ``presetn`` and each pair of resets; ``rst_n`` late in a commit;
                                     both resets 0, 60 and 120 clocks into a commit; ``rst_n``
                                     asserted again as the ``pclk`` domain leaves both resets, with a
                                     ``COMMIT`` read in that cycle; the status registers after a
                                     reload and after a commit
workload35      770        20      0 20 crossings of 35 clocks, each with 40 or more candidates
                                     drawn from displaced vertices, printing the figures; the
                                     activity for power at 712 ps
============ ====== ========= ====== ==================================================================

The reset clocks drawn in ``fast_reset`` are 27, 28 and 35 for ``rst_n``,
16, 19 and 33 for ``presetn`` and 15, 28 and 34 for both resets. Eight of
its decision words are lost to ``rst_n``. The generator stops if a run does
not hold what it is built for: every clean and flagged frame length 33 to
35, starts ignored in exactly the clocks 2 to 33, every timeout at 35 clocks,
a 34- and a 33-clock frame ahead of a timeout, and at least three resets of
each kind.

Every case of the earlier revisions expects the frame before an idle gap to
time out at 34 clocks, which is one clock earlier than the fast RTL closes
it, and a slot of 34 clocks after it. Their halo words then come one clock
late and their decision words two clocks late, with a different test count
where the crossing is loaded, so none of them passes on the fast RTL. The
generator therefore also writes those runs (workload aside) retimed for the
fast framing into ``build/fast/cases/retimed``, from the same builders and
seeds, and they run beside the fast list.

Results
-------

Each run takes about a second in the simulator. The figures are those of
the fast RTL with the first-touch maps written as whole words, and are the
same as before that change.

================= =========== ======================= ==========================
Run               Verdict     Decision words checked  Figures
================= =========== ======================= ==========================
fast_framing      pass        86                      latency 51
fast_reset        pass        87                      latency 51
workload35        pass        20                      latency 51, 350 pair tests
retimed runs (12) pass        1,234                   latency 51
================= =========== ======================= ==========================

On the lp RTL every run fails, at the ``ID`` read after reset and at the
first timeout. With the lp revision's gate monitors bound in, all 15 runs
and the shift bench pass with 36 monitors and no error. None of the
monitors counts the clocks of a frame, so their rules hold for 35-clock
frames unchanged, and an lp mutant that holds a histogram read gate open
fails 16 monitors in every run.

Mutants
-------

``eco/fast/mutants`` holds 29 mutants of the lines that ``eco/fast/rtl.patch``
changes. Nineteen are of the framing lines: the largest frame length at 34
and 36, the ``ID`` revision and its condition, each bound of the accepting
window, the timeout clock, each end of the ignored range, the reset value,
step and width of the frame length counter, and the width, step and end of
the slot counter and the clock at which the ring stops. Nine are of the
first-touch maps in ``hist_update``, and 28 of the 29 are caught:

============================ ====================================================
Mutant                       Change
============================ ====================================================
``touch_clear_other_bank``   the snapshot clears the bank that is not scanned
``touch_mark_other_bank``    a write marks its bin in the other bank
``touch_clear_kept``         the clear does not mask the map
``touch_clear_inverted``     the mask is inverted, so every mark clears the map
``touch_mark_update_bin``    the mark is shifted by ``upd_bin`` for ``write_bin``
``touch_mark_bin_5_bits``    the mark is shifted by ``write_bin[4:0]``
``touch_mark_bin_pair``      the mark goes to the even bin of the written pair
``touch_load_without_clear`` the bank loads only at a mark
``touch_load_without_mark``  the bank loads only at a clear
``touch_clear_over_mark``    a clear wins over a mark of the same bank in the
                             same clock (survives, see below)
============================ ====================================================

Every mutant fails ``fast_framing``, and all but five fail ``fast_reset`` as
well. Four of the five (a start in the 2nd or 33rd clock not flagged, a
start accepted in the 33rd clock, none in the 34th) are caught by
``fast_framing`` alone, with 2 to 100 errors. The fifth clears the scanned
bank's map only at the next crossing's snapshot, after crossing n+2 has read
the map for the words of its first two clocks. A bin of crossing n hit in
those clocks then reads its old count. It gives 12 errors in
``fast_framing``, which has a candidate in every clock, and 1 in
``workload35``, all of them counts above the expected ones.

The elaboration check of ``pair_count`` is not mutated, because a mutant of
it stops the build and gives no verdict. ``touch_clear_over_mark`` survives,
so ``make fast-mutants`` fails, because no stimulus can produce the clock it
changes. A bank is cleared at E+5 of its
crossing, its own last write is at E+4, and crossing n+2 writes it at E+38
at the earliest. A counter bound into ``hist_update`` for the 15 runs saw
5,772 snapshot clocks (counted per lane), 2,400 of them with a write to the
other bank and none with a write to the same bank. That mutant passes every
run. The proof at 34 clocks does not close with it either (``INCONCLUSIVE``
after 728 s, no relation found between the registers), so the proof and not
the bench guards that clock.

An induction proof shows that no reachable clock holds a snapshot clear of a
bank together with a write to the same bank, in the RTL at 35 clocks and at
34, so the mutant equals the RTL on every reachable state
(``eco/fast/proofs/README.rst``, ``make fast-touch-proof``). It closes at
depth 2 with 13 strengthening invariants of the framing, the lane gates and
the bank selects, each proved with it, and fails at step 73 on a copy whose
snapshot comes one clock earlier. The mutant stays a listed survivor of
``make fast-mutants``, because the bench alone cannot reach that clock.

Lockstep with the lp revision
-----------------------------

``make fast-lockstep-lp`` runs the lp RTL beside the fast RTL on the inputs
of every run of the fast list. The lp copy has its modules renamed ``lp_*``
and keeps its own register-file models. Every output is compared at each
falling edge of ``clk`` and ``pclk``, unknown bits included, except
``apb_prdata`` during a read of ``ID``. Comparison ends at the first clock
that is the 35th clock of an open frame and has no start (specification,
Revisions), which the testbench finds from ``trk_bx_start`` and ``rst_n``.
A run fails without a verdict, a summary or a bound, with no ``clk``
compare, or with any difference. All 15 runs pass with no difference, and
in every run the bound is the clock that the model's framing gives.

==================================== ================= ================= =============
Run                                  ``clk`` compares  ``pclk`` compares Bound (clock)
==================================== ================= ================= =============
fast_framing, fast_reset, workload35 1,621 each        115 each          34
retimed runs (12)                    1,720 to 11,465   122 to 815        133 to 9,878
==================================== ================= ================= =============

The three runs that open with a 35-clock frame are compared only through
their reset and configuration phase, so the framing cases of
``fast_framing`` and the resets of ``fast_reset`` lie after the bound.
About 670 decision words of the retimed runs come before it. The testbench
takes the configuration as reloaded at the earliest clock that the reset
synchronizers allow, which can only move the bound earlier. Shift mode is
not compared, since both designs run with ``test_mode`` and ``scan_en`` low.
``make fast-lockstep-lp-bad`` sets a spare bit of the lp ``dec_word`` in a
copy and must fail. It does, with 19 differences in ``frame34``.

Make targets
------------

==================== ==================================================================
Target               Action
==================== ==================================================================
``fast-model-test``  model tests of the patched model (290 tests)
``fast-cases``       writes ``tests/cases/fast_framing`` and ``fast_reset``
``fast-cases-check`` writes both runs again into ``build/fast/cases_fresh`` and fails on
                     any difference from the committed files
``fast-sim``         every run at 0.712 ns; fails on a missing verdict, a latency above
                     53 or a figure run below 350 pair tests (``FAST_SIM_RTL`` names
                     another RTL copy)
``fast-gate-check``  the runs and the shift bench with the gate monitors
``fast-mutants``     each mutant through the runs, then through the monitors
``fast-lockstep-lp``  the runs with the lp RTL in lockstep up to the bound
``fast-lockstep-lp-  the lockstep on an lp copy with one edit, which must fail
bad``
``fast-ci``          ``fast-model-test``, ``fast-cases-check``, ``fast-sim`` and both
                     lockstep targets, about 40 seconds from a built copy
==================== ==================================================================
