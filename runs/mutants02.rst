mutants02: bench runs at other clock ratios
===========================================

Two mutants of the APB bridge survived mutants01. Mutant 8 inverts the held
direction ``hold_write``, and mutant 97 loads ``hold_addr`` in every cycle but
the start of a transfer. Both read right as long as the ``clk`` side takes the
held transfer within one ``pclk`` period, which it always does at 850 MHz and
100 MHz. Cheget-L1D interface (sections Clocks and APB) now lets either clock
run slower, at any ratio ``r = Tc / Tp``, and gives the access-phase cycle
counts as functions of r. So the bench can reach them without leaving the
specification.

The testbench takes ``+clk_period_ns`` and ``+pclk_period_ns``, which win over
the ``+period_ns`` that sign-off adds to every run. The APB master's checks
follow the interface's table. A lone transfer ends in cycle ``5 + floor(4r)``
to ``5 + floor(5r)``, with the ``clk`` domain running once r reaches 0.2, any
transfer within ``8 + floor(3r) + floor(5r)``, and the first one after a cut
handshake within ``12 + floor(3r) + 2 floor(5r)``. A transfer counts as lone
after ``4 + floor(3r)`` idle edges. At the specified clocks r is 0.1176 and
every floor term is zero, so the checks are the old ones, and the twelve runs
of design.json print the same summaries as before in both simulators. Two
tests are new. ``test=apb_registers`` walks the register map, makes 40 lone
transfers after random idle gaps and accesses the registers while the core is
held in reset. ``test=apb_cut`` cuts a transfer with ``presetn`` alone at
every cycle from its setup phase to one past the slowest lone end, under cache
traffic. The first access after ``presetn``, in its first cycle, goes to
another injection register and is mostly a read. The cut register must then
hold its old value or the written one, and the other three their old values.

.. list-table::
   :header-rows: 1

   * - run
     - r
     - limits (lone, any, after a cut)
     - lone transfers
     - access phases (cycles)
     - Verilator
   * - ``+test=apb_registers +clk_period_ns=40 +pclk_period_ns=10``
     - 4
     - 21 to 25 (13 to 17 in core reset), 40, 64
     - 56, 13 of them in core reset
     - 13 (core in reset) to 31
     - 0.5 to 1.0 s
   * - ``+test=apb_cut +clk_period_ns=40 +pclk_period_ns=10``
     - 4
     - 21 to 25, 40, 64
     - 10
     - 21 to 51
     - 1.6 to 2.0 s
   * - ``+test=apb_cut +clk_period_ns=9 +pclk_period_ns=10``
     - 0.9
     - 8 to 9, 14, 22
     - 10
     - 8 to 19
     - 0.5 to 0.7 s
   * - ``+test=apb_cut +clk_period_ns=1.176 +pclk_period_ns=100 +cut_rounds=1``
     - 0.0118
     - 5, 8, 12
     - 8 or 9
     - 5 to 10
     - 2.1 to 3.9 s
   * - ``+test=lockstep +clk_period_ns=40 +pclk_period_ns=10``
     - 4
     - 21 to 25, 40, 64
     - 3
     - 22 to 31
     - 0.8 to 1.2 s
   * - ``+test=lockstep +clk_period_ns=9 +pclk_period_ns=10``
     - 0.9
     - 8 to 9, 14, 22
     - 3
     - 8 to 12
     - 0.3 to 0.5 s
   * - ``+test=lockstep +clk_period_ns=7 +pclk_period_ns=10``
     - 0.7
     - 7 to 8, 13, 20
     - 3
     - 7 to 11
     - 0.3 to 0.4 s

The table covers seeds 1 to 20, each of which passed every new run in both
simulators, and the times of this machine under changing load. Note that in
the four-state simulator ``+seed`` moves only the phase of ``pclk``, because
each test process keeps its own random stream. The twelve old runs take 25 s
to 29 s in Verilator, and the four new ones about 6 s.

The new runs stand in an ``[[extra_bench]]`` of the same top in
signoff/cheget_l1d.toml, and tb/bench.mk runs them after the twelve. Sign-off
accepts the same top there. Its design check counts only the twelve runs of
design.json, and its bench check runs only those twelve, so CI does not run
the new ones. The coverage check builds the extra bench on its own and runs
its four runs, which add no line or branch (98.5% of lines and 97.4% of
branches, with or without them). The mutant check builds both benches, runs
every run of both twice with no mutant, and counts a mutant that either bench
catches.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - mutants01
     - mutants02
     - mutants02, own bench alone
   * - all modules
     - 26 of 30
     - 29 (97%)
     - 30 (100%)
     - 29 (97%)
   * - control logic
     - 14 of 20
     - 18 (90%)
     - 19 (95%)
     - 18 (90%)

The draw is the same as in mutants01, and the check took 6 minutes. Mutants 8
and 97 were caught by the run at r = 0.9, for example mutant 97:

.. code-block:: text

   BENCH FAIL: 5506000 cycle 612: 028 reads 67879c0e after a transfer to 024 cut by presetn, expected cc4da51d

