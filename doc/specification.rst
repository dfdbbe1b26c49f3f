Ignimbrite-DTT sector processor specification
=============================================

The sector processor ``dtt_sector`` takes the fitted tracks of one azimuth
sector of the Level-1 track trigger, four words per clock, and emits one
64-bit decision word per bunch crossing. It counts displaced tracks in a
64-bin azimuth histogram per lane, sums five-bin windows across the sector
edges with the two neighbour sectors, and tests pairs of displaced tracks for
a common displaced vertex. Nine sectors sit in a ring on the chip.

Ports, registers and their timing as seen from outside are given in the
Ignimbrite-DTT interface description. Figures marked as estimates rest on the
typical-only timing view of the register files.

Clocks and modes
----------------

============ ======= ================================ ==========================
Clock        Port    Period                           Relation
============ ======= ================================ ==========================
``clk``      clk     756 ps (base), 734 ps (ECO,      main clock
                     veto, spare, metal, lp), 712 ps
                     (fast), 10 ns in scan shift
``pclk``     pclk    10 ns                            asynchronous to ``clk``
============ ======= ================================ ==========================

A bunch crossing lasts 33 clocks in the base revision, 34 in the ECO to lp
revisions and 35 in the fast revision, at a crossing rate of 40.079 MHz.
``clk`` runs at the clocks per crossing times the crossing rate, 1.403 GHz
(712.88 ps) in the fast revision, and each revision is timed at the period
given in the Revisions table.

``pclk`` may stop outside a reset but not during one, because the effects of
a reset in the ``pclk`` domain need its edges. While it is stopped the
``clk`` domain keeps running on its configuration, and a commit or reload
completes once ``pclk`` runs again.

The block has two modes. In ``func`` the scan enable and ``test_mode`` are
low. In ``shift`` both are high and both clocks run at 100 MHz.

Revisions
---------

The base and ECO revisions are built from the same RTL. The ECO database is
made from the base's routed database by timing ECO rounds, which change cells
only by size, threshold voltage and added buffers and keep the clock tree as
built. The veto revision is the ECO revision with one functional change, the
error veto of the trigger bits (see Veto). Its RTL is the frozen RTL with a
patch, and its database is made from the ECO database by a functional ECO
round.

The spare revision is the veto revision with spare cells placed in free sites
of its routed database, in place of fill (see Spare cells). Its function is
the veto revision's. The metal revision is the spare revision with the veto
narrowed to the flags of each output's own inputs (see Metal fix). Its RTL is
the veto revision's with a second patch, and its database is made from the
spare database by connecting spare cells in the metal and via layers only, so
that it can be built on the spare revision's base layers.

The lp revision is a later full-mask stepping with the metal revision's
function. Its RTL is the metal revision's with a third patch that adds clock
gates (see Clock gating), and its database is built again from that RTL
through synthesis and layout on the released floorplan. Spare cells are
placed in it as in the spare revision, so that a later fix can again be made
in the metal and via layers. Its ports, registers, register map and ``ID``
are the metal revision's, so the sector's registers cannot tell it from the
metal revision.

The fast revision is a speed grade of the lp revision for 35 clocks per
crossing, and a later full-mask stepping, built again from its RTL through
synthesis and layout on the released floorplan. The largest frame length (see
Framing) is a parameter of the RTL, 34 in the lp revision and 35 in the fast
revision, and it also bounds the pair slot. Built with the parameter at 34,
the fast RTL is exactly the lp revision, ``ID`` included, and the lp
revision's checks run on it that way. No pipeline stage is added and every
step keeps its clock after the end of the frame (see Data flow), because the
latency limit and the single-clock halo transfer between sectors are set by
the system. ``ID`` reads revision 4, because starts 35 clocks apart, which
the earlier revisions take as frames of 34 clocks that time out with the frame
error, give normal 35-clock frames in the fast revision. Everything else is
the lp revision's: cuts, histograms, window scan, halo words, pair test,
decision word, register map, resets, clock gates and scan. Spare cells are
placed in it as in the lp revision. Its scan chains are its own, since the
block is placed again, and are given in the integration notes.

In ``func`` mode every output of the fast revision equals the lp revision's
in every clock, except ``apb_prdata`` in a read of ``ID``, up to the first
clock that is the 35th clock of an open frame and has no start.

