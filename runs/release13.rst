release13: a 1000 MHz grade, spare cells and hold repair on the extracted routes
=================================================================================

Release 1.3 is commit 7a795a7. It adds a 1000 MHz speed grade
(``cheget_l1d_1000``) beside the 850 MHz grade (``cheget_l1d``), both built
from the same RTL, flow scripts, outline and pins, and gives both layouts
spare cells and a stage that repairs hold on the routed and extracted
layout. The RTL, the testbench, the reference model and the 850 MHz limits
are those of release 1.2. The 1000 MHz limits were taken from the lock in
the first commit of the release.

From a fresh clone of 8e84998, with ``build/`` linked to an empty folder,
``make signoff`` (run signoff10, 46 minutes for both grades) gave SIGNOFF
PASS for each grade, 28 passed with an empty pending list, and the five own
checks passed for each. The two later commits change only
``tools/README.rst`` and the hand-off script ``flow/handoff_sdc.tcl``, which
had refused the 1000 MHz SDC's title line, and neither is an input of any
stage. The clone was moved to 7a795a7, the hand-off set of each grade was
built and timed there from signoff10's folders, and then ``signoff run
--release`` gave SIGNOFF PASS for each grade on the same build (runs
release13, 21 minutes, and release13_1000), one after the other:

.. code-block:: text

   release13 (cheget_l1d, 21 minutes)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=45731 cell_area_um2=8933.9 power_mw=71.409 period_ns=1.176 setup_slack_ns=0.06022 hold_slack_ns=0.00884 logic_power_mw=16.642
   SIGNOFF PASS cheget_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   release13_1000 (cheget_l1d_1000, 22 minutes)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=46316 cell_area_um2=9003.4 power_mw=83.832 period_ns=1 setup_slack_ns=0.031761 hold_slack_ns=0.009489 logic_power_mw=19.666
   SIGNOFF PASS cheget_l1d_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   own checks of signoff10, 850 MHz, then 1000 MHz
   scan_shift: PASS
   clock_report: PASS at SS, skew 76.8 ps, insertion 295.0 ps
   clock_report: PASS at FF, skew 63.8 ps, insertion 199.4 ps
   cell_mix: PASS, hold buffers 2.08% of area (2228 cells), SLVT 4.12% of 53680 cells
   check-targets: 5 passed, 0 failed
   scan_shift: PASS
   clock_report: PASS at SS, skew 63.3 ps, insertion 288.3 ps
   clock_report: PASS at FF, skew 50.2 ps, insertion 190.6 ps
   cell_mix: PASS, hold buffers 2.83% of area (3105 cells), SLVT 8.78% of 55040 cells
   check-targets: 5 passed, 0 failed

The ``--record`` of ``make signoff`` left ``runs/signoff.csv`` as committed,
since the working build of signoff09 had recorded the same figures, and the
release runs' record check compared them.

Both grades
-----------

