lp RTL
======

The lp revision's RTL is the metal revision's with ``eco/lp/rtl.patch``,
applied after the patches of ``eco/veto`` and ``eco/metal`` to a copy in
``build/lp/src``. It adds a clock gate on each port of every register file
and writes the load enable of the pair ring's data into its register block,
so that synthesis can gate that group too (specification, Clock gating). No
register, port or register-map entry is added or removed, and every output
equals the metal revision's in every clock in ``func`` mode.

Changes
-------

======================= =========================================================
File                    Change
======================= =========================================================
``port_clock_gate.sv``  new wrapper of one ``ICGx4_ASAP7_75t_R`` (``clk``,
                        ``enable``, ``test_enable``, ``gated_clk``)
``hist_ram.sv``         ``rclk`` gated by ``rd_en`` (``u_read_gate``), ``wclk``
                        by ``wr_en`` (``u_write_gate``), test enable on the new
                        input ``scan_en``
``track_ram.sv``        the same gates and input. ``read_pending`` and
                        ``rd_data`` stay on ``clk``
``hist_update.sv``      input ``scan_en``, passed to its four ``hist_ram``
``trk_lane.sv``         its ``scan_en`` passed to ``u_hist``
``pair_array.sv``       its ``scan_en`` passed to the four track stores
``pair_ring.sv``        ``ring_data[p]`` loads only when ``ring_load[p]`` is
                        high, which is set in the same loop as ``next_data``
======================= =========================================================

The port gates are x4 cells, because an x1 gate at a 25 fF register-file
clock pin gives about 300 ps of slew at SS, over the macro's 227 ps limit
(design review, DR-40). They are written in the RTL, one wrapper instance per
port, so that synthesis keeps them as placed.