The compact revision is the fast revision in an outline of its own, for a
chip whose sector ring is laid out again. It is a further full-mask stepping
built from the fast RTL, unchanged, through synthesis and layout in a die of
at most 25,000 um2, so its function, ports, register map and ``ID`` are the
fast revision's. Its pins are on the same sides and in the same bit order,
except that the east edge mirrors the west: ``halo_e_out_*`` lie at the low
end of the east edge and ``halo_e_in_*`` above them, so that each output
lies level with the east neighbour's input of the same bit. Its scan chains
are its own and are given in the integration notes.

======== ==================== ======== ========= ========= ============ ========= ========= ========
Revision Database             ``clk``  Frequency Clocks    Pair tests   Largest   Latency   ``ID``
                                                 per       per crossing latency   limit     revision
                                                 crossing
======== ==================== ======== ========= ========= ============ ========= ========= ========
base     base routed database 756 ps   1.323 GHz 33        330          50 clocks 53 clocks 1
ECO      ECO database         734 ps   1.363 GHz 34        340          50 clocks 53 clocks 1
veto     veto database        734 ps   1.363 GHz 34        340          50 clocks 53 clocks 2
spare    spare database       734 ps   1.363 GHz 34        340          50 clocks 53 clocks 2
metal    metal database       734 ps   1.363 GHz 34        340          50 clocks 53 clocks 3
lp       lp database          734 ps   1.363 GHz 34        340          50 clocks 53 clocks 3
fast     fast database        712 ps   1.403 GHz 35        350          51 clocks 53 clocks 4
compact  compact database     712 ps   1.403 GHz 35        350          51 clocks 53 clocks 4
======== ==================== ======== ========= ========= ============ ========= ========= ========

Pair tests per crossing and the largest decision latency are measured by the
testbench's workload runs in sign-off, on the 33-clock workload for the base
revision, on the 34-clock workload for the ECO to lp revisions and on the
35-clock workload for the fast revision, in run signoff-06 for the base and
ECO revisions and in run signoff-08 for the veto revision. The spare and
metal revisions are held to the same bounds (at least 340 pair tests, at most
53 clocks) by their own sign-off, and the table gives their figures from runs
spare-01 and metal-01. The lp revision is held to the same bounds, and its
row gives the figures of its sign-off run lp-01. The fast revision is held to
at least 350 pair tests and at most 53 clocks, and until its sign-off run has
measured them its row gives the figures that its schedule sets, ``T x S`` and
16 + S at S = 35. The compact revision runs the fast revision's bench and is
held to the same bounds, and its row gives the figures of its sign-off run
compact-02. Latency counts clocks from the crossing's last track word
to ``dec_valid``.

Data flow
---------

A crossing is framed by ``trk_bx_start``. Each of the four links carries at
most one track word per clock, marked by its valid. Lane ``l`` registers link
``l``, applies the cuts, bins the survivor and updates its own histogram. A
displaced track that can form a vertex is also written to the track stores.
When the crossing ends, the histogram scan reads the idle bank of all lanes,
merges the lanes, exchanges the edge bins with the neighbours and computes the
window sums. The pair array tests pairs of the crossing's displaced tracks
during the crossing's pair slot. The decision unit assembles the word.

Offsets below count clocks after E, the last clock of the crossing's frame
(the clock in which its last track word is on the link). C is the frame
length, 33 or 34 (33 to 35 in the fast revision), and S is the length of
the crossing's pair slot. The offsets are the same in every revision.

================================================ =================== ==========
Step                                             Unit                Clock
================================================ =================== ==========
word registered at the port                      ``trk_lane``        E+1
cuts, binning                                    ``trk_lane``        E+2, E+3
histogram read address                           ``hist_update``     E+3
histogram read, increment, write                 ``hist_update``     E+4
frame end known                                  ``frame_ctrl``      E+2
candidate entry with radius terms ready          ``trk_lane``        E+6
entry written to a store and staging buffer      ``pair_seq``        E+6, E+7
scan read addresses (31, then 0 to 30)           ``hist_scan``       E+5 to E+36
first-touch snapshot taken, live map cleared     ``hist_update``     E+5
east halo word out (bins 62, 63)                 ``hist_scan``       E+9
west halo word out (bins 0, 1)                   ``hist_scan``       E+10
window sums and threshold compares finished      ``window_sum``      by E+45
pair slot                                        ``pair_seq``        E+8 to E+7+S
testers drained, counts reduced                  ``pair_tester``     E+12+S
``dec_valid``                                    ``decision``        E+16+S
================================================ =================== ==========