The 1.2 column is the release layout of 1.2 (signoff08). The 850 MHz and
1000 MHz columns are signoff10, with the own checks of the same make. Slacks
are the worst of each mode and corner, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.2 (850 MHz)
     - 1.3, 850 MHz
     - 1.3, 1000 MHz
   * - setup, func, SS / TT / FF
     - >= 0
     - +56.5 / +192.9 / +260.8
     - +60.2 / +204.0 / +269.9
     - +31.8 / +180.2 / +228.6
   * - hold, func, FF / SS / TT
     - >= 0
     - +5.4 / +11.2 / +8.7
     - +8.8 / +29.6 / +20.3
     - +9.5 / +20.3 / +16.4
   * - shift setup SS, hold FF
     - >= 0
     - +5.47 ns, +5.4
     - +5.47 ns, +8.8
     - +5.46 ns, +9.5
   * - skew SS / FF (flops and macro clock pins)
     - <= 80
     - 71.7 / 53.8
     - 76.8 / 63.8
     - 63.3 / 50.2
   * - insertion SS / FF
     - <= 350
     - 290.9 / 196.8
     - 295.0 / 199.4
     - 288.3 / 190.6
   * - standard-cell power (mW)
     - 18.0 / 21.2
     - 16.52
     - 16.64
     - 19.67
   * - power with the macros (mW)
     -
     - 71.27
     - 71.41
     - 83.83
   * - cell area (um2)
     - 9,300 / 9,800
     - 8,904.4
     - 8,933.9
     - 9,003.4
   * - hold buffers, share of cell area
     - < 10%
     - 2.44% (2,633)
     - 2.08% (2,228)
     - 2.83% (3,105)
   * - SLVT share of cells
     - <= 25%
     - 3.57% of 53,416
     - 4.12% of 53,680
     - 8.78% of 55,040
   * - drop VDD / VSS
     - <= 3%
     - 1.65% / 1.92%
     - 1.60% / 1.89%
     - 2.04% / 1.97%
   * - synthesized / placed cells
     - 96,000 (size check)
     - 45,731 / 53,416
     - 45,731 / 53,680
     - 46,316 / 55,040
   * - lookups per 1,000 cycles, latencies
     - 1,000, 5 / 6 / 10
     - 1,000, 4 / 5 / 9
     - 1,000, 4 / 5 / 9
     - 1,000, 4 / 5 / 9
   * - coverage, lines / branches
     - 90%
     - 98.7% / 97.6%
     - 98.7% / 97.6%
     - 98.7% / 97.6%
   * - mutants, all / control
     - 26 of 30, 14 of 20
     - 30 / 20
     - 30 / 20
     - 30 / 20
   * - die, utilization at the start
     - 40,740 um2, 56%
     - 40,737, 55.3%
     - 40,737, 55.3%
     - 40,737, 55.4%
   * - DRC, LVS, router
     - clean
     - 0
     - 0
     - 0

The two goals of each grade are met: 16.64 mW and 8,933.9 um2 at 850 MHz
(at most 18.0 mW and 9,300 um2), 19.67 mW and 9,003.4 um2 at 1000 MHz (at most
21.2 mW and 9,800 um2). The 1000 MHz grade synthesizes to 585 more cells than
the 850 MHz one (46,316 against 45,731), 1.3%, far inside the size check's
ceiling of 96,000 (design review DR-16), and places 1,360 more, mostly hold
buffers (3,105 against 2,228). Both grades' pin files equal the hand-off pin
file of release 1.2 byte for byte (sha256 b58f9799), and both dies are
224.856 x 181.17 um.

Cell area and buffers by kind, from ``runs/power_cells.tcl`` and
``runs/power_split.py`` on the final layouts (um2, cells in parentheses):

.. code-block:: text

   kind            1.3, 850 MHz        1.3, 1000 MHz
   flop            4,765.9 (13,029)    4,764.3 (13,029)
   clock gate         40.4 (126)          40.4 (126)
   logic           3,408.8 (32,800)    3,445.4 (33,385)
   tie                25.2 (577)          25.2 (575)
   clock tree        108.8 (782)         110.3 (791)
   repair buffer     344.2 (3,505)       309.5 (3,396)
   hold buffer       185.8 (2,228)       255.0 (3,105)
   port buffer        54.7 (633)          53.3 (633)
   area by Vt      R 8,194.9, L 425.4, SL 313.6    R 7,600.5, L 758.9, SL 643.9

The flops include the 22 spare flops and the logic the 209 spare gates of
each grade, and the ties their 539 tie cells.

1000 MHz: analysis and changes
------------------------------

``runs/speed01.rst`` timed the layout of release 1.2 at 1.0 ns with the
1000 MHz budgets, on sign-off's parasitics: -119.5 ps, TNS -75.4 ns, 1,869
failing endpoints, mostly the drain's write data into the macros (S3) and
the lag and compare (S5). Every path group of that analysis failed or came
within 9 ps, and the worst paths lost 35 to 62 ps to the derate on the
unshared part of the tree, while their cells were mostly RVT.

