Ignimbrite-DTT interface
========================

This is what is seen at the ports and registers of ``dtt_sector``. The
functions behind them are in the specification. The ports, and the timing
counted in clocks from the end of a frame, are the same in all seven
revisions. The veto revision differs from the ECO revision in two
registers: ``ID`` reads revision 2, and ``VTX_COUNT`` has the VETO bit, which
clears the trigger bits of flagged crossings (see the specification, Veto). Its scan chains that hold the VETO registers are two registers longer.
The spare revision behaves as the veto revision, with spare flip-flops in
some ``clk`` scan chains. The metal revision differs from the spare revision
in ``ID``, which reads revision 3, and in which flags VETO acts on (see the
specification, Metal fix). The lp revision is a later stepping of the metal
revision with clock gates added (see the specification, Clock gating). Its
ports, registers, ``ID`` and timing are the metal revision's, and only its
scan chains differ. The fast revision is the lp revision for 35 clocks per
crossing (see the specification, Revisions and Framing). It accepts frames
of 33 to 35 clocks, its pair slot lasts up to 35 clocks, and ``ID`` reads
revision 4. Its scan chains are its own.

Ports
-----

================================ ===== ====== =========================================
Port                             Dir   Clock  Function
================================ ===== ====== =========================================
``clk``                          in           main clock
``rst_n``                        in           reset of the ``clk`` domain, active low
``pclk``                         in           APB clock
``presetn``                      in           reset of the ``pclk`` domain, active low
``trk_bx_start``                 in    clk    first clock of a crossing
``trk_l{0..3}_valid``            in    clk    track word present on link l
``trk_l{0..3}_word[95:0]``       in    clk    track word
``halo_w_in_valid``              in    clk    west neighbour's edge bins present
``halo_w_in_data[111:0]``        in    clk    west neighbour's bins 62, 63
``halo_e_in_valid``              in    clk    east neighbour's edge bins present
``halo_e_in_data[111:0]``        in    clk    east neighbour's bins 0, 1
``halo_w_out_valid``             out   clk    own bins 0, 1 present
``halo_w_out_data[111:0]``       out   clk    own bins 0, 1
``halo_e_out_valid``             out   clk    own bins 62, 63 present
``halo_e_out_data[111:0]``       out   clk    own bins 62, 63
``dec_valid``                    out   clk    decision word present, one clock
``dec_word[63:0]``               out   clk    decision word
``apb_psel``                     in    pclk   APB select
``apb_penable``                  in    pclk   APB enable
``apb_pwrite``                   in    pclk   APB write
``apb_paddr[11:0]``              in    pclk   byte address
``apb_pwdata[31:0]``             in    pclk   write data
``apb_prdata[31:0]``             out   pclk   read data
``apb_pready``                   out   pclk   transfer complete
``apb_pslverr``                  out   pclk   transfer error, with ``apb_pready``
``test_mode``                    in           test mode, 0 in operation
``scan_en``                      in           scan shift enable, 0 in operation
``scan_in[16:0]``                in    clk    scan chain inputs (chain 16: ``pclk``)
``scan_out[16:0]``               out   clk    scan chain outputs (chain 16: ``pclk``)
================================ ===== ====== =========================================

Outputs other than ``apb_prdata`` are 0 while their domain is in reset and
whenever their valid is low; ``dec_word`` and the halo data are 0 outside
their valid clock. Track words, halo words and the decision word are
registered at the port. The scan outputs are driven only after scan insertion.

Timing of a crossing
--------------------

E is the clock in which the last word of a crossing's frame is on the links,
and S the length of its pair slot, which is the number of clocks to the next
crossing's E but at most the largest frame length, 34 (35 in the fast
revision). With back-to-back frames S is the next frame's length. Counted
from E:

======================= ================================================
Clock                   Event
======================= ================================================
E+9                     ``halo_e_out_valid`` high; ``halo_w_in_valid`` expected
E+10                    ``halo_w_out_valid`` high; ``halo_e_in_valid`` expected
E+16+S                  ``dec_valid`` high
======================= ================================================

The decision latency is 16 + S, at most 50 clocks (51 in the fast
revision).

APB registers
-------------

Transfers are 32 bits wide and take no wait state unless stated. Bits not
listed read as 0 and ignore writes.

