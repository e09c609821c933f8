======================================
eco01: release 1.1 as a functional ECO
======================================

Release 1.1 changes one rule of the register file. Up to release 1.0.1 the
error record (ERR_INFO, ERR_ADDR_LO, ERR_ADDR_HI) described the last event,
so a corrected event that followed an uncorrected one overwrote its syndrome
and address before the safety island's software, which reads the record
after a ``fault_uncorrected`` pulse, got to them. From 1.1 the record keeps
an uncorrected event until software writes ERR_INFO, which clears the three
registers without PSLVERR, and an event in the cycle of that write is
recorded. Counters, fault lines and injection are unchanged, and both copies
change alike. The interface specification (Registers, Error events) gives
the rule and says in one place what 1.0.1 did.

The change was made as an ECO on the routed database of release 1.0.1,
whose RTL, testbench, model, constraints and layout scripts stay as they
were, so ``make`` still rebuilds that database (routed netlist hash
f55d1163).

The patch
=========

``eco/rtl.patch`` changes ``cheget_regs``: the record's flops load under
``info_record = any_held && (!(info_valid && info_uncorrected) || info_clear)``
and clear under ``info_clear``, a write of ERR_INFO, which is now writable.
``eco/model.patch`` and ``eco/tb.patch`` change the reference model and the
testbench alike. ``make eco-src`` applies the three to a copy of the sources
in ``build/eco/src``, which ``make eco-synth`` synthesizes with the
unchanged script. The patched synthesis has 47,523 cells against 47,519.

The layout stage ``flow/eco.tcl`` starts from ``build/layout/final.odb`` and
writes ``build/eco/layout``. The block has no spare cells, and no start cell
may move or go, so the change could not be made in metal alone: the stage
writes the gates of the patch by hand and places them in the sites that
fill held. In each copy it adds:

=============================  ======================================================  ==============================================================
Gates                          Function                                                Inputs
=============================  ======================================================  ==============================================================
``clear_*`` (6), ``no_clear``  ``no_clear``, low for a write of ERR_INFO (0x00C)       access registers' buffer trees, at the taps nearest the record
``held``                       valid and uncorrected                                   the record's own flops
``no_record``                  not (reset released, any_held and (not held or clear))  ``held``, ``no_clear``, any_held, the copy's reset
``record``                     its inverse                                             ``no_record``
``no_update``                  enable term without reset                               any_held, ``held``, ``no_clear``
``error``                      PSLVERR masked for the write                            old error data, ``no_clear``
=============================  ======================================================  ==============================================================

The checker copy adds ``update`` (its clock gates' enable gate takes
any_held through an inverter) and ``keep``, for its two record flops that
synthesis left on the free clock with an AO33 enable mux. The existing gates
are rewired, found by query from the record's flops: the inverted-reset
input of each field's NOR takes ``no_record``, the valid flop takes
``record``, the clock gates' enable gate takes ``no_update`` in place of
any_held, and the PSLVERR flop takes ``error``. Where a buffer or inverter
of the reset tree fed nothing but such inputs, its own input moved instead,
so that no cell is left without loads: the reset tree was cut at 36 pins in
the main copy and 45 in the checker, for 52 and 50 NOR inputs. The
patched RTL's synthesis is the reference that proves this netlist (below).

The stage locks every start cell, legalizes the 26 gates in their copy's
region, routes them globally and repairs slew, load, setup and hold with
every start cell and net held by dont_touch, so that only the new logic may
change. Repair resized new gates (2 for slew and load, 12 for setup) and
added 4 buffers on two of the new nets; hold needed nothing. The nets whose pins changed are routed again; fill is
restored and the GDS streamed.

The stage finds each structure by query and stops with an error on one
that its rules do not cover. At its end it checks that no start cell moved,
went or changed master, and that every new cell stands in its copy's region.
Both checks were seen to fail once on a bad input, in scratch copies of the
stage: with one start cell moved by 0.216 um before the end ("eco: start
cells moved or removed", exit 1), and with ``u_main/eco_clear_high_gate``
put into the checker's group ("eco: new cells outside their copy's region",
exit 1).

The stage's own timing on its extraction, with both corners loaded, gave
+74.2 ps of setup and +8.9 ps of hold. The new logic's worst setup path runs
from the bridge's ``reg_req`` through the decoder, ``no_record`` and the
converted reset buffers to ``u_main/u_regs.info_addr[32]`` with 117.8 ps to
spare, and its worst hold path has 62.9 ps.

Layers
------

