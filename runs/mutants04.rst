mutants04: the twelve runs take in the extra bench
==================================================

Sign-off counts the extra bench in its coverage and mutant checks, but a
release counts only the twelve runs of design.json. At a release the
mutants that only the nine extra runs catch therefore survive. In the
default draw these are mutants 8 and 97 of the APB bridge, which only the
runs at other clock ratios catch (``runs/mutants02.rst``), so release 1.0.1
caught 29 of 30 and 18 of 20. In the seeded draws 11 to 14 they are the
seven mutants that ``test=recovery`` and ``test=inject_targets`` catch
(``runs/release101.rst``). The bench may not hold more than twelve runs, so
we made four of the twelve run the same cases as phases of their own.

How the phases work
-------------------

A run that names no clock periods goes on after its own cases, so the nine
extra runs stay as they were. The testbench's ``change_clocks`` waits until
the cache, the L2 and the APB are idle, asserts ``rst_n`` and then
``presetn`` away from their clock edges, and sets ``period_ns`` and
``pclk_half_ns``. The clock generators read these at every half period. After
two rising edges of each clock at the new periods, the APB master gets the
ratio, the ``pclk`` period and that rising edge of ``pclk``, which its cycle
limits and its edge test use. Both resets are then released as at power-on,
``presetn`` first, and the phase starts when ``req_ready`` rises. Each phase
arms the watchdog again with the limit of the extra run that it stands for.

.. list-table::
   :header-rows: 1

   * - run
     - phases after its own cases
     - cases of
   * - ``test=lockstep``
     - ``clk`` at 40, 9 and 7 ns against ``pclk`` at 10 ns, each with the
       run's two injections and core resets
     - the three runs of ``test=lockstep`` at other ratios
   * - ``test=apb_reset``
     - ``clk`` at 40 ns: the register walk and three rounds of cuts. ``clk``
       at 9 ns: three rounds of cuts. ``pclk`` at 100 ns: one round
     - ``test=apb_registers`` and the three runs of ``test=apb_cut``
   * - ``test=tag``
     - the recovery cases, on the cache that its last core reset cleared
     - ``test=recovery``
   * - ``test=ecc``
     - a core reset, then the read injection cases
     - ``test=inject_targets``

The register walk, the cuts, the recovery cases and the injection cases now
run in one process that serves every test that asks for them, so that each
is built once, as the APB transfers are. The standalone tests ask that
process too.

In Verilator every run prints the same lines as before up to its first new
phase, and the eight runs without phases and all nine extra runs print the
same logs as before. In the four-state simulator the twelve runs match in
the same way. There the standalone register, cut, recovery and injection
runs draw other random values, because their cases now run in another
process, which has its own random stream. Seeds 1 to 12 of the four runs
with phases passed in Verilator, and seeds 1 to 6 on the release 1.1 copy.

Results
-------

The default draw, with the whole function group but gate-level simulation
(``--only lock,design,bench,coverage,mutants -j 4``):

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
     - after, release 1.1 copy
   * - design, bench
     - pass (14 and 16 items)
     - pass (14 and 16 items)
     - pass (14 and 16 items)
   * - bench figures
     - 1000 lookups, 4, 5, 9 cycles
     - the same
     - the same
   * - processor time of the twelve runs
     - 25.2 s
     - 32.7 s
     - 35.4 s
   * - coverage, lines and branches
     - 98.5%, 97.4%
     - 98.5%, 97.4%, the same uncovered.txt
     - 98.5%, 97.4%
   * - mutants, all modules
     - 30 of 30, by the twelve runs alone 96.7%
     - 30 of 30, by the twelve runs alone 100%
     - 30 of 30, by the twelve runs alone 100%
   * - mutants, control logic
     - 19 of 20, by the twelve runs alone 90.0%
     - 19 of 20, by the twelve runs alone 95.0%
     - 19 of 20, by the twelve runs alone 95.0%
   * - mutant check time
     - 574 s
     - 591 s
     - 596 s

The one survivor is mutant 90, the reset value of the checker's pseudo-LRU
bits, which the later case ``victim_after_reset`` catches
(``runs/release111.rst``). Mutant 8 is now caught
first by ``test=lockstep`` and mutant 97 by ``test=apb_reset``. The seeded
draws ran on the mutant check alone (``--only mutants --seed S -j 4``):

.. list-table::
   :header-rows: 1

   * - seed
     - all modules, twelve runs alone, before and after
     - control logic, twelve runs alone, before and after
     - survivors after
     - caught by a new phase
   * - 11
     - 93.3%, 100% (30 of 30)
     - 90.0%, 100% (20 of 20)
     - none
     - 8, 30, 95 in ``test=tag``
   * - 12
     - 90.0%, 100% (30 of 30)
     - 100%, 100% (20 of 20)
     - none
     - 5, 24 in ``test=tag``, 8 in ``test=ecc``
   * - 13
     - 93.3%, 93.3% (28 of 30)
     - 100%, 100% (20 of 20)
     - 21, 27
     - none needed
   * - 14
     - 90.0%, 93.3% (28 of 30)
     - 90.0%, 90.0% (18 of 20)
     - 0, 21, 90, 103
     - 11 in ``test=ecc``

The figures before are those of ``runs/release101.rst``. In every draw the
twelve runs now catch exactly what both benches together catch, and the
survivors left are the six argued there. The extra bench therefore adds no
catch in these five draws. We keep it, because its runs hold each ratio and
each directed test alone, with their own random values.

``make bench-verilator`` ran three times before and after on a machine
loaded to 13 or 14 on 15 cores (seconds, smallest and largest):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - release 1.1 copy, before
     - release 1.1 copy, after
   * - ``test=ecc``
     - 0.61 to 1.03
     - 0.97 to 1.42
     - 0.58 to 0.79
     - 0.90 to 1.42
   * - ``test=tag``
     - 0.36 to 0.61
     - 1.00 to 1.16
     - 0.37 to 0.59
     - 0.66 to 1.07
   * - ``test=lockstep``
     - 0.21 to 0.24
     - 1.50 to 1.64
     - 0.15 to 0.46
     - 1.08 to 1.49
   * - ``test=apb_reset``
     - 0.16 to 0.19
     - 3.99 to 4.48
     - 0.17 to 0.19
     - 3.92 to 5.43
   * - the twelve runs
     - 18.5 to 23.6
     - 28.3 to 30.5
     - 19.5 to 24.5
     - 28.0 to 31.9

Most of the new time is the cut phase with ``pclk`` at 100 ns, whose 46,000
``clk`` cycles are three quarters of ``test=apb_reset``. The other runs
moved only with the load. Every run passed in both simulators, on both
copies.

What was not run
----------------

Sign-off refuses ``--release`` together with ``--only`` (``SIGNOFF ERROR: a
release runs every check: drop --only``), so the figures at a release are
those that the mutant and coverage checks give for the twelve runs alone.
No whole release run was made. Gate-level simulation, in which sign-off
repeats the twelve runs on both netlists, was not run with the new phases.
