speed-01: the lp database at 712 ps, and the price of the routability target
=============================================================================

The lp database with spares (lp-01) was timed at 712 ps by sign-off's own
timing, ``signoff run --only timing`` on a copy of the lp configuration with
the period set to 712 ps (``make fast-measure``, which writes the copy and
checks that exactly the three period entries changed). The setup uncertainty
stays 22.7 ps and OCV 5%. It ended::

    FAIL  slack        41 of 42 items passed, 251 s
      fail setup/func/SS: -0.005264 ns (at least 0), u_pair.g_tester[3].u_tester.c_base_i[0]$_DFF_P_/QN
           to u_pair.g_tester[3].u_tester.d_lower_low_ok$_DFF_P_/D; 5 of 31908 endpoints miss, by 0.01348 ns in all
      pass hold/func/FF: 0.004679 ns (at least 0), halo_e_in_data[14] to u_scan.halo_e_data[14]$_DFF_P_/D

Endpoints by class
------------------

``eco/fast/measure/endpoints.tcl`` reads the flow's database, sign-off's
extracted parasitics and sign-off's own constraints of each corner
(``effective.sdc``), and reports the 3,000 worst endpoints of every path
group. It gives -5.23 ps at SS and +4.73 ps at FF, within 0.05 ps of
sign-off. ``eco/fast/measure/classes.py`` sorts the ``clk`` endpoints:

========================== ======== ===== ======== ======== ==============================================
class                      reported < 0   < 20 ps  worst ps worst endpoint
========================== ======== ===== ======== ======== ==============================================
pair products              1356     5     41       -5.23    ``u_pair.g_tester[3].u_tester.d_lower_low_ok``
lane cuts and roots        326      0     15       +4.33    ``u_lane1.u_sqrt_lower.g_unit[0]...remainder_q[0]``
ports (outputs)            232      0     0        +23.13   ``halo_e_out_data[102]``
window scan and halo       386      0     0        +27.42   ``u_scan.halo_e_data[13]`` (from its input port)
register-file pins         226      0     0        +38.03   ``u_lane1.u_hist.u_ram_b0_even.u_ram/wdata_in[35]``
pair ring and sequencer    363      0     0        +45.15   ``u_pair.u_xbar.wr_entry[32]``
clock-gate enables         18       0     0        +71.55   ``u_pair.u_ring.clockgate$_115/ENA``
histogram loop             68       0     0        +74.43   ``u_lane0.u_hist.last_word[16]``
other                      25       0     0        +74.92   ``u_decision.second_word[34]``
========================== ======== ===== ======== ======== ==============================================

Hold at FF is thinnest where an input port meets its register (window scan
and halo, +4.73 ps at ``u_scan.halo_e_data[14]``) and on scan inputs of the
lanes (+5.59 ps, ``u_lane2.phi0_second[5]/SI``). Every other class keeps
13 ps or more.

Causes
------

Pair products. The five failing endpoints are the ``d_lower_low_ok`` and
``d_upper_low_ok`` compares of five testers, behind a ripple of full adders.
The worst path has 17 cells, and one ``FAx1`` sum output drives three loads
at 138 ps of slew (98.8 ps of the path)::

      3    3.2  137.7   98.8  689.6 ^ u_pair.g_tester[3].u_tester._4609_/SN (FAx1_ASAP7_75t_L)
      ...
                      261.1  261.1   clock network delay (propagated)     launch
                      223.4  935.4   clock network delay (propagated)     capture
                       29.8  942.6   clock reconvergence pessimism

The launch clock is 7.9 ps later than the capture clock after pessimism
removal. The logic is the released one, and the same RTL meets 712 ps when it
is placed without the routability target (below), so the cause is the
placement: the target spreads the testers, and repair then leaves weak
drivers on longer wires.

Lane cuts and roots. The square-root remainder chain has 17 cells of mixed
AO/OA logic and meets 712 ps by 4.3 ps. It is logic depth, not placement.

Ports, window scan and halo. The input and output budgets follow the tree,
and these paths keep 23 ps or more at SS. Hold at the halo inputs is the
short path from the port through two buffers to its register.

Register-file pins, ring, sequencer, gate enables, histogram loop. Each keeps
38 ps or more at 712 ps, so no fix is needed there.

Price of the routability target
-------------------------------

The lp layout used a routability target of 0.6 to bring global-route overflow
from 171 to 14 tracks at 734 ps. The lp RTL was synthesized and laid out at
712 ps three times with only that setting changed (flow runs ``p06``,
``pnone`` and ``p085`` of ``make fast-route`` with the lp sources):

============================== ========== ================ ===================
routability target             overflow   setup after      sign-off setup at
                                          global routing   SS, hold at FF
============================== ========== ================ ===================
0.6 (lp)                       69         +3.8 ps
0.85                           128        +25.2 ps
none                           97         +30.3 ps         +34.0 ps, +5.5 ps
============================== ========== ================ ===================

The target costs about 26 ps at 712 ps by the flow's estimate, and the one
run timed by sign-off (``pnone``, ``signoff run --only timing``) passes
setup with 34.0 ps to spare. Its overflow moves by tens of tracks between
settings, which is the seed spread seen on lp, so it buys little. The fast
layout therefore drops the target.

Where the overflow arises
-------------------------

In every run the overflow is on M6 over the track stores. A store blocks M1
to M4, so a horizontal wire crosses it on M6 alone, and a 0.57 um gcell row
over a store has a capacity of 6 tracks on M6. In the first fast layout
(``layout_f1``, 100 tracks) 62 of the 118 overflowing edges lie in the first
three gcell columns inside the west edge of store 2 (x = 119.7 to 120.8 um),
each with 7 wires for 6 tracks, and most of the rest on the west edge of
store 1 and in the notch below store 2. These are wires of the ring, testers
and halo links that cross store 2 towards the pair logic and the store pins
on its east side. Every edge still has free tracks, and the router ends with
no violation.

Lowering the global router's reserve over the stores by a region adjustment
was tried on the ``layout_f1`` database alone and raised the overflow from 84
to 897 tracks, since a region adjustment removes capacity on top of the
layer's. It is not used.

Not measured
------------

Sign-off timed only the ``pnone`` layout at 712 ps; the setup figures of
``p06`` and ``p085`` are the flow's estimates. The overflow's spread with
the placer's seed was not measured at 712 ps.