The new cells stand in sites that fill cells held, so the change reaches
the base layers as well as M1 pins and the signal wires: sign-off's wire
lengths moved on every signal layer, M2 to M7 (811,229 to 812,569 um in all,
714,713 to 715,278 vias), and M8 and M9, the supply mesh, are unchanged. A
metal-only change would have needed spare cells, which the block does not
have, and the cut reset branches and the decoder need new gates in both
copies.

Tests
=====

The directed cases run in ``+test=err_hold`` (an extra run of the ECO's
configuration) and again at the end of ``+test=apb``, so that the twelve
runs of the design file cover them. Each prints its own line. The release
commit has cases a to g; case h, and way 3 in the records of the others,
came after a seeded mutant draw (see Seeded mutant draws). With the patched
testbench and model of the release, in both simulators and with the seeds 1
to 5 and 7:

====  ===========================================  ==================================  ============
Case  Sequence                                     1.0.1 RTL                           Patched RTL
====  ===========================================  ==================================  ============
a     uncorrected, then corrected: address held    FAIL, 5 checks                      PASS
b     two uncorrected: the first held              FAIL, 11 checks                     PASS
c     corrected, then uncorrected: replaced        FAIL, 7 checks (its first clear)    PASS
d     clear, then the next event                   FAIL, 8 checks                      PASS
e     clear and an event in the same cycle         FAIL, 15 checks                     PASS
f     read after a write of any value, no PSLVERR  FAIL, 35 checks                     PASS
g     core reset with an event held                FAIL, 4 checks (the hold after it)  PASS
====  ===========================================  ==================================  ============

With the later testbench all eight cases fail on the 1.0.1 RTL (case h, a
clear of a tag event, with 8 checks) and pass on the patched RTL, in both
simulators, with the same counts for a to g.

Case c fails on 1.0.1 only at its opening clear, because replacing a
corrected event is what 1.0.1 did too; case g fails only at its last step,
the hold after the reset, because the reset cleared the record in 1.0.1 as
well. Case e lands the write in the cycle of the third of five back-to-back
double-error loads. The run checks that from outside the block each time: a
write of UNCORR_COUNT planned the same way must leave 3, the events of the
write's cycle and the two after, and it does on both RTLs.

The whole patched testbench passes: the twelve runs, the nine extra runs and
``err_hold`` in both simulators, and the 21 runs again with the seeds 1 to 5
(210 runs). Every log but that of ``+test=apb`` equals the 1.0.1 one, and
the workload prints the same figures: 1,000 lookups per 1,000 cycles, hit 4,
replay 5 and corrected word 9 cycles.

Sign-off and checks
===================

``make signoff`` from a clean checkout at commit 36f6fc0 (run signoff06)
rebuilt the released layout (routed netlist hash f55d1163) and the ECO
(``build/eco/layout/final.v`` hash 6a9b9e08, the same as in the working
build), ran both configurations and the own checks on both layouts, and
took 92 minutes.

===============================  ==========================  ==========================
Item                             ``cheget_l1d`` (1.0.1)      ``cheget_l1d_eco`` (1.1)
===============================  ==========================  ==========================
verdict                          SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
own checks                       5 of 5                      5 of 5
frozen                           not applicable              6 of 6, no change
cells added and removed          -                           30, 0
cells resized and moved          -                           0, 0
nets rerouted                    -                           89
mutants, all and control         30 of 30, 19 of 20          30 of 30, 19 of 20
coverage, lines and branches     98.5%, 97.4%                98.5%, 97.4%
===============================  ==========================  ==========================

Lines of the ECO's part of the run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 520 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1461 s
   PASS  rtl          7 of 7 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1503 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cheget_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals item reads cells_moved 0, cells_added 30, cells_resized 0 and
nets_rerouted 89, each within its bound. The record check compared nothing
for the ECO, since ``--record`` wrote its first rows, which
``runs/signoff.csv`` now holds. The base's figures equal those of signoff05
in every item but the simulation time. The ECO's goals were set from the patch before its first
run: at most 42 cells added, 338 nets rerouted, none moved or resized.

The equiv check proves the ECO's netlist equal to the patched RTL's
synthesis, and the rtl check matches it with the patched RTL. As in 1.0.1,
the rtl check's proof is not complete: 2,733 of 43,626 compare points
(2,732 in 1.0.1) rest on random cycles, mostly the macros' inputs and the
compare's delay registers. The one more is the main copy's
``u_check.c_null`` register, outside the changed logic. ``make eco-equivalence`` proves the netlist equal to the patched
RTL in full: EQUIVALENT, exit 0. The gatesim check ran every run of the
patched testbench on the patched synthesis and on the ECO's netlist.