The first idea that the analysis pointed to was the cheapest: let synthesis
and the repairs see the grade's own period, since the 850 MHz layout was
only repaired to 1,176 ps and its binding paths were RVT (S3, S4, S2). The
trials, each judged by sign-off with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - trial
     - change, on top of the one before
     - setup SS (ps)
     - hold FF (ps)
     - cell area (um2)
   * - speed01
     - layout of release 1.2, timed at 1.0 ns
     - -119.5
     - not timed
     - 8,904.4
   * - speed02
     - release 1.2's synthesis, every layout stage with the 1.0 ns SDC
       (S2 to S5: repair sizes and swaps Vt on the binding paths)
     - +42.7
     - +5.7
     - 8,983.0 (flow's figure)
   * - speed03
     - synthesis with the 1.0 ns SDC too (S2, S4, S12: logic mapped for the
       clock)
     - +58.7
     - +7.1
     - 8,992.8
   * - signoff09, 1000 MHz
     - spare cells and the hold stage, as in both grades
     - +31.8
     - +9.5
     - 9,003.4

The grade's own constraints gave 178.2 ps at SS against speed01 (162.2 from
the repairs of the layout stages, 16.0 from synthesis), and no change to the RTL, the architecture or
the flow's settings was needed: every limit of the 1000 MHz grade is met with
the settings of the 850 MHz grade. No RTL change was made, so the 850 MHz
grade needed no rebuild for one. The spares and the hold stage cost the
1000 MHz grade 26.9 ps of setup. They do not lie on any reported path, and
the loss comes from the tree and the repairs coming out differently around
them (the 850 MHz grade gained 3.7 ps from the same change). Setup stays 31.8
ps above the bar, so the examples of the specification (tree tightening
against the macro arrivals, placement of the tag and way-select logic,
logic moved across registers) were not tried.

The same analysis on the release layout of the 1000 MHz grade (speed analysis
of signoff09's database and SS parasitics, the same DEF as signoff10):

.. code-block:: text

   row  group                                         before (speed01)           after (release)
                                                      worst     TNS    failing   worst   failing
   S1   macro read to lookup and lag registers        -34.0    -230.9    16      +87.6    0
   S2   lookup, check and replay                      -49.3    -462.8    22      +87.5    0
   S3   into the macros (drain, fill, address)       -112.3  -36658.3  1070      +45.3    0
   S4   fill, eviction and pseudo-LRU                -109.2   -1183.4    47      +55.2    0
   S5   lag and compare                              -119.5  -27494.9   541      +31.8    0
   S6   request inputs                                +69.7       0.0     0      +59.5    0
   S7   response outputs                             +150.0       0.0     0     +189.5    0
   S8   L2 inputs                                      -8.5     -16.0     2     +103.1    0
   S9   L2 outputs                                     +8.4       0.0     0      +99.3    0
   S10  fault outputs                                 +40.8       0.0     0     +145.7    0
   S11  APB                                         +5557.7       0.0     0    +5577.1    0
   S12  all else                                     -107.3   -9854.0   205      +54.0    0

The worst path is now S5, ``u_checker/u_lookup.d_word[51]`` into
``u_compare/difference_held[212]``, 23 stages with 328.8 ps of SLVT and
443.7 ps of LVT cells, which lose 42.9 ps of skew between launch and capture.
The macro clock pins lie from 227.8 to 251.8 ps (midway, SS) against flops
from 210.6 to 269.0 ps, mean 241.4 ps.

Port groups of the 1000 MHz release layout against the scaled budgets of its
SDC and against the 850 MHz budgets held as absolute times (design review
DR-14). Against the held figures only the request inputs miss, by 10.5 ps.

.. code-block:: text

   group              budget  worst slack  failing |  held budget  worst slack  failing
   request inputs       400      +59.5        0    |      470         -10.5         2
   response outputs     451     +189.5        0    |      530        +110.5         0
   L2 inputs            544     +103.1        0    |      640          +7.1         0
   L2 outputs           544      +99.3        0    |      640          +3.3         0
   fault outputs        451     +145.7        0    |      530         +66.7         0
   APB                 4000    +5577.1        0    |     4000       +5577.1         0

Hold repair on the extracted routes
-----------------------------------

The new stage ``flow/hold.tcl`` runs between route and final. It extracts the
routed layout as sign-off does (the platform's rules, sign-off's cut
resistances, one SPEF read for each corner), reads the constraints after the
SPEF, because the port budgets take their reference register from the clock
arrivals at that moment, and repairs hold at SS and FF with 10 ps over the
SDC's hold uncertainty and 10 ps of setup margin. Only the new and resized
cells are legalized, the changed nets are routed again, and the stage fails
on a router or antenna violation or a negative hold. A cell that stays in
place keeps its region: the first run stopped with DPL-0033 on a repair
buffer that region assignment had moved into the main region's group.

On the layout of release 1.2 (trials hold01 and hold02, sign-off ``--only
timing``), a margin of 8 ps left +6.9 ps at FF and 10 ps left +10.2 ps (SS
+20.1, TT +16.3), with setup unchanged at +56.5 ps and 15 buffers. The
stage's extraction reads FF hold within 3.7 ps of sign-off's per endpoint,
with about 7% more capacitance, which is why the margin is 10 ps. In the
release layouts:

.. code-block:: text

   grade     stage before (SS / FF)   stage after (SS / FF)   buffers, resized   sign-off FF
   850 MHz   +22.6 / +1.3             +28.5 / +10.0           72, 23             +8.8
   1000 MHz  +20.7 / +4.6             +20.7 / +10.5            6,  9             +9.5

Sign-off reads 1.2 and 1.0 ps less than the stage at FF, inside the
per-endpoint spread measured on 1.2. The margin at FF no longer rests on the
global-route estimates: the worst endpoints before the stage would have
closed with +1.3 and +4.6 ps by the stage's own reading.

Spare cells
-----------

The spare stage (``flow/spares.tcl``) runs between the legal placement and
timing repair in both grades: 11 clusters of 22 gates and flops, each input
on a tie cell of its own, 781 cells and 53.1 um2 in all (``doc/plan.rst``,
Spare cells, gives the mix, the places and how a fix uses them). Each
grade's final stage writes ``cheget_l1d_spares.csv``, and the hand-off set
carries it. On the placement of release 1.2 (trial spares01, sign-off
``--only logic,timing,placement,routing``) every check passed, equivalence
proved all 13,007 registers, and no timed path passes a spare. The first
whole run with spares (signoff09) failed the scan shift check on the 22 spare
flops, which have no scan twin. The check now lists a flop named ``spare_*``
whose inputs all sit on tie cells as a spare, and fails every other flop
without a scan twin. It was seen to fail on a copy of the 850 MHz DEF in
which one spare flop's clock was taken off its tie cell.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff10`` and ``make handoff GRADE=1000
HANDOFF_RUN=signoff10`` built each grade's set (17 files and the manifest;
the spare cell list is new), and ``make handoff-timing`` timed each alone, a
fresh OpenSTA session for each mode and corner that reads only the set's
netlist, SPEF and SDC with the kit's and the macros' Liberty. Each gave all
of its 88 figures equal to sign-off's (0 flagged, every difference 0.0 ps).
Port groups in the functional mode, setup and hold in ps:

.. code-block:: text

   ports              850 MHz SS         850 MHz FF        1000 MHz SS        1000 MHz FF
   request inputs     +179.4 / +29.6     +409.0 / +9.4     +59.5 / +73.3      +296.0 / +25.9
   response outputs   +240.6 / +162.4    +413.4 / +63.1    +189.5 / +151.5    +356.4 / +59.4
   L2 inputs          +128.6 / +36.1     +293.8 / +9.5     +103.1 / +54.5     +241.2 / +21.4
   L2 outputs         +87.5 / +163.6     +269.9 / +83.0    +99.3 / +123.9     +228.6 / +51.4
   APB inputs         +5555.3 / +44.0    +5769.5 / +11.9   +5604.1 / +43.3    +5787.9 / +12.6
   APB outputs        +5614.4 / +150.0   +5801.6 / +64.4   +5577.1 / +169.1   +5787.2 / +74.9
   fault outputs      +166.1 / +180.2    +375.2 / +79.0    +145.7 / +163.6    +324.3 / +77.8
   scan inputs        +267.8 / +49.7     +451.5 / +13.6    +236.8 / +57.1     +384.3 / +18.9
   scan outputs       +297.5 / +121.0    +477.5 / +43.6    +238.5 / +139.9    +405.2 / +64.1

The clock arrivals at every macro and region are in each set's two clock
reports, the same figures as ``make clock-report``: at SS the flops from
218.2 to 295.0 ps and the macros from 238.8 to 263.9 ps at 850 MHz, and
225.0 to 288.3 ps and 243.5 to 269.3 ps at 1000 MHz. Both sets' pin files
equal the hand-off pin file of release 1.2 (sha256 b58f9799...), and both
manifests read 7a795a7 with a clean tree. The spare cell list names all 781
spares of the grade with their cell, lower-left corner, orientation and
region.