======= ================= ====== ================================== ===========
Address Name              Access Fields                             Reset
======= ================= ====== ================================== ===========
0x000   ``ID``            R      31:16 0x4454, 15:8 tester count T, 0x4454_0A01
                                 7:0 revision: 1 in the base and    (T = 10),
                                 ECO revisions, 2 in the veto and   0x4454_0A02
                                 spare revisions, 3 in the metal    (veto,
                                 and lp revisions, 4 in the fast    spare),
                                 revision                           0x4454_0A03
                                                                    (metal, lp),
                                                                    0x4454_0A04
                                                                    (fast)
0x004   ``COMMIT``        R/W    write: bit 0 = 1 starts a commit;  0
                                 read: bit 0 commit or reload in
                                 progress, bit 1 ready
0x008   ``STAT_XINGS``    R      31:0 decision words emitted         0
0x00C   ``STAT_ERRORS``   R      15:0 crossings with the frame      0
                                 error flag, 31:16 crossings with
                                 the overflow flag (saturating)
0x010   ``D0_MAX``        R/W    12:0                               0x1000
0x014   ``RINV_MAX``      R/W    14:0                               0x4000
0x018   ``QUALITY``       R/W    2:0 MVA_MIN, 7:4 CHI2RPHI_MAX,     0x7FF0
                                 11:8 CHI2RZ_MAX, 14:12
                                 BENDCHI2_MAX
0x01C   ``D0_DISP``       R/W    12:0                               0x0080
0x020   ``ETA_B0``        R/W    15:0                               0x1000
0x024   ``ETA_B1``        R/W    15:0                               0x2000
0x028   ``ETA_B2``        R/W    15:0                               0x3000
0x02C   ``RMIN_SQ``       R/W    21:0                               0x004000
0x030   ``RMAX_SQ``       R/W    21:0                               0x3FFFFF
0x034   ``S_MIN``         R/W    9:0                                0x010
0x038   ``Z_WINDOW``      R/W    11:0                               0x040
0x03C   ``VTX_COUNT``     R/W    7:0 VTX_COUNT, 8 VETO (veto        0x001
                                 to fast revisions)
0x040   ``THR0`` ..       R/W    9:0, one register per field f at   0x020
..0x05C ``THR7``                 0x040 + 4f
======= ================= ====== ================================== ===========

Configuration registers (0x010 to 0x05C) read back the working value last
written, which the block uses only after a commit. ``STAT_XINGS`` and
``STAT_ERRORS`` show the ``clk`` domain's counters as they were at the last
acknowledge of a commit or reload. ``presetn`` clears them to 0 until the
next acknowledge.

``apb_pslverr`` is set with ``apb_pready`` for an access to an address not in
the table (unaligned addresses included), a write to a read-only register, and a commit while ``rst_n`` is
low or before the ``clk`` domain has its configuration (ready is 0). Such an
access changes nothing.

The decision word's configuration-changed flag is set on the first crossing
after every capture in the ``clk`` domain, the reload after ``rst_n``
included.

``COMMIT`` ready (bit 1) is 1 when the ``clk`` domain is out of reset and has
loaded the committed set. In progress (bit 0) is 1 from a commit or reload
until its handshake has returned to idle. It is also 1 after ``presetn`` has
cut a captured commit (see Resets). Bit 0 returns to 0 at most 10
``pclk`` cycles after the decision word of the last crossing that uses the old
set, or after the capture where no crossing uses it.

Resets
------

============ =========== ================================================================
Reset        Minimum     Effect
============ =========== ================================================================
``rst_n``    64 ``clk``  ``clk`` domain: frames, histograms, stores, pair array, decision
                         and status counters return to idle, and the crossing number
                         restarts at 0. Crossings in flight are lost and emit no decision
                         word. The ``pclk`` side drops a commit in progress, then resends
                         the committed set.
``presetn``  4 ``pclk``  ``pclk`` domain: working registers return to their reset values,
                         and a handshake in progress returns to idle on the APB side. The
                         ``clk`` domain keeps running on its configuration, and the
                         committed copy is kept. After ``presetn`` has cut a commit that
                         the ``clk`` domain had captured, ``COMMIT`` bit 0 reads 1 and
                         configuration writes and commits wait until no crossing that
                         uses the previous set is left in the pipeline.