Mutants of the patched design: the draw holds two in the changed logic,
``info_clear`` inverted as the condition of the clear (caught by the
workload) and ``write_access`` stuck at 0 in the checker copy's
``info_clear`` (caught by ``+test=apb``). The only survivor is mutant 90,
the pseudo-LRU reset value in the checker copy, which is the equivalent
mutant of ``runs/mutants01.rst``.

Before and after
----------------

Sign-off figures of signoff06 for each mode and corner, and the own checks
that the same make ran. TNS is 0 everywhere, since no slack is negative.

================================  ========================  ========================
Figure                            1.0.1                     1.1 (ECO)
================================  ========================  ========================
setup, func SS / TT / FF (ps)     +86.4 / +241.7 / +299.6   +86.4 / +242.6 / +300.8
hold, func SS / TT / FF (ps)      +28.8 / +18.5 / +9.8      +28.0 / +18.5 / +9.8
setup, shift SS / TT / FF (ns)    +5.402 / +5.590 / +5.688  +5.402 / +5.590 / +5.687
hold, shift SS / TT / FF (ps)     +28.8 / +18.5 / +9.8      +28.0 / +18.5 / +9.8
standard cells                    64,489                    64,519
hold buffers, share of cell area  6,269, 5.24%              6,269, 5.23%
SLVT cells                        4,560 (7.07%)             4,562 (7.07%)
cell area (um2)                   9,771.0                   9,774.1
skew, SS / FF (ps)                68.4 / 46.7               68.4 / 46.7
insertion, SS / FF (ps)           253.9 / 172.2             253.9 / 172.3
drop, VDD / VSS                   1.65% / 2.10%             1.65% / 2.10%
power (mW)                        75.88                     75.88
DRC, router violations            0, 0                      0, 0
stock DRC markers in the draw     71,756 in 17 rules        71,783 in 18 rules
================================  ========================  ========================

The SS hold slack that moved, from 28.8 to 28.0 ps, is the same path, the
input ``l2_fill_data[94]`` into the lag, whose delay from the port and whose
capture clock are unchanged. Its input delay counts from the register
nearest the mean clock arrival, and that reference moved from
``u_checker/u_fill.g_half[1].word[1][29]`` (194.6 ps) to
``u_lag/stage_one[20]`` (193.8 ps), as the mean arrival moved by less than
0.1 ps. The stock markers are those of rules that stock blocks break too,
and sign-off judges none of them.

Release run
-----------

``signoff run signoff/cheget_l1d_eco.toml --release`` on the same build
ended SIGNOFF PASS, 30 passed, with the record check comparing the 19
figures of ``runs/signoff.csv``. At a release the extra bench does not
count, so the mutants are 29 of 30 and 18 of 20, the same three survivors as
for release 1.0.1: the two bridge mutants that only the runs at other clock
ratios catch (``runs/mutants02.rst``) and the equivalent mutant 90.

Hand-off
========

``make handoff HANDOFF_RUN=signoff06`` built the set of release 1.1 in
``build/eco/handoff`` from the ECO's layout and views (16 files and the
manifest), with the reference registers of the ECO's sign-off run
(``u_lag/stage_one[20]`` and ``u_bridge/hold_wdata[5]`` at SS,
``u_compare/main_delay_two[181]`` and ``u_bridge/hold_wdata[8]`` at FF).
The manifest names the commit as 36f6fc0-dirty, because the sign-off run's
``--record`` had just written the ECO's rows into ``runs/signoff.csv`` of
that checkout; no other file differed. ``make handoff-timing`` timed the set
alone in OpenSTA and compared it with the ECO's sign-off run: 0 of 88
figures flagged, and every difference 0.0 ps.

.. code-block:: text

   func   SS      worst setup              +86.4     +86.4     +0.0
   func   SS      worst hold               +28.0     +28.0     +0.0
   func   FF      worst setup              +300.8    +300.8    +0.0
   func   FF      worst hold               +9.8      +9.8      +0.0
   shift  SS      worst setup              +5402.4   +5402.4   +0.0
   shift  FF      worst setup              +5687.1   +5687.1   +0.0
   handoff_timing: 88 figures compared, 0 flagged

``make handoff-1.0.1`` builds the set of release 1.0.1 from the released
layout and its own sign-off run; in the same build it wrote its 16 files and
manifest to ``build/handoff``. ``make handoff-timing-1.0.1`` was not run
there.

