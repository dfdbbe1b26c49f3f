synth-01: crossing bound on the test pins
=========================================

The first synthesis of the full RTL (60,900 cells, 13,455 registers) missed
pclk by 3.6 ns by the synthesis estimate. The latest path ran from
``test_mode`` to ``apb_pslverr``::

    Note: [FLOW-040] 60900 cells, 13455 of them registers, area 11251.7; the clock of 10000 ps
      is missed by 3624 ps, at pclk, clk by 88 ps
    Note: [FLOW-046] the latest path runs from test_mode to apb_pslverr

Cause
-----

Synthesis and layout leave the test pins free of case analysis. ``test_mode``
is timed to clk (40% of 756 ps), and ``apb_pslverr`` to pclk (40% of 10 ns).
The path between them is a clk to pclk crossing, which the constraints bound by
one clk period, port delays included, so it could never be met.

Fix
---

``test_mode`` is held at 0 by case analysis in functional mode in every tool,
since it is static in both modes and synthesis keeps the logic behind a
constant pin. Only ``scan_en`` stays free in synthesis and layout
(``SDC_FREE_SCAN_ENABLE``), and its paths into the pclk domain get the pclk
period in place of the crossing bound. Sign-off modes are not affected, since
they hold both pins.

=====================  ===============  ===============
figure                 before           after
=====================  ===============  ===============
worst clock (FLOW-040) pclk, -3624 ps   clk, -46 ps
cells                  60,900           62,549
area                   11,251.7 um2     11,370.6 um2
=====================  ===============  ===============

The cell count rose because synthesis no longer gave up on the paths behind
the test pins. The RTL also changed between the two runs, so the count is not
a measure of the fix alone.
