fast RTL
========

The fast revision's RTL is the lp revision's with ``eco/fast/rtl.patch``,
applied after the patches of ``eco/veto``, ``eco/metal`` and ``eco/lp`` to a
copy in ``build/fast/src`` (``make fast-src``). The largest frame length,
``FRAME_MAX`` in ``dtt_pkg``, becomes the one setting of the frame schedule.
It is 35 in the fast revision, and the accepting clocks, the timeout, the
pair slot's end, the widths of the two counters that follow it and the
``ID`` revision are all derived from it (specification, Framing and Track
stores and pair array). No register stage is added, and every step keeps
its clock after the end of the frame.

Set back to 34 by ``eco/fast/frame34.patch``, the same RTL is the lp
revision, ``ID`` included. This 34-clock build is where the lp revision's
checks run.

Changes
-------

=================== ==============================================================
File                Change
=================== ==============================================================
``dtt_pkg.sv``      ``FRAME_MAX`` 35. New ``ID_REVISION``, 4 when ``FRAME_MAX``
                    exceeds 34 and 3 otherwise
``apb_regs.sv``     the low byte of ``ID`` is ``ID_REVISION`` in place of 3
``frame_ctrl.sv``   a start is accepted while ``length_q`` is from ``FRAME_MIN``
                    to ``FRAME_MAX``, the timeout is at ``FRAME_MAX`` and starts
                    below ``FRAME_MIN`` are ignored. ``length_q`` is
                    ``$clog2(FRAME_MAX + 1)`` bits wide
``pair_seq.sv``     ``slot_count`` is ``$clog2(SLOT_MAX)`` bits wide, and its
                    compares with ``SLOT_MAX - 1`` take that width
``pair_count.sv``   elaboration fails when ``FRAME_MAX`` x ``TESTERS`` reaches
                    496, the pairs of 32 candidates
``hist_update.sv``  each bank of the first-touch map ``touched`` loads as one word
                    when ``touch_clear`` or ``touch_mark`` is set for it
=================== ==============================================================

``length_q`` is 1 in the clock after the start, so it reads k - 1 in the
k-th clock of an open frame. The lp revision compared it with 33 and 34
written out, which is the window from ``FRAME_MIN`` to ``FRAME_MAX`` at 34.
The range compare gives exactly the old expression at 34, including the
values above 34 that ``length_q`` never takes, so the 34-clock build is
equal to the lp RTL in every state and not only in reachable ones. At 35 the
window is 33 to 35 and the timeout is at 35, which closes a frame without a
start in its 36th clock at 35 clocks.

``pair_seq`` already took ``SLOT_MAX`` from ``FRAME_MAX``, so the slot's
forced end (``cap_end``) and the last clock of ring moves follow the new
length without a change. Only the 6-bit literals around ``slot_count`` were
fixed widths, and they now follow ``SLOT_MAX``. Both counters stay 6 bits at
34 and at 35.

``pair_untested`` is set for 32 or more candidates without counting their
pairs, because 496 pairs exceed any slot. The new check keeps that true for
any later frame length or tester count. A slot of 35 clocks tests at most
350 pairs, and ``pair_tests`` (9 bits) holds up to 511.

The first-touch map ``touched`` was written as a clear of the scanned bank
and a store to one bin of the written bank. Synthesis then saw a separate
enable for each bin and could not give a bank the one clock gate that the lp
revision's gated groups ask for. Each bank now loads as a whole word,
enabled by its clear (``touch_clear``, the snapshot of that bank) or its mark
(``touch_mark``, a write to it). The new word is the old one masked by the
clear, with the written bin set, so a clear and a mark of the same bank in
one clock leave only the marked bin, as the two stores did. The function is
unchanged, and the 34-clock build with the rewrite is proved equal to the lp
RTL (see Proof below).

Places left as they are
-----------------------

Every other unit was read for a frame length of 34 written into it. None
needed a change.

=============================== ================================================
Place                           Reason
=============================== ================================================
track stores, 16 words per      candidates are capped at 64 per crossing and a
crossing in 4 crossings         store holds 4 crossings. Crossing x + 4 opens
                                at least 99 clocks after E of crossing x, long
                                after that crossing's slot ends at E+7+S
staging buffer and shadow ring  loaded at E+7 and during the slot, both at fixed
                                offsets after E
``cand_count``, crossing        8 bits. A 35-clock frame brings at most 140
numbers                         track words
histogram banks and scan        two banks by crossing parity, and the scan runs
                                from E+5 to E+36. A longer frame only moves the
                                next use of the bank later
``decision`` holding registers  two entries by crossing parity. The next
                                crossing of the same parity ends at least
                                S + 33 clocks after E, after ``dec_valid`` at
                                E+16+S
``cfg_sync`` crossings in       3 bits. A crossing is in flight for at most
flight                          35 + 16 + 35 clocks, so never more than three
                                at once
``pair_tests``, ``pair_pass``   9 and 8 bits (``pair_pass`` saturates at 255)
unit and port clock gates       enabled by activity (slot, scan, reads, writes,
                                ring moves), with no clock count in them