Copies of the bridge with the two changes, written by hand after their
descriptions, also failed both runs at r = 4 (mutant 8) and the cut run at
r = 4 (mutant 97) in the four-state simulator. At a release only the design's
own bench counts, and there the two stay survivors. The bars are met either
way.
Mutant 90, the reset value of the checker's pseudo-LRU bits, still survives
and keeps its argument from mutants01: no victim choice reads a bit before a
fill has written it. (That argument was later found wrong, see the
correction at the end of ``runs/mutants01.rst``.)

Lockstep injection now runs at other ratios as well. Cheget-L1D interface
(Registers, Lockstep injection) keeps the old bound, ``fault_lockstep`` high
by the ``pclk`` edge that samples the injecting write's ``apb_pready``, while
the ``clk`` period is below 0.75 of the ``pclk`` period. With a slower
``clk`` the fault must be high by the fourth rising edge of ``clk`` after that
``pclk`` edge. The check of ``+test=lockstep`` follows this. Below r = 0.75 it
is the old check, unchanged. From r = 0.75 on it looks at ``fault_lockstep``
just after each ``clk`` edge that follows the ``pclk`` edge and fails if the
fault is still low after the fourth. Three extra runs of ``+test=lockstep``
take it to r = 4, 0.9 and 0.7, with ``clk`` at 40 ns, 9 ns and 7 ns against
``pclk`` at 10 ns. Their watchdog grows with the ``clk`` period and stays at
100 us at the specified clocks.

The APB master now also checks the row of a lone transfer with the ``clk``
domain in reset, 5 + floor(2r) to 5 + floor(3r). Before, it applied only the
limit of any transfer there. A transfer counts for that row when the domain
entered reset before its setup phase and did not leave it before its end.
``test=apb_registers`` adds 12 lone transfers with the core held in reset, so
at r = 4 it checks 13 of them, which ended in cycles 13 to 16 against 13
to 17. Below r = 0.2 both rows give cycle 5 and the master treats every lone
transfer as before.

A trial outside the bench, ``+test=lockstep`` with ``clk`` at 8 ns and seed
13, showed a fault of the testbench. A lone write ended in cycle 7 against 8
to 9. The master changes the bus 0.01 ns after it is called, and this call
came from a ``clk`` edge 0.01 ns ahead of a ``pclk`` edge. So ``apb_psel``
rose at that edge itself, and the bridge took the setup phase one cycle
early. The master now waits until 0.5 ns after such an edge. In Verilator
none of the bench's runs meets the case at its default seed.

The runs were compared before and after these changes. The twelve runs of
design.json print the same summaries, figures and end times in both
simulators. Of the older extra runs, the three of ``test=apb_cut`` print
the same lines and ``test=apb_registers`` differs only by its new transfers.
Seeds 1 to 20 then passed every extra run, and ``+test=lockstep`` at the
specified clocks, in both simulators. With some trials outside the bench, at
two injections a run, the fault came as follows (number of injections in
parentheses).

.. list-table::
   :header-rows: 1

   * - ``clk`` (ns)
     - r
     - bound
     - ``clk`` edges after the ``pclk`` edge, Verilator
     - the same, four-state simulator
   * - 1.176, 2.5, 5, 6, 7 and 7.4
     - 0.12 to 0.74
     - the ``pclk`` edge
     - high at the ``pclk`` edge
     - high at the ``pclk`` edge
   * - 7.5
     - 0.75
     - fourth ``clk`` edge
     - 0 (36), 1 (4)
     - 0 (34), 1 (6)
   * - 8
     - 0.8
     - fourth ``clk`` edge
     - 0 (33), 1 (7)
     - 0 (29), 1 (11)
   * - 9
     - 0.9
     - fourth ``clk`` edge
     - 0 (24), 1 (16)
     - 0 (30), 1 (10)
   * - 10
     - 1
     - fourth ``clk`` edge
     - 1 (40)
     - 1 (40)
   * - 20
     - 2
     - fourth ``clk`` edge
     - 3 (40)
     - 3 (40)
   * - 40
     - 4
     - fourth ``clk`` edge
     - 4 (40)
     - 4 (40)

At r = 4 the fault comes at the fourth edge in every case, so the bound has
no margin there. The runs at 7 ns, 9 ns and 40 ns are in the extra bench,
and the others were trials. The seven extra runs take 6.7 s to 7.3 s
together in Verilator, and the twelve runs 25.5 s to 29.6 s, under a load
of 5 to 12 on 15 cores.

mutants03 ran design, bench, coverage and mutants again with the seven extra
runs, and nothing got worse.

.. list-table::
   :header-rows: 1

   * - check
     - mutants02
     - mutants03
   * - design, bench
     - pass
     - pass (14 and 16 items)
   * - coverage, lines and branches
     - 98.5%, 97.4%
     - 98.5%, 97.4%, with the same uncovered.txt
   * - mutants, all modules
     - 30 of 30
     - 30 of 30 (96.7% by the bench of design.json alone)
   * - mutants, control logic
     - 19 of 20
     - 19 of 20 (90.0% by the bench of design.json alone)
   * - mutant check time
     - 6 minutes
     - 8 minutes, on a busier machine

The draw is the same, with mutant 90 the one survivor. Mutant 8 is now
caught first by the lockstep run at r = 0.9, and mutant 97 still by the cut
run at r = 0.9.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 490 s
   SIGNOFF PARTIAL cheget_l1d (not signed off): 4 passed; not run: lock, gatesim, size, ...

The gate-level runs and the rest of sign-off were not run.
