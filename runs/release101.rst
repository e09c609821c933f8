release101: release 1.0.1 at commit c6d0659
============================================

Release 1.0.1 is commit c6d0659. It changes no design file, and in the
layout stages only the route stage's report extraction, which runs after
the routed database is written. It adds the bench runs at other clock
ratios, a hand-off SDC for each mode and corner that a timer reads alone, a
physical netlist, clock pins in the LEF and a views SPEF equal to
sign-off's. CI (``.ci/run``) passed on a fresh clone of the commit with an
empty HOME, 8 of 8 steps in 12 min 54 s, beside the release build. The
commit was cloned afresh, ``build/`` was linked to an empty folder under
/var/cache, and these commands ran one after the other on the same build:

.. code-block:: text

   make signoff                                          # run signoff05
   make handoff HANDOFF_RUN=signoff05
   make handoff-timing
   signoff run signoff/cheget_l1d.toml --release --out build/signoff_release
   signoff run signoff/cheget_l1d.toml --only drc,mutants --seed S -j 3 --out build/signoff_seedS   # S = 11 to 14, side by side

What was run
------------

``make signoff`` rebuilt synthesis, every layout stage and the views, and
ran the whole sign-off with ``--record`` (signoff05) and then the five own
checks. It took 37 minutes. The routed netlist ``build/layout/final.v`` has
the hash f55d1163, as in signoff03 and signoff04, so the route stage's new
report extraction left the routed design as it was. Every recorded figure
is the same and the work tree stayed clean.

.. code-block:: text

   SIGNOFF PASS cheget_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: PASS at SS, skew 68.4 ps, insertion 253.9 ps
   clock_report: PASS at FF, skew 46.7 ps, insertion 172.2 ps
   cell_mix: PASS, hold buffers 5.24% of area (6269 cells), SLVT 7.07% of 64489 cells
   check-targets: 5 passed, 0 failed

The figures are those of signoff03: setup +86.4 ps at SS, hold +9.8 ps at
FF, +28.8 ps at SS and +18.5 ps at TT, shift setup +5.40 ns, drop 1.65% on
``VDD`` and 2.10% on ``VSS``, die 40,737 um2, DRC, LVS and router 0. The
mutant check counts the extra bench outside a release and caught 30 of 30
and 19 of 20 (29 and 18 in signoff04).

``make handoff`` gathered 16 files and the manifest:

.. code-block:: text

   handoff_sdc: func SS, 22 port delays from clk u_checker/u_fill.g_half[1].word[1][29]$_DFF_P_/CLK, pclk u_bridge/hold_wdata[5]$_DFFE_PP_/CLK, in build/handoff/cheget_l1d_func_ss.sdc
   handoff_sdc: func FF, 22 port delays from clk u_lag/stage_two[172]$_DFF_P_/CLK, pclk u_bridge/rdata[25]$_SDFFE_PP0P_/CLK, in build/handoff/cheget_l1d_func_ff.sdc
   handoff_scan: 17 chains, 13930 scan flops, every link checked
   clock_report: PASS at SS, skew 68.4 ps, insertion 253.9 ps
   clock_report: PASS at FF, skew 46.7 ps, insertion 172.2 ps
   handoff: 16 files and MANIFEST.txt in build/handoff

The clock-arrival reports of the hand-off now give sign-off's 68.4 ps of
skew at SS (70.3 ps in release 1.0), because the views' SPEF is sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - use

   * - ``cheget_l1d.gds``
     - 127,307,136
     - layout
   * - ``cheget_l1d.lef``
     - 105,445
     - abstract, clock pins marked
   * - ``cheget_l1d_ss.lib``
     - 1,753,090
     - timing model at SS
   * - ``cheget_l1d_ff.lib``
     - 1,725,382
     - timing model at FF
   * - ``cheget_l1d.v``
     - 9,892,418
     - logical netlist, for simulation and timing
   * - ``cheget_l1d_physical.v``
     - 34,960,760
     - physical netlist with supplies, taps and fill, for LVS
   * - ``cheget_l1d_ss.spef``
     - 128,795,424
     - parasitics
   * - ``cheget_l1d_ff.spef``
     - 128,795,424
     - parasitics
   * - ``cheget_l1d_func_ss.sdc``
     - 6,176
     - functional mode at SS
   * - ``cheget_l1d_func_ff.sdc``
     - 6,157
     - functional mode at FF
   * - ``cheget_l1d_shift_ss.sdc``
     - 6,201
     - shift mode at SS
   * - ``cheget_l1d_shift_ff.sdc``
     - 6,182
     - shift mode at FF
   * - ``cheget_l1d_pins.csv``
     - 26,757
     - pin order
   * - ``cheget_l1d_scan_chains.txt``
     - 624,983
     - scan chains
   * - ``cheget_l1d_clock_arrivals_ss.rpt``
     - 2,111
     - clock arrivals at SS
   * - ``cheget_l1d_clock_arrivals_ff.rpt``
     - 2,111
     - clock arrivals at FF
   * - ``MANIFEST.txt``
     - 5,435
     - sizes, hashes and notes

