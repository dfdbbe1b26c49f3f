power-02: load shares of the metal revision for the lp clock gates
===================================================================

No synthesis, layout or sign-off was run. The metal revision's bench ran the
34-clock workload (``+test=../../build/eco/cases/workload34``) on the RTL in
``build/metal/src`` with the monitor ``eco/lp/measure/lp_measure.sv`` bound
into the testbench, by ``make lp-measure``. The monitor counts, in every
``clk`` clock of the run, whether each register group loads and whether its
reset is active, whether each of the 15 existing clock gates is open, and
whether ``ren_in`` and ``wen_in`` of each register file are high. The run
printed ``BENCH PASS`` and the table::

    LP TABLE 2303 clocks, 97 in reset
    LP TABLE END 158 groups, 15 gates, 20 ports

``eco/lp/measure/power_table.py`` joins the table with ``instances.tsv`` of the
metal revision's sign-off and with its routed netlist, for the clock tree.
The 2303 clocks include the reset and the configuration over APB ahead of
the 750 clocks of the 20 crossings. The activity of sign-off covers the same
run: the lane gates are open in 782 clocks (0.340), where sign-off's
activity gives 0.339 for ``u_lane0.u_gate.u_icg.ENA``, and the track stores
read in 0.096 of the clocks against sign-off's 0.0955.

Power model
-----------

The clock pin of a register draws its internal power on every edge that
reaches it, so a gated register's clock part scales with the share of clocks
in which its gate is open. The per-register figure at a full clock is the
median internal power of ungated ``clk`` registers whose output never
switches (1.646 uW for ``SDFHx1_ASAP7_75t_R``, 1.725 uW for ``_L``,
2.012 uW for ``_SL``). The registers behind the existing gates show the
scaling. Those whose output never switches draw 0.563 uW (``_R``, 762
registers), 0.342 of the ungated figure, and the gates were measured open in
0.338 to 0.342 of the clocks.

A group's saving is its clock part times the drop in clock share, from 1 (or
the share of the existing gate it sits behind) to its load share. Clock
buffers count only where all registers below them belong to the group, and
they scale alike. A new gate costs 3.281 uW, the median internal and
leakage power of the 15 existing gates. A register-file port's clock pin
charges 1.345 pJ on each of two edges per clock, 3.665 mW at a full clock,
and its gate leaves the share of clocks in which ``ren_in`` or ``wen_in`` is
high.

Register groups
---------------

Load shares are of all 2303 clocks, a reset clock counting as a load. Bits
and power are those of the routed netlist. Per-position rows sum one gate for
each position, bank or store, and the lanes and testers are summed.

=========================================================== ====== ====== ===== ===== ======== ========
Group (RTL load condition)                                  Bits   Gates  Load  Clock Present  Net
                                                                                      uW       saving uW
=========================================================== ====== ====== ===== ===== ======== ========
``u_cfg.cfg0`` (cfg_sync.sv)                                258    1      0.001 1     422.8    423.8
``u_cfg.cfg1`` (cfg_sync.sv)                                258    1      0.001 1     427.6    425.2
``u_cfg.stat_snapshot`` (cfg_sync.sv)                       64     1      0.043 1     106.1    98.2
``u_lane*.u_hist.touched`` per bank (hist_update.sv)        512    8      0.116 1     841.2    719.2
``u_lane*.u_hist.touched`` whole group                      512    4      0.186 1     841.2    673.4
``u_lane*.u_hist.snap_even``, ``snap_odd``                  256    4      0.287 1     452.8    287.5
``u_lane*.u_hist.last_word``                                160    4      1     1     266.8    -13.1
``u_lane*`` stage 2 (trk_lane.sv)                           636    4      0.340 0.340 608.7    -13.1
``u_lane*.u_sqrt_*`` (isqrt.sv)                             664    4      0.340 0.340 638.2    -13.1
``u_lane*.fields_pipe`` (trk_lane.sv)                       608    4      0.340 0.340 572.4    -13.1
``u_lane*.port_word`` (trk_lane.sv), track port             332    4      1     1     654.7    -13.1
``u_pair.u_ring.staging`` per position (pair_ring.sv)       1160   20     0.010 1     1839.7   1826.1
``u_pair.u_ring.shadow`` per position (pair_ring.sv)        1200   20     0.018 1     1919.3   1874.1
``u_pair.u_ring.ring_data`` (pair_ring.sv)                  1200   1      0.296 1     2399.3   1395.5
``u_pair.u_xbar.wr_entry``, ``store_wr_addr`` per store       272    4      0.096 1     454.9    391.9
``u_pair.u_seq.store_rd_addr`` (pair_seq.sv)                24     1      1     1     40.3     -3.3
``u_pair.u_store*.rd_data`` (track_ram.sv)                  240    4      0.088 1     414.9    347.0
``u_pair.g_tester[*].u_tester.z_window`` (pair_tester.sv)   120    10     0.010 1     197.5    164.0
``u_pair.g_tester[*].u_tester.s_min``                       100    10     0.010 1     163.3    130.3
``u_pair.g_tester[*].u_tester.a_*``                         420    10     1     1     839.2    -32.8
``u_pair.g_tester[*].u_tester`` stages b to d               3490   10     0.339 0.339 3809.1   -32.8
``u_scan.half_even``, ``half_odd`` (hist_scan.sv)           192    1      0.342 0.342 125.6    -3.3
``u_scan.merge_pair``                                       112    1      0.342 0.342 66.6     -3.3
``u_scan.u_window`` bin stream (window_sum.sv)              416    1      0.342 0.342 265.2    -3.3
``u_scan.u_window.held_pair``                               112    1      0.010 0.342 63.1     58.0
``u_scan.u_window.east_pair`` and its flags                 116    1      0.010 0.342 72.2     66.8
``u_scan.u_window.even_window``, ``odd_window``             160    1      0.342 0.342 100.1    -3.3
``u_scan.u_window.peak_fire``, ``peak_max``                 48     1      0.342 0.342 30.1     -3.3
``u_scan.u_window.fire_acc``, ``max_acc``                   18     1      0.279 0.342 10.1     -1.4
``u_scan.u_window.win_*``                                   21     1      0.051 0.342 11.7     6.8
``u_scan.halo_w_data``, ``halo_e_data``, halo port          224    1      1     1     370.3    -3.3
``u_scan.halo_*_out_data``, halo port                       224    1      1     1     408.2    -3.3
``u_decision.hold_*`` per parity (decision.sv)              40     2      0.005 1     64.0     59.0
``u_decision.first_*``                                      35     1      1     1     58.1     -3.3
``u_decision.second_word``, ``third_word``                  118    1      1     1     192.8    -3.3
``u_decision.port_word``, decision port                     58     1      1     1     96.5     -3.3
``u_decision.count_words``                                  32     1      0.051 1     52.4     46.7
``u_decision.count_frame_errors``                           16     1      0.043 1     26.3     21.9
``u_decision.count_overflows``                              16     1      0.042 1     26.5     22.1
=========================================================== ====== ====== ===== ===== ======== ========

