=====================================================
release111: DRC over the die and the seeded survivors
=====================================================

Release 1.1.1 changes no part of the design or its layout. The routed
databases of release 1.1 stand as they were (base netlist hash f55d1163,
ECO netlist hash 6a9b9e08, ECO DEF hash ec2cf066), and so do the RTL, the
model, the constraints and the layout scripts. It adds sign-off DRC draws
over the ECO's layout, directed cases for the mutants that survived the
seeded draws on release 1.1, and the twelve runs of the design file now take
in the extra bench (``runs/mutants04.rst``).

DRC over the die
================

Sign-off's deck judges 88 of the die's 437 windows of 10 um in a draw, and
``--seed`` draws others. We ran 20 seeded draws on the ECO's layout of the
working build, whose DEF and GDS are the files of release 1.1
(``signoff run signoff/cheget_l1d_eco.toml --only drc --seed S -j N``, each
with its own ``--out``, two to four side by side with other runs), and add
the default draw of the release run. ``runs/drc_windows.py --die`` placed
each judged window on the grid and gives the first six columns below. The
time is the wall time of each draw on the shared machine.

.. list-table::
   :header-rows: 1

   * - seed
     - windows judged
     - new to the union
     - union
     - stock markers
     - other markers
     - time
   * - release111 (default draw)
     - 88
     - 88
     - 88
     - 71,783
     - 0
     - in the release run
   * - 41
     - 88
     - 58
     - 146
     - 67,561
     - 0
     - 17 min
   * - 42
     - 88
     - 36
     - 182
     - 68,311
     - 0
     - 17 min
   * - 43
     - 88
     - 21
     - 203
     - 70,755
     - 0
     - 25 min
   * - 44
     - 88
     - 17
     - 220
     - 68,620
     - 0
     - 25 min
   * - 45
     - 88
     - 13
     - 233
     - 68,402
     - 0
     - 25 min
   * - 46
     - 88
     - 8
     - 241
     - 70,281
     - 0
     - 24 min
   * - 47
     - 88
     - 8
     - 249
     - 70,463
     - 0
     - 24 min
   * - 48
     - 88
     - 10
     - 259
     - 68,670
     - 0
     - 24 min
   * - 49
     - 88
     - 2
     - 261
     - 71,962
     - 0
     - 27 min
   * - 50
     - 88
     - 5
     - 266
     - 69,744
     - 0
     - 26 min
   * - 51
     - 88
     - 5
     - 271
     - 68,087
     - 0
     - 25 min
   * - 52
     - 88
     - 5
     - 276
     - 65,956
     - 0
     - 17 min
   * - 53
     - 88
     - 2
     - 278
     - 71,512
     - 0
     - 20 min
   * - 54
     - 88
     - 4
     - 282
     - 67,838
     - 0
     - 19 min
   * - 55
     - 88
     - 0
     - 282
     - 70,085
     - 0
     - 25 min
   * - 56
     - 88
     - 2
     - 284
     - 70,628
     - 0
     - 45 min
   * - 57
     - 88
     - 2
     - 286
     - 69,834
     - 0
     - 24 min
   * - 58
     - 88
     - 1
     - 287
     - 70,324
     - 0
     - 24 min
   * - 67
     - 88
     - 3
     - 290
     - 69,592
     - 0
     - 26 min
   * - 68
     - 88
     - 4
     - 294
     - 68,725
     - 0
     - 23 min

Every draw passed, and no draw found a marker outside the rules that stock
blocks break. The stock markers (65,956 to 71,962 a draw) fall in 19
rules over all the draws, 15 to 19 of them in a draw.

The draws together judged 294 of the 437 windows. The map gives the
number of draws that judged each window (``.`` for none):