``frame_ctrl`` crossing count   steps one clock after a start. Starts are at
                                least 33 clocks apart, as before
=============================== ================================================

The 33 in ``in_middle`` and the window's lower end stay ``FRAME_MIN``, which
the fast revision keeps at 33.

Timing
------

The target period is 712 ps. Every changed expression is a compare of a
register with a constant, of the same width as before. ``in_window`` is the
range 33 to 35 of a 6-bit register in place of two 6-bit equalities, and
``trk_bx_start`` still only selects between next states formed from
registers. ``cap_end`` and ``ring_busy_next`` compare with 34 in place of 33.

Each changed unit with its own logic was synthesized alone at 676 ps, the
period less the synthesis allowance of 36 ps, with a fifth of the period at
each port. The estimates below are of the unit alone and say nothing of the
block's paths.

============== ======================= =======================
Unit           lp, slack and cells     fast, slack and cells
============== ======================= =======================
``frame_ctrl`` 55 ps, 236               84 ps, 235
``pair_seq``   3 ps, 722                4 ps, 703
============== ======================= =======================

The latest path of ``pair_seq`` runs from ``next_task`` to ``load_mask``
in both, which the patch does not touch.

Builds
------

The make rules are in ``eco/fast/src.mk``. Each copy is rebuilt when one of
its inputs changes, and takes the register-file models of ``eco/lp/kitmodel``
as the lp copy does.

======================== ============================================================
Target                   Copy
======================== ============================================================
``fast-src``             ``build/fast/src``. The lp patches, ``rtl.patch`` and, once
                         they exist, ``tb.patch`` and ``model.patch`` of ``eco/fast``
``fast34-src``           ``build/fast/src34``. The same with ``frame34.patch`` last
``fast34-lp-src``        ``build/fast/lp34/src``. The lp patches, ``rtl.patch`` and
                         ``frame34.patch``, with the lp revision's bench and model
======================== ============================================================

The 34-clock setting is a committed patch rather than an edit in place,
because patch stops the build when its context no longer matches
``dtt_pkg``.

``fast34-lp-sim``, ``fast34-lp-lockstep``, ``fast34-lp-gate-check`` and
``fast34-lp-mutants`` run the lp revision's targets unchanged in a make of
their own whose lp folder is ``build/fast/lp34``. ``fast34-lp-checks`` runs
the four in turn.

Tests
-----

The results are from the simulator of ``tools/``, four threads, one
simulation at a time.

======================== ====================================================================
Target                   Result
======================== ====================================================================
``fast34-lp-sim``        13 of 13 runs BENCH PASS, 0 errors. Decision latency 50 clocks in
                         every run, 340 pair tests per crossing in the workload
``fast34-lp-lockstep``   13 of 13 runs pass against the metal RTL with 0 differences
                         (2,086 to 18,138 ``clk`` compares a run)
``fast34-lp-gate-check`` 14 of 14 runs pass, each with 36 monitors and 0 errors
``fast34-lp-mutants``    20 of 20 caught, each by the same run and check as on the lp RTL
======================== ====================================================================

The same checks on the build at 35 fail, as they must, because the lp bench
expects revision 3 and a timeout at 34 clocks. Every one of the 13
``lp-sim`` runs ended BENCH FAIL (5 to 64 errors), for instance::

    ERROR at 199.371 ns, cycle -1: ID read 0x44540a04 (pslverr 0), expected 0x4454, a tester count of 3 to 10 and revision 3
    ERROR at 1492.773 ns, cycle 481: crossing 12 (number 12, E at cycle 430) dec_valid at cycle 481, expected at cycle 480

Proof
~~~~~

``make fast-equiv-lp`` proves the 34-clock build equal to the lp RTL with the
equivalence checker (``tools/fast_equiv.mk``). The 34-clock build is
synthesized, that netlist is proved against its own RTL, and the lp RTL is
then proved against it. The 20 register-file macros are boxes on both sides,
behind the same port gates, the unit and port gates are read as the enables
of their registers, and no input is held. Both proofs end EQUIVALENT, in 34 s
and 35 s with the first-touch rewrite.

The proof was seen to fail on two bad inputs. The build at 35 gave NOT
EQUIVALENT, with ``apb_prdata[0]`` as the first difference and registers of
``u_frame`` (``length_q``, ``slot_live``) among the suspects. A copy of the
build at 35 with ``ID_REVISION`` held at 3, so that only the framing and the
slot differ, also gave NOT EQUIVALENT, first at a histogram read enable.

Not run
-------

* Synthesis of the whole fast RTL with the block's constraints, and its
  timing at 712 ps.
* The fast revision's own bench at 35 clocks, whose bench and model patches
  are written apart from this patch.
* A comparison of the build at 35 with the lp RTL up to the first 35th clock
  without a start, which the specification (Revisions) states. It is now run
  by ``make fast-lockstep-lp`` (fast testbench and cases, Lockstep with the
  lp revision).
* A check that synthesis now gives each bank of ``touched`` one clock gate.
