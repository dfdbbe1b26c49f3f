power-01: what the power and drop of sign-off rest on
=====================================================

No layout, synthesis or sign-off was run. This record reads the power and ir
checks of sign-off run signoff-07 (``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 4d79018, release 1.0, sign-off 1.6d) in the
run's own build folder, for the base (756 ps) and the ECO revision (734 ps).
The files read are sign-off's manual (``signoff help layout``, section
power) and, of each revision, ``power/power.tcl``, ``power/instances.tsv``,
``power/macro0.lib`` and ``power/macro1.lib``, ``activity/activity.tcl``,
``ir/VDD.tcl`` and ``ir/VDD.log``. The split below is printed by
``scripts/power_split.py``.

What the figures rest on
------------------------

The register files do have a power model, the kit's placeholder Liberty
(``fakeregfile_32x46.lib`` and ``fakeregfile_64x64.lib`` of the ASAP7
platform). It charges the same energy on every edge of both clock pins, and
a fixed leakage, whether the file is read or written or not. In both files
the ``rise_power`` and ``fall_power`` of pins ``rclk`` and ``wclk`` read, in
pJ, and the leakage in uW::

                values ("1.345, 1.345")
    cell_leakage_power : 128.900;

The power pass reads these views as ``power/macro0.lib`` and
``power/macro1.lib``. A diff against the kit's files shows one changed line
in each (``timing_type : rising_edge`` made ``combinational``), so they
carry the kit's power unchanged and nothing scaled to ``power.macro_mw``.

The workload's simulation toggles both clocks of every register file at the
clock rate (``activity/activity.tcl``, base)::

    set "::so::activity(u_pair.u_store0.u_ram.rclk)" {2.64521e+09 0.499944}

