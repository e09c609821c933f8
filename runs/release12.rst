release12: standard-cell power and area recovery
================================================

Release 1.2 is commit eea2034. It folds the error record of release 1.1 into
``rtl/`` and rebuilds the block in the frozen outline with less standard-cell
power and area. What is seen at the ports and the APB registers does not
change, and the testbench and reference model are those of release 1.1,
taken from the lock. The specification's limits gained two goals, standard-cell
power (``power_mw`` less ``macro_power_mw``) of at most 18.0 mW, and cell area
of at most 9,300 um2.

From a fresh clone of eea2034, with ``build/`` linked to an empty folder,
``make signoff`` (run signoff08, 20 minutes) gave SIGNOFF PASS, 28 passed with
an empty pending list, and the five own checks passed. ``signoff run
signoff/cheget_l1d.toml --release`` on the same build (run release12, 18
minutes) gave SIGNOFF PASS, 29 passed, record 20 of 20:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lookups_per_kcycle=1000 bench_hit_latency_cycles=4 bench_replay_latency_cycles=5 bench_corrected_latency_cycles=9 synth_cells=45731 die_area_um2=40737 core_area_um2=21038 cell_area_um2=8904.4 wire_length_um=8.3417e+05 power_mw=71.274 period_ns=1.176 setup_slack_ns=0.056526 hold_slack_ns=0.005411 timed_endpoints=55836 exceptions=18 excepted_endpoints=340 max_delays_ns=11.176 logic_power_mw=16.523
   SIGNOFF PASS cheget_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan_shift: PASS
   clock_report: PASS at SS, skew 71.7 ps, insertion 290.9 ps
   clock_report: PASS at FF, skew 53.8 ps, insertion 196.8 ps
   cell_mix: PASS, hold buffers 2.44% of area (2633 cells), SLVT 3.57% of 53416 cells
   XCHECK PASS
   check-targets: 5 passed, 0 failed

Both goals are met: 16.52 mW of standard-cell power (at most 18.0) and
8,904.4 um2 of cell area (at most 9,300), from 21.40 mW and 9,625.9 um2 on the
first layout at head. The release layout is that of the trial power08
(routed netlist hash 689e0f6e, final DEF 86b41133), and its pin file equals
the pin file of release 1.1 byte for byte. The ``--record`` of ``make
signoff`` wrote the figures that moved into ``runs/signoff.csv``, and the
release run's record check compared them.

The release run empties the folder of the whole run, and it was started
before ``make handoff``, so the hand-off set was built from the release run's
folder, which judged the same DEF (``make handoff HANDOFF_RUN=release12``): 16
files and the manifest. The manifest reads eea2034-dirty only because
``--record`` had written ``runs/signoff.csv`` in that checkout. ``make
handoff-timing`` timed the set alone, a fresh OpenSTA session for each mode and
corner that reads only the hand-off netlist, SPEF and SDC with the kit's and
the macros' Liberty. It gave every one of its 88 figures equal to sign-off's
(0 flagged, every difference 0.0 ps), with the same endpoint counts:

.. code-block:: text

   ports            | func SS setup/hold | func FF setup/hold | shift SS setup/hold | shift FF setup/hold
   whole mode       | +56.5 / +11.2      | +260.8 / +5.4      | +5469.7 / +11.2     | +5693.0 / +5.4
   request inputs   | +175.7 / +17.2     | +399.0 / +8.8      | +5469.7 / +17.2     | +5693.0 / +8.8
   response outputs | +247.0 / +156.1    | +429.3 / +58.1     | +5601.0 / +156.1    | +5783.3 / +58.1
   L2 inputs        | +71.5 / +11.2      | +260.8 / +7.9      | +5535.5 / +11.2     | +5724.8 / +7.9
   L2 outputs       | +88.4 / +168.4     | +271.0 / +71.3     | +5552.4 / +168.4    | +5735.0 / +71.3
   APB inputs       | +5557.7 / +33.5    | +5769.7 / +8.5     | +5557.7 / +33.5     | +5769.7 / +8.5
   APB outputs      | +5614.1 / +151.6   | +5803.4 / +65.1    | +5614.1 / +151.6    | +5803.4 / +65.1
   fault outputs    | +137.8 / +184.6    | +388.7 / +82.1     | +5491.8 / +184.6    | +5742.7 / +82.1
   scan inputs      | +228.3 / +35.8     | +406.3 / +18.5     | +5522.7 / +35.8     | +5700.7 / +18.5
   scan outputs     | +283.0 / +134.7    | +492.7 / +54.8     | +5577.4 / +134.7    | +5787.1 / +54.8

