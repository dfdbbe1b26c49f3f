compact-01: the fast RTL in its own outline at 712 ps
======================================================

The compact revision is the fast revision's RTL, unchanged, laid out in a
die of 187.056 x 133.38 um (24,949.5 um2, 3.8% below the released
25,925 um2) with a core of 182.736 x 129.06 um. Its floorplan puts the four
track stores at the west and east edges of the core, two stacked on each
side with their pins facing the logic, and mirrors the east halo pins. Ten
trial layouts at that outline chose the repair margins and the floorplan
details, and the last one was built again by make, given its spare cells
and signed off. The settings are those of commit 8f0da89. The released
compact database is that of compact-02 (``runs/compact-02.rst``), which
lowered the placer's target density to 0.66 and takes empty clock leaves
off the tree; this record keeps the trials and the first sign-off.

Outline
-------

The goal outline was taken for the first trial, as the plan's example of a
die of at most 25,000 um2: 187.056 x 133.38 um, 1.4025:1, with a core of
182.736 x 129.06 um (846 sites by 239 rows, multiples of 0.216 and 0.54 um).
The trial layouts at that core gave the routed cell area, which decided
whether the outline could stand. With the fast flow's margins (t1) the
routed block held 15,153 um2 of cells, taps and register files, 64.2% of
the core, 27 um2 more than fast-01 held in its 949 um2 larger core. The
growth that closure-02 saw (about 0.42 um2 per um2 of core, 400 um2 here)
did not appear. The margins of t9 brought it to 14,698 um2 (62.3%).

The rule of closure-02, A = (cells + macros) / (0.63 - tap density), gives
the core for 63%. With t9's figures (cells without taps 12,015.2 um2,
the 48 spare groups 62.3 um2 as in fast-01, register files 2,570.6 um2, and
taps of 112.2 um2, a density of 0.48%) it is 23,428 um2, 156 um2 less than
the goal core. The goal core was kept, since
the die may not grow and the routed block with spares lands inside the
floorplan band of 62% to 64% (see Results). No later change of the outline
was made.

Trial layouts
-------------

Each trial was built by ``make compact-final COMPACT_PNR_DIR=build/compact/<trial>``
with the settings changed on the command line, and timed by sign-off alone
(``signoff run --only slack`` on a copy of ``signoff/dtt_sector_compact.toml``
whose database is the trial's routed block without spares, with its own
``--out``). Area is the routed block's cells, taps and register files;
overflow is the global router's count of gcell edges one track over after
the last repair. Times are in ps, and flow setup is the flow's own figure
after routing.

===== ================================= ======= ====== ======== ===== ====== ====== ====== =====
trial settings                          area    hold   overflow flow  setup  hold   hold   hold
                                        (um2)   bufs            setup SS     SS     TT     FF
===== ================================= ======= ====== ======== ===== ====== ====== ====== =====
t1    fast flow (hold 20, setup 40)     15,153  8,356  18       12.1  +21.5  +5.5   +5.5   -1.7
t2    hold 10                           14,863  4,549  21       10.6
t3    hold 10, setup 25                 14,858  4,410  23       22.9  +28.9  +15.1  +9.3   +5.4
t4    hold 5, setup 25, inputs 25       14,914  5,013  15       5.1   +7.6   +14.2  +8.7   +3.3
t5    hold 10, setup 25, inputs 25      14,955  5,569  24       6.3
t6    t4, rows 1.08 um from macros      14,797  4,457  9        15.6  +19.0  +16.1  +9.3   +5.6
t7    t6, inputs 15                     14,766  4,191  9        18.5  +22.8  +14.5  +6.6   +0.8
t8    t7, rows 1.62 um from macros      14,877  4,944  8        16.6
final t7, scan inputs of clk too        14,767  4,202  16       17.7  +21.7  +16.4  +10.9  +5.3
t9    final, released channel width     14,698  4,100  10       24.6  +28.1  +8.8   +9.4   +5.6
t10   t9 again from the committed files 14,698  4,100  10       24.6  +28.1  +8.8   +9.4   +5.6
===== ================================= ======= ====== ======== ===== ====== ====== ====== =====

"inputs" is the extra hold margin at the link inputs (``INPUT_HOLD_MARGIN_PS``),
on top of the margin inside the block. t10 repeated t9 exactly, every figure
and sign-off's hold report at FF.

t1 missed hold at FF by 1.7 ps, at ``halo_e_in_data[102]``, with 8,356 hold
buffers placed for a 20 ps margin. Its input delay refers to a register
that the flow chose near the mean clock arrival before routing
(``u_pair.g_tester[1].u_tester.b_d0_j[1]``), while sign-off chooses another
on the routed tree (``u_pair.u_ring.staging[762]``, at 120.3 ps at FF)
against a port register clocked at 145.8 ps. The flow therefore saw more
hold slack at the inputs than sign-off. Every worst hold path of t1 at the
three corners was a halo input, and run area-01 found 3,038 of fast-01's
8,118 hold buffers feeding only endpoints with 30 ps or more at FF. The margin was
therefore cut inside the block and raised at the inputs alone
(``flow/cts_post.tcl``, which sets a negative minimum input delay on the
named ports after the constraints are read again on the built tree). With
5 ps inside and 15 ps more at the track, halo and clk scan inputs, the
hold buffers fell to 4,100 and no input is the worst hold path at FF.
t4's 25 ps at the inputs slowed the halo input paths at SS to +7.6 ps,
and 15 ps was kept.

The setup margin was cut from 40 to 25 ps. Its price on fast was 26 um2
(area-01), and no trial showed a setup loss from it. t7's worst hold at FF,
+0.8 ps at ``scan_in[6]``, led to the clk scan inputs joining the inputs
with the extra margin.