Two pins with two edges of 1.345 pJ make 5.38 pJ per clock, 7.116 mW at
756 ps, and the table gives each register file 7.118 mW internal and
0.129 mW leakage, 7.25 mW in all (7.46 mW at 734 ps). The instance table is
written by one timer session (``power/power.tcl``), the only power pass of
the check, with each instance's power from these libraries::

    puts $table [join [list ... $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]

The manual states that ``macro_mw`` of section power is added to each
instance of the macro. The run's files show where the 1.4 mW of
``power.macro_mw`` goes. It is not in ``instances.tsv``, but it is in the
loads of the drop analysis, which draws 8.647 mW at the base's worst VDD
drop where the table has 7.247 mW::

    instances.tsv:  u_lane3.u_hist.u_ram_b1_odd.u_ram  fakeregfile_32x46  ...  0.007246776018291712
    ir/VDD.tcl:     "u_lane3.u_hist.u_ram_b1_odd.u_ram" "0.008646776018291712"
    ir/VDD.log:     Total power      : 2.05e-01 W

So each figure rests on the kit's placeholder plus the assumed 1.4 mW, not
on the 1.4 mW alone:

=============================== ================================ ================================
figure (signoff-07)             base, 756 ps                     ECO, 734 ps
=============================== ================================ ================================
power_mw                        205.133 mW = 177.133 table       210.283 mW = 182.283 table
                                + 20 x 1.4                       + 20 x 1.4
of which register files         172.973 mW: 144.973 Liberty      177.239 mW: 149.239 Liberty
                                + 28.000 assumed                 + 28.000 assumed
per register file               8.65 mW: 7.25 + 1.40             8.86 mW: 7.46 + 1.40
internal, switching, leakage    164.617, 9.798, 2.718 mW: the    169.525, 10.041, 2.717 mW: the
                                table's columns, without the     table's columns, without the
                                28.0 mW                          28.0 mW
static drop, VDD and VSS        1.73%, 1.29% with 8.65 mW per    1.77%, 1.32% with 8.86 mW per
                                register file, 205.1 mW in all   register file, 210.3 mW in all
=============================== ================================ ================================

The report's power exceeds the table total by 28.000 mW in both revisions,
the 20 x 1.4 mW of ``power.macro_mw``. The addition has no kind, so the
report's internal, switching and leakage figures add up to the table total
and not to ``power_mw``.

Split by group and kind
-----------------------

Register files are the ``fakeregfile_32x46`` (16) and ``fakeregfile_64x64``
(4) instances. The clock tree is every instance whose output carries a clock
in the check's timer session (``power/clocks.log``), which is 487 CTS buffers
(``clkbuf*``, 20 of them ``clkbuf_macro_*`` at the register files) and 15
clock gates (``ICGx*``). Registers are the timer's registers less the
register files, all ``SDFH*`` and ``DFFASRHQN*`` masters. Other logic is
every other cell, tie cells included. The 84,873 (base) and 84,703 (ECO)
fill, decap and tap cells draw nothing. Workload power at TT, in mW, without
``power.macro_mw``:

==================== ====== ========= ========= ======= ======== =====
base, 756 ps         cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     142.359   0.036     2.578   144.973  81.8%
registers            15164  17.748    1.129     0.021   18.898   10.7%
clock tree           502    2.234     5.345     0.002   7.582    4.3%
other logic          68503  2.276     3.288     0.116   5.680    3.2%
instance table       84189  164.617   9.798     2.718   177.133
power.macro_mw       20                                 28.000
sign-off power_mw                                       205.133
==================== ====== ========= ========= ======= ======== =====

==================== ====== ========= ========= ======= ======== =====
ECO, 734 ps          cells  internal  switching leakage total    share
==================== ====== ========= ========= ======= ======== =====
register files       20     146.626   0.036     2.578   149.239  81.9%
registers            15164  18.256    1.153     0.021   19.431   10.7%
clock tree           502    2.301     5.505     0.002   7.808    4.3%
other logic          68902  2.343     3.346     0.115   5.805    3.2%
instance table       84588  169.525   10.041    2.717   182.283
power.macro_mw       20                                 28.000
sign-off power_mw                                       210.283
==================== ====== ========= ========= ======= ======== =====

The shares are of the instance table. The register files' switching is that
of the nets that their read ports drive. The clock tree's switching includes
the clock pins of the register files.

For a chip budget
-----------------

Take the block without its register files, 32.160 mW in the base and
33.044 mW in the ECO revision on the workload at TT, and add the chip's own
figure for each of the 20 register files at the revision's clock. Both the
register files' row and the 28.0 mW of ``power.macro_mw`` are to be dropped,
because the row is the kit's placeholder, which scales with the clock rate
and not with reads and writes.

The static drop is linear in the currents and was taken with 8.65 mW (base)
and 8.86 mW (ECO) per register file. With a chip figure of P mW per register
file and the rest unchanged, the worst drop is at most the reported one times
the larger of 1 and P / 8.65 (base) or P / 8.86 (ECO), so up to about
15.0 mW per register file keeps VDD within 3% in both revisions. This bound
is inferred, not measured.

Checking the split
------------------

The script reads ``instances.tsv`` and ``clocks.log`` of each power folder
and prints the table by group and kind with its total. The report's
``power_mw`` is printed beneath, labelled as the report's figure, and is not
compared with the table. On the release run's two folders, with ``RUN`` set
to that run's build folder::

    python3 scripts/power_split.py --macros fakeregfile_32x46,fakeregfile_64x64 \
        $RUN/signoff/dtt_sector/power $RUN/signoff/dtt_sector_eco/power

it printed the two tables above and exited 0. The base's part read::

    group              cells  internal switching   leakage     total  share
    register files        20   142.359     0.036     2.578   144.973  81.8%
    registers          15164    17.748     1.129     0.021    18.898  10.7%
    clock tree           502     2.234     5.345     0.002     7.582   4.3%
    other logic        68503     2.276     3.288     0.116     5.680   3.2%
    table total        84189   164.617     9.798     2.718   177.133
    fill, decap and tap cells: 84873, no power in the table
    report's power_mw: 205.133 (sign-off's own figure, not compared)

It exits with status 2 and names the file and line on a missing file or
column, a short row or an instance it cannot classify. It also stops when an
instance that ``clocks.log`` names is missing from the table, or a group is
empty, rather than print a zero. On a copy of the base's folder in /tmp with
``instances.tsv`` cut to 7,000,000 bytes it said::

    power_split: FAIL /tmp/power_split_bad/dtt_sector/power/instances.tsv line 107897: 5 fields, the header has 6

and with the last 1,000 lines removed::

    power_split: FAIL /tmp/power_split_bad/dtt_sector/power/instances.tsv: 915 instances named in clocks.log are missing, e.g. u_scan.u_window.centre_addr[0]$_DFF_P_

Not checked
-----------

The power of a real register file of these sizes, and the glitch power, which
the workload's zero-delay simulation leaves out. The drop bound above was not
rerun with other register-file currents.
