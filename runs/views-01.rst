views-01: hand-off views of both revisions
==========================================

The views of the base revision (clk 756 ps) and of the ECO revision (clk
734 ps) were written by ``make views`` and ``make eco-views`` from the routed
databases of 25 December (base ``6_final.odb`` of 22:49, ECO ``6_final.odb``
of 23:37) and checked by ``make views-check`` and ``make eco-views-check``.
Each revision's folder (``build/dtt_sector/views``, ``build/eco/views``) holds
the following files.

======================================  ==============================================
file                                    contents
======================================  ==============================================
``dtt_sector.gds``, ``.def``, ``.v``    copies of the routed database's files
``dtt_sector.lef``                      abstract, occupied layers blocked over the die
``dtt_sector_CORNER.lib``               timing model, one session for each corner
``dtt_sector_CORNER.spef``              parasitics extracted in that session
``dtt_sector_MODE_CORNER.sdc``          constraints of ``func`` and ``shift``
======================================  ==============================================

Each session of the layout tool loads one corner's libraries alone. ASAP7 has
one set of extraction rules, so the three SPEF files hold the same parasitics,
and they equal the database's own ``6_final.spef`` but for one value rounded
in the last digit and two lines in another order. Writing both revisions took
3 minutes 14 seconds with 4 threads, and each check about 21 seconds.

Constraints
-----------

The hand-off constraints are made by ``flow/handoff_sdc.py`` from
``constraints/func.sdc`` and ``constraints/shift.sdc``. The sign-off helper's
source line is dropped, the environment settings are resolved (clk period of
the revision, drivers kept, ``scan_en`` held at 0 in ``func``), both clocks
are propagated, and every comment and exception is kept. The port delays are
numbers from the clock ports, one file for each corner, since the clock
arrival differs by corner. The arrivals were measured on the base with each
mode's own constraints (``func`` and ``shift`` gave the same):

=======  ============  ==================  =============  ==================
corner   clk mean, ps  reference, ps       pclk mean, ps  reference, ps
=======  ============  ==================  =============  ==================
slow     235.92        217.55 to 254.29    136.23         125.75 to 146.66
typical  170.91        158.97 to 182.86    98.32          90.87 to 105.74
fast     134.55        124.00 to 145.10    77.93          72.24 to 83.64
=======  ============  ==================  =============  ==================

The reference is the register nearest the mean, timed early and late, as
sign-off's ``-reference_pin`` uses it. The ECO revision's means are within
0.1 ps of these.

The first version added the mean to every port delay. Compared on the base
with ``constraints/func.sdc`` (worst port slack, ps), it left the inputs 10
to 18 ps more optimistic than sign-off, because sign-off takes the reference
register's late arrival for a launch and its early one for a capture, and it
added the arrival to the output delays where it must be taken off. Input
delays now add the late (``-max``) or early (``-min``) arrival of the
reference register, and output delays take off the early or late one:

=======  =========  ======  =========  ========  ========
corner   ports      check   sign-off   first     now
=======  =========  ======  =========  ========  ========
slow     track      setup   96.05      114.42    96.05
slow     track      hold    35.34      53.70     35.33
slow     halo in    setup   43.53      61.90     43.53
slow     halo in    hold    20.71      39.08     20.71
slow     halo out   setup   38.52      -422.94   30.53
slow     halo out   hold    51.69      533.92    43.71
slow     decision   setup   110.91     -350.55   102.92
fast     track      hold    9.28       19.84     9.29
fast     halo in    hold    7.17       17.73     7.18
fast     halo out   hold    26.84      302.58    22.93
=======  =========  ======  =========  ========  ========

Inputs now equal sign-off to 0.01 ps. Outputs are 4 to 11 ps tighter on the
base and up to 21 ps tighter at the ECO revision's slow halo output hold
(66.19 against 44.87), since sign-off credits the clock path that the
launching register shares with the reference register, which a number
cannot. The ``shift`` files were read on both routed databases at the slow
and fast corners with no ``CLK_PERIOD_PS`` set: clk 10,000 ps, propagated,
worst hold 7.18 ps (base, fast).

Port arcs
---------

Each corner's model is read in a fresh session with the abstract and a
wrapper of the hand-off netlist's ports, and the routed database in another
with its ``6_final.spef``. Both read that corner's ``func`` constraints less
their driving cells, since the model was written without them, and each port
is timed against zero port delay and no uncertainty, so that setup and late
clock-to-output are the period less the slack. Unread inputs and constant
outputs are untimed on both sides. The bound is 2 ps: an error at a halo
port counts in full against the link's hold at the chip, where the ECO
revision keeps 5 ps of hold margin. Every one of the 1,838 timed arcs of each
revision and corner was within 0.86 ps (``apb_prdata[14]``, slow, both
revisions). The tables give the worst port of each group in ps, the largest
difference at one port, and the largest difference with the hand-off drivers
in place.

The model's delay arcs carry no derate and its setup and hold checks carry
the block's own. Read with the hand-off derates, the model therefore times
as the block does, and a chip that derates its cells derates the model's
outputs as it would the block's.

