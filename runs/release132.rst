release132: the reissue mend and a clock-gate trim
==================================================

Release 1.3.2 completes the mend of the three defects of release 1.3 that
release 1.3.1 began (``runs/release131.rst``). Its RTL is that of release
1.3.1 with one further change (commit 11b581f): the reissue after a tag parity
cancel ignores only the ways that failed at a cancel of the same request and
fail again, and a first failure on the reissue is a new error, reported and
cancelled (design review DR-17). The testbench adds the cases
``upset_on_reissue`` (f438389) and ``reread_after_parity_cancel`` (a2ccf99),
both recorded in ``runs/release131.rst``. One flow script changed: the clock
trim of the routing stage (commits 844363e and 48da229, below), with its
settings. The outline, the pins, the limits and every other layout setting
are those of release 1.3.1. The release is commit eccd718: its layouts were
built and signed off by ``make signoff`` from a clean checkout of 48da229
(run signoff15), and eccd718 adds only the figures that run recorded; the
hand-off sets and both ``--release`` runs were made at eccd718 on that build.

The 1000 MHz skew
-----------------

The 1000 MHz layout of 11b581f missed the skew limit of 80 ps at SS with
84.3 ps (run signoff13, ``runs/release131.rst``). Its clock report and a
listing of every ``clk`` flop's arrival on sign-off's parasitics
(``trial131f_1000``) gave the cause. The 60 latest flops were all address
flops of store-buffer entries, behind a clock gate inserted by synthesis,
which itself stands behind the entry's clock gate; the latest leaf, gate
``u_checker/clockgate$_13`` with 19 flops, read 314.0 to 318.6 ps, against
234.3 ps for the earliest flop of the layout:

.. code-block:: text

   clkbuf_leaf_4_clk/Y                                 1114.0
   u_checker/u_store_buffer.g_entry[1].u_gate.u_icg/GCLK   53.8   1167.8
   clock_leaf_trim46_buffer/Y (BUFx2_ASAP7_75t_R)      55.7   1223.4   slew 60.9, load 7.0 fF
   u_checker/clockgate$_13/GCLK                        40.6   1264.0
   u_checker/u_store_buffer.g_entry[1].addr[24]/CLK     4.2   1268.2

Each of these leaves had a delay buffer of the routing stage's clock trim
ahead of its gate. The trim is decided on the global routes' estimate, and
there the same path read 36.4 ps for the buffer (load 1.5 fF) and 30.2 ps for
the gate. The trim creates the buffer on the gate it drives; in the packed
store-buffer rows legalization found no room there and moved it straight to
the region's edge: 48.1 um for ``clock_leaf_trim46_buffer``, and 11 of the
layout's trim buffers ahead of a gate more than 14 um. The long wire made the
buffer and the gate after it slower, and the leaf ended 20 to 38 ps later
than the trim had estimated, above every untrimmed leaf. Untrimmed leaves
came out 13.4 ps (standard deviation 3.6 ps) below the estimate, trimmed ones
8.8 ps (7.0) below, with the gated leaves at the top.

Commit 844363e trims a leaf behind a clock gate first by stepping the gate
to a slower master in place: ``ICGx5`` to ``ICGx1`` in SLVT, then ``ICGx1`` in
LVT and RVT, 36.7 to 120.5 ps at SS by the Liberty tables at a 45 ps input
slew and 15 fF, every master within the footprint of ``ICGx5``. Only a gate at
the ladder's end would get a buffer ahead of it. Buffers ahead of clock
buffers, which stand where the tree left room, and the macro branches' trim
are unchanged. The trim now stops with an error if it still changes after 20
rounds.

Trials of that change (``make final`` of each grade, then sign-off ``--only
slack,electrical`` with its own ``--out`` and ``make clock-report`` on its
parasitics):

