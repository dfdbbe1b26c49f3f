ECO round 1
===========

Round 1 takes the routed base revision from 756 ps to the ECO revision's clk period of 734 ps. It runs on a copy
of the base's final database and changes cells only by size, threshold voltage and added buffers. The repair keeps
the netlist's logic as it is (no pin swaps, rebuilt cones, copied gates or removed buffers), and every driver of a
clock net is locked and kept from the repair, so the clock tree stays as built. Only the changed cells are
legalized, the nets on their pins lose their wires and are routed again, and the rows are filled anew.

Setup is repaired to 10 ps by the layout tool's extraction. Hold is repaired to 5 ps, and to 15 ps at the
registers behind the track and halo inputs, because sign-off reads hold at those inputs up to 10 ps worse than the
layout tool. The repair sees the minimum input delay of these ports 10 ps early, and the constraints are set back
before the database is written. Hold repair runs only where some end falls short of its margin.

``make eco`` runs the round from the base's ``6_final.odb`` and then the flow's final report and GDS merge on its
result. ``make eco-count``, ``eco-equiv``, ``eco-views`` and ``eco-checks`` follow from that database.

Results
-------

The round was run on two routed bases: final-06, which missed 734 ps, and pdn-02, the frozen RTL in the fixed
outline with the denser grid, which meets it before the round.

====================================== ============ ============ ============ ============
figure at 734 ps                       final-06     round 1      pdn-02       round 1
====================================== ============ ============ ============ ============
setup, worst slack, layout tool        -8.8 ps      3.1 ps       21.1 ps      18.7 ps
setup TNS, layout tool                 -63.8 ps     0            0            0
hold, layout tool                      11.3 ps      16.5 ps      10.4 ps      15.4 ps
setup, sign-off                        -5.8 ps      6.3 ps       27.1 ps      17.7 ps
setup TNS, sign-off                    -16.3 ps     0            0            0
hold, sign-off                         9.2 ps       15.8 ps      6.8 ps       13.1 ps
router violations                      0            0            0            0
====================================== ============ ============ ============ ============

Sign-off figures are the worst over both modes and the three corners. The router cleared the violations of its
first pass over the rerouted nets (84 on final-06, 37 on pdn-02) in six iterations, and no antenna violation was
found.

Paths
-----

On final-06 the layout tool's extraction gives 21 failing endpoints, all in functional mode at the slow corner.
Sign-off gives 5, four in the pair testers and one halo west input register. The repair took on the 91 endpoints
under its margin.

=================================================== ========= ============== =============
endpoint group on final-06                          failing   worst before   worst after
=================================================== ========= ============== =============
pair testers (range products and compares)          14        -8.8 ps        9.4 ps
halo west input registers (``u_scan.halo_w_data``)  2         -5.5 ps        3.1 ps
lane 1 word pipeline and histogram field            2         -4.2 ps        13.9 ps
lane square roots                                   3         -0.4 ps        10.1 ps
=================================================== ========= ============== =============

The halo input registers end nearest the limit, because each is fed from its port through the hold buffers that
the zero minimum input delay needs. Setup and hold then bound that path from both sides.

On pdn-02 no setup path is under the margin. Sign-off's five worst hold ends at the fast corner are registers
behind halo east and track inputs, the worst at 6.8 ps (``halo_e_in_data[50]`` to ``u_scan.halo_e_data[50]``),
where the layout tool reads 10.4 ps. With the minimum input delay 10 ps early, 20 ends missed the 5 ps margin. The
repair brought sign-off's worst hold to 13.1 ps and took the worst setup from 27.1 ps in a lane square root to
17.7 ps at a halo east input register, whose path now holds the new buffers.

Cells touched
-------------

Cells are counted against the base's own cells (86,017 in final-06, 84,940 in pdn-02), physical cells left out.
A cell both resized and moved counts once in the total.

============================= ========== ==========
kind                          final-06   pdn-02
============================= ========== ==========
threshold voltage swapped     128        8
resized                       60         410
added (hold buffers)          168        191
moved                         32         2
removed                       0          0
touched                       379        609
share of the base's cells     0.44 %     0.72 %
============================= ========== ==========

Both are far inside the limit of 6 %.

On final-06, 84 swaps go from LVT to SLVT, 41 from RVT to LVT or SLVT and 3 back to RVT. By unit, 88 swaps are
in the pair testers and 30 in the lanes. The moved cells are hold buffers of the base and neighbours of resized
cells, most of them shifted by one site. On pdn-02 the round works on the input side of the ports alone: the 8
swaps go from SLVT to RVT, the resized cells are input buffers (308), hold buffers of the base (88) and repair
buffers (14), and the two moved cells are input buffers. The SLVT share goes from 6.4 % to 6.5 % on final-06 and
from 10.3 % to 9.9 % on pdn-02. No macro changed or moved.

Checks
------

On both bases the final netlist is equivalent to the frozen netlist register by register, with scan held off. A
gate swapped in a copy of the netlist (an OR for an AND in the pair array) was found different. On pdn-02 the
frozen check kept ports, logic, clock tree, pins, pin order and outline unchanged, and sign-off's placement,
routing, electrical and clock checks pass. The project's own checks pass there too: clock insertion of 281.0 ps at
the slow corner, SLVT share, scan shift through all 17 chains and four-state outputs. The testbench passes every
run at 734 ps, with 340 pair tests in each crossing of the 34-clock workload and a largest latency of 50 clocks.
The round itself takes about 30 s on four threads, and ``make eco`` about a minute.

Not checked
-----------

DRC, LVS, the grid, the drop, gate-level simulation and the equivalence with the synthesized netlist were not run
on either ECO database. On final-06 only timing, equivalence and the cell count were checked.
