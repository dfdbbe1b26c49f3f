Integration notes
=================

Nine ``dtt_sector`` instances form the sector ring of the track-trigger chip.
This page is what the chip level must provide around each of them.

Sector ring
-----------

Sector s (1 to 9) covers azimuth ``(s - 1) x 40`` to ``s x 40`` degrees, with
``phi0`` counted from the sector's low edge, so its east neighbour is sector
s+1. The halo links join neighbours in
azimuth:

=============================== =================================
Source                          Destination
=============================== =================================
sector s ``halo_e_out_*``       sector s+1 ``halo_w_in_*``
sector s ``halo_w_out_*``       sector s-1 ``halo_e_in_*``
sector 9 ``halo_e_out_*``       sector 1 ``halo_w_in_*``
sector 1 ``halo_w_out_*``       sector 9 ``halo_e_in_*``
=============================== =================================

Each link is a direct wire from a port flop to the neighbour's port flop and
must be timed as one clock. All nine sectors must receive the same
``trk_bx_start`` in the same clock, because each sector expects its
neighbours' words in fixed clocks after its own crossing end.

Clock and port budgets
----------------------

``clk`` reaches every sector from a chip-level tree. Port delays count from
the mean clock arrival at the block's registers, so the insertion delay of two
identical sectors cancels on a halo link. The insertion delay inside the block
is at most 380 ps at the slow corner, which every sector's halo flops assume.

============================= ========== =========== =========================
Ports                         Clock      Input delay Output delay
============================= ========== =========== =========================
``trk_*``                     ``clk``    45%         
``halo_*``                    ``clk``    65%         65%
``dec_*``                     ``clk``                50%
``apb_*``                     ``pclk``   40%         40%
``scan_*``, ``test_mode``     ``clk``    40%         40%
============================= ========== =========== =========================

Percentages are of the clock's period. Minimum input delays and output hold
requirements are 0. Inputs are assumed driven by ``BUFx4_ASAP7_75t_R``;
outputs drive 5 fF.

Resets and bring-up
-------------------

Assert ``rst_n`` and ``presetn`` together at power-up, for at least 64
``clk`` cycles and 4 ``pclk`` cycles with both clocks running. Then program
the configuration registers, commit, and wait for ``COMMIT`` ready before the
links start. A commit made while the links are idle completes without
traffic.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh that the
chip's grid feeds from above. Each memory macro is assumed to draw 1.4 mW,
since the macros have no power model. The static drop inside the block is held
to 3% per rail; the chip's grid adds its own share.

Test
----

Scan chains 0 to 15 are clocked by ``clk`` and chain 16 by ``pclk``. In shift
mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.