.. code-block:: text

   trial           grade  setup SS  hold FF  skew SS / FF   insertion SS  trim
   trial132g_1000  1000   +15.7     +8.8     61.4 / 50.6    295.6         48 gate steps, 136 leaf, 26 macro buffers
   trial132g       850    +61.4     +7.9     59.2 / 50.0    285.6         18 gate steps, 14 leaf, 23 macro buffers

The worst setup path of both stays in the checker-to-compare group (lookup
word or store-buffer state of the checker into ``u_compare/difference_held``),
its data 15 to 20 ps longer than in the trials of 11b581f, from the repairs
coming out differently; the clock arrivals at its ends moved by under 7 ps.

The whole run signoff14 (``make signoff`` from a clean checkout of 0d01dfe,
which also emptied ``signoff/pending``, 41 minutes) gave SIGNOFF PASS for the
850 MHz grade (28 passed, own checks 5 of 5), but failed the 1000 MHz grade
in the check that the trials had not run:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1016 s
           fail slew/func/TT: 110.41 ps (at most 60), u_bridge/reg_wdata[9]$_SDFFE_PP0P_/CLK; 157 of 13049 pins over
           fail slew/shift/TT: 110.41 ps (at most 60), u_bridge/reg_wdata[9]$_SDFFE_PP0P_/CLK; 157 of 13049 pins over
   SIGNOFF FAIL cheget_l1d_1000 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own clock report passed (61.4 ps at SS). The 157 pins over 60 ps at TT,
listed on sign-off's TT parasitics, were all behind eight stepped gates:
four bridge gates at ``ICGx1_ASAP7_75t_SL`` (16 to 23 flops, 74.9 to
110.4 ps) and four store-buffer gates at ``ICGx2_ASAP7_75t_SL`` (19 or 20
flops, 61.4 to 72.4 ps). The Liberty tables give the cause: down the first
ladder a gate's transition grows much faster than its delay (at 15 fF, SS
delay 36.7 to 77.5 ps from ``ICGx5`` to ``ICGx1`` in SLVT, TT transition 26.0
to 101.7 ps), while a slower threshold at full size adds delay at little
slew (``ICGx5`` in RVT: 59.7 ps, 33.1 ps).

Commit 48da229 orders the ladder by threshold first (``ICGx5`` in SLVT, LVT
and RVT, then ``ICGx4`` to ``ICGx1`` in RVT) and takes back any step that puts
a load of the gate over 75 ps at SS (transitions at SS are about 1.5 times
those at TT in these tables, so about 50 ps at TT); such a gate steps no
further, and only a gate that can step no further gets a delay buffer ahead
of it. Trials, now with sign-off's ``clocks`` check as well:

.. code-block:: text

   trial           grade  setup SS  hold FF  skew SS / FF   insertion SS  clocks  trim
   trial132h_1000  1000   +38.9     +9.8     58.0 / 49.6    295.3         PASS    21 gate steps (none taken back), 136 leaf, 26 macro buffers
   trial132h       850    +62.1     +6.5     63.1 / 51.1    287.0         PASS    7 gate steps (none taken back), 14 leaf, 23 macro buffers

No gate reached the end of the ladder, so no delay buffer stands ahead of a
gate; in the final DEFs of both trials every trim buffer stands within 1.2 um
of the cell it drives.

``runs/clock_leaves.tcl`` (OpenROAD) lists every ``clk`` leaf of a routed
layout at one corner with sign-off's parasitics: driver, registers, earliest
and latest arrival, and worst clock-pin slew. It stops when a loaded driver
lacks parasitics, and was seen to stop so when given the 850 MHz TT
parasitics for the 1000 MHz layout (175,197 loaded drivers unannotated). On
the layouts of signoff15 at TT, the worst clock-pin slew is 49.1 ps at
850 MHz and 52.1 ps at 1000 MHz (limit 60); the stepped gates' leaves reach
at most 46.3 ps (``u_main/clockgate$_12`` at ``ICGx5_ASAP7_75t_R``, 20 flops).
At SS its latest leaf of the 1000 MHz layout, 295.3 ps, is the clock report's
insertion. The listing of the layout of 11b581f, the trim's estimates and
the buffer distances above were read with scripts that are not kept in the
tree.