The clock arrivals at every macro and region are in the set's two clock
reports (``cheget_l1d_clock_arrivals_ss.rpt`` and ``_ff.rpt``), the same
figures as ``make clock-report``: flops 219.2 to 290.9 ps and macros 232.7 to
253.2 ps at SS, flops 143.0 to 196.8 ps and macros 151.2 to 168.9 ps at FF.

CI (``.ci/run``) from a fresh clone of eea2034 with an empty HOME passed 8 of
8 steps in 6 minutes 57 seconds (the function step, sign-off's lock, design,
bench, coverage and mutants, took 270 s), beside three DRC draws, and again from a fresh clone of 58aa8a5 (records
and documents only since the release) 8 of 8 in 6 minutes 10 seconds. The
step for the ECO's configuration left with that configuration.

A first ``make signoff`` from a clean clone of 686bb87 was stopped after 25
minutes, once the west pins of its layout were seen to differ from release
1.1's pin file by up to 0.05 um. The frozen channel (commit eea2034) followed,
and the release was built again from the start.


The changes
-----------

``runs/power01.rst`` splits the first layout at head (power01, commit 95796c0).
The flop clock pins and the clock tree took three quarters of its 21.40 mW,
the lag and the compare held 7,065 flops clocked in every cycle, 4,568 of the
6,508 hold buffers sat on scan links between leaf nets, and the placer's
timing passes had kept 4,242 of the 6,083 repair buffers. The changes below
answer those lines, in the order in which they were added. Each trial is a
whole layout from synthesis to GDS, judged by ``signoff run --only
placement,power,slack`` (with ``clocks`` and ``electrical`` from power05 on,
and ``ir`` from power06 on) with an ``--out`` of its own, and by ``make clock-report`` on that
run's parasitics. Power is the standard cells' share of the workload.

.. list-table::
   :header-rows: 1

   * - trial
     - change, on top of the trial before
     - power (mW)
     - cell area (um2)
     - hold / repair / clock cells
     - setup SS, hold FF (ps)
     - skew SS / FF (ps)
   * - power01
     - none (release 1.1's RTL and 1.1.1's flow)
     - 21.40
     - 9,625.9
     - 6,508 / 6,083 / 811
     - +72.6, +7.1
     - 85.3 / 48.4
   * - power02
     - lag read data gated by macro, frozen core width
     - 18.38
     - 9,862.5
     - 8,395 / 5,807 / 910
     - +95.7, +3.3
     - 102.2 / 67.9
   * - power03
     - compare registers the difference
     - 17.02
     - 9,461.2
     - 8,452 / 5,987 / 839
     - +67.7, +7.6
     - 96.4 / 80.4
   * - power04
     - scan chains ordered leaf by leaf after the tree
     - 16.83
     - 8,918.5
     - 2,101 / 5,821 / 839
     - +61.0, +1.5
     - 100.0 / 81.6
   * - power05
     - placement keeps no buffers of its timing passes
     - 16.92
     - 8,873.2
     - 2,495 / 3,588 / 848
     - +68.6, +8.7
     - 111.4 / 77.2
   * - power06
     - slew repair after setup and hold repair on the global routes
     - 16.89
     - 8,871.5
     - 2,487 / 3,603 / 848
     - +50.8, +9.8
     - 114.1 / 79.1
   * - power07
     - clock trim on the global routes
     - 16.97
     - 8,889.3
     - 2,727 / 3,564 / 950
     - +71.1, +11.1
     - 60.1 / 62.1
   * - power08
     - channel between the regions frozen (pins of 1.1)
     - 16.52
     - 8,904.4
     - 2,633 / 3,604 / 795
     - +56.5, +5.4
     - 71.7 / 53.8