DRC windows
-----------

Sign-off's deck judges 88 of the die's 437 windows a draw. Seeded draws
(``signoff run ... --only drc --seed S`` with an ``--out`` of their own, three
at a time beside the other runs) were judged with ``runs/drc_windows.py
--die`` together with the default draw of each grade's release run.

1000 MHz layout (final DEF aae2f664): the release run's draw and 40 seeded
draws (seeds 201 to 240), every one PASS with no marker outside the stock
rules. They judged 350 windows, 241 of the 243 that hold logic cells. Not
judged: column 10 row 18 (2 cells) and column 11 row 17 (1 cell), at the
north-east corner of the logic beside the macro band, and 87 windows without
logic cells, most of them over the macros. The last logic window came with
seed 233, and the seven draws after it added none, so neither stop rule was
reached (every logic window, or ten draws in a row without a new one). The
draws were stopped for time.

850 MHz layout (final DEF 4700306c): the release run's draw and 22 seeded
draws (seeds 301 to 322), every one PASS with no marker outside the stock
rules, judged 316 windows, 237 of the 242 with logic cells. Not judged:
column 10 row 18 (3 cells), column 11 rows 15 and 17 (27 and 10 cells),
column 12 rows 15 and 18 (5 and 22 cells), and 121 windows without logic
cells. Two more draws (seeds 323 and 324) were stopped unfinished and are
not counted.

Mutants and coverage
--------------------

Both grades run the same RTL and bench, so sign-off's coverage and mutants
draw the same sets. Each grade reached 98.7% of lines (1,123 of 1,138) and
97.6% of branches (445 of 456), and caught 30 of 30 and 20 of 20 mutants of
its default draw, by the design's own twelve runs alone too, with the bench
at the grade's own clock. No seeded mutant draw was run on release 1.3. The
survivors of the seeded draws on releases 1.2, 1.1.1 and 1.0.1 stay as those
records give them, since the RTL and the bench are unchanged.

CI
--

CI (``.ci/run``) from a fresh clone of 8e84998 with an empty HOME passed 14
of 14 steps in 10 minutes 48 seconds, beside the first whole run of the
release and two DRC draws. The six new steps take the 1000 MHz grade: the
bench at its clock (sign-off's lock, design and bench, 76 s), the flow
through global placement (57 s), the placement gates, the floorplan check,
equivalence of the placed netlist with the RTL and the early sign-off
(90 s). Commit 7a795a7 changes nothing that CI runs.

Not run, not met, open
----------------------

- No change beyond the grade's own constraints was tried for the 1000 MHz
  grade, because every target was met with them. Its setup margin at SS is
  31.8 ps, 26.9 ps less than the first 1000 MHz layout without spares
  (speed03); the worst path lies in the checker's word into the compare
  (speed01 S5), with 42.9 ps lost to skew between launch and capture.
- Skew at SS in the 850 MHz grade is 76.8 ps against the limit of 80, up
  from 71.7 ps in release 1.2, because the tree came out differently around
  the spares.
- Hold at FF rests on the hold stage's own extraction, which reads up to
  3.7 ps either side of sign-off's per endpoint. Sign-off read 1.2 and 1.0 ps
  less than the stage at FF. The stage times only the functional mode at SS
  and FF; shift and TT are seen only at sign-off.
- No metal-only fix was tried with the spare cells, and the flow has no
  script for one. A spare flop's clock must be taken to a tree leaf by hand.
- No seeded mutant draw was run on 1.3, and ``make gate-sim`` and ``make
  model`` were not run. The survivors of earlier seeded draws stay as their
  records give them.
- The 850 MHz figures of the hand-off set changed with the spares and the hold
  stage; the integration notes give the new ones.
- DRC: two logic windows of the 1000 MHz layout and five of the 850 MHz
  layout were never judged, nor 87 and 121 windows without logic cells (DRC
  windows above).
- The drop holds only for the assumed bump array, and the SRAM views are
  typical only, so power, drop and every macro path are estimates.