The release build
-----------------

The whole run signoff15 (``make signoff`` from a clean checkout of 48da229,
where sign-off finds the locked files, 37 minutes) gave the layouts of the
trials above (final DEFs equal byte for byte, sha256 ff8c65ec at 850 MHz and
393226a8 at 1000 MHz):

.. code-block:: text

   SIGNOFF PASS cheget_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: PASS at SS, skew 63.1 ps, insertion 287.0 ps
   clock_report: PASS at FF, skew 51.1 ps, insertion 193.9 ps
   check-targets: 5 passed, 0 failed
   SIGNOFF PASS cheget_l1d_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: PASS at SS, skew 58.0 ps, insertion 295.3 ps
   clock_report: PASS at FF, skew 49.6 ps, insertion 203.5 ps
   check-targets: 5 passed, 0 failed

Figures, 850 / 1000 MHz:

.. code-block:: text

   setup SS (TT, FF)           +62.1 (+213.1, +282.2) / +38.9 (+179.5, +231.2) ps
   hold FF (SS, TT)            +6.6 (+27.7, +16.2) / +9.8 (+18.7, +15.4) ps; shift hold +6.5 / +9.8
   shift setup SS              +5.42 / +5.53 ns
   skew SS / FF                63.1 / 51.1 and 58.0 / 49.6 ps (at most 80)
   insertion SS / FF           287.0 / 193.9 and 295.3 / 203.5 ps (at most 350)
   clk flops SS                223.9 to 287.0 and 237.3 to 295.3 ps; macros 235.8 to 258.0 and 246.7 to 273.0
   hold buffers                2.74% (2,973) / 2.84% (3,166) of cell area
   SLVT                        4.71% of 55,144 / 8.44% of 56,162 cells
   logic power                 16.76 / 19.73 mW (goals 18.0 / 21.2); 71.54 / 83.89 mW with the macros
   cell area                   9,050.6 / 9,087.1 um2 (goals 9,300 / 9,800)
   drop VDD, VSS               1.58%, 2.01% / 1.75%, 2.04% (at most 3%, assumed bumps)
   cells                       46,028 / 46,610 synthesized, 55,144 / 56,162 placed
   start utilization           55.4% / 55.5%
   coverage                    lines 99.2% (1,147 of 1,156), branches 98.3% (453 of 461), both grades
   mutants                     30 of 30 and 20 of 20 in each grade (1 and 1 proved equivalent)
   DRC, LVS, router            0

The hold stage read FF +7.3 ps on the routes and +9.9 after 7 buffers and 5
resized cells at 850 MHz, and -6.3 and +10.0 after 110 buffers and 27 resized
cells at 1000 MHz; sign-off read 3.4 ps less and 0.2 ps less. The clock trim
took 7 gate steps, 14 leaf and 23 macro delay buffers in 2 rounds at
850 MHz, and 21 gate steps, 136 leaf and 26 macro delay buffers in 6 rounds at
1000 MHz, none taken back for slew.

Commit eccd718 adds the figures that this run recorded in
``runs/signoff.csv`` and changes no stage input. On the same build, from a
clean checkout of eccd718: ``make handoff HANDOFF_RUN=signoff15`` and ``make
handoff-timing`` for each grade, each alone (the timing about 6 minutes a
grade). Each set holds 17 files and its manifest, which reads signoff15 and
eccd718. Each set timed alone gives every slack of sign-off: 0 of 88
figures flagged in each grade. Both pin files equal that of release 1.2
(sha256 b58f9799). The reference registers of the hand-off SDCs are
``u_compare/difference_held[713]`` (SS) and ``u_main/u_control.op_set[1]``
(FF) at 850 MHz, and ``u_checker/u_check.c_addr[3]`` and
``u_checker/u_fill.g_half[0].check[0][7]`` at 1000 MHz. The scan chains hold
13,045 flops: 420 or 421 in the main region, 1,199 or 1,200 in the checker
region, 87 on ``pclk``.