With back-to-back frames S equals the length of the next frame, so
``dec_valid`` comes 49 clocks after E at 33 clocks per crossing, 50 at 34
and 51 at 35 (fast revision). The limit is 53.

Framing
-------

The frame state is either idle or open. Clocks of an open frame are counted
from its first clock, the clock of its start, as the 1st. A
``trk_bx_start`` is accepted

* in any clock while the frame state is idle and the configuration is loaded
  (see Configuration), or
* in an accepting clock of an open frame (table below), which closes that
  frame with one clock fewer than the number of the accepting clock.

=============== ==================== ============== ===================
Revision        Accepting clocks     Frame lengths  Largest frame length
=============== ==================== ============== ===================
base to lp      34th, 35th           33, 34         34
fast            34th, 35th, 36th     33, 34, 35     35
=============== ==================== ============== ===================

A ``trk_bx_start`` in the 2nd to 33rd clock of an open frame is ignored and
sets the frame error flag of the open crossing. When the last accepting clock
of an open frame has no start, the frame is closed at the largest frame
length with its frame error flag set, and the state becomes idle in that
clock. Track words in idle clocks are discarded. An accepted start opens a
frame whose first clock is the clock of the start, and the crossing number
counts accepted starts modulo 256. The first crossing after ``rst_n`` is
number 0.

A frame closed by an accepted start has the frame error flag only when a
start in it was ignored. In the fast revision a 35-clock frame closed by a
start in its 36th clock is therefore a normal frame, while one closed by the
timeout is flagged.

Every unit therefore sees frames of 33 clocks up to the largest frame length.
One early or missing start costs at most two crossings. In the base to lp
revisions an early start is accepted as a 33-clock frame, the true start one
clock later is ignored, that frame times out at 34 clocks and the next start
is accepted from the idle state. In the fast revision at 35 clocks per
crossing, a start one or two clocks early is accepted as a 34- or 33-clock
frame, the true start is ignored, that frame times out at 35 clocks and the
next start is accepted from the idle state.

Track word and cuts
-------------------

========= =================== ================================================
Bits      Field               Format
========= =================== ================================================
14:0      ``rinv``            q/pT, two's complement
26:15     ``phi0``            sector-local azimuth, unsigned, 4096 per sector
42:27     ``tanl``            tan lambda, two's complement
54:43     ``z0``              two's complement
67:55     ``d0``              two's complement, nominal LSB 1/64 mm
71:68     ``chi2rphi``        unsigned
75:72     ``chi2rz``          unsigned
78:76     ``bendchi2``        unsigned
85:79     hit pattern         not used
88:86     ``mva``             track quality, unsigned
94:89     extra MVA           not used
95        track valid         1 for a fitted track
========= =================== ================================================

The magnitude ``|x|`` of an n-bit field is taken as an n-bit unsigned number,
so the most negative value has magnitude 2^(n-1). A word with its link valid
high, in an open frame, passes the cuts when all of these hold:

* bit 95 is 1,
* ``|d0| <= D0_MAX``, ``|rinv| <= RINV_MAX``, ``mva >= MVA_MIN``,
* ``chi2rphi <= CHI2RPHI_MAX``, ``chi2rz <= CHI2RZ_MAX``,
  ``bendchi2 <= BENDCHI2_MAX``.

A passing track is binned:

* azimuth bin ``b = phi0[11:6]`` (0 to 63),
* eta ring ``r = (|tanl| >= ETA_B0) + (|tanl| >= ETA_B1) + (|tanl| >= ETA_B2)``,
* displacement class ``k = (|d0| >= D0_DISP)``,
* histogram field ``f = 2r + k``.

A passing track of class 1 is a pair candidate when ``|d0| <= 2047`` and
``d0^2 <= RMAX_SQ``. Its lane computes

* ``L = isqrt(max(RMIN_SQ - d0^2, 0))``,
* ``U = isqrt(RMAX_SQ - d0^2)``,

where ``isqrt`` is the integer square root rounded down, and writes a 64-bit
store entry.