``make lp-measure`` prints the full table, with the load condition of each
group and the per-position rows.

The existing gates were open in these shares of the clocks:

====================================== ============
Gate                                   Open
====================================== ============
``u_lane0`` to ``u_lane3.u_gate``      0.340 each
``u_scan.u_gate``                      0.342
``u_pair.g_tester[*].u_tester``        0.338 to 0.339
``.u_clock_gate``
====================================== ============

Register files
--------------

The 16 histogram files read in 0.170 to 0.182 of the clocks and write in
0.031 to 0.043. The four track stores read in 0.096 (stores 0 and 1) or
0.079 (stores 2 and 3) and write in 0.096. Gating ``rclk`` by ``ren_in`` and
``wclk`` by ``wen_in`` saves 6.50 to 6.69 mW of each file's 7.46 mW of
Liberty power. The clock buffer of each file draws about 42 uW and is
assumed to scale with the mean duty of its two ports.

Expected lp figures
-------------------

The figures below gate the 22 recommended groups with 92 gates and the 40
register-file ports with 40 gates, on the same workload at TT:

======================================== ============ ============ ===========
Figure                                   metal        lp, expected target
======================================== ============ ============ ===========
standard cells without register files    33.190 mW    24.200 mW    28.0 mW
register files, Liberty                  149.240 mW   17.662 mW
register files in power_mw (with 20 x    177.240 mW   45.662 mW    135 mW
1.4 mW assumed)
power_mw                                 210.430 mW   69.861 mW
======================================== ============ ============ ===========

A gate pays for itself behind 2 ``SDFHx1_ASAP7_75t_R`` bits that never load,
3 bits at a load share of 0.10 or 0.25 and 4 bits at 0.5, without the clock
buffers. The smallest recommended gates hold 10 bits (``s_min``) and 12 bits
(``z_window``).

Recommendation
--------------

Gate these groups, which hold their value in more than half of the clocks
and are neither port registers nor reset synchronizers:

- ``u_pair.u_ring.staging``, one gate per position, and
  ``u_pair.u_ring.shadow``, one gate per position
- ``u_pair.u_ring.ring_data``
- ``u_cfg.cfg0``, ``u_cfg.cfg1`` and ``u_cfg.stat_snapshot``
- ``u_lane*.u_hist.touched``, one gate per bank, and
  ``u_lane*.u_hist.snap_even`` with ``snap_odd``
- ``u_pair.u_xbar.wr_entry`` with ``store_wr_addr``, one gate per store
- ``u_pair.u_store*.rd_data``
- ``u_pair.g_tester[*].u_tester.z_window`` and ``s_min``
- ``u_scan.u_window.held_pair``, ``u_scan.u_window.east_pair`` with its flags
  and ``u_scan.u_window.win_*``
- ``u_decision.hold_*``, one gate per parity, and ``u_decision.count_*``

The groups behind the lane, scan and tester gates that load in every gated
clock gain nothing from a further gate, and neither do the groups without an
enable, among them the tester's stage a and the decision pipeline.

Note that ``ring_data`` has no enable in its ``always_ff`` block. Its hold is
a branch of the combinational ``next_data`` (pair_ring.sv),
and the synthesized netlist has it as ``$_DFF_P_``. The lp RTL must write
the enable in the register block, or synthesis will not infer its gate.
Without ``ring_data`` the standard cells come to 25.6 mW.

What rests on estimates
-----------------------

The clock-pin scaling is taken from the registers behind the existing gates,
and the gate cost from the existing gates at their share of about 0.34, with
no enable logic counted. The hold multiplexers that gated groups no longer
need are not counted either. Buffers that feed a single group were found
behind the existing gates, and among the recommended groups only for
``east_pair`` (6.1 uW). The other groups' share of the clock tree is left
out of their saving. The register
files' figures rest on the kit's placeholder Liberty, whose clock energy
does not depend on a read or write, and on the assumed 1.4 mW per file.

Not measured
------------

No lp RTL, synthesis or layout exists, so the gates' placement, the clock
tree they need, their timing and the sign-off power of the lp revision were
not measured. The load shares are of this one workload, including 1553
clocks of reset and configuration. Glitch power is not in the figures.
