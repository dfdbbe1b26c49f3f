kitmodel-01: released benches with the kit's idle read edge
===========================================================

The register files' read data are undefined after an ``rclk`` edge with
``ren_in`` low (specification, Register files). The kit's model makes them
unknown there, while the models in ``rtl/models`` hold the last read word, so
the released benches could pass on RTL that uses read data after an idle edge.
The models in ``eco/lp/kitmodel`` are copies of ``rtl/models`` whose read
data become unknown at an ``rclk`` edge without ``ren_in`` (an unknown
``ren_in`` counts as low, as in the kit). The masked write and the unknown
read of a word written at the same edge are kept as they are.

The run was made on 26 December 2026 at commit ``aef47f7`` with the files of
``eco/lp/kitmodel`` added, by

.. code-block:: sh

   make -f Makefile -f eco/lp/kitmodel/kitmodel.mk kitmodel-sim

The target runs every run of the base and ECO revisions on ``rtl/`` and
``tb/``, of the veto revision on ``build/veto/src`` and of the metal revision
on ``build/metal/src``, with the run lists and the simulation command of
``make sim``, ``make veto-sim`` and ``make metal-sim`` and only the model
files exchanged. The 39 simulations ran one at a time with 4 threads each and
took 19.9 s.

Results
-------

Every run passed with no errors, and no finding was made. Each entry gives the
verdict and the error count.

===========  ====================  ===============  ===============
run          ``rtl/`` (base, ECO)  veto             metal
===========  ====================  ===============  ===============
workload     PASS, 0               not in the list  not in the list
workload34   PASS, 0               PASS, 0          PASS, 0
frame34      PASS, 0               PASS, 0          PASS, 0
counts       PASS, 0               PASS, 0          PASS, 0
hist         PASS, 0               PASS, 0          PASS, 0
framing      PASS, 0               PASS, 0          PASS, 0
commit       PASS, 0               PASS, 0          PASS, 0
reset_clk    PASS, 0               PASS, 0          PASS, 0
reset_apb    PASS, 0               PASS, 0          PASS, 0
reset_both   PASS, 0               PASS, 0          PASS, 0
vertex       PASS, 0               PASS, 0          PASS, 0
bounds       PASS, 0               PASS, 0          PASS, 0
random       PASS, 0               PASS, 0          PASS, 0
veto         not in the list       PASS, 0          not in the list
metal        not in the list       not in the list  PASS, 0
===========  ====================  ===============  ===============

The figures equal those of the released benches. Some lines of the output::

   base   workload    BENCH PASS  0 errors FIGURE decision_latency 50 FIGURE pair_tests_per_crossing 330
   base   workload34  BENCH PASS  0 errors FIGURE decision_latency 50 FIGURE pair_tests_per_crossing 340
   veto   veto        BENCH PASS  0 errors FIGURE decision_latency 50
   metal  metal       BENCH PASS  0 errors FIGURE decision_latency 50
   PASS kitmodel-sim: base veto metal

The target was shown to fail on bad models. With ``KITMODEL_FILES`` set to
copies whose read branch never runs, so that read data are unknown after
every edge, all 39 runs gave BENCH FAIL with 34 to 100 errors (unknown fire,
maximum, pass and vertex fields of the decision word), and make stopped with
``FAIL kitmodel-sim`` and exit status 2. With a truncated model that does not
compile and ``KITMODEL_REVISIONS=base``, every run gave no verdict and the
target failed as well.

Where the unknown data stop
---------------------------

Two more runs of the target used copies of these models with monitors
added, built under ``build/`` and not kept. The first counted the edges of
each port and reported a write with unknown enable, address or data and any
unknown value on ``dec_word``, the halo data and the output valids. On the 13
runs of ``rtl/`` it gave:

=====================  ===========  ===========  ==============
macros                 read edges   idle edges   unknown writes
=====================  ===========  ===========  ==============
16 histogram macros    223,155      637,421      0
4 track stores         13,420       201,724      0
=====================  ===========  ===========  ==============

The veto and metal runs gave the same picture. The outputs were unknown only
at the first two clock edges, before ``rst_n`` was released. The second run
watched lane 0 and the scan at the falling edge of every clock, in all 39
runs:

* In ``hist_update``, ``write_pick`` is registered from ``upd_bank``,
  ``upd_bin`` and the first-touch map without ``upd_valid``, so after a clock
  with no update it can select a macro that saw an idle edge. ``read_word``
  and ``last_word`` were then unknown in 3 to 872 clocks per run, always with
  ``write_valid`` low. The write enables follow ``write_valid`` and
  ``last_word`` is selected only by ``write_forward``, which needs a write in
  the clock before, so no unknown word is written or forwarded. A change that
  writes ``new_word`` on any other condition would write unknown counts.
* In ``hist_scan``, the lane sums and ``merge_pair`` load at every edge of
  the gated clock and were unknown in 1,545 to 2,358 clocks per run, all with
  ``data_valid`` and ``merge_valid`` low. The halo port flops, the held pair
  and the window accumulators take only tagged words.
* In ``track_ram``, ``rd_data`` loads only in the clock after an edge with
  ``rd_en``, so the stores' outputs hold the last read word with either model.

Not covered
-----------

* ``check_halo`` and the per-clock output check of the bench compare with
  ``!=``, which does not flag unknown bits. An unknown halo word is reported
  only when the crossing's decision word fails too. The monitor run above saw
  none, but ``kitmodel-sim`` itself would not show one.
* The result holds only for the inputs that the 15 runs drive. Use of read
  data after an idle edge under other inputs would not be seen.
* Only the idle read edge follows the kit. Its other behaviour (the whole
  array unknown after an unknown ``wen_in`` or ``waddr_in``, a write without
  the mask, no unknown read on a same-address write) is not modelled.
* The netlist simulations of ``make checks``, the X-propagation bench, the
  scan shift bench and the lp revision were not run with these models.