``runs/speed_analysis.tcl`` (OpenROAD, 3 threads, 7 minutes) on the 1000 MHz
layout of signoff15 with sign-off's SS parasitics gives the same worst
setup, +38.9 ps, in group S5 (lag and compare), and the port groups against
both sets of budgets:

.. code-block:: text

   group          1000 MHz budget   worst      850 MHz budget held   worst     (1.3.1: worst held)
   request_in     400               +135.9     470                   +65.9     (+70.7)
   response_out   451               +171.8     530                   +92.8     (+132.0)
   l2_in          544               +104.2     640                   +8.2      (+34.0)
   l2_out         544               +88.6      640                   -7.4      (-33.4), 3 endpoints fail, TNS -10.5
   fault_out      451               +80.2      530                   +1.2      (+20.4)

Against the 850 MHz budgets held as absolute times the layout misses the L2
outputs by 7.4 ps at 3 endpoints; the other groups hold.

Then, on the same build and checkout, ``signoff run --release`` for each
grade, one after the other and after the hand-off sets and the speed
analysis, since a release run empties the whole run's folder:

.. code-block:: text

   release132:      PASS  record 20 of 20; SIGNOFF PASS cheget_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (15 min)
   release132_1000: PASS  record 20 of 20; SIGNOFF PASS cheget_l1d_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (17 min)

Both compared the lock (PASS) and gave the figures of signoff15.

``make bench`` (the four-state simulator) at the head, after these runs: 22
of 22 runs pass, ``upset_on_reissue`` and ``reread_after_parity_cancel``
among them in ``test=tag`` and ``test=recovery``.

CI
--

CI (``.ci/run``) from a fresh clone of eccd718, where sign-off finds the
locked files, with an empty HOME, passed 14 of 14 steps in 11 minutes 56
seconds, after the release runs. Its function step (sign-off's lock, design,
bench, coverage and mutants) compared the lock. Later commits change only
records and documents, and the analysis script below.

Not run, not met, open
----------------------

- Release 1.3.1 (a7cebc8), which was handed off, carries the fault of DR-17;
  the hand-off sets of 1.3.2 replace its sets.
- Both resets close together: ``make reset-together-proof`` fails on this
  RTL as on those of releases 1.3 and 1.3.1 (``runs/release131.rst``), and
  the power-up rule says nothing of ``clk``. Neither is changed here.
- The 1000 MHz worst setup path (S5, checker data into the compare) read
  +15.7 to +40.4 ps over the trials of 11b581f onward, with the clock trim
  as the only change; the release has +38.9 ps. No change aimed at that
  group was tried.
- Hold at FF: +6.5 ps at 850 MHz, where the hold stage read +9.9 ps (aim 10).
- The trim's slew bound (75 ps at SS) rests on the Liberty tables' ratio of
  SS to TT transitions, about 1.5, and on sign-off's ``clocks`` check, which
  read every clock pin within 60 ps at TT on both layouts. The flow itself
  times no TT corner.
- The gate ladder and the slew bound were judged on these two layouts only.
  A gate that reaches the end of the ladder, or is held back by the slew,
  still gets a delay buffer ahead of it, which legalization can move far in
  packed rows; none did in this release. The route stage's log gives the
  number of steps taken back; no distance check of delay buffers runs in the
  flow.
- DRC: the default draw of each run only; no seeded draw on these layouts.
- Mutants: the default draw only; no seeded draw. ``make gate-sim``, ``make
  model`` and ``make lag-proof`` were not run (the lag, the protocol models
  and the bench's reference model are unchanged); ``make reset-proof`` was
  last run at 1.3.1 and the bridge is unchanged since.
- The drop holds only for the assumed bumps; the SRAM views are typical only.
- No limit misstates the requirements.
