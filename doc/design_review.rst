Design review
=============

The design was reviewed by working concrete cases through it. The table keeps
each fault that was shown, with its failing case, the fix now in the
specification and the test or run that covers it. Bench runs are named by
their ``+test`` argument (see the top-level testbench description, Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 33 clocks the first pair task of a crossing could not be loaded in
       time: three read clocks for 16 tracks, and 16 reads of one store when
       every displaced track came on one lane.
     - high
     - Candidate k goes to store k mod 4 through a crossbar; the first task's
       2T tracks are captured in a staging buffer; later tasks load during
       the task before.
     - bench ``counts`` (one lane, two lanes, at 33 and 34 clocks), test count
       and latency checked
   * - DR-2
     - Part-filled groups left testers idle: 25 tracks gave 180 tests at 33
       clocks, 23 tracks needed 37 clocks.
     - high
     - Tasks between full groups run first; the test count is specified as a
       function of the candidate count and slot length.
     - bench ``counts`` (23, 24, 25, 32 candidates); ``workload`` prints
       ``pair_tests_per_crossing``; model unit tests
   * - DR-3
     - The radius cut bounded the flight distance, not the radius: a vertex
       at 20 mm with d0 of 12 and 8 mm was misjudged.
     - high
     - Lanes compute L and U from R_min, R_max and d0; the tester checks
       ``L |S| <= |N| <= U |S|``.
     - model unit tests on vertices around R_min and R_max; bench ``vertex``
       and ``bounds`` (pairs on and around every bound, on every tester)
   * - DR-4
     - A commit split a crossing between two configurations.
     - medium
     - Each crossing selects one of two configuration copies in every unit.
     - bench ``commit`` (a commit in every clock of a crossing)
   * - DR-5
     - A reset of one side during the handshake let reset values or a later
       write through, or left a stray acknowledge.
     - high
     - Capture within four clocks of the request; writes wait during a
       commit; each reset returns its side of the handshake to idle in the
       other domain.
     - bench ``reset_both``, ``reset_clk``, ``reset_apb``, ``reset_bound``
       (each committed reset value at its bound) and
       ``reset_commit`` (a ``COMMIT`` write whose access phase sees
       ``rst_n`` asserted after a clean setup phase)
   * - DR-6
     - ``rst_n`` alone left the domains disagreeing, and a commit during
       ``rst_n`` completed.
     - medium
     - After ``rst_n`` the committed set is sent again before the first frame;
       a commit before ready gets ``apb_pslverr``.
     - bench ``reset_clk``
   * - DR-7
     - Wrong frame lengths damaged neighbouring crossings.
     - medium
     - Early starts are ignored and flagged; frames close at 34 clocks; a
       slot ends at the next slot or after 34 clocks.
     - bench ``framing`` (32, 35 and 66 clocks, starts two apart)
   * - DR-8
     - The scan's first read shared a clock with the crossing's last write.
     - high
     - Scan reads start at E+5, after the last write at E+4.
     - bench ``hist`` (last-slot tracks in bins 62, 63, 0, 1 on every lane,
       halo outputs checked)
   * - DR-9
     - The macros' supplies are M4 stripes inside their outlines, which a ring
       cannot reach.
     - high
     - M5 straps cross every macro and connect to its M4 stripes.
     - sign-off macros, grid and ir checks
   * - DR-10
     - Port budgets read from the ideal clock edge left the halo outputs
       225 ps short.
     - low
     - None needed: budgets count from the mean clock arrival; insertion delay
       is held to 380 ps separately.
     - sign-off sdc and clocks checks; own insertion-delay check
   * - DR-11
     - The latency table and the stage allocation disagreed by one clock.
     - low
     - One allocation: ``dec_valid`` at E+16+S.
     - ``decision_latency`` figure in every bench run
   * - DR-12
     - One early start at 34 clocks per crossing, accepted as a 33-clock
       frame, pushed every later true start into the ignored window, so the
       sector stayed misframed until reset.
     - high
     - A frame that reaches 34 clocks without a start closes and leaves the
       block idle; the next start opens a frame.
     - bench ``framing`` (early start at 34 clocks, missing start at 33)
   * - DR-13
     - A commit before any traffic waited for a crossing that never came, and
       held later configuration writes with ``apb_pready`` low.
     - high
     - The acknowledge returns once no crossing uses the old copy, which is
       at once when the block is idle.
     - bench ``commit`` (commit before traffic); every run commits set A
       before its first frame
   * - DR-14
     - The pair test's sign convention was undefined; with the other phi
       order a true vertex ahead of both tracks was rejected and its mirror
       behind them accepted.
     - high
     - The specification fixes ``d0 = y cos phi0 - x sin phi0`` and
       ``dphi = phi0_j - phi0_i``.
     - model unit test from vertex coordinates; bench ``vertex``
   * - DR-15
     - The reload after ``rst_n`` read the working registers, so uncommitted
       writes were loaded.
     - medium
     - A committed copy in the ``pclk`` domain, kept through ``presetn``
       alone, is the source of every transfer.
     - bench ``reset_clk``, ``reset_apb``
   * - DR-16
     - New settings reached data of the previous crossing still in a unit's
       pipeline.
     - medium
     - Every pipeline stage uses the configuration copy selected by its own
       crossing.
     - bench ``commit`` with values between the old and new limits
   * - DR-17
     - At 33 clocks the scan's last read met the first read of crossing n+2
       on the same macro, and n+2's first update saw crossing n's map.
     - high
     - Scan reads at E+5 to E+36; the map is copied for the scan and the live
       map cleared at E+5.
     - bench ``hist`` and ``workload`` at 33 clocks

Veto revision
-------------

The veto revision's change (specification, Veto) was reviewed in the same way
before its patch was written, against the requirements and the frozen RTL.
DR-18 to DR-21 were found in the plan of the change and fixed before the text
was written; DR-22 to DR-27 were found in the text. The bench run ``veto`` is
the veto revision's own; the other runs named are those of the ECO revision,
run on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The four new registers could be placed on the wrong clock, behind a
       clock gate, or on a chain of the other domain, which would break the
       idle commit and scan shift.
     - high
     - Working and committed VETO on ``pclk`` and chain 16, the two
       ``clk``-side copies on ``clk`` and a ``clk`` chain, each on an ungated
       leaf net, never at a chain's end.
     - round log (leaf net and chain of each register); scan shift check
       through all 17 chains and clock insertion check on the veto database;
       sign-off crossings
   * - DR-19
     - "Nothing else changes" was false for a read of ``ID``, which must tell
       the revisions apart.
     - medium
     - ``ID`` reads revision 2; the equality with the ECO revision is stated
       with the ``ID`` read left out.
     - bench ``veto`` and every run's reset check (revision 2); equivalence
       with VETO held at 0 against the frozen RTL with revision 2
   * - DR-20
     - VETO placed beside ``vtx_count`` would shift about 700 register names
       by one bit, so equivalence would pair the wrong registers and the count
       of touched cells would see them removed and added.
     - high
     - VETO is the most significant bit of the configuration set.
     - synthesis of the patched RTL has exactly four new registers (bit 257);
       equivalence proofs and the touched-cell count of the veto round
   * - DR-21
     - Gating the trigger bits at the port register would move the decision
       word by a clock or need a new stage.
     - medium
     - VETO is applied where the word is assembled, three clocks before
       ``dec_valid``; the word keeps its clock, 16 + S after E.
     - bench ``veto`` and ``workload34`` (decision latency 50 clocks)
   * - DR-22
     - The claim that VETO at 0 gives the ECO revision's outputs failed for a
       read of ``VTX_COUNT`` after an uncommitted write of bit 8, and "VETO at
       0" did not say which copy.
     - medium
     - The claim holds while VETO is 0 in the working register, the committed
       copy and both ``clk``-side copies, in ``func`` mode; bit 8 reads back
       as last written.
     - bench ``veto`` (``VTX_COUNT`` read-back); equivalence with the four
       VETO registers held at 0
   * - DR-23
     - The text did not say how the scan chains change, and its equality
       claims were false in ``shift`` mode.
     - medium
     - Chains named, two registers longer, output inversion unchanged;
       equality claimed in ``func`` mode; lengths in the integration notes.
     - scan shift check on the veto database; chain lengths before and after
       in the round's record
   * - DR-24
     - "Incomplete" named the wrong crossings after an early or a missing
       start: the crossing cut short carries no flag.
     - low
     - The veto acts on the flags as the word carries them; both framing
       outcomes are stated.
     - bench ``veto`` (early start and missing start under VETO 0 and 1)
   * - DR-25
     - The decision word table still gave fire and vertex without the veto.
     - low
     - Both rows say they are 0 when vetoed.
     - model unit tests of the veto
   * - DR-26
     - A start in the capture clock was covered by neither "opened before" nor
       "opens after" the capture, and the capture clock is not visible at the
       ports.
     - low
     - The rule is stated by the configuration changed flag (bit 40): the
       crossing that carries it and every later one use the new VETO.
     - bench ``veto`` (a commit at every clock offset 0 to 33)
   * - DR-27
     - The revisions table gave the veto revision measured figures that had
       not been measured.
     - low
     - The table gives the figures measured by the veto revision's own
       sign-off.
     - sign-off of the veto revision, signoff-08 (340 pair tests, 50 clocks)

Spare and metal revisions
-------------------------

The spare and metal revisions (specification, Revisions, Decision word, Veto,
Metal fix, Test and Spare cells, and the interface's ``ID`` and ``VTX_COUNT``
registers) were reviewed in the same way, against the requirements, the veto
revision's RTL and model, and its routed database. DR-28 to DR-32 were found
in the plan of the change and fixed before the text was written; DR-33 to
DR-38 were found in the text and the later steps of the plan. Slacks are
setup slacks in ``func`` mode at SS and 734 ps. The trial figures come from
read-only sessions of the layout tool on the veto database, with wires
estimated from placement, which read the vertex end 10.4 ps worse than the
extracted parasitics do. The bench run ``metal`` is the metal revision's own.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - A first version vetoed the vertex bit on the untested flag. It cleared
       only vertex bits that were already certain, and every workload
       crossing sets that flag.
     - medium
     - The vertex bit is vetoed on frame error and store overflow (bits 35
       and 38) only, and bit 39 vetoes nothing.
     - bench ``metal`` (flag cases)
   * - DR-29
     - A spare flip-flop on an ungated leaf, stitched between registers of a
       gated leaf, gives scan links that miss hold in shift at FF, and the
       stage had no step to add delay.
     - high
     - Each spare flip-flop joins a chain between two registers of its own
       leaf. A link that still misses hold gets a delay cell in a fill site,
       counted with the spares.
     - sign-off of ``dtt_sector_spare`` (hold in shift at FF); scan shift
       through all 17 chains
   * - DR-30
     - The router moves neighbouring wires and clock trunks around the nets
       that it routes again.
     - medium
     - Only the tie nets and the changed clock and scan nets are routed, every
       other net keeps its wiring, and the frozen table holds ``layers``.
     - frozen check in sign-off of ``dtt_sector_spare`` and
       ``dtt_sector_metal``; clock insertion check
   * - DR-31
     - The fill cells that the groups replace are removed start cells, so the
       frozen placement would have had to be dropped.
     - low
     - None is needed: the frozen placement leaves fill cells out. A first
       configuration that excepted the 1,122 replaced fill cells by name
       failed, with every name matching no change.
     - frozen check in sign-off of ``dtt_sector_spare`` (run record
       spare-01)
   * - DR-32
     - Spares of 0.4% of the core on the veto revision's 62.7% pass 63%.
     - low
     - The set is sized from the free area.
     - floorplan check on the spare database
   * - DR-33
     - No net of the veto database carries VETO alone. The copy select is
       merged into the term "VETO and any flag" (one ``AO33x2``), so a fix
       that rebuilds VETO from ``cfg0`` and ``cfg1`` must load the select,
       the output of one ``AO32x1`` on the worst path of the vertex bit
       (``first_xnum[0]`` to ``second_word[34]``, +15.8 ps, met in the veto
       round by three threshold swaps). In the trial a spare ``NOR2x1`` and
       ``AOI21x1`` on the select, placed beside the decision logic, add
       2.0 fF and take that end from +5.4 to -11.3 ps (about -1 ps with
       extracted wires). No cell, resize or swap may repair it.
     - high
     - The fix loads no net of the vertex compare path (``first_xnum[0]``,
       the copy select and its inverse). Both new terms are taken from the
       existing term and the flag nets: the vertex veto is that term and
       (frame error or store overflow), and the fire veto is that term and
       (frame error or either halo flag).
     - sign-off of ``dtt_sector_metal`` (setup of ``second_word`` bits 8 to
       15 and 34); equivalence of the metal netlist with the metal RTL
   * - DR-34
     - The smallest form of the fix of DR-33 that was found needs two
       ``OAI21``, and a group holds one of each kind. ``u_decision`` has 867
       of the 84,752 cells (1.0%), about half a group by weight, and 45 to
       60 groups over 21,960 um\ :sup:`2` of standard-cell area are 19 to
       22 um apart. In the trial, groups beside the word assembly and 20 um
       away take fire bit 11 from +79.0 to -11.6 ps (about -1 ps with
       extracted wires). Groups 20 and 40 um away give -55.4 ps on the fire
       bits and -4.4 ps on the vertex bit. Nothing says what is done when the
       nearest spares miss timing.
     - high
     - The spare stage gives each control unit too small for a share of
       its own (``u_apb``, ``u_cfg``, ``u_decision``, ``u_frame``) a group at
       the centre of its cells. The fix needs two ``OA21x2`` and one
       ``OR2x2`` (DR-33), which the groups hold. The round takes the nearest
       free spares, and sign-off judges the routed result. When no choice
       meets setup, no metal revision is made and the change waits for a
       revision that may add cells.
     - sign-off of ``dtt_sector_metal`` (setup of ``second_word`` bits 8 to
       15 and 34)
   * - DR-35
     - Every scan flip-flop of the kit drives its chain from QN, so each spare
       flip-flop inverts what follows it. Chain 0 holds 910 registers and its
       output is not inverted. With one spare it holds 911, and a bit shifted
       in comes out one clock later and complemented. The text says only that
       the chains are longer, calls the spare revision's function the veto
       revision's without naming the mode, and both read revision 2.
     - medium
     - The text says that an odd number of spares in a chain inverts its
       output, and claims equality with the veto revision in ``func`` mode
       only. The integration notes give each chain's spares, length and
       inversion in the spare and metal revisions.
     - scan shift through all 17 chains on the spare and metal databases,
       with the traced lengths and inversions in the integration notes
   * - DR-36
     - The revisions table gives the spare and metal revisions 340 pair tests
       and a largest latency of 50 clocks, which no run has measured (the
       fault of DR-27 again).
     - low
     - The two rows give the limits (at least 340 tests, at most 53 clocks)
       until each revision's sign-off has measured them, and then that run's
       figures.
     - sign-off of ``dtt_sector_spare`` and ``dtt_sector_metal`` (34-clock
       workload)
   * - DR-37
     - The bench plan asks for store overflow (bit 38) alone, which cannot
       occur. An overflow needs at least 65 candidates, or 2080 candidate
       pairs, against at most 340 tests, so bit 39 is set with it. A case
       written as bit 38 alone runs bits 38 and 39.
     - low
     - The specification states that the untested flag is always set with
       the overflow flag. The bench runs bit 38 with bit 39, and bit 39 alone
       tells the two apart.
     - bench ``metal`` (65 candidates, and 30 candidates without overflow,
       under VETO 0 and 1); mutants of the changed lines
   * - DR-38
     - Spare cells says that the groups hold the gates that the ECO rounds
       used most. The veto round's 223 cells hold no XOR, no ``AOI21`` or
       ``OAI21`` and three ``NOR2``, and mostly inverters (55), ``AND3``
       (21), ``OA332`` (21), ``OR2`` (19), ``AND2`` (18) and ``OAI22`` (17).
       ECO round 1 added buffers and changed sizes and thresholds.
     - low
     - The text gives the real reason for the set: a few small gates from
       which the two-level logic of a late fix can be built, with its
       inversions.
     - integration notes of the spare revision (spare cells by kind, counted
       on the spare database)
   * - DR-39
     - The lp revision changes every base layer, so it is a new mask set
       that needs spare cells to take a metal-only fix, and it keeps the
       metal revision's ``ID``.
     - high
     - The spare stage runs on the lp database with the spare revision's
       set and rules. ``ID`` stays the function's revision, and the
       integration notes say that the registers cannot tell lp from the
       metal revision.
     - sign-off of ``dtt_sector_lp`` on the database with spares; the spare
       report on lp
   * - DR-40
     - An ``ICGx1`` at a 25 fF register-file clock pin gives about 146 ps
       and 300 ps of slew at SS, over the macro's 227 ps limit. The two
       gates of the histogram loop cost about 15 ps of derate that is not
       common path, and a tree balanced at the gates' inputs makes every
       macro pin 146 ps late.
     - medium
     - Each register-file port gets a gate strong enough for the pin's
       slew. The tree balances the macro pins, and the loop's budget takes
       the derate of both gates.
     - sign-off electrical checks and slack at SS and FF; insertion check
   * - DR-41
     - A power goal of 160 mW was met with the write ports alone gated (156
       to 159 mW).
     - low
     - The lp goal is 135 mW.
     - goals of ``dtt_sector_lp``
   * - DR-42
     - The plan relaxed the utilization band for lp.
     - low
     - The band is kept. A miss stands in the pending list with its cause,
       and nothing is added to fill the area.
     - floorplan check on lp
   * - DR-43
     - Read data hold after a gated edge but are unknown after an ungated
       idle edge in the kit's model, so a proof of the gated wrapper fails,
       or passes only on a model unlike the macro.
     - low
     - Read data are undefined after an edge without a read, and are used
       only in the clock after a read. The wrapper proof compares read data
       only after a read.
     - four-state run; wrapper proof; the locked bench on lp; kitmodel-01
   * - DR-44
     - The text put the histogram loop inside one macro. The write data
       are shared by the four macros of a lane, so the loop runs from each
       read clock of a lane to each write clock. In the metal revision's
       sign-off the worst loop path runs from ``u_ram_b1_even`` read data to
       ``u_ram_b0_even`` write data of lane 3 (48.5 ps at SS, 7.5 ps of
       common-path credit). The two gates add about 10 ps of derate on
       every such pair.
     - medium
     - The text states the loop across the four macros of a lane and its
       budget with both gates' derate.
     - sign-off slack at SS on lp, every read-clock to write-clock pair of
       a lane
   * - DR-45
     - The text said that no unit reads an address written at the same
       edge. In a same-bin burst on one lane (two tracks of one bin in
       consecutive clocks) the update reads the bin at the edge that writes
       it, and the model's unknown read word is dropped by the forwarding
       select.
     - low
     - The text says that such read data are never used, and that the
       forwarded word is taken instead.
     - bench ``hist`` (same-bin bursts) with the lp models, which make the
       read word unknown
   * - DR-46
     - The reset rule named ``rst_n`` and 64 clocks alone. The handshake
       registers of the configuration copy in ``clk`` reset on
       ``presetn``, synchronized into ``clk``, whose minimum is four
       ``pclk`` cycles (about 54 clocks). A gate whose enable held only the
       ``rst_n`` term would keep the acknowledge pending through
       ``presetn`` and change a ``COMMIT`` read.
     - low
     - The enable includes every reset that the register takes, each
       within its own minimum length.
     - equivalence of the lp RTL with the metal revision's, gates as
       enables; bench ``reset_apb``
   * - DR-47
     - The text said that an enable path loses only the gate's delay. A
       gate that drives more than about 45 fF needs buffers behind it to
       keep the clock pins' slew, and the enable then loses the gate, those
       buffers and the gate's enable setup (about 76 ps at SS). The staging
       buffer's select arrives at about 697 ps in the metal revision.
     - low
     - The text gives the enable budget with the tree behind the gate and
       the enable setup, and a group whose enable cannot meet it stays
       ungated.
     - sign-off timing at SS on lp (clock-gating checks)
   * - DR-48
     - The lp row of the revisions table gave 340 pair tests and 50 clocks,
       which no run had measured.
     - low
     - The row gives the bounds until the lp sign-off measures them.
     - sign-off of ``dtt_sector_lp`` (34-clock workload)
   * - DR-49
     - The text said that the kit's model makes read data unknown after an
       idle edge. That holds for the 32x46 file only; the kit's 64x64 model
       has single-port pins unlike its Liberty, and both kit models merge
       the write data into the word and ignore the mask.
     - low
     - The text says that the project's models follow the Liberty pins
       with a masked write, and that the lp models take the kit's read
       behaviour.
     - ``make kitmodel-sim``; the locked bench on lp with its models

Fast revision
-------------

The fast revision's text (specification, Clocks and modes, Revisions, Data
flow, Framing, Halo exchange and window sums and Veto, and the interface's
Timing of a crossing and register map) was reviewed in the same way, against
the lp revision's text and RTL. DR-50 to DR-52 were found in the plan of the
change, and DR-53 to DR-59 in the text. Slacks are setup slacks in ``func``
mode at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-50
     - The lp revision's checks read ``ID`` revision 3 and take a crossing
       of 35 clocks as a frame error, so they cannot pass on the fast RTL
       unless they are weakened.
     - medium
     - The lp checks run on the fast RTL built with a largest frame length
       of 34, which reads the lp ``ID`` and must show no difference from
       the lp revision.
     - the lp bench, lockstep, gate check and mutants on the 34-clock
       build; the fast bench's framing, workload and reset runs
   * - DR-51
     - Every routability setting that cut global-route overflow on lp cost
       setup. A routability target of 0.6 left 14 tracks and cost about
       20 ps, while lp is 5.3 ps short at 712 ps.
     - medium
     - Each setting is priced in the measure run, the last tracks are
       cleared by a local change, and what remains is listed.
     - the measure run's record; overflow of the fast layout; sign-off
       slack at SS
   * - DR-52
     - The 709 ps feasibility figure was the flow's estimate. Sign-off reads
       the base at 714.6 ps and lp at 717.3 ps, so no database has met
       712 ps and lp starts 5.3 ps short.
     - low
     - Closure starts from -5.3 ps at SS.
     - the measure run at 712 ps; sign-off slack of ``dtt_sector_fast``
   * - DR-53
     - The fast revision is a new mask set, but the list of what it keeps
       from lp (cuts to scan) has no spare cells, so its database can be
       built without them and a later fix would again need every mask (the
       case of DR-39). The spare flip-flops also set the chain lengths that
       the scan check traces.
     - medium
     - The text says that spare cells are placed in the fast database as in
       the lp revision.
     - the spare report on the fast database; sign-off of
       ``dtt_sector_fast`` on the database with spares
   * - DR-54
     - The ``VTX_COUNT`` row gives VETO (bit 8) for the veto, spare and
       metal revisions only, and the fire and vertex rows of the decision
       word say the same, while the ``ID`` row now names the fast revision.
       Read by the table, a write of 0x101 to ``VTX_COUNT`` on fast reads
       back 0x001 and no crossing is vetoed. With the lp register map it
       reads back 0x101 and flagged crossings are vetoed. The lp revision
       was already left out.
     - low
     - The three rows name the veto to fast revisions.
     - the fast bench's register and flag runs (``VTX_COUNT`` read-back,
       flagged crossings under VETO 0 and 1)
   * - DR-55
     - The halo text asks for neighbours that also run 35 clocks. An lp
       sector given starts 35 clocks apart runs 35 clocks per crossing, but
       it times out every frame at 34 clocks. Its E, and so its halo words,
       come one clock before those of a fast neighbour, and both sides set
       the halo-missing flags on every crossing.
     - low
     - The text asks for the same largest frame length in every sector of a
       ring, so a 35-clock ring holds fast sectors only.
     - the fast bench's framing run (halo inputs at E+9 and E+10 of 33- to
       35-clock frames)
   * - DR-56
     - The frequency column gives clocks per crossing times 40.079 MHz in the
       other rows (1.363 GHz at 34 clocks, where 1/734 ps is 1.362 GHz), but
       1/712 ps in the fast row (1.404 GHz). At 35 clocks per crossing
       ``clk`` runs at 1.403 GHz. A clock run at 712 ps gives 35.04 clocks
       per crossing, so about one crossing in 23 lasts 36 clocks, times out
       and carries the frame error. The text does not say that the period
       column is the period that timing is closed at, which is also why the
       ECO to lp revisions show 734 ps against the 733.84 ps of 34 clocks
       per crossing.
     - low
     - The fast row gives 1.403 GHz, and the text says that ``clk`` runs at
       the clocks per crossing times the crossing rate and that each
       revision is timed at the period in the table.
     - the revisions table checked against clocks per crossing x
       40.079 MHz; sign-off of ``dtt_sector_fast`` at 712 ps
   * - DR-57
     - The reason given for revision 4 says that the earlier revisions close
       a 35-clock frame with the frame error. They never have one. With
       starts 35 clocks apart every frame times out at 34 clocks with the
       flag, the words of its 35th clock are discarded, and the next start
       opens a frame from idle.
     - low
     - The reason is given in terms of starts 35 clocks apart.
     - the lp bench's framing run on the 34-clock build; the fast bench's
       framing run
   * - DR-58
     - The Veto text says that after an early start the next crossing times
       out with the frame error. In the fast revision at 34 clocks per
       crossing, a start in the 34th clock of frame A opens frame B, the
       true start is ignored in B's 2nd clock, and the next true start falls
       in B's 36th clock. B is closed by that start at 35 clocks, flagged
       for the ignored start, and does not time out.
     - low
     - The sentence says that the next crossing closes with the frame
       error.
     - the fast bench's framing run (early start at 34 and 35 clocks per
       crossing)
   * - DR-59
     - The text says that the fast revision's scan chains are its own but
       not where they are given. The Test section places the chains of
       each revision in the integration notes, which have no fast entry,
       and the scan check needs each chain's length and inversion.
     - low
     - The text says that the fast chains are given in the integration
       notes.
     - scan shift through all 17 chains on the fast database, with the
       traced lengths and inversions in the integration notes