Base revision
~~~~~~~~~~~~~

Slow corner:

=================  =======================  ========  ========  ==========  ========  ============
group              arc                      Liberty   block     difference  largest   with drivers
=================  =======================  ========  ========  ==========  ========  ============
apb input          setup                    1102.00   1101.89   +0.11       +0.20     -2.35
apb input          hold                     43.07     43.07     +0.00       +0.00     +2.69
apb output         clock to output late     847.24    846.45    +0.79       +0.86     +3.05
apb output         clock to output early    68.42     68.46     -0.04       -0.40     +0.84
decision output    clock to output late     439.70    439.40    +0.30       +0.73     +2.14
decision output    clock to output early    309.66    309.78    -0.12       -0.38     +1.19
halo input         setup                    -36.24    -36.24    +0.00       +0.00     +9.76
halo input         hold                     187.12    187.12    +0.00       +0.00     -9.93
halo output        clock to output late     398.05    398.39    -0.34       -0.54     +1.74
halo output        clock to output early    278.81    278.95    -0.14       -0.38     +1.21
track input        setup                    61.61     61.61     +0.00       -0.01     +9.62
track input        hold                     181.02    181.02    +0.00       +0.00     -7.54
=================  =======================  ========  ========  ==========  ========  ============

Typical corner:

=================  =======================  ========  ========  ==========  ========  ============
group              arc                      Liberty   block     difference  largest   with drivers
=================  =======================  ========  ========  ==========  ========  ============
apb input          setup                    755.73    755.66    +0.07       +0.16     -2.59
apb input          hold                     40.78     40.78     +0.00       +0.00     +3.01
apb output         clock to output late     577.63    577.06    +0.57       +0.63     +3.26
apb output         clock to output early    51.63     51.63     +0.00       -0.20     +0.99
decision output    clock to output late     308.72    308.68    +0.04       +0.45     +1.77
decision output    clock to output early    223.22    223.31    -0.09       -0.25     +1.14
halo input         setup                    -38.23    -38.23    +0.00       -0.01     +8.38
halo input         hold                     133.61    133.61    +0.00       +0.01     -7.99
halo output        clock to output late     294.94    294.87    +0.07       +0.49     +1.79
halo output        clock to output early    207.49    207.57    -0.08       -0.23     +1.15
track input        setup                    37.65     37.65     +0.00       -0.01     +7.55
track input        hold                     132.67    132.67    +0.00       +0.00     -6.50
=================  =======================  ========  ========  ==========  ========  ============

Fast corner:

=================  =======================  ========  ========  ==========  ========  ============
group              arc                      Liberty   block     difference  largest   with drivers
=================  =======================  ========  ========  ==========  ========  ============
apb input          setup                    561.74    561.70    +0.04       +0.15     -2.53
apb input          hold                     40.87     40.87     +0.00       +0.00     +2.86
apb output         clock to output late     431.10    430.62    +0.48       +0.48     +3.08
apb output         clock to output early    42.13     42.13     +0.00       -0.15     +0.97
decision output    clock to output late     237.66    237.61    +0.05       +0.16     +1.59
decision output    clock to output early    173.38    173.43    -0.05       -0.19     +1.19
halo input         setup                    -25.07    -25.07    +0.00       +0.01     +7.37
halo input         hold                     108.12    108.12    +0.00       +0.00     -6.12
halo output        clock to output late     236.97    237.09    -0.12       -0.22     +1.61
halo output        clock to output early    165.47    165.60    -0.13       -0.19     +1.20
track input        setup                    27.25     27.25     +0.00       +0.00     +5.47
track input        hold                     108.35    108.35    +0.00       +0.00     -4.81
=================  =======================  ========  ========  ==========  ========  ============

ECO revision
~~~~~~~~~~~~

Slow corner:

=================  =======================  ========  ========  ==========  ========  ============
group              arc                      Liberty   block     difference  largest   with drivers
=================  =======================  ========  ========  ==========  ========  ============
apb input          setup                    1102.37   1102.26   +0.11       +0.20     -2.35
apb input          hold                     43.01     43.01     +0.00       +0.00     +2.70
apb output         clock to output late     844.33    843.54    +0.79       +0.86     +3.05
apb output         clock to output early    68.42     68.46     -0.04       -0.41     +0.84
decision output    clock to output late     439.66    439.36    +0.30       +0.72     +2.14
decision output    clock to output early    309.62    309.73    -0.11       -0.39     +1.20
halo input         setup                    -16.83    -16.83    +0.00       +0.01     +9.61
halo input         hold                     181.59    181.59    +0.00       +0.00     -9.98
halo output        clock to output late     397.68    398.01    -0.33       -0.54     +1.73
halo output        clock to output early    278.80    278.94    -0.14       -0.38     +1.21
track input        setup                    60.41     60.41     +0.00       -0.01     +9.86
track input        hold                     157.53    157.53    +0.00       -0.01     -7.92
=================  =======================  ========  ========  ==========  ========  ============

Typical corner:

=================  =======================  ========  ========  ==========  ========  ============
group              arc                      Liberty   block     difference  largest   with drivers
=================  =======================  ========  ========  ==========  ========  ============
apb input          setup                    756.08    756.01    +0.07       +0.15     -2.59
apb input          hold                     40.73     40.73     +0.00       +0.00     +3.00
apb output         clock to output late     575.80    575.22    +0.58       +0.62     +3.27
apb output         clock to output early    51.63     51.63     +0.00       -0.20     +0.99
decision output    clock to output late     308.69    308.64    +0.05       +0.44     +1.77
decision output    clock to output early    223.19    223.28    -0.09       -0.24     +1.14
halo input         setup                    -19.58    -19.58    +0.00       -0.01     +8.43
halo input         hold                     128.94    128.94    +0.00       -0.01     -8.00
halo output        clock to output late     294.67    294.60    +0.07       +0.48     +1.79
halo output        clock to output early    207.49    207.57    -0.08       -0.24     +1.15
track input        setup                    36.89     36.89     +0.00       +0.01     +7.92
track input        hold                     116.46    116.46    +0.00       -0.01     -6.59
=================  =======================  ========  ========  ==========  ========  ============

Fast corner:

=================  =======================  ========  ========  ==========  ========  ============
group              arc                      Liberty   block     difference  largest   with drivers
=================  =======================  ========  ========  ==========  ========  ============
apb input          setup                    562.02    561.98    +0.04       +0.15     -2.52
apb input          hold                     40.83     40.83     +0.00       +0.01     +2.86
apb output         clock to output late     429.96    429.48    +0.48       +0.48     +3.09
apb output         clock to output early    42.13     42.13     +0.00       -0.15     +0.97
decision output    clock to output late     237.48    237.43    +0.05       +0.17     +1.58
decision output    clock to output early    173.36    173.41    -0.05       -0.19     +1.19
halo input         setup                    -17.56    -17.56    +0.00       +0.01     +7.40
halo input         hold                     101.35    101.35    +0.00       +0.00     -6.15
halo output        clock to output late     236.75    236.87    -0.12       -0.22     +1.61
halo output        clock to output early    165.46    165.58    -0.12       -0.18     +1.20
track input        setup                    26.64     26.64     +0.00       +0.00     +5.65
track input        hold                     94.02     94.02     +0.00       +0.00     -4.96
=================  =======================  ========  ========  ==========  ========  ============

With the driver
~~~~~~~~~~~~~~~

The model lumps each input's net into the pin's capacitance. Where the port
buffer is far from the pin, a driver then sees the whole net as its load:
``trk_l0_word[51]`` has 21 fF, which a ``BUFx4_ASAP7_75t_R`` drives in 31.0
ps on the model and in 20.5 ps on the net's resistance and capacitance
(base, slow, falling). The
model's hold at such ports therefore reads up to 9.98 ps better than the
block's (ECO, slow, halo inputs) and its setup up to 9.86 ps worse. Hold of
the halo links at the chip must be timed on the netlist and SPEF, or with
10 ps kept over the model's figure.

Checks of the check
-------------------

===============================================  =========================================================
input                                            result
===============================================  =========================================================
fast model written at the slow corner            FAIL, 1,729 faults, for example ``fast: setup at
                                                 apb_paddr[0] differs by +440.88 ps (model 903.62,
                                                 block 462.74)``
``dtt_sector_shift_fast.sdc`` removed            FAIL, ``dtt_sector_shift_fast.sdc is missing``
``source /opt/signoff/sdc.tcl`` in an SDC        FAIL, ``dtt_sector_func_slow.sdc:3 depends on the
                                                 build machine``
GDS and netlist copies of an earlier database    FAIL, ``dtt_sector.gds is older than the routed
                                                 database``
===============================================  =========================================================

The wrong model came from a session with the slow and fast libraries loaded
and the slow corner named. With the fast corner named, the same session wrote
a fast model that passed, and with no corner named the layout tool refused
to write. The last row was a real fault of the first check on the base: the
copies of 20:06 were left from the earlier rule.

In the release run
------------------

``make signoff`` runs ``views``, ``views-check``, ``eco-views`` and
``eco-views-check`` on the databases it has just built. In signoff-07 (commit
4d79018) both checks passed, with the largest difference of one port's arc
between model and block at 1.06 ps, in both revisions at a late
clock-to-output arc of ``apb_prdata`` at the slow corner::

    apb output       clock to output, late      34    539.38    538.55      +0.83   +1.06 apb_prdata[8]               +0.96
    PASS views check: 16 views, port arcs within 2 ps at slow, typical, fast

Not checked
-----------

Arcs of the ``shift`` mode, of the scan, test and reset ports, and the
combinational arcs from the APB inputs to ``apb_prdata`` on their own (they
are counted in the outputs' late arcs). The model's pin capacitances and its
slew and load limits. The abstract's pins and blockages against the GDS, the
GDS and DEF themselves, and power. The hand-off constraints were compared
with sign-off's at every corner of the base, but not at the typical corner of
the ECO revision.
