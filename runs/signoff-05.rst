signoff-05: first make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
659e4cd with an empty build folder, as a rehearsal of the release run. It
rebuilt synthesis and the base layout, ran the whole sign-off of the base,
the floorplan check and the own checks, and then the ECO round and the
ECO sign-off. The run was stopped during the ECO sign-off, after its DRC
check, 53 minutes after the start.

Base revision
-------------

The base gave SIGNOFF PASS, with the lock not compared (the clone had no
locked limits beside it) and the figures recorded::

    PASS  slack        42 of 42 items passed, 554 s
    PASS  ir           2 of 2 items passed, 1391 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtt_sector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The floorplan check passed its 22 items and the own checks passed (clock
insertion 285.9 ps at SS, SLVT 6.6%, scan shift through all 17 chains,
four-state outputs on RTL and netlist).

The rebuilt base was not pdn-02. Synthesis gave 71,122 cells against
70,100, and sign-off read less slack:

===================================  ==============  ==============
figure                               signoff-04      signoff-05
===================================  ==============  ==============
synthesized cells (sign-off count)   70,080          71,102
placed cells                         84,920          85,221
setup slack, func at SS              +43.4 ps        +31.2 ps
hold slack, func at FF               +6.8 ps         +2.8 ps
wire length                          571,400 um      552,060 um
static drop, VDD                     1.73 %          1.73 %
===================================  ==============  ==============

The cause was the commit before it, which held the setup uncertainty at
22.7 ps for every clk period below 756 ps, for the ECO revision. Synthesis
times clk 36 ps short of the layout's period, at 720 ps, so it also saw
22.7 ps in place of 21.6 ps and mapped a different netlist. The same
synthesis with the old uncertainty line gives the netlist of pdn-02 again
(same digest). The floor is now set only where the ECO revision asks for it,
through ``CLK_UNCERTAINTY_PERIOD_PS``. The worst hold end of this netlist was
the scan input ``scan_in[2]`` to the SI pin of
``u_pair.g_tester[3].u_tester.a_valid`` at FF.

ECO revision
------------

The ECO round ran, and the ECO database passed placement, grid, routing,
slack, equivalence, the frozen check (now that its start is a copy made
before the round), DRC and LVS. It failed on three faults of its
configuration and make rules:

* The 34-clock cases were not built, because the sign-off target named them
  before ``eco/eco.mk`` had defined them, so the bench, coverage, mutants,
  gate-level simulation, power and drop checks found no ``workload34``.
* The ECO configuration had none of the base's structure allowances, so the
  unread inputs and constant outputs of the specification failed.
* It had none of the base's crossing entries, so 590 crossings were unlisted.

Both configurations now include one shared file with these entries, and the
ECO cases are a prerequisite of the ECO sign-off in ``eco/eco.mk``.

Not run
-------

The ECO sign-off's clock, constraint, goal, fault and record checks, the
touched-cell count, the ECO equivalence and the ECO's own checks did not run
before the stop.