Gated lag (power02, -3.02 mW, +236.6 um2). A macro's read data is valid only
in the cycle after the macro was enabled, so each macro's slice of the lag's
two stages now loads only then (``doc/plan.rst``, Lockstep). Sign-off's clock
group fell from 5.72 to 5.37 mW and its sequential group from 11.91 to 9.55 mW,
and in the release layout the lag's flops take 1.52 mW against 3.81. The area grew,
because the 44 gated branches arrive later than their neighbours and the
scan links into and out of them took 1,887 more hold buffers, which power04
then removed. ``make lag-proof`` proves the gated stages equal to a plain
delay line wherever that line holds valid read data, and sees the variant
with late enables fail. The first trial of the gated lag (power02a), with a reset
term and the read injection's flips in the enable, widened the die to 40,855 um2,
over the specification's 40,740, because the floorplan sized the core from
the synthesized area. The core width is now frozen, and the flip and reset
terms went, since the proof needs neither.

Registered difference (power03, -1.35 mW, -401.3 um2). The compare held its
971 bits four times. It now registers the difference of the delayed main side
and the checker side, which equals the old difference in every cycle, so
``fault_lockstep`` rises in the same cycle. 971 flops go, 1,429 to 1,075 um2
of flops in the compare.

Chain order (power04, -0.19 mW, -542.7 um2). After the tree, each chain keeps
its flops and its ends and runs leaf by leaf. Hold buffers went from 8,452 to
2,101.

Placement buffers (power05, +0.09 mW, -45.3 um2). The placer's timing passes
no longer keep their buffers, and repair buffers went from 5,821 to 3,588.
It is kept for its area.

Slew repair last (power06). In power05 sign-off's electrical check failed: 112
SE pins at 0.359 ns against 0.32 at SS, because setup repair on the global
routes had sized down the scan_en tree's buffers, which no constrained path
passes. The slew repair with the case of scan_en lifted now comes after setup
and hold repair, and electrical passed 13 of 13.

Clock trim (power07). Every trial from power01 on missed the skew limit at SS
in ``make clock-report``, power01 with 85.3 ps, so the rebuilt layout of
release 1.1's RTL would not have passed where 1.0.1's had (68.4 ps). The
routes moved the tree builder's estimate: in power06 the far data column came
out up to 44 ps earlier than at the clock-tree stage, and the leaves in the
crowded east of the checker region up to 16 ps later. A probe of power06's
arrivals on sign-off's parasitics gave these means by 20 um of die (ps at SS,
checker region south of y 100):

.. code-block:: text

     y    x 0    20    40    60    80   100
   100     256   250   254   255   276   288
    60     251   249   253   266   274   280
    20     270   265   254   259   265   273

Setting the tree builder's skew bound to 20 or 56 ps instead of 40 built the
same tree (70.2 ps by its own estimate, CTS-0912). The routing stage now trims
the tree on the global routes, before setup and hold repair: a leaf whose
earliest register lies more than 62 ps below the latest, and a macro earlier
than its aim, gets delay buffers ahead of its own buffer. 74 leaf and 28 macro
buffers took the skew from 114.1 to 60.1 ps at SS.

Frozen channel (power08). The channel between the regions was placed from
the regions' cell areas, and the smaller compare moved it 2.43 um south. The
west pins spread from the channel, so 181 of them moved by up to 0.05 um from
release 1.1's pin file. The channel is now frozen where the frozen RTL put it,
and the pin file equals 1.1's byte for byte. The checker region keeps the
room that the compare's flops left, and its tree needed fewer buffers: 795
clock cells, power 16.97 to 16.52 mW. Skew rose to 71.7 ps at SS and hold at FF
fell to 5.4 ps, both within their limits.

Tried and not carried:

* Clock gates inferred from 8 bits instead of 32 (power05b, on power05's
  flow): 131 more gates, 16.99 mW against 16.92 and 8,932.1 um2 against
  8,873.2, so the 32-bit threshold stays.
* ``repair_timing -recover_power 100`` after the placement repair: it changed
  no cell (the setup table ended at +0.0% area with one ICG enable 6 ps short),
  so it was not routed.
