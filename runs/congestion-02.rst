congestion-02: where the overflow of the mended layouts lies
============================================================

The layouts of the mended RTL end global routing over the adjusted capacity
on a few gcells, while the detailed router leaves no violation in each. The
gcells come from the router's congestion report after its last pass, and
``scripts/overflow_sites.py`` places each one against the register files of
the final DEF: over a register file, within 2 um of one of its sides, or in
the open core. The run used the layouts of signoff-15, and for lp the
working build's layout, whose DEF equals lp-02's::

    python3 scripts/overflow_sites.py \
      --report <reports>/congestion_post_recover_power.rpt \
      --def <results>/6_final.def \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef

The report lists a gcell once with the sum of its layers, so its totals give
the tracks of the router's log and fewer gcells than its edges. Every gcell is
one or two tracks over. Almost all of it is horizontal.

======================================= ====== ====== ======= ========
tracks over                             base   lp     fast    compact
======================================= ====== ====== ======= ========
over track stores 1 and 2               109    28     20      0
beside track stores 1 and 2             36     0      2       0
over or beside a histogram register     42     7      0       1
file
over track store 3                      1      0      0       0
open core                               88     0      5       26
total (gcells)                          276    35     27      27
                                        (247)  (35)   (27)    (26)
======================================= ====== ====== ======= ========

In base, lp and fast the overflow lies where congestion-01 found it, over
and beside the inner track stores 1 and 2. The base's open-core gcells lie between
those stores and the histogram row (x 65 to 137 um, y 49 to 93 um), and
fast's five lie below the stores, at y 37 to 40 um. The compact revision
has its stores at the west and east edges, and its overflow lies in the open
core east of the middle (x 99 to 132 um, y 27 to 49 um), with one gcell over
a histogram register file of lane 1.

Not done: no layer split (the report sums the layers) and no change of the
layouts. The rows of ``signoff/pending`` and the revisions' weaknesses carry
these places.
