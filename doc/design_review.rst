===========================
Cheget-L1D design review
===========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it step by step. DR-1 to DR-13
are the faults found in the first plan, and R2-1 to R2-6 those found when the
revised plan was reviewed in the same way. R2-7 was found later by the
pipeline model described in Protocol models. Each row gives the failing case,
its severity, the fix now in the plan and in Cheget-L1D interface, the test
or run that covers it, and its status. Tests are named by the plusargs of
their testbench runs.

A row is closed when its test passes or when its run record in ``runs/``
shows the figure. Every row is closed.

The changes of release 1.2 (the gated lag, the compare's registered
difference, the chain order after the tree and the layout settings) were
reviewed in the same way, from the requirements, the plan and the changes,
and R3-1 to R3-3 are what that review found. It also worked the lag through
reads, writes, read injection, shift, capture and reset, proved the old and
new compare equal on a narrow copy, and ran the bench with macro models that
return new data in every cycle that does not follow a read, and found no
fault there.


First plan
==========

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 28 19 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A load reads word W, a drain of a store to W writes, and the load's
       single-bit correction, written back afterwards, erases the store. A
       neighbour's write-back in the same check row, or a drain's delayed
       write, puts back stale bytes in the same way.
     - serious
     - Every read-modify-write is atomic on its rows and its write outranks
       new work. The correction is a read-modify-write of its own that
       rereads the rows.
     - ``test=collide`` and ``test=ecc`` (error on a load while its word, and
       then its check-row neighbour, drains).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-2
     - With a stuck bit, the reissued load sees the same error, replays
       again, and the core hangs.
     - serious
     - The reissued load returns the corrected word kept from the first try,
       so a stuck bit costs one replay.
     - ``test=ecc`` (stuck bit by read injection, word back within 10 edges),
       ``test=workload`` (corrected latency).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-3
     - A drain merges into a word with a bad bit in another byte and encodes
       it, so the bad bit, or a double-bit error, gets a valid code. A flipped
       tag bit likewise gets fresh parity when the drain sets the dirty bit.
     - serious
     - A drain registers the word it reads, then checks, corrects, merges and
       encodes it in its write cycle. It writes nothing on a double-bit error
       and raises ``fault_uncorrected``. Tag parity is checked on the drain's
       read, and eviction reads are checked too.
     - ``test=ecc`` (single and double errors in drained and evicted words),
       ``test=tag`` (tag flip on a draining line).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-4
     - A flipped dirty bit makes a dirty line look clean, so its parity error
       invalidates it as corrected and its data is lost. A clean line with a
       buffered store is invalidated the same way, and the store later drains
       into the wrong line.
     - serious
     - Valid and dirty are kept twice. A way that fails parity is invalidated
       only when both dirty copies are 0 and no store-buffer entry names it.
       Otherwise the error is uncorrected and the line is never evicted.
     - ``test=tag`` (dirty line, clean line, clean line with a pending
       store).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-5
     - Nine stores to different words overflow an 8-entry buffer, because
       stores in flight retire faster than forced drains free entries.
       Draining whenever full also forces needless drains for stores that
       merge, which holds the workload at 500 to 900 lookups per 1,000
       cycles.
     - serious
     - A store that finds neither a matching nor a free entry when it retires
       is cancelled with the younger requests and reissued after one forced
       drain. Merging stores never force a drain.
     - ``test=collide`` (``SB_DEPTH`` + 4 words back to back),
       ``test=workload`` (``SB_DEPTH`` words at 1,000 per 1,000 cycles).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-6
     - ``rst_n`` pulses while a fill of line A is outstanding, and after the
       sweep the slow L2 answers the new miss to B with A, which is written
       under tag B. A reset during an eviction leaves half a line in the L2.
     - serious
     - ``rst_n`` resets the whole ``clk`` domain including the L2 side of the
       channels, and a cut burst is dropped at both ends.
     - ``test=core_reset`` (reset during a fill and during an eviction, with
       the bench's L2 reset too, then a request in the first cycle after).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-7
     - ``rst_n`` falls just before an edge while a valid and its ready are
       high. The synchronously reset registers still drive ready at that
       edge, so a transfer is taken as reset arrives.
     - moderate
     - Every ready and valid output is forced low by the asynchronously
       asserted reset.
     - ``test=core_reset`` (reset with valid and ready high, no transfer).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-8
     - With ``l2_evict_ready`` held low, fill beats, which outranked the
       eviction reads, overwrite words of the dirty victim before they are
       read.
     - moderate
     - The whole victim is read into the eviction buffer before the first
       fill beat is written, and eviction reads outrank fill beats.
     - ``test=collide`` (eviction with ``l2_evict_ready`` held low while fill
       data is offered).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-9
     - ``presetn`` arrives while the synchronized APB request is high, and the
       master changes ``apb_paddr`` and ``apb_pwdata``. The main copy takes a
       torn value and the checker's lag resolves the changing pins
       differently, which raises a false ``fault_lockstep``.
     - moderate
     - The ``clk`` side captures address and data once, into a register
       enabled by the synchronized request, which feeds the main copy
       directly and the checker through the lag. A write cut by ``presetn``
       may or may not take effect.
     - ``test=apb_reset`` (``presetn`` mid-handshake, no lockstep fault, next
       access works).
     - Closed: the run passes on the RTL of commit a370c83.
   * - DR-10
     - Four data columns and the check and tag columns with 6 um channels
       need 128 um, against 120 um east of the logic in the first outline,
       and the tags cannot share the check column in a 175 um core.
     - serious
     - The outline follows the macro stack. The core is at least 176 um
       tall, five macro columns with 5 um channels take about 100 um, and the
       tags stand at the east edge of the main region.
     - The first floorplan run record in ``runs/`` and the floorplan check in
       CI.
     - Closed: floorplan01 and place05 in ``runs/``, and the floorplan check in CI passes.
   * - DR-11
     - A drain's read, check, merge, encode and write in one cycle take about
       990 ps at SS before hold buffers, against 1,176 ps.
     - moderate
     - The drain has its own register stage between its read and its write.
     - The placed timing report of the drain path at SS, in the first
       placement run record.
     - Closed: +83.7 ps at SS in place05 before the clock tree, and +86.4 ps at SS in signoff03, where the drain's encode into the check macro's write data is the design's worst setup path.
   * - DR-12
     - The macros' Liberty views already give about 2.4 mW each at 850 MHz.
       Adding the required 2.5 and 1.5 mW on top would count them twice, and
       the small macros are already above 1.5 mW.
     - moderate
     - Sign-off's macro power is topped up only for a macro whose workload
       power is below its required figure. Each bump is given as several
       feed points on its straps.
     - The ``ir`` check of the first full sign-off run, with the macro lines
       of its ``power/instances.tsv``.
     - Closed: signoff01 in ``runs/`` read 2.42 to 2.44 mW for every macro in the workload, so only the 256x64 macros get a top-up (0.077 mW). With the grid of grid04 the drop is 1.65% on VDD and 2.10% on VSS at the assumed bumps in signoff03.
   * - DR-13
     - The 30 ps macro clock offset is built of buffer delay, so it shrinks
       to about 16 ps at FF, while the macros' 50 ps hold is the same at
       every corner. Hold into a macro is then about 24 ps short.
     - moderate
     - The offset is stated at both corners, and about two hold buffers are
       budgeted on each macro input net.
     - The clock-arrival report at SS and FF for every macro and region, and
       the hold-buffer area script.
     - Closed: the offset is now 15 ps at SS (clock01). In signoff03 the macros are 23.8 ps ahead of the mean flop arrival at SS and 6.1 ps at FF, hold passes at FF with +9.8 ps, and hold buffers are 5.24% of cell area.


Revised plan
============

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 28 19 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A tag bit flips on a line with a buffered store, and the drain sets the
       dirty bits with fresh parity over the flipped tag, so the line answers
       for another address with the store in it. A drain of the other way in
       the row heals this half's parity in the same way.
     - serious
     - Every drain checks the old tag parity of its way. On an error it
       writes nothing, frees the entry, raises ``fault_uncorrected`` and
       leaves the bad parity. Every tag-row write copies the other half
       unchanged from its read.
     - ``test=tag`` (drain tag check), ``test=ecc`` (errors during drains).
     - Closed: the run passes on the RTL of commit a370c83.
   * - R2-2
     - A store merges into an entry whose drain has already read the word,
       and the drain writes and frees the entry without the new bytes. In a
       second case the entry is freed at its write while a load that read
       the array before the write still needs its bytes, and the load returns
       old data.
     - serious
     - An entry takes no merge once its drain starts, so the store takes
       another entry or forces a drain. The draining entry stays visible to
       forwarding until every lookup issued before its write has left the
       last stage.
     - ``test=collide`` (drain overlap).
     - Closed: the run passes on the RTL of commit a370c83.
   * - R2-3
     - A way with a stuck tag bit fails parity, is invalidated and the
       request is reissued. The reissue reads the same bad parity,
       invalidates again and replays, without end.
     - serious
     - A way that fails parity again on the reissue is ignored until that
       request retires. It cannot hit or be the victim, causes no further
       replay and is reported once.
     - ``test=tag`` (stuck tag bit).
     - Closed: the run passes on the RTL of commit a370c83.
   * - R2-4
     - A load is cancelled in C while the next load, in D, loads its response
       at the same edge and presents it after the cancel. The core then takes
       a response of a cancelled request and cannot tell which response the
       replay flag refers to.
     - serious
     - ``resp_replay`` at edge N cancels only the response sampled at N-1 and
       is never high with ``resp_valid``. The cancel also stops the response
       load of the next request, so no response of a cancelled request
       appears. A cancel of a request that gave no response raises no flag.
     - ``test=replay`` (replay rule, a store cancelled with a load behind
       it).
     - Closed: the run passes on the RTL of commit a370c83.
   * - R2-5
     - ``presetn`` clears the bridge's address and data flops while the
       synchronized request is still high, so the ``clk`` side captures
       cleared or changing values, and the main copy and the delayed
       checker can differ.
     - moderate
     - The bridge captures address, write data and direction in ``pclk``
       flops that ``presetn`` does not clear, and holds them until the
       request is withdrawn and the acknowledge has fallen, also across
       ``presetn``.
     - ``test=apb_reset`` (``presetn`` mid-handshake, then the next access).
     - Closed: the run passes on the RTL of commit a370c83.
   * - R2-6
     - A dirty line is evicted and read again at once. The L2 has accepted
       the eviction but not yet written its array, returns the old line, and
       the stores are lost.
     - serious
     - A read accepted after the last beat of a line's eviction must return
       the evicted data. The bench's L2 delays its array writes and obeys
       the rule, and the rule is an integration requirement.
     - ``test=collide`` (L2 read after eviction).
     - Closed: the run passes on the RTL of commit a370c83.
   * - R2-7
     - A store finds the buffer full and forces a drain. It is reissued while
       the drain is still under way, reaches the last stage while the drained
       entry is still held for forwarding, finds no free entry and is
       cancelled again.
     - moderate
     - After a forced drain, the reissue, and with it ``req_ready``, waits
       until that drain's write.
     - The pipeline model (``tests/cases/model_forced_drain.txt``) and
       ``test=collide``.
     - Closed: the pipeline model passes with the rule, and ``test=collide`` passes on the RTL of commit a370c83.


Release 1.2
===========

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 28 19 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R3-1
     - The clock-tree stage is run alone after a whole build, or stops after
       it has ordered the chains. It had rewritten the chain listing, while
       the routed and final DEFs still held the earlier order, so the scan
       shift and the hand-off failed on a listing that their DEF did not
       match.
     - minor
     - The clock-tree stage writes its order to a file of its own, and the
       final stage copies it over the listing when it writes the database
       that holds that order.
     - ``make scan-shift`` and ``make handoff`` on the final DEF of the
       release run.
     - Closed: both pass in the release run (``runs/release12.rst``).
   * - R3-2
     - The interface specification says that the checker receives every
       input of the main copy two cycles late. Since 1.2 the read data of a
       macro is passed on only for the cycle after that macro was read, and
       held otherwise, where it was undefined before.
     - minor
     - None in ``doc/interface.rst``, which release 1.2 leaves as it is: the
       checker's inputs are not seen at the ports or registers, and the
       read data outside its valid cycle is undefined in both versions. The
       plan's Lockstep section gives the rule.
     - ``make lag-proof`` and the bench.
     - Closed: the proof and the bench pass.
   * - R3-3
     - The plan and the power record cite ``runs/release12.rst``, which did
       not exist yet.
     - minor
     - The release record was written.
     - ``runs/release12.rst``.
     - Closed.


Release 1.3
===========

The plan's section on speed grades, the limits of the 1000 MHz grade
(``cheget_l1d_1000``) and the work of release 1.3 were reviewed in the same
way, for faults against the budgets and at changes of mode and corner. DR-14
to DR-16 are what that review found.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 28 19 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-14
     - The 1000 MHz budgets are the 850 MHz ones scaled with the period
       (400, 451 and 544 ps). If the SoC's outside delays stayed at 470, 530
       and 640 ps, outside and inside together would exceed 1,000 ps by 70 to
       96 ps on every core-clock channel, and the layout of release 1.2 would
       miss the absolute L2 input budget by about 105 ps at 1.0 ns.
     - serious
     - The scaled budgets stay. The 850 MHz figures are 40%, 45% and 54.4% of
       its period, and in the faster SoC both sides of each interface run on
       the same clock. The plan and the integration notes state this, and
       the slack of every port group is also given against the 850 MHz
       figures held as absolute times.
     - ``runs/speed01.rst`` and ``runs/release13.rst``, each with both
       columns for every port group.
     - Closed: both records give both columns.
   * - DR-15
     - A 1000 MHz target missed after three attempts would stay pending, yet
       the release asked for ``--release`` SIGNOFF PASS of both grades, which
       nothing open can give.
     - moderate
     - A grade with an open item is released as not signed off, with the
       README saying so, and ``--release`` is then asked of the 850 MHz grade
       alone.
     - ``runs/release13.rst`` and the README's grade table.
     - Closed: no target of either grade was missed, so both grades are
       released signed off, each with its own ``--release`` run (release13
       and release13_1000).
   * - DR-16
     - ``cells = 96000`` lets synthesis grow to 144,000 cells at 1000 MHz
       before the size check fails.
     - minor
     - None: the ceiling is twice the estimate in both grades' limits.
       Synthesis growth is reported in the grade table instead.
     - The synthesized and placed counts of both grades in
       ``runs/release13.rst``.
     - Closed: 45,731 and 46,316 cells synthesized, 53,680 and 55,040
       placed, at 850 and 1000 MHz.


Release 1.3.1
=============

The plan's changes for release 1.3.1 (tag parity in the read stage, the
ignore mask of a reissued request, the victim choice over ignored ways, the
lowest-way select, and the bridge's registered reset copies) were reviewed
in the same way, after the release run, with the reissue and victim
sequences, the read-cycle budget, the lockstep copies and the APB handshake
at both resets worked through. DR-17 to DR-20 are what that review found.
The APB bounds of 8 and 12 cycles were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 28 19 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-17
     - A load of a dirty line in way 2 is cancelled for a parity error in
       way 0. A new upset flips way 2's tag half before the reissue reads
       it. The reissue ignored every failing way, so way 2 was passed over
       with no event, the load missed, and a stale copy of the line came
       from the L2 into way 0.
     - serious
     - The recovery keeps the ways that failed at each parity cancel, and
       the reissue ignores only those that fail again. A first failure on
       the reissue is reported and cancels the request again (commit
       11b581f).
     - ``upset_on_reissue`` in ``test=tag`` and ``test=recovery``, which
       fails on the RTL of release 1.3.1.
     - Closed. Release 1.3.2 is laid out and signed off with the mend
       (``runs/release132.rst``).
   * - DR-18
     - The read-cycle budget kept 450 ps of logic and 400 ps of margin,
       while the placed 850 MHz layout's worst read path takes about 755 ps
       (read-injection XOR, parity and compare, select and muxes), leaving
       about 90 ps.
     - moderate
     - The plan's table takes the measured logic of both grades.
     - The macro read reports of the placement stage.
     - Closed.
   * - DR-19
     - The interface excluded from the victim only ways that fail parity and
       are not invalidated, so a clean way invalidated and ignored on the
       reissue was still the lowest invalid way.
     - minor
     - The victim choice names the ways that the missing request ignores,
       and the example of four failing ways holds when all four fail again.
     - ``victim_after_tag_clear`` and ``reread_at_slow_clk``.
     - Closed.
   * - DR-20
     - The plan said register data is zero without its acknowledge, which
       no longer holds once only the acknowledge is reset.
     - minor
     - The plan says zero outside the cycle after its request.
     - ``make reset-proof``.
     - Closed.


Release 1.3.2
=============

After release 1.3.2 the bridge's clear with both resets close together was
worked through at slow ``clk``, and a mend that made the APB side wait for
the ``clk`` side after each clear was reviewed in the same way before it was
dropped. DR-21 and DR-22 are the result.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 28 19 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-21
     - ``clk`` at 41.9 ns, ``pclk`` at 10 ns. A write is cut by a ``presetn``
       of two cycles, with a 0.3 ns pulse of ``rst_n`` just before it. The
       bridge clears its request while it sees both domains in reset, and
       the ``clk`` side acknowledges that request, with an error, after the
       next write has loaded. That write ends with PSLVERR and is then
       carried out. With ``rst_n`` rising just before ``presetn`` falls, the
       ``clk`` side, already out of reset, carries out a request that the
       clear withdrew.
     - serious
     - The RTL is kept. The interface specification (section Resets) and
       the integration notes space the two resets in edges of both clocks
       while an APB transfer is open, which makes the case above input that
       the block does not accept. The same holds for releases 1.3 to 1.3.2.
     - ``make reset-together-proof``, which proves the bridge and registers
       with the spacing and fails without it, and ``test=reset_together``
       at six clock ratios, which fails with ``+together_spacing=0``.
     - Closed by the rule.
   * - DR-22
     - The mend tried for DR-21 raised a notice after each clear and loaded
       no transfer until the ``clk`` side had reported and the report had
       fallen again. The first transfer after a joint reset, power-up
       included, then ended in cycle 10 to 13 at the specified clocks,
       against the 8 and 12 of the interface specification, and later still
       at slower ``clk``. Raising the notice only after a clear that
       withdrew a request left it unknown from power-up in four-state
       simulation. A joint reset during the notice's fall also let a later
       clear take a stale report.
     - serious
     - The mend was dropped for the spacing rule of DR-21.
     - The proof and bench runs on the mend (``runs/reset_spacing.rst``).
     - Closed.