* power04a, an early trial that combined the first gated lag, clock gates
  from 8 bits, the chain order and the placement change without the
  compare change: 18.65 mW and 9,315.5 um2, and sign-off's hold at FF in the
  shift mode missed by 4.5 ps (``l2_fill_data[4]`` into the main copy's fill
  beat register), which the later trials did not repeat.
* SLVT cells returned to LVT or RVT: standard-cell leakage is 0.053 mW at the
  typical corner of ``[power]`` (0.040 mW of it SLVT), so the goal cannot see
  it, and the footprints are equal, so the area does not change.

DRC over the die
----------------

Sign-off's deck judges 88 of the die's 437 windows a draw. On the release
layout we ran 27 seeded draws (``signoff run signoff/cheget_l1d.toml --only drc
--seed S -j 3``, seeds 71 to 83, 85, 87, 89 and 91 to 101, each with an
``--out`` of its own, three to five side by side). With the release run's
default draw that is 28 draws. Every draw passed, with 70,858 to 78,339
markers a draw in the rules that stock blocks break and none outside them.
``runs/drc_windows.py --die`` on the 28 draws:

.. code-block:: text

   windows with logic cells: 241, judged 239; windows without: 196, judged 101
   judged 340 of 437 windows; not judged: 97; markers outside the stock rules: 0

   Draws that judged each window (row 18 at the top, column 0 at the left; . none, + ten or more):
    18 48++6666+61.1...11.1.1.
    17 4+9++++8++.13.2.1.1....
    16 8++++++++5212.1.1111...
    15 ++89+++8++.2112.212.21.
    14 59+++++++824221..1...1.
    13 7+++++++++++71121.1..1.
    12 79588+++++++3131223..21
    11 5+8388+9+88+721.1..12..
    10 5++466899+++81..11.1..1
     9 6678+799++++611..2.2..1
     8 536++59++8++641.2.1..1.
     7 8++9++++++++311.1121111
     6 7+9+6+988+++41..1...21.
     5 3+++9++9+9++7.1211.11..
     4 6++++6+8++++4...111.1..
     3 469+9+497+++..211...12.
     2 3+++9+578+++1.11.1..1.1
     1 39+++8+99+8912.23.....1
     0 1474976+98+61.1....11..
       01234567890123456789012

The two windows with logic cells that no draw judged lie at the east edge of
the logic, beside the macro band: column 11 row 18 (1 cell) and column 12 row
3 (23 cells). The logic windows judged grew by 51, 29, 20 and 21 in the first
seeded draws and by one or none a draw from the thirteenth on. Three of the
last ten draws added a logic window (seeds 95, 96 and 100), so the rule of
ten draws in a row without a new one was not reached; the draws were stopped
for time. Draws 97 to 100 first stopped when the disk filled, and were run
again from the start once old build folders were removed.

Before and after
----------------