====== ========= =============================================
Bits   Field     Content
====== ========= =============================================
11:0   phi0      word ``phi0``
23:12  d0        word ``d0``, 12-bit two's complement
35:24  z0        word ``z0``
47:36  L         lower flight bound, unsigned
59:48  U         upper flight bound, unsigned
61:60  lane      link number
63:62  ring      eta ring, bits 1:0 of ``r``
====== ========= =============================================

Histograms
----------

Each lane holds two banks, one per crossing parity (bank = crossing number
bit 0). A bank is two ``fakeregfile_32x46`` macros: bin ``b`` is held in the
even macro (``b[0] = 0``) or the odd macro at address ``b[5:1]``. A word holds
eight 5-bit counts, field ``f`` at bits ``5f+4:5f``, and bits 45:40 are written 0.
A count saturates at 31.

Each lane updates at most one bin per clock. The update reads the macro,
adds one to the selected field and writes the word back in one clock. When
two consecutive updates of a lane hit the same bin of the same bank, the
second takes the first's write data instead of the macro's read data. A
64-bit first-touch map per bank marks the bins written in the current
crossing. A bin not yet marked reads as zero, so the macros are never cleared
and their power-up contents do not matter. At E+5 the scan takes a copy of the
bank's map and the live map is cleared, so the bank is ready for its next
crossing (crossing n+2), whose first read address can come at E+37.

The scan reads address 31 of the even and odd macro of the idle bank of all
four lanes at E+5, then addresses 0 to 30 at E+6 to E+36, one address per
clock. It never reads an address in the clock in which it is written. Read
data are masked with the copied map and summed over the lanes per field
(7 bits, at most 124), giving the merged count ``M[b][f]``.

Halo exchange and window sums
-----------------------------

Bins 62 and 63 go east and bins 0 and 1 go west, each as a 112-bit word: the
lower bin in bits 55:0 and the upper bin in bits 111:56, field ``f`` of a bin
at bits ``7f+6:7f`` of its half. ``halo_e_out_valid`` is high for one clock at
E+9 and ``halo_w_out_valid`` at E+10.

The west input carries the west neighbour's bins 62 and 63, which are this
sector's bins -2 and -1. The east input carries the east neighbour's bins 0
and 1, which are bins 64 and 65. Because every sector sees the same
``trk_bx_start``, a neighbour's word arrives in the same clock as this
sector's own word in the other direction: ``halo_w_in_valid`` is expected high
at E+9 and ``halo_e_in_valid`` at E+10. A missing word (valid low in that
clock) sets the crossing's halo-missing flag for that side, and its bins
count as zero. Input valid in any other clock is ignored.

This holds only while the neighbours close every frame in the same clock as
this sector, so every sector of a ring must have the same largest frame
length. At 35 clocks per crossing an earlier revision times out every frame
at 34 clocks, one clock before a fast sector, and a 35-clock ring therefore
holds fast sectors only.

The window sum of bin ``b`` (0 to 63) and field ``f`` is

``W[b][f] = M[b-2][f] + M[b-1][f] + M[b][f] + M[b+1][f] + M[b+2][f]``

(10 bits, at most 620), with bins -2, -1, 64 and 65 from the halo inputs.
Fire bit ``f`` is set when ``W[b][f] >= THR[f]`` for some bin. The largest
window sum is the maximum of ``W[b][f]`` over all bins and fields.

Track stores and pair array
---------------------------

Candidates are numbered in arrival order, by clock and then by lane, from 0
in each crossing. Candidate ``k`` goes to store ``k mod 4`` at address
``16 * (x mod 4) + k div 4``, where ``x`` is the crossing number. A crossing
keeps at most 64 candidates. The rest are counted and set the overflow flag.
The array takes the first ``m = min(n, 4T)`` candidates, T being the tester
count, in four groups: group ``g`` holds candidates ``gT`` to ``gT + T - 1``
that exist.

The T testers sit at the columns of a ring of 2T positions. Positions 0 to
T-1 form the top row (position ``t`` at column ``t``), positions T to 2T-1 the
bottom row (position ``2T-1-t`` at column ``t``). In every clock of a task,
tester ``t`` tests the track at position ``t`` as track i against the track at
position ``2T-1-t`` as track j, when both positions hold a track.

Two task kinds run on the ring:

