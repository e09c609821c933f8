release131: tag parity recovery, lowest-way select and reset copies in the bridge
===================================================================================

Release 1.3.1 mends three defects of the RTL of release 1.3, found against
Cheget-L1D interface, in one change of the RTL (commit 5fd3c7e), and rebuilds
both grades with a new layout run. The outline, the pins, the limits, the
layout settings and the 1000 MHz grade are those of release 1.3; one flow
script changed (the spare stage, below).

Defects and their mends
-----------------------

Tag parity recovery. A way that failed parity at a lookup was ignored on every
reissue of that request, whether it failed again or not, while the victim
choice passed over only the ways that failed in the current read. A clean way
that was invalidated and read good on the reissue was therefore chosen as the
victim and filled, and the reissue, which still ignored it, missed and read
the line again into a second way. A failing victim reread led to the same
double read. The reissue after a parity cancel now ignores the ways that fail
again on its own read: the read stage computes the parity of the four tag
halves beside the compare and keeps such a way from hitting, and the check
stage counts it as ignored instead of cancelling again. Those ways, and a
victim whose reread failed, stay in the ignore mask until the request retires,
and the victim choice passes over every ignored way. The D stage now takes the
registered parity of the read stage instead of computing its own.

Two-way hit. The bank and way mux ORed the word, check row and check byte of
every hitting way, while the way number took the lowest. The select is now
one-hot on the lowest hitting way.

Reset as data in the bridge. The synchronizer outputs of ``presetn`` and
``rst_n``, which assert at any time, were terms of the load enable of the
held transfer, of the handshake's branch, and of the answer's branch, in flops
that the reset does not clear. A reset asserting inside an edge's window could
load part of a transfer or mix a register answer with zeros. Those enables and
branches now read a copy of each synchronizer output registered on its own
clock. The register answer resets only its acknowledge, and the bridge
returns zero data with the error when the acknowledge is missing. The first
form of the mend broke the APB timing: the registered copy lags by one edge,
so a transfer whose setup phase ended at the first edge after ``presetn``
asserted was loaded and became a handshake, and the first transfer after the
reset waited for it. The four-state run ``test=apb_reset`` and the Verilator
run at 1.0 ns failed:

.. code-block:: text

   BENCH FAIL: 1214000 APB: no apb_pready within 8 cycles of the access phase at 024
   BENCH FAIL: 1214000 cycle 1033: INJ_DATA_LO is 00000000 after a write cut by presetn, neither 34c8bda4 nor 0185f45f

A transfer loaded at that edge is now dropped before it raises its request,
which restores the timing of the APB section, and every run passes.

Tests
-----

Four directed cases end the tag-parity recovery phase (``test=tag``, and the
extra run ``test=recovery``). On the RTL of release 1.3 each fails, in
Verilator and in the four-state simulator:

.. code-block:: text

   victim_after_tag_clear    line 1d00022600 read 2 times from the L2 for one miss, after way 3 was invalidated and read good
   dirty_line_in_two_ways    line 1d20032640 held in ways 0 and 1: load returned ffffffffffffffff, not f48244cf96ba0084 from way 0
   dirty_line_in_two_ways    unexpected resp_replay of the load to 1d20034680 (second data pair)
   reread_at_slow_clk        line 1d400206c0 read 2 times from the L2 for one miss

The first plants a stored parity error in a clean way, then shows by a stuck
data bit, a store and a read back after eviction that the line lives in way 3
alone. The second leaves a dirty line in two ways and expects way 0's word.
The last runs at clk 40 ns and pclk 10 ns so that read injection, switched on
and off over APB, hits only the victim reread (on 1.3: ``fault_corrected`` at
edge 10, ``l2_rd`` at edges 24 and 49; after the mend one read at edge 24).
With the mend every run passes in Verilator at 1.176 and 1.0 ns and in the
four-state simulator. The cases add about 0.5 s to ``test=tag``.

Zero-delay simulation cannot show the reset defect, so it is checked by a
formal proof (``tests/cases/reset_tear``). The bridge, its synchronizers and
``cheget_regs`` are mapped to gates, and every gate input that reads a reset
synchronizer output in the cone of a flop gets its own copy of it, free from
the fall to the first edge of that flop's clock. Both clocks run free at any
ratio and an APB master follows the protocol. The proof asserts that the held
transfer is all of one setup phase, that the ``clk`` side captures what is
held while the request stands, and that a read ends with its register's value
or with PSLVERR and zero data. ``make reset-proof``, with each reset asserted
while the other domain runs:

.. code-block:: text

   SBY [build/reset_proof/mended] DONE (PASS, rc=0)      abc pdr, unbounded, about 3 minutes
   SBY [build/reset_proof/release] DONE (FAIL, rc=2)     bridge and registers of 96ae71e, step 26
   SBY [build/reset_proof/reach] DONE (PASS, rc=0)       six covers reached by step 37
   reset-proof: PASS

On release 1.3 the held write data tore at step 26 (bit 6 new, bit 29 old,
with ``loaded`` set), and a run that goes on after the first failure also
found a read of ERR_ADDR_LO ending with PSLVERR and data 0x40000000. Each
half of the mend matters: the bridge of 1.3 with the new registers fails at
step 26, and the new bridge with the registers of 1.3 fails the answer check
at step 41. With the copies tied to the real output the release RTL is
proved, so its failure comes from the tear alone. The proof does not model a
master whose own outputs fall with ``presetn``, does not check the output
gates, which read the real reset, and leaves out the core, the lag and the
checker copy.

The same proof with both resets asserted at any time (``make
reset-together-proof``) fails at step 31, on the mended RTL and on that of
1.3: the ``pclk`` side clears its request while it still sees the ``clk``
domain in reset through ``clk_running``, two ``pclk`` edges late, and the
``clk`` domain, already out of reset, captures the withdrawn request. The
clear condition is that of release 1.3 and this change leaves it as it was.
It stays a listed miss (below).

Layout
------

The spares do not allow a metal-only change: the read-stage parity alone
takes about 124 XOR gates in each copy, against two spare XOR gates in a
cluster, and the bridge needs two more flops at the top level. Both grades
were laid out anew. Trials, each judged by sign-off with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and flow
     - result
   * - trial131a, 850 MHz
     - first form of the RTL change
     - setup +87.0, hold +11.8 ps; skew 79.5 ps at SS
   * - trial131b, 850 MHz
     - RTL of 5fd3c7e
     - stopped in the spare stage: a spare flop 32.5 um from its cluster's
       place (limit 10 um)
   * - trial131b_1000
     - RTL of 5fd3c7e, 1000 MHz
     - setup +46.5, hold +9.7 ps
   * - trial131c, 850 MHz
     - d4dae58 (neighbours may shift for the spares)
     - setup +48.4, hold +7.3 ps; skew 65.7 ps at SS
   * - trial131c_1000
     - d4dae58
     - setup +27.4, hold +8.1 ps; skew 62.4 ps at SS

The spare stage held every placed cell and left the fill cluster's place
without a gap wide enough for its second flop. Cells within 6 um of a
cluster's place now stay movable while the spares are legalized; on the same
placement every cluster then lands within 2.9 um of its place (average
displacement 0.1 um). The trials show how much the tree and repairs move with
small netlist changes: trial131a's skew at SS was 79.5 ps, within 0.5 ps of
the limit, and the release layout's is 65.7 ps.

The hold stage did not reach its aim of 10 ps at FF in the 850 MHz grade:

.. code-block:: text

   grade     stage before (SS / FF)   stage after (SS / FF)   buffers, resized   sign-off FF
   850 MHz   +1.9 / -2.4              +15.6 / +8.2            98, 11             +7.3
   1000 MHz  +11.7 / +4.4             +17.5 / +10.1           43, 3              +8.1

Sign-off
--------

Release 1.3.1 is commit a7cebc8. From a fresh clone of 6927d71, with
``build/`` linked to an empty folder, ``make signoff`` (run signoff12, 40
minutes for both grades) gave SIGNOFF PASS for each grade, 27 passed with an
empty pending list, and the five own checks passed for each. That clone lay
where sign-off finds no locked files to compare, so its lock check was not
applicable. Its ``--record`` wrote the new figures into ``runs/signoff.csv``,
which commit a7cebc8 takes; that commit changes no stage input. A clone of
a7cebc8 where sign-off finds the locked files, with ``build/`` linked to
signoff12's build, then built both hand-off sets and ran
``signoff run --release`` for each grade, one after the other (runs
release131 and release131_1000), each SIGNOFF PASS with the lock compared and
the record check 20 of 20:

.. code-block:: text

   release131 (cheget_l1d, 14 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=46157 cell_area_um2=9004.6 power_mw=71.287 period_ns=1.176 setup_slack_ns=0.048394 hold_slack_ns=0.007252 logic_power_mw=16.529
   SIGNOFF PASS cheget_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   release131_1000 (cheget_l1d_1000, 16 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=46817 cell_area_um2=9081.2 power_mw=83.797 period_ns=1 setup_slack_ns=0.027414 hold_slack_ns=0.008076 logic_power_mw=19.636
   SIGNOFF PASS cheget_l1d_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   own checks of signoff12, 850 MHz, then 1000 MHz
   scan_shift: PASS
   clock_report: PASS at SS, skew 65.7 ps, insertion 301.9 ps
   clock_report: PASS at FF, skew 49.5 ps, insertion 201.8 ps
   cell_mix: PASS, hold buffers 2.24% of area (2484 cells), SLVT 2.93% of 54796 cells
   check-targets: 5 passed, 0 failed
   scan_shift: PASS
   clock_report: PASS at SS, skew 62.4 ps, insertion 297.3 ps
   clock_report: PASS at FF, skew 51.0 ps, insertion 197.4 ps
   cell_mix: PASS, hold buffers 2.22% of area (2482 cells), SLVT 7.45% of 56159 cells
   check-targets: 5 passed, 0 failed

A first whole run from a fresh clone of d4dae58 (signoff11, 41 minutes) had
given SIGNOFF PASS for both grades with the same layouts, but its mutant
check left one survivor in the control draw, 19 of 20:

.. code-block:: text

   survivor 91 (control): rtl/cheget_core_control.sv:362: 'retire_ptr == ignore_ptr' stuck at 0, in the logic of u_checker.u_control.ignore_valid

With it, the record of the last request that had ways ignored outlives that
request, so a later reissue of the same replay pointer and set is reissued
with the stale mask. The case ``hit_after_ignored_way`` makes a way ignored,
loads a line into it afterwards, and steps a hit on that line, cancelled
behind a miss, through all eight pointers (commit 6927d71). With the mutant in
both copies it fails with "L2 read of line 07580089c with no miss
outstanding", and sign-off's mutant check then catches 20 of 20, mutant 91
by ``test=tag`` ("fault_lockstep with no lockstep injection"). Neither the
RTL nor any stage input changed between signoff11 and signoff12, and the two
runs gave the same layouts, DEF for DEF.

Both grades
-----------

The 1.3 columns are the release layouts of 1.3 (signoff10). The 1.3.1
columns are signoff12, with the own checks of the same make. Slacks are the
worst of each mode and corner, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.3, 850 MHz
     - 1.3.1, 850 MHz
     - 1.3, 1000 MHz
     - 1.3.1, 1000 MHz
   * - setup, func, SS / TT / FF
     - >= 0
     - +60.2 / +204.0 / +269.9
     - +48.4 / +200.5 / +271.5
     - +31.8 / +180.2 / +228.6
     - +27.4 / +171.9 / +228.3
   * - hold, func, FF / SS / TT
     - >= 0
     - +8.8 / +29.6 / +20.3
     - +7.3 / +16.3 / +13.5
     - +9.5 / +20.3 / +16.4
     - +8.1 / +16.6 / +15.1
   * - shift setup SS, hold FF
     - >= 0
     - +5.47 ns, +8.8
     - +5.49 ns, +7.3
     - +5.46 ns, +9.5
     - +5.54 ns, +8.1
   * - skew SS / FF
     - <= 80
     - 76.8 / 63.8
     - 65.7 / 49.5
     - 63.3 / 50.2
     - 62.4 / 51.0
   * - insertion SS / FF
     - <= 350
     - 295.0 / 199.4
     - 301.9 / 201.8
     - 288.3 / 190.6
     - 297.3 / 197.4
   * - standard-cell power (mW)
     - 18.0 / 21.2
     - 16.64
     - 16.53
     - 19.67
     - 19.64
   * - power with the macros (mW)
     -
     - 71.41
     - 71.29
     - 83.83
     - 83.80
   * - cell area (um2)
     - 9,300 / 9,800
     - 8,933.9
     - 9,004.6
     - 9,003.4
     - 9,081.2
   * - hold buffers, share of cell area
     - < 10%
     - 2.08% (2,228)
     - 2.24% (2,484)
     - 2.83% (3,105)
     - 2.22% (2,482)
   * - SLVT share of cells
     - <= 25%
     - 4.12% of 53,680
     - 2.93% of 54,796
     - 8.78% of 55,040
     - 7.45% of 56,159
   * - drop VDD / VSS
     - <= 3%
     - 1.60% / 1.89%
     - 1.58% / 1.75%
     - 2.04% / 1.97%
     - 1.89% / 2.40%
   * - synthesized / placed cells
     - 96,000 (size check)
     - 45,731 / 53,680
     - 46,157 / 54,796
     - 46,316 / 55,040
     - 46,817 / 56,159
   * - registers, scan flops
     -
     - 13,007, 13,003
     - 13,025, 13,021
     - 13,007, 13,003
     - 13,025, 13,021
   * - coverage, lines / branches
     - 90%
     - 98.7% / 97.6%
     - 99.2% / 98.0%
     - 98.7% / 97.6%
     - 99.2% / 98.0%
   * - mutants, all / control
     - 85% / 70%
     - 30 / 20
     - 30 / 20
     - 30 / 20
     - 30 / 20
   * - lookups per 1,000 cycles, latencies
     - 1,000, 5 / 6 / 10
     - 1,000, 4 / 5 / 9
     - 1,000, 4 / 5 / 9
     - 1,000, 4 / 5 / 9
     - 1,000, 4 / 5 / 9
   * - start utilization
     - 56%
     - 55.3%
     - 55.4%
     - 55.4%
     - 55.5%
   * - DRC, LVS, router
     - clean
     - 0
     - 0
     - 0
     - 0

Every target and goal is met in both grades. The RTL change adds 426 and 501
synthesized cells (0.9% and 1.1%), most of them the read-stage parity, and 18
registers. The 850 MHz grade lost 11.8 ps of setup at SS, its worst path now
from the checker's word into the compare; the 1000 MHz grade's worst path runs
from the main copy's D-stage word (``u_lookup.d_word``) through the drain's
write decision into the tag macro's write data. Hold at FF is 1.5 and 1.4 ps
lower, skew at SS 11.1 ps lower in the 850 MHz grade. Both grades' pin files
equal the hand-off pin file of release 1.2 byte for byte (sha256 b58f9799),
and both dies are 224.856 x 181.17 um.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff12`` and ``make handoff GRADE=1000
HANDOFF_RUN=signoff12`` built each grade's set (17 files and the manifest),
and ``make handoff-timing`` timed each alone, a fresh OpenSTA session for each
mode and corner that reads only the set's netlist, SPEF and SDC with the kit's
and the macros' Liberty. Each gave all of its 88 figures equal to sign-off's
(0 flagged, every difference 0.0 ps). Both pin files equal the hand-off pin
file of release 1.2 (sha256 b58f9799...), and both manifests read a7cebc8 with
a clean tree. Port groups in the functional mode, setup and hold in ps:

.. code-block:: text

   ports              850 MHz SS         850 MHz FF         1000 MHz SS        1000 MHz FF
   request inputs     +199.1 / +29.6     +416.5 / +10.9     +140.7 / +26.1     +333.3 / +9.5
   response outputs   +320.6 / +139.3    +466.1 / +54.8     +211.0 / +141.8    +360.0 / +56.3
   L2 inputs          +157.9 / +16.3     +300.4 / +7.3      +130.0 / +16.6     +250.1 / +8.1
   L2 outputs         +78.2 / +127.0     +271.5 / +61.8     +62.6 / +139.4     +228.3 / +64.6
   APB inputs         +5572.0 / +49.0    +5776.6 / +13.5    +5631.2 / +47.3    +5795.5 / +13.8
   APB outputs        +5523.2 / +184.4   +5753.2 / +80.7    +5601.3 / +166.9   +5797.3 / +73.6
   fault outputs      +173.8 / +176.8    +379.8 / +78.8     +99.4 / +177.2     +297.7 / +78.8
   scan inputs        +404.6 / +16.4     +532.8 / +8.4      +248.9 / +43.4     +382.4 / +12.3
   scan outputs       +270.0 / +146.7    +477.7 / +67.1     +194.5 / +145.3    +359.2 / +62.2

``runs/speed_analysis.tcl`` on the 1000 MHz layout (sign-off's SS
parasitics) gives the same worst setup, +27.4 ps, and times the port groups
also against the 850 MHz budgets held as absolute times, the case of a chip
whose side of each interface does not shrink with the faster clock
(``doc/integration.rst``, Port budgets):

.. code-block:: text

   group          1000 MHz budget   worst      850 MHz budget held   worst     (1.3: worst held)
   request_in     400               +140.7     470                   +70.7     (-10.5)
   response_out   451               +211.0     530                   +132.0    (+110.5)
   l2_in          544               +130.0     640                   +34.0     (+7.1)
   l2_out         544               +62.6      640                   -33.4     (+3.3), 13 endpoints fail
   fault_out      451               +99.4      530                   +20.4     (+66.7)

The clock arrivals at every macro and region are in each set's two clock
reports, the same figures as ``make clock-report``: at SS the flops from
236.2 to 301.9 ps and the macros from 239.1 to 266.1 ps at 850 MHz, and
234.9 to 297.3 ps and 237.9 to 263.4 ps at 1000 MHz. The ``pclk`` side has 89
flops, one more than in 1.3 (the registered copy of its reset). The scan
chains hold 13,021 flops; chain 16 (``pclk``) is 87 long, the others 419 or
420 and 1,197 or 1,198.

Mutants, coverage and other checks
----------------------------------

Both grades run the same RTL and bench. Sign-off's coverage reached 99.2% of
lines (1,145 of 1,154) and 98.0% of branches (452 of 461) in each grade,
against 98.7% and 97.6% in 1.3. The mutant check of signoff12 and of each
release run caught 30 of 30 and 20 of 20 in each grade (2 and 1 more proved
equivalent). No seeded mutant draw was run. ``make reset-proof`` passed (about
3 minutes); ``make reset-together-proof`` fails as described above. ``make
lag-proof``, ``make model`` and ``make gate-sim`` were not run; the lag and
the protocol models are unchanged.

CI
--

CI (``.ci/run``) from a fresh clone of 6927d71, where sign-off finds the
locked files, with an empty HOME, passed 14 of 14 steps in 9 minutes 50
seconds, beside the hand-off builds. Its function step (sign-off's lock,
design, bench, coverage and mutants) compared the lock. Commit a7cebc8 changes
nothing that CI runs.

After the release: a first failure on the reissue
--------------------------------------------------

A review of the plan's changes after the release runs (design review DR-17
to DR-20) found a fault in the tag-parity mend. The reissue after a parity
cancel ignored every way that failed parity on its own read, also one that
had not failed at the cancel. A dirty way hit by a new upset between the two
reads was then passed over with no event, the load missed, and a stale copy
of the line came from the L2. Release 1.3 had reported such a way, because
its reissue ignored only the ways of the cancel. Commit 11b581f keeps the
ways that failed at each parity cancel of the request, and the reissue
ignores only those that fail again; a first failure on the reissue is
reported and cancels the request again. The case ``upset_on_reissue``
(commit f438389, clk 40 ns and pclk 10 ns, read injection timed over APB to
flip only the reissue's read of way 2) fails on the RTL of release 1.3.1:

.. code-block:: text

   upset on the reissue: line 1d80004800 offered on l2_rd at edge 19 of the load while dirty way 2 holds it, after fault_uncorrected at edge none

and passes after the mend (``fault_corrected`` at edge 5, ``fault_uncorrected``
at edge 14, the stored word returned at edge 18, no L2 read). Every other run
passes in both simulators. The plan's read-cycle table and the interface's
victim choice were corrected in commit aded9f7 (DR-18, DR-19, DR-20).

Trials on the RTL of 11b581f, each judged by sign-off ``--only
slack,electrical`` and the own clock report:

.. code-block:: text

   trial            setup SS   hold FF   skew SS / FF    hold buffers   SLVT
   trial131f        +80.9      +8.3      59.3 / 49.3     2.76%          5.15% of 55,109
   trial131f_1000   +40.4      +8.1      84.3 / 54.6     2.95%          8.36% of 56,388

The 1000 MHz layout misses the skew limit of 80 ps at SS: its latest checker
flops sit 318.6 ps after the ``clk`` pin and the earliest 234.3 ps. The
1000 MHz layouts of 5fd3c7e had 62.4 ps, so the tree moves by some 20 ps
with a small netlist change, and there was no time left in this work for a
change of the tree's settings with its own trial. The miss stands in
``signoff/pending``.

The whole run signoff13 (``make signoff`` from a clean checkout of a2cbe68,
where sign-off finds the locked files, 39 minutes) gave the same layouts:

.. code-block:: text

   SIGNOFF PASS cheget_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: 5 passed, 0 failed
   SIGNOFF PASS cheget_l1d_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: FAIL at SS, skew 84.3 ps, insertion 318.6 ps
   check-targets: 4 passed, 1 failed

At 850 / 1000 MHz: 46,028 / 46,610 synthesized and 55,109 / 56,388 placed
cells, cell area 9,059.3 / 9,112.7 um2, standard-cell power 16.80 / 19.82 mW
(goals 18.0 / 21.2), setup +80.9 / +40.4 ps, hold +8.3 / +8.1 ps. Its mutant
check caught 29 of 30 in the full draw; the survivor (bit 3 of the mask that
a failing victim reread adds to a request that already has an ignore record,
stuck at 0) is answered by ``reread_after_parity_cancel`` (commit a2ccf99),
which fails on that mutant with "response to the missing load 1da0000920
before its fill". ``signoff run --only mutants`` at a2ccf99 then caught 30 of
30 and 20 of 20. CI (``.ci/run``, fresh clone of a2ccf99, empty HOME) passed
14 of 14 steps in 10 minutes 46 seconds. No release run or hand-off set was
made of the head.

Not run, not met, open
----------------------

- The head (11b581f onward) is not signed off: its 1000 MHz layout misses
  the skew limit (above), and no release run or hand-off set was made of
  it. Release 1.3.1 (a7cebc8) carries the fault of DR-17.

- Both resets close together: ``make reset-together-proof`` fails on this
  RTL and on that of release 1.3. The ``pclk`` side clears its request when
  it sees both domains in reset, but it sees the ``clk`` domain's reset
  through ``clk_running``, two ``pclk`` edges late, so the ``clk`` domain can
  leave reset, capture the request and carry out a transfer that the
  ``pclk`` side has withdrawn. The next transfer can then end on that
  transfer's acknowledge and never reach the registers. The interface
  specification says that each domain resets as it does alone. This change
  was limited to the three defects and leaves it open.
- The power-up rule of the interface specification (both resets low across
  at least 3 rising edges of ``pclk``) says nothing of ``clk``. With no
  ``clk`` edge in that time the ``clk`` side keeps its power-up state, and
  the reset proof needed 3 edges of ``pclk``, then of ``clk``, then of
  ``pclk`` before the first transfer was well defined. The testbench's
  power-up reset meets that; the rule was not changed here.
- The reset proof models a tear only at the falling edge of a synchronizer
  output. It does not check the output gates, which read the real reset, nor
  a master whose own outputs fall with ``presetn``, whose ``apb_psel`` and
  address would present the same window to ``start``. It leaves out the
  core, the lag and the checker copy. The release task is bounded at depth
  40.
- Against the 850 MHz port budgets held as absolute times, which are not the
  1000 MHz grade's limits, its layout now misses the L2 outputs by 33.4 ps
  (13 endpoints), where release 1.3 missed the request inputs by 10.5 ps.
- The hold stage stopped at +8.2 ps by its own reading in the 850 MHz grade,
  short of its 10 ps aim, and sign-off read +7.3 ps.
- DRC: on the layouts of release 1.3.1 only the default draw of each run was
  judged, 88 of 437 windows. The seeded draws of ``runs/release13.rst`` were
  made on the 1.3 layouts.
- No seeded mutant draw was run on 1.3.1, and ``make gate-sim``, ``make
  model`` and ``make lag-proof`` were not run.
- No metal-only fix was tried with the spare cells.
- The drop holds only for the assumed bump array, and the SRAM views are
  typical only, so power, drop and every macro path are estimates.
- No limit misstates the requirements.