::

    18 1527++58982.1.....1...1
    17 678+++7895.12.....1..1.
    16 66+9+9+4+71.1.3........
    15 377+9++8+82731.11.1....
    14 2+7+75+8+5147..21.1.1..
    13 6998+++++++++2....2....
    12 653468+8++++332111.....
    11 52549697++87821...1....
    10 28849996645+42....1....
     9 469378849++74.........1
     8 36876688++8+3..1111....
     7 696+85759+762.1...1.1..
     6 3+7+95+5+68+4......11..
     5 8+7+83577+7+41..12.11..
     4 98+9234688575..11......
     3 49++7+6+69+8211......1.
     2 .66+776869892.....1....
     1 7987+594957411..1......
     0 677866545688111.....2..
       01234567890123456789012

The union grew fast at first and then hardly at all: the last ten draws
added 28 windows between them. Sign-off's draw favours the windows that
hold more signal wires, and the columns east of the logic (13 to 22) are
the macros, over which few signal wires run. Of the 242 windows that hold
logic cells, 239 were judged. The three left are column 0, row 2 on the
west edge (180 cells, crossed by the rerouted nets of the ECO's bridge
taps, and the only one of the ECO's 78 windows that no draw judged),
column 11, row 16 (2 cells) and column 11, row 18 (7 cells). Of the 195
windows without a logic cell, 55 were judged. The other 140 lie over the
macros, but for column 10, row 17, which holds only fill, and over the
macros most were judged by no draw and the rest by one to three, so
judging them all by more draws would take several hundred. We stopped
there, and the 143 windows left stand open. Over the macros they hold the
macros' pins, the supply straps of M8 and M9 and the few wires that cross
on M5 to M7.

Since no draw found a marker outside the stock rules, the ECO stage needed
no DRC fix, and the layout was not changed.

Survivors of the seeded draws
=============================

Seeds 31 and 32 of the mutant check on the ECO's configuration left 16
survivors in logic that release 1.1 does not change (``runs/eco01.rst``).
Each now has a directed case or an argument. A case joins one of the
twelve runs, so the design's own bench makes the catch. The cases are in
``tb/cheget_l1d_cases_main.svh`` and ``tb/cheget_l1d_cases_checker.svh``.
For each case the mutant was rebuilt from the draw's mutated design with the
new testbench and the run failed, and the design passed every run of both
copies.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 31 #4
     - bit 1 of the write-back count's sum stuck at 0
     - ``check_errors_back_to_back`` (``test=ecc``): three loads back to
       back each find a check-byte error in another word, so three
       write-backs queue. The mutant gives ``fault_lockstep``.
   * - 31 #15
     - bit 13 of the main copy's check-macro address at ``u_check_w1``
       stuck at 0
     - ``check_rows_sixteen_sets_apart`` (``test=ecc``): sets 70 and 86,
       whose check rows differ only in that bit, both fill way 1, and set
       70's lines must still read clean. The mutant gives an unexpected
       replay.
   * - 31 #17, 32 #11, 32 #25
     - the pseudo-LRU reset value in the main copy (17) and in the checker
       (11, mutant 90 of the default draw), and bit 4 of the main copy's
       pseudo-LRU write address (25)
     - ``victim_after_reset`` (``test=victim``), below. Each mutant gives
       ``fault_lockstep``.
   * - 31 #91
     - ``preset_n`` stuck at 1 in the bridge's PSLVERR
     - ``presetn_in_error_cycle`` (``test=apb_reset``): ``presetn`` falls
       in the cycle in which a write to an unmapped address ends with
       PSLVERR, and PSLVERR, PREADY and PRDATA must be 0 at once.
   * - 32 #1
     - the parity of the checker's tag-clear write stuck at 0
     - ``odd_tag_clear_cases`` (``test=tag``): a tag of odd weight through
       a stuck bit in each way, so the invalidating write sets the parity
       bit. The only earlier way-1 clear read a tag of even weight.
   * - 32 #27
     - ``rmw_half[28]`` inverted in the main copy's ``tag_info_line_valid``
     - ``invalid_dirty_victim`` (``test=tag``): a drain that reads both
       valid copies as 0 with good parity writes its way invalid and
       dirty, and a later miss must fill that way with no eviction.
   * - 32 #109
     - a weight term of the main copy's SECDED decoder inverted
     - ``errors_with_empty_low_nibble`` (``test=ecc``): single errors in
       data bits 34, 49, 54 and 55, whose columns (0x70, 0xB0, 0xD0, 0xE0)
       have weight three in the high nibble alone. The mutant returns a
       wrong word.
   * - 31 #92
     - ``kind == OP_TAG_CLEAR`` stuck at 0 in the checker's drain grant
     - argued, below
   * - 31 #93
     - ``q_valid`` stuck at 1 in the checker's ``r_use_correction``
     - argued, below (the same mutant as seed 13 #27 of release 1.0.1)
   * - 31 #98
     - ``q_load`` stuck at 1 in the checker's ``q_ignore``
     - argued, below
   * - 31 #104
     - ``evict_state == EVICT_CORRECT`` stuck at 1 in half 1 of the
       checker's eviction check bytes
     - argued, below
   * - 32 #18
     - group 6 of the lockstep compare stuck at no difference
     - argued, below
   * - 32 #31
     - ``cancel_reason[0]`` stuck at 0 in the checker's ``correction_ptr``
     - argued, below (as seed 14 #0 of release 1.0.1)
   * - 32 #103
     - the victim tag-wait condition stuck at 1 in the checker's
       ``ignore_ptr``
     - argued, below (as seed 14 #103 of release 1.0.1)

Seeds 33 to 36, drawn after the cases above, left 17 more survivors. The
second round of cases is in the same two files.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 33 #6
     - bit 2 of the uncorrected events stuck at 0 in the main copy's
       ``any_event``
     - ``lookup_and_drain_in_one_cycle`` (``test=tag``): a load finds ways
       0, 1 and 2 of set 53 dirty and failing parity while a drain of a word
       with a double error is checked in the same cycle, so four
       uncorrected events come at once. The case checks that the two meet.
   * - 33 #7, 34 #8
     - bit 7 of the syndrome in the checker's eviction decoder, stuck at 0
       in the weight-five column match and inverted in the flip
     - ``evicted_weight_five_errors`` (``test=ecc``): a dirty line gets a
       single error at each of data bits 56 to 63, one per weight-five
       column, and is evicted; 8 corrected events.
   * - 33 #21
     - bit 4 of the row of data macro way 3, bank 2 stuck at 1
     - ``data_rows_eight_sets_apart`` (``test=ecc``): all four ways of sets
       100 and 108, whose rows differ only in that bit, and reads of bank 2
       of way 3 in both.
   * - 33 #109
     - the checker's store-buffer entry takes a new way at every merge
     - ``merge_from_refilled_way`` (``test=tag``): a second store to a
       buffered word misses with its way ignored and merges from the
       refilled way; the entry keeps its old way, so the drain fails its tag
       check and both stores are dropped (1 corrected, 2 uncorrected).
   * - 34 #26, 34 #114
     - the pseudo-LRU reset of one set lost in the main copy (set 44 by a
       wrong reset address, set 119 by a lost reset)
     - ``victim_after_reset`` (``test=victim``), now on sets 44 and 119 too
   * - 35 #23
     - bit 0 of ``op_way`` stuck at 1 in the main copy's ``ignore_mask``
     - ``victim_fails_first_on_way_zero`` (``test=tag``): the victim, way
       0, reads good at the miss and fails only at the victim tag read after
       its own store drains; way 1 takes the line.
   * - 35 #29
     - byte 2 of the checker's forwarded mask stuck at 0
     - ``forwarded_bytes_over_error`` (``test=ecc``): a load with a single
       error in byte 2 takes byte 2 from a buffered store and byte 0 from the
       store just ahead of it, and is replayed with both.
   * - 33 #101, 33 #111, 34 #11, 34 #13, 36 #10, 36 #23, 36 #96, 36 #108
     - see below
     - argued, below

In the first form of the forwarding case the store buffer drained the word
in the cycle behind the load, read it before the corrected word was written
back, and counted the error a second time. The interface specification
(Registers, Error events) allows that, because the counters count reads
that found an error, so the case keeps the entry from draining until the
load is done, as the reference model counts one event.

The pseudo-LRU reset value was argued equivalent since ``runs/mutants01.rst``:
no victim choice reads a bit before a fill has written it, because an
unwritten bit means that a way below it is still invalid. That does not
hold. A tag clear writes back the partner half of the tag word as it was
read, so a read injection that the registers take between a parity
cancel's lookup and its clear read leaves a way that was never filled
stored as valid and dirty with good parity. ``victim_after_reset`` sets
``p[2]`` in four sets (66, 82, 99, 118) by a hit on way 2, resets the core,
fills ways 0 and 1 only, and then makes way 3 read valid and dirty in this
way with two INJ_READ writes, each timed to land in that window of a cancel.
A miss in which way 2 fails parity must then choose way 0, which needs
``p[2]`` as the reset left it. The case checks the edge at which the
registers take each write, so bad timing shows as a failure and never as a
silent pass. Mutants 17 and 25 failed at seeds 1, 2, 3, 9, 14 and 20 of
``test=victim``, and the design passed seeds 1 to 24.

Arguments
---------

Each argument names the state that would have to differ and why no
sequence of requests, fills, APB accesses, injections and resets reaches it.
The fan-out of each mutated cell was read in the mutated design.

* 31 #92: R holds ``OP_TAG_CLEAR`` only in the cycle after the clear is
  granted in ``STATE_CLEAR``, and the next state is then
  ``STATE_CLEAR_WAIT``. ``drain_request`` is 0 there (only IDLE, FORCE and
  VICTIM_DRAIN drive it), and no kill can end ``STATE_CLEAR`` early, since
  the kill that led to it flushed Q, R, D and C, ``req_ready`` is low and a
  reissue needs ``STATE_REISSUE``. The cell feeds only ``drain_grant``.
* 31 #93: ``r_use_correction`` differs only after a cycle with Q empty, when
  R holds no lookup, so way select and hit ignore it. A cycle later D holds
  no lookup, and every reader of ``d_use_correction`` is gated by
  ``is_lookup`` or ``is_load``, or by a kill or retire that needs
  ``c_request``.
* 31 #98: Q is valid only after an edge with ``q_load``, so whenever Q
  holds a request, ``q_ignore`` was loaded at that edge in both designs.
  Otherwise ``r_ignore`` and ``d_ignore`` are read only under a lookup, as
  in #93. The cell feeds only ``q_ignore``.
* 31 #104: the cell enables the shift of half 1's check bytes and words 2
  from 3 of the eviction buffer. They differ only on beats accepted in
  ``EVICT_SEND``, and every beat on ``l2_evict_data`` still takes its words
  from positions 0 and 1, which hold the right words at each turn. Half 1 is
  captured whole in the cycle that enters ``EVICT_CORRECT``, so the changed
  contents are never read.
* 32 #18: group 6 is ``difference[223:192]``, part of the compared SRAM
  write data of the check macros. The checker is the same logic as the main
  copy, with every input (requests, L2, the register port, macro read data
  after a read injection, the reset) passed through the same two-cycle lag,
  so the two sides differ in no enabled cycle but in bit 0, which lockstep
  injection flips (group 0). Only a hardware fault could make group 6
  differ, which is the purpose of the compare and no input can give.
* 32 #31: ``correction_ptr`` and ``correction_way`` matter only while
  ``correction_valid`` is set, from the ECC kill of load L to L's
  retirement. In that window L is the oldest request and its reissue can't
  be cancelled, so no younger request reaches C and no ROOM kill occurs.
* 32 #103: every reader of ``ignore_ptr`` is qualified by ``ignore_valid``,
  which a parity kill of P sets while loading ``miss_ptr`` with P, or a bad
  victim tag, where ``ignore_ptr`` takes ``miss_ptr`` anyway. Until P
  retires every kill is of P, so ``miss_ptr`` stays P, and ``ignore_valid``
  clears at P's retirement.

* 33 #101: ``clear_mask`` differs only if ``tag_info_valid`` is high in
  another state than ``STATE_VICTIM_TAG_WAIT``. It is high when D holds
  ``OP_TAG_INFO``, which the engine issues only in ``STATE_VICTIM_TAG``,
  whose grant moves to ``STATE_VICTIM_TAG_WAIT``. That state is left only
  on ``tag_info_valid`` or a kill, and no kill can come, because the kill
  that started the miss flushed every stage and ``req_ready`` stays low
  until ``STATE_REISSUE``.
* 33 #111 and 36 #96: the compare with ``OP_DRAIN`` is inverted in
  ``is_rmw(engine_kind)`` of ``engine_grant`` in the main copy (111) and
  the checker (96). ``engine_kind`` is never a drain, so the grant changes
  only for ``OP_TAG_INFO`` or ``OP_EVICT`` while R holds a read-modify-write.
  Those are requested only in ``STATE_VICTIM_TAG``, ``EVICT_LOW`` and
  ``EVICT_HIGH``, entered with no drain granted or active, and in them R
  holds only what the engine issued or nothing.
* 34 #11: ``!tag_we`` stuck at 1 in the read injection's tag match flips the
  tag read data of macro t in the cycle after a write of it. Nothing issues
  a tag read in the write cycle (engine and drain grants need no write
  slot, ``req_ready`` is low, and a reissue then is a correction load), so
  R then holds nothing or a correction load, whose parity is masked and
  which does not use the tag rows.
* 34 #13: ``r_kind`` is a drain only in the cycle after a ``drain_grant``,
  when the drain count is 1, so ``drain_busy`` and ``drain_active`` are high
  and every drain request term is 0. The changed compare is always masked.
* 36 #10: the first flop of the ``presetn`` synchronizer is never reset. It
  loads 1 at every ``pclk`` edge, so the APB side leaves reset at most one
  ``pclk`` edge earlier, while assertion stays asynchronous. A transfer in
  the first cycles after ``presetn`` is not lone, and the interface allows
  it up to 8 cycles (12 after a cut), which one cycle less still meets.
* 36 #23: the reset value of ``p[0]`` of set 66 becomes 1. Every hit or fill
  in a set writes ``p[0]``, so the reset value matters only before the
  set's first hit or fill. Until then only tag clears write its rows, and a
  clear leaves its own half invalid with good parity, so at least one way
  is invalid and passing, the victim is the lowest invalid way and ``p`` is
  not read. The injection of ``victim_after_reset`` does not help here:
  it needs a hit on way 2 before the reset and fills after it, which write
  ``p[0]``.
* 36 #108: the store buffer's drain count resets to 4 instead of 0. The
  entries and the candidate are reset too and no store can retire in the
  first cycle, so by the next edge the count is 0. Only ``drain_active`` is
  high meanwhile, which is read in the FORCE and VICTIM_DRAIN states, while
  the state is IDLE.

These arguments rest on reading the RTL and the mutated design. No formal
proof of them was run. The pseudo-LRU case covers six of the 128 sets, so
a mutant that loses the reset of one of the other sets survives a draw. A
set takes about 1,100 cycles in the case, so all of them would add 6 to 10
s to the twelve runs, which are already close to the 40 s that sign-off
aims at.

Mutant figures
==============

Each draw ran ``--only mutants --seed S`` on the ECO's configuration. A
release run can't be limited to one check, so the figure that binds at a
release is sign-off's own note of what the design's twelve runs catch
alone; "whole" counts the extra bench too.

.. list-table::
   :header-rows: 1

   * - draw
     - before, whole
     - before, own runs
     - after, whole and own runs
     - survivors after
   * - default
     - 30 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - none
   * - seed 31
     - 27 of 30, 15 of 20
     - 26 of 30, 15 of 20
     - 30 of 30, 16 of 20
     - 92, 93, 98, 104
   * - seed 32
     - 24 of 30 (FAIL), 18 of 20
     - 24 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 18, 31, 103
   * - seed 33
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 30 of 30, 18 of 20
     - 101, 111
   * - seed 34
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 11, 13
   * - seed 35
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - none
   * - seed 36
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 10, 23, 96, 108

"Before" is the testbench of commit 76919fb, the last of release 1.1: the
default draw from the whole run signoff06, seeds 31 and 32 run again on this
day, and seeds 33 to 36 run for this record. "After" is the release commit
5229a46: the default draw from its whole run signoff07 and the
seeded draws on the same sources. After the new cases the twelve runs catch
exactly what both benches catch in every draw, so the extra bench adds no
catch. Every draw meets both bars (26 of 30 and 14 of 20) by the design's
own runs alone; before, seed 32 missed the first.

The first round of cases answered the survivors of seeds 31 and 32. Seeds 33
to 36 were then drawn on the new bench and left 17 survivors, of which nine
are now caught by a second round of cases and eight are argued below, like
the first round's.

Release
=======

The release commit is 5229a46. From a clean clone of it, with ``build/``
linked to an empty folder, ``make signoff`` (run signoff07, 54 minutes)
rebuilt both layouts with the same hashes as release 1.1 (f55d1163,
6a9b9e08, DEF ec2cf066) and ran both configurations and the own checks:

.. list-table::
   :header-rows: 1

   * - item
     - ``cheget_l1d``
     - ``cheget_l1d_eco``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - own checks
     - 5 of 5
     - 5 of 5
   * - bench and gatesim
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches (signoff06)
     - 98.66%, 97.58% (98.5, 97.4)
     - 98.67%, 97.59% (98.5, 97.4)
   * - mutants (signoff06)
     - 30 of 30, 20 of 20 (30, 19)
     - 30 of 30, 20 of 20 (30, 19)
   * - lookups per 1,000 cycles, hit, replay and corrected latency
     - 1,000, 4, 5, 9
     - 1,000, 4, 5, 9
   * - the twelve runs in Verilator (``rtl_simulation_s``)
     - 39.6 s
     - 38.7 s

The twelve runs took 34 s together in ``make bench-verilator`` on a lightly
loaded machine and 39 s in signoff07, beside mutant and DRC draws, just
under the 40 s that sign-off aims at.
Every layout figure is that of signoff06: setup +86.4 ps at SS, hold
+9.8 ps at FF, drop 1.65% and 2.10%, skew 68.4 ps at SS and 46.7 ps at FF
in the clock report, cells added 30, moved, removed and resized 0, nets
rerouted 89.

``signoff run signoff/cheget_l1d_eco.toml --release`` on the same build
(run release111) gave SIGNOFF PASS (30 passed, record 19 of 19, 11 minutes), with mutants of 30 of 30 and 20 of 20,
equal to the whole run's. The same with ``signoff/cheget_l1d.toml``, the
layout of release 1.0.1 with the new testbench, gave SIGNOFF PASS (29
passed, 30 of 30 and 20 of 20). No figure that ``runs/signoff.csv`` records moved
(the bench figures, areas, exceptions, power, slacks, cell and endpoint
counts and wire length are those of signoff06), so no new record was
written. Sign-off refuses ``--record`` together with ``--release``.

CI (``.ci/run``) from a fresh clone of 5229a46 with an empty HOME passed 9
of 9 steps in 6 minutes 14 s, beside one DRC draw; the function step
(lock, design, bench, coverage and mutants of ``cheget_l1d``) took 178 s and
the ECO's step 56 s.

What was not run
================

* The DRC windows that no draw judged (above), among them window (0, 2)
  of the west edge, which the ECO's rerouted bridge nets cross.
* A formal proof of the arguments for the mutants that survive.
* The hand-off set was not built again. Its files are built from the
  layout, the netlists and the constraints of release 1.1, which did not
  change; only its manifest would name the new commit and run.
* ``make model`` (the protocol models are unchanged) and ``make gate-sim``
  (sign-off's gatesim ran every run on both netlists).