* circle(Ga, Gb), 2T-1 clocks: position ``p < T`` is loaded with ``Ga[p]``
  and position ``T + p`` with ``Gb[p]``. After each clock position 0 stays,
  position 1 takes the track of position 2T-1 and position ``p >= 2`` takes
  that of ``p - 1``. It tests every pair within and across the two groups.
* cross(Ga, Gb), T clocks: position ``2p`` is loaded with ``Ga[p]`` and
  ``2p + 1`` with ``Gb[p]``. After each clock every position ``p`` takes the
  track of ``p - 1`` (position 0 that of 2T-1). It tests every pair across the
  two groups.

The task list in canonical order is circle(G0, G1), circle(G2, G3),
cross(G0, G2), cross(G0, G3), cross(G1, G2), cross(G1, G3). A task that would
test no pair is dropped. Tasks whose groups all hold T tracks run first, in
canonical order, then the others in canonical order, back to back. A task
runs its full length even when its groups are part-filled, and a position
without a track tests nothing. The first
task is loaded from the staging buffer, which captures the crossing's first
2T candidates as the lanes write them. Every later task is loaded into a
shadow ring from the stores while the task before runs.

The pair slot starts at E+8 and lasts S clocks: it ends when the next
crossing's slot starts or after the largest frame length (see Framing),
whichever comes first. Tests in the slot's clocks are counted, and tasks
that do not fit are cut. The test count is therefore the number of pairs tested in the first S clocks of the task
sequence above. For ``n >= 4T`` and ``T >= 5`` every clock is full, so a
crossing gets exactly ``T x S`` tests: 330 at T = 10 and S = 33, 340 at
S = 34 and 350 at S = 35.
The tester count is a parameter of the package, 3 to 10, and trial synthesis
set it to 10 (see Size).

The untested flag is set when fewer than ``n(n-1)/2`` pairs were tested, n
counting every candidate of the crossing.

Pair test
---------

For tracks i and j, with entries as stored:

* ``dphi = phi0_j - phi0_i`` (13 bits, two's complement), ``a = |dphi|``,
* ``Cq = COS[a div 32]`` and ``Sm = SIN[a div 32]``, where
  ``COS[x] = round(1024 cos theta)``, ``SIN[x] = round(1024 sin theta)`` and
  ``theta = (32x + 16) (2 pi / 9) / 4096``, for ``x`` from 0 to 127,
* ``S = Sm`` if ``dphi >= 0``, else ``-Sm``,
* ``Ni = d0_i Cq - 1024 d0_j`` and ``Nj = 1024 d0_i - d0_j Cq``.

The pair passes when all of these hold:

* ``Sm >= S_MIN``,
* ``Ni`` and ``Nj`` are both positive when ``S > 0``, both negative when
  ``S < 0``,
* ``L_i Sm <= |Ni| <= U_i Sm``,
* ``|z0_i - z0_j| <= Z_WINDOW``.

This follows from the track model: a track passes through its point of
closest approach ``d0 (-sin phi0, cos phi0)`` with direction
``(cos phi0, sin phi0)``, so ``d0 = y cos phi0 - x sin phi0`` for every point
``(x, y)`` on it. The two tracks meet where their flight distances from the
points of closest approach are ``t_i = Ni / S`` and
``t_j = Nj / S`` in d0 units. Both are positive when the meeting point is ahead of
both tracks. The radius of the meeting point is ``sqrt(d0_i^2 + t_i^2)``, which
lies in ``[R_min, R_max]`` when ``L_i <= |t_i| <= U_i``. One track settles the
radius because both pass through the point. ``RMIN_SQ`` and ``RMAX_SQ`` hold
the squared radii in d0 units.

The four 12 x 12 products are ``d0_i Cq``, ``d0_j Cq``, ``L_i Sm`` and
``U_i Sm``. There is no divide.

Decision word
-------------

``dec_valid`` is high for one clock, 16 + S clocks after E.

====== ======================== ============================================
Bits   Field                    Content
====== ======================== ============================================
7:0    crossing number          0 for the first crossing after ``rst_n``,
                                then one more per crossing, modulo 256
15:8   fire                     fire bit of each field, 0 when vetoed
                                (veto to fast revisions, see Veto and
                                Metal fix)
25:16  largest window sum       over all bins and fields
33:26  pass count               passing pairs, saturating at 255
34     vertex                   pass count ``>= VTX_COUNT``, 0 when
                                vetoed (veto to fast revisions, see
                                Veto and Metal fix)
35     frame error              see Framing
36     halo west missing
37     halo east missing
38     store overflow           more than 64 candidates
39     untested pairs           fewer tests than candidate pairs
40     configuration changed    first crossing with a newly committed set
48:41  candidate count          all candidates, saturating at 255
57:49  test count               pairs tested in the slot
63:58  zero
====== ======================== ============================================

Veto
~~~~

The veto revision adds the configuration field VETO (bit 8 of ``VTX_COUNT``).
A crossing is flagged when its decision word has the frame error, halo west
missing, halo east missing or store overflow flag set (bits 35 to 38). When
the crossing's configuration copy has VETO at 1 and the crossing is flagged,
its fire bits (15:8) and its vertex bit (34) are 0. Every other field of the
word, the halo outputs and the status counters are the same as without the
veto. The untested flag (bit 39) alone does not veto.

The veto acts on the flags as the word carries them (see Framing). After an
early start, the crossing closed by it carries no flag and is not
vetoed, while the next crossing closes with the frame error and is. When a
start is missing, the crossing before it times out with the frame error and is
vetoed, and the missing crossing has no decision word.

VETO is applied where the word is assembled, three clocks before
``dec_valid``, so the decision word keeps its clock, 16 + S clocks after E.

VETO is a configuration field like every other. It is written to the working
register, read back in bit 8 of ``VTX_COUNT`` as last written, committed, and
captured into the ``clk`` domain's copies, and each crossing uses the VETO of
the copy that its frame opened with. After a commit that changes VETO, the
first crossing whose decision word has the configuration changed flag (bit 40)
set and every later crossing use the new VETO. Every earlier crossing, including
one whose decision word is being assembled when the capture comes, uses the
old VETO. VETO resets to 0 with the working registers and with the committed
copy, so a reload after ``rst_n`` alone carries the committed VETO, and
overlapping resets of both domains clear it.

In ``func`` mode, while VETO is 0 in the working register, in the committed
copy and in both ``clk``-side copies, every output of the veto revision equals
the ECO revision's in every clock, except ``apb_prdata`` in a read of ``ID``,
which gives revision 2. A working VETO of 1, even uncommitted, shows in a read
of ``VTX_COUNT``, and a committed VETO of 1 changes decision words. In ``shift``
mode the chains that hold the new registers are longer (see Test).

VETO is the most significant bit of the configuration set in every copy, so
that every other configuration register keeps its bit position and name.

Metal fix
~~~~~~~~~

In the veto revision a store overflow silences fire bits whose window sums
are complete, and a missing halo word silences a vertex bit whose pair tests
are complete. The metal revision vetoes each output only on the flags of its
own inputs. With VETO at 1 in the crossing's configuration copy:

========== ======================================= ============================
Output     Vetoed (forced to 0) when set           Not vetoed by
========== ======================================= ============================
15:8 fire  frame error, halo west missing, halo    store overflow, untested
           east missing (bits 35 to 37)            pairs (bits 38, 39)
34 vertex  frame error, store overflow (bits 35,   halo west and east missing,
           38)                                     untested pairs (bits 36, 37,
                                                   39)
========== ======================================= ============================

Everything else is the veto revision's: the flags themselves, every other
field of the word, the halo outputs, the status counters, where and when VETO
is applied, how a commit changes it and how it resets. ``ID`` reads revision
3.

A store overflow always comes with the untested flag, because more than 64
candidates give more pairs than a slot can test, so bit 38 is never set
alone.

In ``func`` mode, while VETO is 0 in the working register, in the committed
copy and in both ``clk``-side copies, every output of the metal revision
equals the veto revision's in every clock, except ``apb_prdata`` in a read of
``ID``. The change is made in the metal and via layers only, from spare cells
of the spare revision and the nets that already carry the veto term and the
flags, so no register is added and the scan chains are the spare revision's.
The metal revision exists only if the change meets timing with spare cells
and wiring alone.

Configuration
-------------

Cuts, thresholds and pair-test constants are APB registers in the ``pclk``
domain (register map in the interface description). A commit is decided at the
``pclk`` edge that completes its write. At the next ``pclk`` edge the working
registers are copied into the committed copy, and the request of a four-phase
handshake to the ``clk`` domain is raised. The committed copy stays in the
``pclk`` domain and is kept through ``presetn`` alone.

The ``clk`` domain holds two configuration copies. At most four ``clk`` cycles
after the request rises, it captures the committed copy into the copy that no
crossing uses. The four cycles are two for the request's synchronizer, one to
load the copy and one for a metastable first stage. Every frame accepted after
the capture uses the new set in every unit and every pipeline stage, from its
cuts to its decision word. The acknowledge returns once no crossing that uses
the old copy is left in the pipeline, which is at once when the block is idle.
Configuration writes and a second commit wait (``apb_pready`` low) while a
commit or reload is in progress.

After ``rst_n`` the ``pclk`` side sends the committed copy again, and the
``clk`` domain accepts no frame until it has it. Status counters travel the
other way and are updated at every acknowledge.

Register files
--------------

The histograms and track stores are ``fakeregfile_32x46`` and
``fakeregfile_64x64`` macros with one read port (``rclk``, ``ren_in``) and
one write port (``wclk``, ``wen_in``). A write takes effect at the ``wclk``
edge with ``wen_in`` high. Read data are driven after an ``rclk`` edge with
``ren_in`` high and are undefined after an ``rclk`` edge with ``ren_in`` low,
because the macro's clock-to-output arc has no condition on ``ren_in`` and
the kit's model of the 32x46 file makes them unknown there. A read of the
word written at the same edge is undefined too. The project's models follow
the macros' Liberty pins with a masked write. The models of the lp and fast
revisions also make read data unknown after an edge without a read, as the
kit does, while those of the other revisions keep the last word read. Every unit uses read
data only in the clock that follows the edge that read them, and never uses
data read from a word that was written at the same edge. The histogram
update can read the bin that it writes in the same clock, in a same-bin
burst, but then takes the forwarded word (see Histograms).

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Every other register that has a reset
resets synchronously. Each reset is also synchronized into the other domain,
where it returns that side of the handshake to idle.

The ``pclk`` domain also samples both pins with a two-stage synchronizer,
whose outputs follow each pin two ``pclk`` edges later, both as it falls and
as it rises. The working registers return to their reset values on the
sampled ``presetn``, two ``pclk`` edges after it falls and so within its
minimum length. A commit decided at the edge where ``presetn`` is asserted
therefore still copies them whole. The working registers are kept through
``rst_n``, and configuration writes wait on the sampled ``rst_n`` so that a
write at the edge where ``rst_n`` is asserted is made whole or not at all.
``apb_pready`` stays low until both views of ``presetn`` in the ``pclk``
domain are released.

The committed copy is cleared only by a rising edge of ``pclk`` that samples
both pins low, and the clear takes effect two edges after it. An overlap of
the two resets longer than one ``pclk`` period therefore clears it. A shorter
overlap either clears it or keeps it whole, and resets that follow each other
without overlap keep it. The margins are given in the interface description,
Resets.

``rst_n`` must last at least 64 ``clk`` cycles and ``presetn`` at least 4
``pclk`` cycles, with both clocks running.

Test
----

Every register but the reset synchronizers is a scan flop, stitched into 16
chains in the ``clk`` domain and one in the ``pclk`` domain. The two stages
that sample the reset pins in the ``pclk`` domain are scan flops like the
others. In the veto revision the working and committed VETO registers join the
``pclk`` chain and the two ``clk``-side copies join a ``clk`` chain, neither
at its end, because every chain ends on a register with a reset. Each of these
chains is two registers longer, and its output inversion is unchanged. The
chains, their lengths and inversions in each revision are given in the
integration notes. In the spare and metal revisions each spare flip-flop is
stitched into a ``clk`` chain between two registers of its own clock leaf,
never at a chain's end, so those chains are longer (see Spare cells). Clock
gates take ``scan_en`` as their test enable. ``test_mode`` holds the
synchronized resets inactive, so that scan controls every register.

Clock gating
------------

In the base to metal revisions the clock is gated only in front of the four
lanes' pipelines, the histogram scan and each pair tester. These gates stay
open on a busy workload, and every other register and both ports of every
register file see every clock edge. The lp revision adds gates that close
while their registers or ports are idle.

Each register file gets one gate on ``rclk``, enabled by the read enable,
and one on ``wclk``, enabled by the write enable, so a port sees an edge only
in a clock in which it reads or writes. A register file has no reset, and its
gates follow the port enables during a reset as well.

A register group that loads from one enable gets a gate whose enable is the
group's load condition. For registers with a synchronous reset the enable
includes every reset that the register takes, so such a gate is open while
any of them is asserted. Most ``clk`` registers reset on the synchronized
``rst_n``, and the handshake registers of the configuration copy (such as
its acknowledge) on ``presetn`` synchronized into ``clk``. Each is therefore
reset within its reset's minimum length, 64 clocks of ``rst_n`` or the four
``pclk`` cycles (about 54 clocks) of ``presetn``. A register without a reset
keeps its value while its load condition is false, in a reset too, exactly
as in the metal revision. Groups are gated where they load in a small share
of the clocks of the 34-clock workload, hold enough bits to pay for the gate
and have an enable that meets timing. The gated groups, their bits, their
load shares and the power saved are listed in the integration notes.

Not gated are the port registers of the track links, the halo links and the
decision word, whose clock arrival sets the port budgets and the
single-clock halo transfer between sectors, the reset synchronizers, and the
``pclk`` domain, whose clock runs at 100 MHz.

Every gate is a latch-based clock gate of the kit with ``scan_en`` as its
test enable. In ``shift`` every gate is open and every chain shifts. In
capture (``scan_en`` low) a gate follows its functional enable, so a gated
register captures only where its load condition holds, as in operation. The
register files see clock edges while the chains shift, and their contents
are not part of the scan state.

A gate samples its enable before the rising edge at its clock input. The
tree balances the registers and the register files' clock pins, not the
gates' inputs, so the gate's clock input is early by the gate's own delay
and by the tree behind it. An enable path therefore has the period, less the
setup uncertainty, that delay and the gate's enable setup (about 76 ps for
the single-height gates at SS), and a group whose enable cannot meet it is
left ungated.