power01 is the first layout at head and the release layout is that of
signoff08 (the layout of power08, the same DEF). The groups come from
``runs/power_split.py`` on power01 and power08, the rest from sign-off and the
own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - power01
     - release 1.2
   * - standard-cell power (mW)
     - 21.40
     - 16.52
   * - sign-off's clock, sequential, combinational groups (mW)
     - 5.72, 11.91, 3.76
     - 4.61, 8.63, 3.29
   * - main copy, checker copy (mW)
     - 3.32, 2.86
     - 3.19, 2.83
   * - lag, compare (mW)
     - 4.24, 4.17
     - 1.93, 3.12
   * - read injection, APB bridge (mW)
     - 0.46, 0.02
     - 0.49, 0.02
   * - clock tree, flop clock pins (mW)
     - 5.65, 10.45
     - 4.39, 7.37
   * - repair, hold, port buffers (mW)
     - 0.82, 0.70, 0.45
     - 0.67, 0.33, 0.48
   * - cell area (um2)
     - 9,625.9
     - 8,904.4
   * - flops, clock gates, logic and ties (um2)
     - 5,083.4, 26.3, 3,375.1
     - 4,755.8, 40.4, 3,377.0
   * - clock tree, repair, hold, port buffers (um2)
     - 106.2, 442.4, 538.9, 53.6
     - 111.3, 347.5, 217.6, 54.9
   * - flops, clock gates
     - 13,934, 82
     - 13,007, 126
   * - hold, repair, clock, port buffers
     - 6,508, 6,083, 811, 630
     - 2,633, 3,604, 795, 633
   * - placed cells, synthesized cells
     - 61,377, 47,545
     - 53,416, 45,731
   * - hold buffers, share of cell area
     - 5.60%
     - 2.44% (``make cell-mix``)
   * - SLVT share of cells
     - 4.48% (2,749 of 61,377)
     - 3.57% (1,905 of 53,416)
   * - setup at SS, TT, FF (ps)
     - +72.6, not read, not read
     - +56.5, +192.9, +260.8
   * - hold at FF, SS, TT (ps)
     - +7.1, not read, not read
     - +5.4, +11.2, +8.7
   * - shift setup and hold at SS and FF
     - not read
     - +5.47 ns, +5.4 ps
   * - skew at SS, FF (ps)
     - 85.3, 48.4 (fails the limit at SS)
     - 71.7, 53.8
   * - insertion at SS, FF (ps)
     - 269.2, 177.9
     - 290.9, 196.8
   * - static drop VDD, VSS
     - 1.70%, 2.13%
     - 1.65%, 1.92%
   * - DRC, LVS, routing
     - not run
     - clean (sign-off's default draw, and the seeded draws below)
   * - mutants (all, control), coverage (lines, branches)
     - not run
     - 30 of 30, 20 of 20; 98.7%, 97.6%
   * - throughput and latencies
     - not run
     - 1,000, 4, 5, 9


What failed or was not run
--------------------------

* Hold at FF is +5.4 ps, against +9.8 ps in release 1.1.1. The flow's hold
  margins (8 ps after the tree, 15 ps on the global routes) left between 1.5
  and 11.1 ps at sign-off in the trials power02 to power08, so the margin that
  a layout keeps is not under the flow's control. A repair of hold on the
  extracted layout, as a stage after detailed routing, was not written.
* The stage logs' own count of hold buffers (``route: hold buffers ...``)
  takes the bridge's 45 registers named ``hold_addr``, ``hold_wdata`` and
  ``hold_write`` for buffers. ``make cell-mix`` counts only ``hold<N>``, and
  ``runs/power_split.py`` was corrected to do the same before the tables of
  this record and of ``runs/power01.rst`` were made (the commit messages of
  the chain order and of the power split still give 6,553).
* Mutants: only sign-off's default draw ran on the whole run and at
  ``--release`` (30 of 30, 20 of 20). Two seeded draws ran with ``--only
  mutants --seed S`` on the release build. Seed 41: 28 of 30 and 18 of 20,
  survivors 15 (``u_bridge.reg_wdata[8]`` inverted in the capture mux), 23
  (``draining`` cleared bit stuck), 100 (``retire_alloc`` stuck at 1 in the
  store buffer) and 105 (the checker's ``correction_valid`` reset value).
  Seed 42: 28 of 30 and 16 of 20, survivors 26 (``evict_event`` bit in the
  error record's way), 30 (the fill unit's reset stuck high), 97 and 105 (the
  pseudo-LRU reset of ``u_checker`` and ``u_main``), 98 (``retire`` stuck in
  the write-back request) and 99 (the clk reset synchronizer never reset).
  None lies in the lag or the compare, and none was analyzed. The testbench
  is locked for this release, so no case could be added.
* The lag proof covers the lag module with ``scan_en`` low. How the top
  level joins the 22 enables is left to the bench. The review of the 1.2
  changes built a lag whose second stage took the first stage's enable, and
  the workload run failed on it with a lockstep fault.
* The starting utilization is 55.3%, 0.3 points inside the floorplan
  check's band around 56%, and the frozen outline keeps it there.
* Not run: ``make model`` (unchanged), ``make gate-sim`` on the routed
  netlist (sign-off's gatesim passed 24 of 24), seeded mutant draws beyond
  41 and 42, and a formal check of the survivors' arguments. The power
  figures, the drop and every macro path rest on the macros' typical-only
  views and are estimates.

