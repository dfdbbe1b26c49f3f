First-touch map proof
=====================

``hist_update`` keeps a first-touch map for each histogram bank. The
snapshot of a bank clears its map, and every write to a bank marks it. The
proof shows that no clock holds a snapshot clear of a bank together with a
write to the same bank, in the fast RTL with ``FRAME_MAX`` 35. The mutant
``touch_clear_over_mark`` changes the map only in such a clock, so it is
equivalent to the RTL on every reachable state.

The crossing end (``xend``) comes one clock after the last slot of a
crossing. That slot writes its bank two clocks after ``xend``, and the
snapshot of the bank follows one clock later, at ``xend`` + 3. In that clock
only the first slot of the next crossing can write, and it writes the other
bank.

Model
-----

``touch_clear_top.sv`` holds ``frame_ctrl``, one ``trk_lane`` with its
``hist_update`` and ``hist_scan``, all read from ``build/fast/src/rtl``
without change. The lanes are identical and share the framing and scan
signals, so one lane stands for all four. ``touch_clear_models.sv`` replaces
three blocks.

====================== =======================================================
Block                  Stand-in
====================== =======================================================
``ICGx1_ASAP7_75t_R``  latch open while ``CLK`` is low, ``GCLK = CLK & latch``,
                       as the cell's ``latch_posedge_precontrol`` function
``hist_ram``           free read data, on which no map or bank select depends
``window_sum``         free ``busy``, which only opens the scan clock gate
====================== =======================================================

The clock is a free input and the model runs with ``multiclock on``, so the
gated registers of the lane and the scan hold exactly when their gates are
closed. Every input is free in every step. The only assumption is that
``rst_sync_n`` is low until the first rising edge of ``clk``, which is
functional mode after power-up. With ``test_mode`` high from power-up there
is no reset, and that case is not covered. Later resets are free. The
checks start after the first edge, before which no register has a defined
value.

The free inputs cover ``cfg_sync`` (``cfg_loaded``, ``cfg_active``,
``cfg_changed``, ``cfg0``, ``cfg1``), the reset synchronizer, the links,
``trk_bx_start`` in every clock, ``scan_en`` and the scan data of the other
lanes.

Properties
----------

The targets are ``clear_mark``, ``clear_mark_map`` and ``mutant_map``. The
others strengthen the induction, and each is proved with them. The mutant's
map is a shadow register in the top, loaded by the mutant's rule from
``touch_clear``, ``touch_mark`` and ``write_bin``, which do not depend on the
map.

===================== ===========================================================
Assertion             Holds after the first edge
===================== ===========================================================
``frame_live``        ``slot_live`` equals ``open_q``
``frame_length``      ``length_q`` is 1 to ``FRAME_MAX`` in a frame, 0 outside
``frame_first``       ``frame_open`` is set in the first clock of a frame only
``frame_next``        ``next_xnum_q`` equals ``slot_xnum`` in that clock
``frame_step``        ``next_xnum_q`` is ``slot_xnum`` + 1 from the second clock
``frame_end``         ``xend`` comes with no frame or in the first clock of one
``lane_gate_second``  ``valid_second`` implies ``live_pipe[0]``
``lane_gate_update``  ``upd_valid`` implies ``live_pipe[1]``
``scan_gate_snap``    ``scan_snap`` implies ``scan_rd``
``scan_start_alone``  ``start_wait`` and ``xend`` are never set together
``bank_slot``         a live slot at ``xend`` is of the other bank than
                      ``xend_xnum``
``bank_second_stage`` a valid second stage at ``start_wait`` is of the other bank
                      than ``scan_xnum``
``bank_update_stage`` a valid update at ``start`` is of the other bank than
                      ``scan_xnum``
``clear_mark``        a write at ``scan_snap`` is of the other bank than
                      ``scan_bank``
``clear_mark_map``    ``touch_clear & touch_mark`` is 0
``mutant_map``        the mutant's map equals ``touched``
===================== ===========================================================

The gate assertions are needed because a register behind a closed gate
holds its value. Without them a held ``scan_snap`` or ``upd_valid`` would
be an unreachable start state of the induction.

Running
-------

The tasks run from the top of the repository. The copy for ``early`` is
made first.

::

   sby -f -d build/fast_proof/touch_clear_prove eco/fast/proofs/touch_clear.sby prove

   mkdir -p build/fast_proof/early_snapshot
   patch -o build/fast_proof/early_snapshot/hist_scan.sv build/fast/src/rtl/hist_scan.sv \
       eco/fast/proofs/early_snapshot.patch
   sby -f -d build/fast_proof/touch_clear_early eco/fast/proofs/touch_clear.sby early

Steps are counted by ``sby``. With a free clock, a clock takes at least two
steps.

========= ================================================================
Task      Run
========= ================================================================
``prove`` k-induction (smtbmc, yices) at depth 2 with every assertion
``pdr``   abc pdr with the targets only
``plain`` k-induction at depth 20 with the targets only
``cover`` a snapshot, a snapshot with a write and a scan start with an
          update, up to 100 steps
``early`` BMC up to 100 steps of the targets, with the snapshot moved one
          clock earlier (``early_snapshot.patch``)
========= ================================================================

Results
-------

========= ============================================= =========
Task      Result                                        Wall time
========= ============================================= =========
``prove`` PASS, basecase and induction                  1 s
``pdr``   PASS                                          17 s
``plain`` basecase passes, induction fails (UNKNOWN)    7 s
``cover`` PASS, all three reached at steps 73 to 75     59 s
``early`` FAIL at step 73, ``clear_mark``               281 s
========= ============================================= =========

Plain induction cannot close at any depth, because the free clock can stay
still for the whole window. Its failure starts from a state with
``scan_snap`` held behind a closed scan gate and an update of the same bank
waiting, which ``scan_gate_snap`` excludes. The pdr engine finds its own
strengthening from the targets alone.

In the ``early`` trace a frame opens at step 3 with crossing 0, and a start
taken at ``length_q`` 33 opens crossing 1 at step 69. The last slot of crossing 0
writes bank 0 at step 73, and the moved snapshot clears bank 0 in the same
clock.

The same proof passes on ``build/fast/src34`` (``FRAME_MAX`` 34), whose
four modules are the same.

An equivalence check of the mutant against the RTL would state the same
claim, and the run in ``bench.rst`` ended ``INCONCLUSIVE`` with no relation
found between the registers. Its job file takes no invariants, so the
relations above cannot be handed to it, and the proof is run by induction
instead.