Compact revision
----------------

The plan of the compact revision (the fast RTL in an outline of its own) was
reviewed before its first layout. DR-60 to DR-63 were found there.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-60
     - The cell area to recover (about 300 um2) was taken from the fast
       database, but routed cells grow as the core shrinks (about 0.42 um2
       per um2 of core in closure-02). A die of 25,000 um2 with 300 um2
       recovered would land near 64.8% utilization, above the floorplan
       band, and the outline would be fixed before any compact layout
       existed.
     - high
     - A trial layout of the compact floorplan with the recovery settings,
       in a core at the goal, gives the cell area, and the outline is
       fixed from it.
     - the trial layouts of run compact-01; the floorplan check and die
       area of ``dtt_sector_compact``
   * - DR-61
     - Sizing clock gates by their fanout would make each of the 40
       register-file port gates, which drive one 25 fF clock pin with a
       227 ps transition limit, an ``ICGx1``, about 300 ps of transition
       at SS.
     - medium
     - Gates and tree cells are sized by load and the sink's transition
       limit, and the port gates are not downsized.
     - sign-off's slew check at SS; the compact clock-gate report
   * - DR-62
     - With the base's halo pin order both edges hold ``in_data``,
       ``in_valid``, ``out_data`` and ``out_valid`` from the bottom, so
       ``halo_e_out_data[i]`` of one sector sits 113 slots above
       ``halo_w_in_data[i]`` of its neighbour, and the two bundles of every
       junction cross.
     - medium
     - The east edge mirrors the west, so each output lies level with the
       neighbour's input. No pin table is frozen against the base.
     - the floorplan check on ``compact`` (bundles in bit order, each west
       halo pin level with its mirrored east pin); integration notes, ring
       wiring
   * - DR-63
     - A serial ``make signoff`` already took 243.9 minutes for seven
       configurations, and an eighth makes about 300. Nothing showed how
       much can overlap on 15 cores and 47 GB.
     - low
     - A measured trial of two sign-offs side by side decides the overlap,
       and the release run states its measured time.
     - the trial's record; the release run's record
   * - DR-64
     - ``presetn`` asserted 3 ns after ``rst_n`` was released. The
       committed copy cleared on the ``pclk`` views of both resets, and
       because each view is released two ``pclk`` edges after its pin, the
       two were low together. The reload after ``rst_n`` then carried the
       reset values. The reverse order failed the same way.
     - high
     - The committed copy clears only when a two-stage synchronizer in
       ``pclk`` samples both pins low at one edge.
     - bench ``reset_order`` in every revision, which fails on the RTL
       before the fix, and the interface description, Resets
   * - DR-65
     - A reset asserted at the ``pclk`` edge that completes a commit. Its
       view, which asserts with the pin, reached the load enable of the 257
       committed flip-flops through the APB response, so each could either
       load or keep its bit. The working registers, which ``rst_n`` does
       not clear, had the same path. The status registers could load a
       snapshot that ``rst_n`` was clearing.
     - high
     - The commit is decided in one flip-flop and copied a cycle later. The
       working registers clear on the sampled ``presetn``, and writes wait
       on the sampled ``rst_n``. The status snapshot has no reset.
     - the reset-cone check of every revision's final netlist, which fails
       on the netlist before the fix, and the interface description,
       Requests that meet