The histogram update's write data are shared by the four macros of a lane,
so its timing runs from each of the four read clocks of a lane to each of
its four write clocks, through a read gate and a write gate whose delays are
not common to launch and capture. The budget of that loop at SS is the
period less the setup uncertainty, the register file's clock-to-output
(218 ps, derated by 10%), the increment and forwarding logic, the write
data's setup (50 ps), and 5% of the delays of both gates (about 10 ps with
gates that keep the pins' slew within the macro's limit).

In ``func`` mode every output of the lp revision equals the metal
revision's in every clock. Its scan chains are its own, since the block is
placed again, and are given in the integration notes.

Spare cells
-----------

The spare revision adds groups of unused cells so that a late fix can be made
in the metal and via layers alone. Each group contains one each of the gate
kinds that the timing and veto rounds placed (inverter, buffer, two-input
NAND, NOR, AND and OR, OAI22 and OA21), an XOR for a late change of polarity
or a compare, one scan flip-flop and a tie cell of its own. The groups sit on
a grid over the standard-cell area, weighted by each unit's cell count, and
every control unit too small for a share of its own (``u_apb``, ``u_cfg``,
``u_decision``, ``u_frame``) has a group at the centre of its cells. Groups
stay outside the macros' keep-outs and channels, in sites that held fill.
Spare gate inputs are tied low and their outputs are open, so no spare drives
anything that the function reads. The set is 48 groups (528 cells), and the
core's utilization with them stays within the floorplan band (62% to 64%).

Each spare flip-flop has D tied low, is clocked from an ungated ``clk`` leaf
and is stitched into a chain ahead of a register of the same leaf. The scan
flip-flops have an inverting output only, so each spare flip-flop adds one
clock to its chain's shift and inverts the chain's output once more. In
``func`` mode the spare revision equals the veto revision, ``ID`` included.
In ``shift`` mode the chains that hold spare flip-flops are longer, and those
with an odd number of them have their output inverted. Counts, sites and
each chain's length and inversion are given in the integration notes.

Size
----

The tester count T was set from trial synthesis of the whole block at the
slow corner, choosing the value whose cell count came nearest the target of
85,000 cells:

===== ============ ===================
T     Cells        Pair array cells
===== ============ ===================
8     61,868       34,614
9     65,931       38,672
10    70,483       43,257
===== ============ ===================

T = 10 is the top of the accepted range and is used. The counts are from
synthesis before scan insertion and repair.