DRC draws
=========

Sign-off's deck judges 88 of the die's 437 windows in a draw. The new cells
and the 89 nets with other wires lie in 78 windows (``runs/drc_windows.py``,
which places each window of a run on the deck's 23 by 19 grid). Eight draws
ran on the ECO's layout: the one of the whole run and seven seeded ones,
``signoff run signoff/cheget_l1d_eco.toml --only drc --seed S`` with seeds
21 to 27, each with its own ``--out``, three or four side by side. Every
draw passed with no marker outside the stock rules.

The eight draws judged 73 of the 78 windows, and every window that holds a
new cell. Five were not judged: the windows at column 0, rows 2, 6, 8 and 9,
and column 1, row 10, on the west edge, which only the rerouted QN nets of
the bridge's access registers (``u_bridge/_0033_`` to ``_0044_``, the new
taps of the main copy's decoder), ``scan_in[0]`` and three neighbouring nets
cross. They hold no new cell, and the draws ran on the layout of the working
build, whose DEF is the same file as that of signoff06.

Seeded mutant draws
===================

After the release run, two seeded draws of the mutant check ran on the
patched design (``--only mutants --seed S``, seeds 31 and 32, with the extra
bench), as probes.

==========  ================  ================  ==================================
Seed        All               Control           Verdict
==========  ================  ================  ==================================
31          27 of 30 (90%)    14 of 20 (70%)    pass, at the control bar
32          24 of 30 (80%)    18 of 20 (90%)    FAIL: all under 85%
==========  ================  ================  ==================================

One survivor lies in the logic that release 1.1 changed: seed 31's mutant
100, ``info_clear`` stuck at 0 as the condition of the clear in the checker
copy's ``info_way``. The directed cases never clear a record whose way is
not 0, so the checker's stale way never reaches its read data, which the
lockstep compare would see. The cases were then strengthened (commit
4bc8870): the record lines fill way 3, the corrected event is aimed at way
3, and a new case h records a corrected tag event (ERR_INFO 0x1D) and clears
it, so every field of the record is nonzero at some clear and each clear is
followed by reads. Seed 31 again then caught mutant 100 with ``+test=apb``,
a run of the design file (control 15 of 20, and 75% by the design's own
bench, against 70% before); the other survivors of that draw were the same.
At the same commit the function checks of the ECO's configuration passed
again (``--only lock,design,bench,coverage,mutants,gatesim``): bench 16 of
16, coverage 98.5% and 97.4%, gatesim 24 of 24, mutants 30 of 30 and 19 of
20 with mutant 90 the only survivor.

The other survivors lie in logic that 1.1 does not change, and stand open:

* seed 31: 4, bit 1 of the write-back count's sum stuck at 0; 15, bit 13 of
  the main copy's check-macro address stuck at 0 at ``u_check_w1``; 17, the
  pseudo-LRU reset value in the main copy; 91, ``preset_n`` stuck at 1 in
  the bridge's PSLVERR; 92, ``kind == OP_TAG_CLEAR`` stuck at 0 in the
  checker's drain grant; 93, ``q_valid`` stuck at 1 in the checker's
  correction select; 98, ``q_load`` stuck at 1 in the checker's
  ``q_ignore``; 104, ``evict_state == EVICT_CORRECT`` stuck at 1 in the
  checker's fill check bits.
* seed 32: 1, the parity ``^body`` stuck at 0 in the checker's
  ``rmw_write``; 11, the pseudo-LRU reset value in the checker copy (the
  equivalent mutant 90 of the default draw); 18, one group's difference
  stuck at 0 in the compare's ``group_mismatch``; 25, an address bit of the
  main copy's pseudo-LRU write; 27, ``rmw_half[28]`` inverted in the main
  copy's ``tag_info_line_valid``; 31, ``cancel_reason[0]`` stuck at 0 in the
  checker's ``correction_ptr``; 103, the victim tag-wait condition stuck at
  1 in the checker's ``ignore_ptr``; 109, a weight term of the main copy's
  SECDED decoder inverted.

Seed 32's draw misses the bar for all mutants, 24 of 30 against 26. Its
survivors have no test yet. Mutant 18 in particular shows that no run
gives a mismatch that only one group of the lockstep compare would catch.

Not run
=======

The protocol models did not run (their files are unchanged). ``make
gate-sim`` did not run on the ECO's netlist; sign-off's gatesim did. The
mutant draws of other seeds did not run on the patched design. The five DRC
windows above were not judged.