Timer comparison
----------------

``make handoff-timing`` started one OpenSTA session for each mode at SS and
at FF. Each read only the hand-off netlist, SPEF and SDC of its mode and
corner, with the kit's and the macros' Liberty of that corner from the
platform, and compared its slacks with signoff05 of the same build. The
sequential Liberty was read from copies without the clock gate's ``when``
condition on its falling arc, because OpenSTA otherwise takes that arc as
disabled while ``scan_en`` is high and lets no clock edge through a gate in
the shift mode (about 9,300 untimed registers, and at SS every port, since
both SS reference registers sit behind gates). The functional figures do
not depend on it. Sign-off gives no slack by port group, so a group's figure
is taken from the endpoint rows of sign-off's timing sessions, at the port
for outputs and by the start of the endpoint's worst path for inputs, and
the hand-off timer's rows are grouped the same way.

.. code-block:: text

   handoff_timing: 88 figures compared, 0 flagged, table in build/handoff_timing/comparison.txt

Every one of the 88 figures agrees to 0.1 ps, and so do the counts of timed
endpoints, so no difference needs explaining. The table gives sign-off's
worst slack in ps, which the hand-off timer repeats.

.. list-table::
   :header-rows: 1

   * - ports
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - whole mode
     - +86.4
     - +28.8
     - +299.6
     - +9.8
     - +5402.4
     - +28.8
     - +5688.2
     - +9.8
   * - request inputs
     - +133.3
     - +45.5
     - +394.2
     - +21.2
     - +5427.3
     - +45.5
     - +5688.2
     - +21.2
   * - response outputs
     - +210.1
     - +153.5
     - +387.0
     - +63.2
     - +5564.1
     - +153.5
     - +5741.0
     - +63.2
   * - L2 inputs
     - +182.6
     - +28.8
     - +320.4
     - +16.7
     - +5646.6
     - +28.8
     - +5784.3
     - +16.7
   * - L2 outputs
     - +130.8
     - +146.0
     - +299.6
     - +60.3
     - +5594.8
     - +146.0
     - +5763.6
     - +60.3
   * - APB inputs
     - +5402.4
     - +38.5
     - +5692.8
     - +11.3
     - +5402.4
     - +38.5
     - +5692.8
     - +11.3
   * - APB outputs
     - +5447.7
     - +186.0
     - +5713.7
     - +82.3
     - +5447.7
     - +186.0
     - +5713.7
     - +82.3
   * - fault outputs
     - +211.2
     - +210.5
     - +389.6
     - +94.6
     - +5565.2
     - +210.5
     - +5743.6
     - +94.6
   * - scan inputs
     - +270.8
     - +39.6
     - +462.7
     - +13.3
     - +5565.2
     - +39.6
     - +5757.1
     - +13.3
   * - scan outputs
     - +294.6
     - +112.3
     - +491.8
     - +44.3
     - +5589.0
     - +112.3
     - +5786.2
     - +44.3

Release run
-----------

``signoff run --release`` on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1406 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cheget_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 25 min 50 s. A release counts only the bench of the design file,
not the extra bench, so its mutant check caught 29 of 30 and 18 of 20, as
in release 1.0. Mutants 8 and 97 of the APB bridge, which the runs at other
clock ratios catch, stay survivors there (``runs/mutants02.rst``).

Seeded draws
------------

Sign-off's DRC deck judges 88 of the die's 437 windows, and its mutant
check 30 mutants over all modules and 20 in control logic, from a draw
that every earlier run repeated. Four more draws ran side by side on the
release build, with three cores each:

.. code-block:: text

   signoff run signoff/cheget_l1d.toml --only drc,mutants --seed S -j 3 --out build/signoff_seedS

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - DRC markers outside the stock rules
     - mutants, all modules
     - mutants, control logic
     - time
   * - 11
     - both checks pass
     - 0
     - 28 of 30 (2 proved equivalent)
     - 19 of 20 (4 proved equivalent)
     - 50 min
   * - 12
     - both checks pass
     - 0
     - 27 of 30 (2 set aside)
     - 20 of 20 (2 proved equivalent)
     - 49 min
   * - 13
     - both checks pass
     - 0
     - 28 of 30
     - 20 of 20
     - 44 min
   * - 14
     - both checks pass
     - 0
     - 27 of 30 (1 proved equivalent)
     - 18 of 20
     - 48 min