Before the patch ``ring_data`` took ``next_data`` in every clock, and a
position held through the last branch of ``next_data``, which is the old
value. ``ring_load[p]`` is true exactly when one of the other three branches
is taken (staging load, shadow load or rotation of the position's column),
so the register takes the same value in every clock, unknown values
included. ``next_data`` itself is unchanged, because the testers read it.
Positions ``p`` and ``2T-1-p`` share a column and so an enable.

Every other gated group already loads from an explicit enable, and no
further change was needed for synthesis to find them.

Gates by kind
-------------

=============================== ===== ======================== ==========================
Kind                            Gates Cell                     Enable
=============================== ===== ======================== ==========================
histogram file ports            32    ``ICGx4``, in the RTL    ``rd_en``, ``wr_en``
track store ports               8     ``ICGx4``, in the RTL    ``rd_en``, ``wr_en``
lane, scan and tester gates     15    ``ICGx1``, in the RTL    unchanged
register groups                       inferred by synthesis    the group's load condition
=============================== ===== ======================== ==========================

The register groups are those named in synthesis's list of gated groups,
and their count follows from it.

Every gate written in the RTL takes ``scan_en`` as its test enable. An
inferred gate has its test pin tied low by synthesis and joined to
``scan_en`` after the floorplan.

Register-file models
--------------------

The lp copy uses the register-file models of ``eco/lp/kitmodel``, which make
read data unknown after an ``rclk`` edge without a read and after a read of
the word written at the same edge. With the read gate, a port sees no idle
edge in ``func`` mode. In ``shift`` every port is clocked, and read data after
a shift are unknown, which is allowed because they are not part of the scan
state. The make step that builds ``build/lp/src`` must copy these models over
``rtl/models``, and ``make lp-models-check`` fails until it does.

Tests
-----

The make targets are in ``eco/lp/verify.mk``. They use the lp copy of the
RTL, its models and the kit's cell model of the gates.

================== ==================================================================
Target             Content
================== ==================================================================
``lp-sim``         the locked bench, every run of the metal revision (the 34-clock
                   workload and the 12 named runs)
``lp-lockstep``    the same runs with the metal revision beside the lp RTL, on the
                   bench's inputs and with the released models. Every output is
                   compared, unknown bits included, half a period after every edge
                   of ``clk`` and ``pclk``
``lp-gate-check``  the same runs and a shift bench (``eco/lp/tb/lp_shift_tb.sv``)
                   with the monitors of ``eco/lp/tb/lp_gate_check.sv`` bound in
``lp-mutants``     the hand mutants of ``eco/lp/mutants`` through the three above
================== ==================================================================

The monitors check that each register-file port sees a clock edge in exactly
the clocks in which its enable or the block's ``scan_en`` is high, that each
ring position's enable is high in exactly the clocks in which its column
loads or rotates, and that each of the 15 unit gates stays closed from the
release of the synchronized reset until the first open frame. The port
monitor takes ``scan_en`` at the block's port, so that a connection lost on
the way down is seen. The shift bench holds ``rst_n`` for 70 clocks, then
shifts for 40 clocks with ``test_mode`` and ``scan_en`` high, then captures
for 10.

Results
~~~~~~~

================== ===================================================================
Target             Result
================== ===================================================================
``lp-sim``         13 of 13 runs BENCH PASS, 0 errors. Decision latency 50 clocks in
                   every run, 340 pair tests per crossing in the workload
``lp-lockstep``    13 of 13 runs pass with 0 differences (2,086 to 18,138 ``clk``
                   compares a run)
``lp-gate-check``  14 of 14 runs pass, each with 36 monitors and 0 errors
``lp-mutants``     20 of 20 caught (below)
sign-off, function design 14 of 14, bench 16 of 16, lines 100% (1,410 of 1,410),
                   branches 99.8% (465 of 466, the ``then`` arm at
                   ``pair_count.sv`` line 115 not reached), mutants 28 of 30
                   (93.3%) and 20 of 20 in control (100%)
================== ===================================================================

The sign-off figures are from ``signoff run signoff/dtt_sector_lp.toml
--only design,bench,coverage,mutants``, which ended SIGNOFF PARTIAL as
``--only`` does. Its bench ran the lp copy in Verilator with the kit-like
models.

Each new test was seen to fail on a bad input. The monitors caught the
mutants listed below. The lockstep run of ``hist`` with the mutant
``ring_load_without_rotate`` reported::

    LOCKSTEP ERROR at 1370.378 ns: dec_word lp 0000000000000000005a1400000a0007 metal 0000000000000000005a1400040a0007
    LOCKSTEP CHECK: 2086 clk and 152 pclk compares, 4 errors

Hand mutants
~~~~~~~~~~~~

============================== ================================================= ==============================
Mutant                         Change                                            Caught by
============================== ================================================= ==============================
``hist_read_gate_closed``      histogram read gate enable stuck at 0             bench, workload
``hist_read_gate_open``        histogram read gate enable stuck at 1             monitors, workload
``hist_read_gate_on_write``    histogram read gate on the write enable           bench, workload
``hist_write_gate_closed``     histogram write gate enable stuck at 0            bench, workload
``hist_write_gate_open``       histogram write gate enable stuck at 1            monitors, workload
``store_read_gate_closed``     track store read gate enable stuck at 0           bench, workload
``store_read_gate_open``       track store read gate enable stuck at 1           monitors, workload
``store_write_gate_closed``    track store write gate enable stuck at 0          bench, workload
``store_write_gate_open``      track store write gate enable stuck at 1          monitors, workload
``store_write_gate_on_read``   track store write gate on the read enable         bench, workload
``ring_load_closed``           ``ring_data`` enable stuck at 0                   bench, workload
``ring_load_open``             ``ring_data`` enable stuck at 1                   monitors, workload
``ring_load_without_stage``    enable without the staging load                   bench, workload
``ring_load_without_shadow``   enable without the shadow load                    bench, workload
``ring_load_without_rotate``   enable without the rotation                       bench, workload
``test_enable_low``            port gate test pin stuck at 0                     monitors, shift
``test_enable_high``           port gate test pin stuck at 1                     monitors, workload
``test_enable_lost_in_lane``   ``scan_en`` not passed to a lane's ``u_hist``     monitors, shift
``test_enable_lost_in_hist``   ``scan_en`` not passed to one histogram file      monitors, shift
``test_enable_lost_in_store``  ``scan_en`` not passed to track store 0           monitors, shift
============================== ================================================= ==============================

A gate stuck open changes no output, because with the gate open the port or
group sees the metal revision's clock, and the lockstep runs found no
difference for any of them. Only the monitors see it.

Survivors
---------

Sign-off left two survivors, the same two as in the released revisions.

``win_done`` stuck at 1 (``window_sum.sv`` line 249)
    No output changes (testbench notes, Mutations that no port can see). The
    mutant keeps the scan's gate open, and the idle monitor of
    ``u_scan.u_gate`` catches it. With ``win_done`` held at 1 in a copy of the
    lp RTL, the ``hist`` run gave BENCH PASS and::

        GATE ERROR at 71.565 ns in dtt_sector_tb.dut.u_scan.u_gate.u_idle_check: enable 1 in an idle clock
        GATE CHECK dtt_sector_tb.dut.u_scan.u_gate.u_idle_check: 1457 idle clocks, 1457 errors

    Sign-off runs only the locked bench, so it still lists this mutant.

Product-tree bit of ``U_i Sm`` (``carry_save_multiplier.sv`` line 57)
    The term is redundant because bit 11 of U is 0 in every entry that a
    valid pair uses (testbench notes, Mutations that no port can see). The
    argument holds in the lp revision, because the ring's values equal the
    metal revision's in every clock. No test can catch it.

A further hand mutant, ``ring_load`` of a bottom position taken from column
``p mod T`` in place of ``2T-1-p``, survived every run and the monitors, and
is not in the set. It is equivalent in ``func`` mode, because ``pair_seq``
drives ``load_stage``, ``load_shadow`` and ``rotate`` as ten copies of one
value with one reset, so every column carries the same enable. Only a scan
load can make the copies differ.

Sign-off also proved one mutant equivalent in each draw, among them a test
pin of a unit gate stuck at 0, which shows only in ``shift``.

Not run
-------

* Synthesis of the patched RTL. Whether synthesis infers the ring's gate
  from ``ring_load`` and keeps the 40 x4 gates is therefore not checked here.
* A formal proof of the lp RTL against the metal revision. The lockstep runs
  cover the bench's stimulus only.
* The new benches and monitors in Verilator. They ran in the simulator of
  ``tools/`` alone.
* Any check of scan chains, whose registers the RTL does not hold, and of
  the gates' timing.
