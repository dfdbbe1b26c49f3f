veto-01: the first veto rounds and their sign-off
==================================================

The veto round (``make veto``, ``eco/veto/round.tcl``) was first run at
commit 2d11c24 on the ECO revision's database of signoff-07. It built the
patch, routed with no router violation and met timing after one repair, and
``make signoff-veto`` then failed on parasitics, power, drop and the port
buffers::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 18 of 91167 loaded nets have no or partial parasitics (unrouted or open?): _0285_, _0316_, _1845_, clknet_leaf_52_clk, clknet_leaf_7_pclk and 13 more
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[5]
    ERROR power        0 of 1 items passed
            error run: the parasitics do not fit the layout (instance u_apb.committed\[257\]$_DFFE_PP_:SI not found)

The 18 nets were every net on a pin of the four new registers. The round had
created them under their plain names (``u_apb.committed[257]$_DFFE_PP_``),
while the database holds every register name from the netlist with its
brackets escaped. The extracted parasitics then named pins that the timer's
netlist did not have. The round now escapes the brackets of the new
registers' names, as the database has them.

``apb_paddr[5]`` had been buffered by an inverter in the timing repair of the
base, and the round, which looked for a buffer behind each port, connected
the patch to the port itself. The round now takes such a port through a
second inverter behind the first, and stops on any other kind of port
buffer.

The rerun of the round (commit 5440bbd) gave the same logic and placement,
two cells more (inverters behind ``apb_paddr[5]`` and ``test_mode``, whose
port buffers the repair had also made an inverter), and the same single setup
repair:

======================================= ============== ==============
figure at 734 ps, layout tool           first round    rerun
======================================= ============== ==============
cells added, removed                    225, 63        227, 63
nets routed again                       441            443
setup after routing, before repair      -15.8 ps       -11.3 ps
cells resized by the repair (VT)        3              3
setup, hold after the round             +14.5, +17.5   +15.8, +17.5
router violations                       0              0
======================================= ============== ==============

The one end short of setup in both runs was ``u_decision.second_word[34]``,
the vertex bit of the assembled word. Its new cone holds the vertex compare
against the selected ``VTX_COUNT`` and the veto, and three of its cells took a
faster threshold voltage.

A recursive make of the equivalence proof with the patched RTL reached the
base's synthesis through the veto database's prerequisites and started to
rebuild the base from the patched RTL. It was stopped during the floorplan,
the base's build folder was restored from the release run's, and the proofs
now take the veto netlists as made.

signoff-08
----------

After the fixes, ``make signoff-veto SIGNOFF_FLAGS=--record`` on a working
tree equal to commit c3eed27 gave SIGNOFF PASS, and wrote the veto revision's
rows of runs/signoff.csv::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS dtt_sector_veto: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

====================================== ============== ==============
figure                                 first run      signoff-08
====================================== ============== ==============
nets without full parasitics           18             0
ports meeting logic unbuffered         1              0
setup, hold (func, SS and FF)          +16.7, +16.4   +16.1, +16.5
                                       ps             ps
touched share                          0.34%          0.34%
====================================== ============== ==============

The bench, coverage and mutants of the veto revision ran on the patched RTL
with the ECO revision's bars: 12 runs, 100% of lines and 99.8% of branches,
28 of 30 mutants caught (93.3%) and 20 of 20 in control logic. The two
survivors are those of the frozen design (``win_done`` stuck at 1 and a
product bit behind ``U[11]``), in units that the veto does not change; the
argument for each is in the testbench description.

No mutant of sign-off's draw fell on the lines that the patch changes. Eleven
mutants of those lines were therefore made by hand, one at a time, on copies
of the patched RTL, and the veto run was simulated on each in Verilator. This
was a one-off probe, not a make target. Every mutant was caught:

================================================================ ======= =========
mutant                                                           errors  verdict
================================================================ ======= =========
fire bits not vetoed                                             100     caught
vertex bit not vetoed                                            100     caught
VETO always taken from copy 0                                    25      caught
halo east missing left out of the veto                           45      caught
untested flag added to the veto                                  1       caught
commit does not carry VETO to the committed copy                 45      caught
write of bit 8 ignored                                           49      caught
bit 8 reads back 0                                               4       caught
working VETO resets to 1                                         3       caught
capture into copy 1 keeps the old VETO                           14      caught
``ID`` revision 1                                                2       caught
================================================================ ======= =========