Each run ends SIGNOFF PARTIAL, as any ``--only`` run does, with its two
checks passing. No window of any draw holds a marker outside the 17 rules
that stock blocks break too (68,218 to 69,973 stock markers a draw, against
71,756 in the release's own draw). The bars are met in every draw, but the
new draws leave 13 survivors, which are findings.

What was not run
----------------

The protocol models did not run in the release build. Their files are
unchanged since release 1.0, whose record gives them passing. The
gate-level workload (``make gate-sim``) did not run either, and the routed
netlist is the one of ``runs/gate01.rst`` (hash f55d1163). Sign-off's
gate-level check did run, with every run of the twelve on both netlists.
The DRC deck of the five draws covered about 220 different windows, told
apart by their content, of the die's 437. Chip integration has not
confirmed the bump array that the drop assumes. The SRAM views are
typical-only, so the Liberty models, the macro clock figures, power and
drop are estimates.

Survivors of the seeded draws
-----------------------------

Each survivor was rebuilt from its draw's mutated design and run against
every run of both benches in Verilator, which all passed with it. Two new
runs of the extra bench (commit 52c5e49, after the release) catch seven of
them, each of which fails the new run and passes on the RTL. The other six
are argued below to change no port beyond what the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - seed, number
     - change
     - outcome
   * - 11, 8
     - the main store buffer's entry 3 never names its way
     - caught by ``test=recovery``: a clean line that only that entry
       names fails its tag, which must be an uncorrected event
   * - 11, 30
     - the checker may grant a drain beside a write-back in R
     - caught by ``test=recovery``: a check-byte write-back beside a
       buffered store under back-to-back hits (``fault_lockstep``)
   * - 11, 95
     - the checker's correction way loads when it should hold
     - caught by ``test=recovery``: corrections in ways 0 and 2 of a full
       set, then a miss, whose victim differs (``fault_lockstep``)
   * - 12, 5
     - tag bit 25 read as 1 in the parity of the checker's tag-clear
       write of way 1
     - caught by ``test=recovery``: a tag error on clean way 1 with that
       bit 0
   * - 12, 24
     - the main drain decoder never corrects data bit 14
     - caught by ``test=recovery``: a single error in bit 14 written by a
       drain and found by a load
   * - 12, 8
     - way 2's check-byte injection ignores the top row bit
     - caught by ``test=inject_targets``: a stuck check bit in set 101
       of way 2 gives no event
   * - 14, 11
     - data injection aimed at bank 0 also flips way 3, bank 0
     - caught by ``test=inject_targets``: a load from way 3 replays
   * - 13, 27
     - the checker's ``r_use_correction`` ignores ``q_valid``
     - unobservable: it differs only in cycles that issue no lookup, and
       every reader is gated by a lookup or a kill that needs one
   * - 14, 0
     - the checker's correction pointer and way also load on parity kills
     - unobservable: they are read only while a correction is pending,
       and until its reissue retires no parity kill can happen
   * - 14, 103
     - the checker's ignore pointer loads the miss pointer in other cycles
     - unobservable: every reader is qualified by the ignore flag, and
       while it is set the two pointers hold the same request
   * - 14, 90
     - the bridge's ``reg_addr`` loads the held address at every edge
     - equivalent: every reader uses it only with ``reg_req``, at which
       it holds the captured address, and it is not compared
   * - 13, 21
     - the ``pclk`` copy of the ``clk`` reset reads 1 in its first flop
     - allowed: with both resets low a pending handshake ends as one cut
       by ``presetn`` alone, which the interface allows (the write may or
       may not take effect, within the bound after a cut). Argued from the
       RTL, not simulated in that case
   * - 14, 21
     - the first flop of the ``clk`` reset synchronizer has no reset
     - allowed: ``req_ready`` rises 130 edges after ``rst_n`` is sampled
       high instead of 131, inside the interface's 140

Sign-off counts the extra bench outside a release only, so the seven stay
survivors at a release. The four draws were run again on the mutant check
alone after commit 52c5e49, on the same seeds:

.. code-block:: text

   signoff run signoff/cheget_l1d.toml --only mutants --seed S -j 3 --out build/signoff_seedS_m

.. list-table::
   :header-rows: 1

   * - seed
     - all modules, before and after
     - control logic, before and after
     - survivors after
   * - 11
     - 28 of 30, 30 of 30
     - 19 of 20, 20 of 20
     - none
   * - 12
     - 27 of 30, 30 of 30
     - 20 of 20, 20 of 20
     - none
   * - 13
     - 28 of 30, 28 of 30
     - 20 of 20, 20 of 20
     - 21, 27 (argued above)
   * - 14
     - 27 of 30, 28 of 30
     - 18 of 20, 18 of 20
     - 0, 21, 90, 103 (argued above)

Every check passed, and the survivors left are exactly the six argued
above. By the design's own bench alone, which binds at a release, the draws
stay at 93.3%, 90.0%, 93.3% and 90.0% over all modules and 90.0%, 100%, 100%
and 90.0% in control logic. The default draw, run again on the mutant
check alone with the two new runs, still caught 30 of 30 and 19 of 20, with
the pseudo-LRU reset value its only survivor.
