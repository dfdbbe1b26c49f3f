Building
========

The block and its eight revisions are built by make. Every stage is keyed on
the content of its inputs, so it is redone exactly when one of them changes,
and everything rebuilds from the committed files. ``build/`` may be a link to
a cache folder. The tools that the build needs are listed in the README,
section Building and testing, and in Tools (``tools/README.rst``).

The tables below give the targets that are run by hand. The stages and checks
that these call are targets too, named after their revision (``lp-synth``,
``fast-place``, ``veto-equiv`` and so on).

Testing
-------

The test command is ``make ci``, which continuous integration runs from
``.ci/run``. It first checks the committed cases alone, because their
generators rewrite the cases in place while the benches read them. It then
runs three groups side by side:

- the base's synthesis and layout to GDS, with the early and layout sign-off
  gates, the floorplan check and equivalence,
- sign-off's lock, design, bench, coverage and mutant checks,
- the model tests, the base bench with all of its runs, and the RTL parts
  of the veto, metal, lp and fast revisions (model tests, case checks,
  benches, the lp gate checkers and lockstep run, and the fast lockstep with
  the lp RTL and its failing copy).

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make ci``                                  | the test command, run by CI from ``.ci/run``             |
+----------------------------------------------+----------------------------------------------------------+
| ``make sim``                                 | the bench on the RTL, with all of its runs               |
+----------------------------------------------+----------------------------------------------------------+
| ``make model-test``, ``make cases-check``    | the reference model's tests, and the committed cases     |
|                                              | against what the case generator writes                   |
+----------------------------------------------+----------------------------------------------------------+
| ``make kitmodel-sim``                        | the released benches of the base, veto and metal         |
|                                              | revisions with register-file models that follow the kit  |
|                                              | on an edge without a read                                |
+----------------------------------------------+----------------------------------------------------------+

Base revision
-------------

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make synth``                               | synthesis of the base RTL                                |
+----------------------------------------------+----------------------------------------------------------+
| ``make final``                               | synthesis and layout of the base to GDS in ``build/``    |
+----------------------------------------------+----------------------------------------------------------+
| ``make check-floorplan``                     | the floorplan check on the base's final layout           |
+----------------------------------------------+----------------------------------------------------------+
| ``make checks``                              | the base's own checks: clock insertion, SLVT share, scan |
|                                              | shift, four-state outputs and reset cones                |
+----------------------------------------------+----------------------------------------------------------+
| ``make equiv``                               | equivalence of the base's routed netlist with the RTL,   |
|                                              | with scan held off                                       |
+----------------------------------------------+----------------------------------------------------------+
| ``make report-timing``,                      | the worst setup paths of a saved stage at SS             |
| ``make report-clocks``                       | (``REPORT_STAGE``, placement by default), and the clock  |
|                                              | latency and skew of the routed block at each corner      |
+----------------------------------------------+----------------------------------------------------------+
| ``make picture``                             | the base layout picture, ``doc/layout.png``, from the    |
|                                              | routed DEF                                               |
+----------------------------------------------+----------------------------------------------------------+

ECO, veto, spare and metal revisions
------------------------------------

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make eco``                                 | the ECO rounds on the base's routed database             |
+----------------------------------------------+----------------------------------------------------------+
| ``make veto-sim``                            | the veto revision's bench on the patched RTL, with all   |
|                                              | of its runs                                              |
+----------------------------------------------+----------------------------------------------------------+
| ``make veto``                                | the veto round on the ECO revision's routed database     |
+----------------------------------------------+----------------------------------------------------------+
| ``make spare``, ``make spare-report``        | the spare stage on the veto revision's routed database,  |
|                                              | and its spares, placement and held wiring                |
+----------------------------------------------+----------------------------------------------------------+
| ``make metal-sim``, ``make metal-mutants``   | the metal revision's bench on the patched RTL, and the   |
|                                              | mutants of its changed lines                             |
+----------------------------------------------+----------------------------------------------------------+
| ``make metal``, ``make metal-count``         | the metal round on the spare revision's routed database, |
|                                              | and what it touched                                      |
+----------------------------------------------+----------------------------------------------------------+

lp revision
-----------

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make lp-sim``, ``make lp-lockstep``,       | the lp revision's bench on its RTL, lockstep against the |
| ``make lp-gate-check``, ``make lp-mutants``  | metal revision, gate checkers and mutants of its changed |
|                                              | lines                                                    |
+----------------------------------------------+----------------------------------------------------------+
| ``make lp-final``, ``make lp-spare``         | the lp revision from synthesis to GDS on the released    |
|                                              | floorplan, and its spare stage                           |
+----------------------------------------------+----------------------------------------------------------+
| ``make lp-clock-gates``                      | the insertion delay behind every clock gate of the lp    |
|                                              | layout, and at the register-file clock pins, at the slow |
|                                              | corner                                                   |
+----------------------------------------------+----------------------------------------------------------+