Floorplan and congestion
------------------------

The fast database's 28 tracks of overflow lay over track stores 1 and 2,
where the window scan, halo links and ring cross a store on M6 alone
(area-01). With the stores at the side edges no bundle crosses them: east
and west of them is only the die edge, and the halo pins stand above them
(60.3 to 90.8 um, between the stacked stores' top at 58.2 um and the
histogram row at 92.9 um). The first placement (t1) had no overflow over a
store. Its 18 edges lay in two places: one gcell column at the pin edge of
lane 1's bank-1 even histogram register file (x = 76.4 to 78.7 um,
y = 89 to 103 um), where the histogram scan's read wires leave the channel
beside the window scan, and a few edges in the ring at the core's centre
(x = 88 to 140 um, y = 48 to 55 um).

Three changes were tried on the first of these:

* rows kept 1.08 um from a register file's sides (t6), so that the pin
  column is left to the wires: 15 to 9 edges, taken,
* rows kept 1.62 um away (t8): 8 edges, more hold buffers, not taken,
* histogram slots with 0.28 um of free space at each end instead of 0.5 um
  (t9), which gives the channels their released width again (9.90 um at
  the narrowest, as in fast-01, against 9.47 um in t4): 10 edges, the least
  area and the best setup, taken.

A fourth change, the placer's target density, is in compact-02. The
remaining overflow is listed in ``signoff/pending`` with its cause. The
router ends with no violation.

Results
-------

``make signoff-compact SIGNOFF_FLAGS="--record -j 6"`` built the layout from
synthesis, placed the 48 spare groups and signed off the database with
spares. It took 38.0 minutes beside a sign-off of the fast revision and
ended::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_decision_latency=51 bench_pair_tests_per_crossing=350 synth_cells=65796
        die_area_um2=24950 core_area_um2=23584 cell_area_um2=12077 power_mw=69.78 period_ns=0.712
        setup_slack_ns=0.028321 hold_slack_ns=0.004778
    SIGNOFF PASS dtt_sector_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run on the same database gave the same figures and failed
only its record item, which then had no row. The record rows of this run
were replaced by those of compact-02. The own checks of the database
with spares pass (``make compact-floorplan-check``, ``compact-spare-report``,
``compact-final-checks``, ``compact-equiv``, ``compact-views-check``).

=================================== ================== ==================
figure                              fast (fast-01)     compact (compact-01)
=================================== ================== ==================
die                                 25,924.9 um2       24,949.5 um2
utilization with spares             61.9%              62.6%
standard cells with spares          12,618.1 um2       12,189.6 um2
hold buffers                        8,118              4,100
setup slack, func at SS             +16.5 ps           +28.3 ps
hold slack, func at FF, TT, SS      +2.3, +7.9, +8.4   +4.8, +9.2, +8.7
shift setup at SS                   +852.3 ps          +931.1 ps
``clk`` mean arrival at SS          253.0 ps           249.1 ps
clock insertion at SS (own check)   292.4 ps           286.0 ps
clock skew at the registers         33.2 ps            30.6 ps
port register skew, ``clk``, SS     19.0 ps            13.0 ps (limit 35.6)
SLVT share                          9.1%               8.8%
static drop, VDD and VSS            0.46%, 0.33%       0.39%, 0.40%
power on the workload               70.5 mW            69.8 mW
standard cells without register     24.8 mW            24.1 mW (bound 28.0)
files
global-route overflow               28                 10
placed cells                        82,128             77,130
scan chains, longest                17, 919            17, 918
=================================== ================== ==================

The worst setup path at SS is a halo input (``timing/func/SS/setup.rpt``,
trimmed), whose extra hold margin put three hold buffers on it::

                              0.4628    0.7319 v input external delay
     1    2.2513    0.0187    0.0049    0.7368 v halo_w_in_data[37] (in)
     1    0.5722    0.0106    0.0312    0.7679 v hold10440/Y (BUFx2_ASAP7_75t_R)
     1    0.5550    0.0105    0.0281    0.7960 v hold10441/Y (BUFx2_ASAP7_75t_R)
     1    0.6064    0.0151    0.0391    0.8351 v hold10442/Y (BUFx4_ASAP7_75t_R)
     1    0.7518    0.0154    0.0410    0.8761 v input1711/Y (BUFx4_ASAP7_75t_R)
                    0.0154    0.0001    0.8762 v u_scan.halo_w_data[37]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                    0.0269    0.0004    0.9453 ^ u_scan.halo_w_data[37]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                             -0.0227    0.9226   clock uncertainty
                             -0.0180    0.9045   library setup time
                                        0.0283   slack (MET)

The worst hold path at FF is a scan link from a halo output register to the
frame control (``timing/func/FF/hold.rpt``, +4.8 ps)::

    Startpoint: u_scan.halo_w_out_data[76]$_SDFF_PP0_
    Endpoint: u_frame.live_pipe[3]$_SDFF_PP0_
                    0.0114    0.0007    0.1364 ^ u_scan.halo_w_out_data[76]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
                    0.0152    0.0001    0.1622 v u_frame.live_pipe[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                    0.0175    0.0021    0.1583 ^ u_frame.live_pipe[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1663   clock uncertainty
                              0.0071    0.1575   library hold time

No ECO stage was needed, since sign-off found no violation on the routed
database.

Not run here
------------

The spread of slack and overflow with the placer's seed was not measured;
t9 and t10 only show that a rebuild from the same inputs repeats exactly.
The trials were timed by sign-off's slack items alone. The layout tool's own
drop analysis warns that 5.3% of the VSS pin metal of track store 0 is not
joined by a wire or via; sign-off's grid and drop checks pass, and the
cause was not traced. The clock gates and tree cells were not resized.