both         as above    everything, and the committed copy returns to its reset values
                         when the two resets overlap for longer than one ``pclk`` period.
                         A shorter overlap either clears it or keeps it whole, never a
                         mix of old and reset values.
in sequence  as above    each reset as above, one after the other without overlap, and
                         the committed copy is kept.
============ =========== ================================================================

Both reset pins are sampled by a two-stage synchronizer in the ``pclk``
domain. The committed copy is cleared two ``pclk`` edges after a rising edge
of ``pclk`` at which both are low, and at no other time. Resets that follow
each other without overlap therefore keep it, however close together they
are. A pin that changes within the setup and hold window of the sampling
flip-flops can be seen at either level at that edge. To be sure of a clear,
an overlap must exceed one ``pclk`` period by that window, and a gap shorter
than the window counts as a short overlap. ``pclk`` must run during the
overlap.

First accepting clock after each reset:

* ``trk_bx_start``: the first clock in which ready is 1 in the ``clk`` domain,
  at most 80 ``clk`` cycles plus 5 ``pclk`` cycles after the later of the
  rises of ``rst_n`` and ``presetn``. A start before that is ignored without a
  flag. Track words before the first accepted start are discarded.
* Halo inputs: only in the halo clocks of an accepted crossing.
* APB after ``presetn``: an access may start in the first ``pclk`` cycle after
  ``presetn`` rises. ``apb_pready`` stays low until both two-stage
  synchronizers of ``presetn`` in the ``pclk`` domain have released it, and
  the access then completes normally.
* APB after ``rst_n`` alone: while ``rst_n`` is low, ready reads 0, a commit
  gets ``apb_pslverr`` at once, and bit 0 of ``COMMIT`` reads 0 from the next
  ``pclk`` edge. Other accesses complete at once. The exception is a
  configuration write, which can wait up to the second ``pclk`` edge after
  the first edge at which ``rst_n`` is low, whether or not it was waiting on a
  commit or reload in progress. ``rst_n`` is released in the ``pclk`` domain
  two ``pclk`` edges after it rises. From then until the reload's handshake is
  idle, configuration writes and commits wait, and a commit gets
  ``apb_pslverr`` while ready is 0.

Requests that meet
------------------

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
two tracks of one lane in the same bin in   both counted; the second update uses the
consecutive clocks                          first's write data
tracks of different lanes in one bin        both counted, each in its own lane's histogram
scan read and update of one macro word      cannot occur: the scan reads the idle bank
                                            from E+5 to E+36, after the crossing's last
                                            write at E+4 and before the next use at E+37
a commit while frames run                   the crossing whose frame opens after the
                                            capture is the first to use the new set, in
                                            every unit; earlier crossings keep the old set
a commit while idle                         captured and acknowledged without traffic
configuration write during a commit         waits until the handshake is idle, then
                                            completes
``presetn`` during a commit                 the committed copy already holds the new
                                            set. The ``clk`` domain switches if it
                                            captured the set before the request fell,
                                            and otherwise keeps the old set until the
                                            next commit or ``rst_n`` reload
``rst_n`` during a commit                   the ``pclk`` side drops the request and after
                                            the reset resends the committed set
a reset asserted at the ``pclk`` edge that  the commit takes effect or not, and the
completes a commit write                    committed copy holds either the old or the
                                            new set whole, unless an overlap of both
                                            resets clears it. After ``rst_n`` the
                                            reload sends the set it holds. After
                                            ``presetn`` alone the request is not
                                            raised, so the ``clk`` domain keeps its
                                            set until the next commit or ``rst_n``
                                            reload.
a commit that changes VETO while frames     the first crossing whose decision word has
run (veto revision)                         the configuration changed flag set and
                                            every later one use the new VETO; every
                                            earlier crossing keeps the old VETO, even
                                            when the capture falls in the clock that
                                            assembles its word
a commit that changes VETO while frames     as in the veto revision; each crossing's
run (metal revision)                        word is vetoed on its own flags by the
                                            VETO of the copy that its frame opened with
early or missing ``trk_bx_start``           see the specification, Framing
halo input valid outside its clock          ignored
=========================================== ==============================================