fast revision
-------------

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make fast-sim``, ``make fast-gate-check``, | the fast revision's bench on its RTL with the gate       |
| ``make fast-mutants``,                       | monitors bound in, the mutants of its changed lines, and |
| ``make fast34-lp-checks``                    | the lp revision's checks on the fast RTL built at        |
|                                              | 34 clocks                                                |
+----------------------------------------------+----------------------------------------------------------+
| ``make fast-lockstep-lp``,                   | the fast RTL in lockstep with the lp RTL on the fast     |
| ``make fast-lockstep-lp-bad``                | bench's inputs up to the first 35th clock without a      |
|                                              | start, and the same on an lp copy with one edit, which   |
|                                              | must fail                                                |
+----------------------------------------------+----------------------------------------------------------+
| ``make fast-measure``                        | the lp database timed at 712 ps by sign-off's timing,    |
|                                              | with its endpoints by class                              |
+----------------------------------------------+----------------------------------------------------------+
| ``make fast-final``, ``make fast-spare``,    | the fast revision from synthesis to GDS on the released  |
| ``make signoff-fast``                        | floorplan, its spare stage and its sign-off              |
+----------------------------------------------+----------------------------------------------------------+
| ``make fast-clock-gates``                    | the same report as ``make lp-clock-gates`` on the fast   |
|                                              | layout                                                   |
+----------------------------------------------+----------------------------------------------------------+
| ``make fast-touch-proof``                    | the induction proof that no snapshot clear meets a write |
|                                              | of the same bank                                         |
+----------------------------------------------+----------------------------------------------------------+

compact revision
----------------

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make compact-final``,                      | the compact revision from synthesis to GDS in its own    |
| ``make compact-spare``,                      | outline, its spare stage and its sign-off                |
| ``make signoff-compact``                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``make compact-final-checks``,               | the compact revision's own checks, floorplan check,      |
| ``make compact-floorplan-check``,            | equivalence with the fast RTL and standard-cell power    |
| ``make compact-equiv``,                      | bound                                                    |
| ``make compact-power-cells``                 |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``make compact-area``,                       | cell area by kind, the halo link margins between two     |
| ``make compact-halo-link``,                  | compact sectors, and the worst endpoints by class        |
| ``make compact-measure-ends``                |                                                          |
+----------------------------------------------+----------------------------------------------------------+

Pictures and views
------------------

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make spare-picture``, ``make lp-picture``, | the layout pictures of the spare, lp, fast and compact   |
| ``make fast-picture``,                       | revisions, ``doc/layout_spare.png``,                     |
| ``make compact-picture``                     | ``doc/layout_lp.png``, ``doc/layout_fast.png`` and       |
|                                              | ``doc/layout_compact.png``                               |
+----------------------------------------------+----------------------------------------------------------+
| ``make views``, ``make eco-views``,          | hand-off views of each revision: GDS, DEF, abstract LEF, |
| ``make veto-views``, ``make spare-views``,   | Liberty and SPEF at three corners, netlist, and SDC for  |
| ``make metal-views``, ``make lp-views``,     | each mode and corner                                     |
| ``make fast-views``, ``make compact-views``  |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``make views-check`` and the same for each   | the views' port arcs against the routed block at each    |
| revision (``make eco-views-check`` and so    | corner                                                   |
| on)                                          |                                                          |
+----------------------------------------------+----------------------------------------------------------+

Sign-off
--------

A release is signed off with ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout.

+----------------------------------------------+----------------------------------------------------------+
| command                                      | what it does                                             |
+==============================================+==========================================================+
| ``make signoff``                             | all eight revisions from synthesis to GDS, then the      |
|                                              | eight sign-off configurations in two groups side by      |
|                                              | side, with the own checks, the ECO counts, the spare and |
|                                              | metal checks, the base, lp and fast benches, equivalence |
|                                              | proofs and power bounds, the views and the power split   |
+----------------------------------------------+----------------------------------------------------------+
| ``make signoff-full``, ``make signoff-eco``, | the sign-off of one revision (``signoff-full`` is the    |
| ``make signoff-veto``,                       | base), with ``SIGNOFF_FLAGS=--record`` renewing          |
| ``make signoff-spare``,                      | ``runs/signoff.csv`` from the whole run                  |
| ``make signoff-metal``, ``make signoff-lp``, |                                                          |
| ``make signoff-fast``,                       |                                                          |
| ``make signoff-compact``                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| ``make power-split``                         | the power of each revision by group and kind, from its   |
|                                              | sign-off's power check                                   |
+----------------------------------------------+----------------------------------------------------------+
