signoff01: first whole sign-off run
===================================

The first whole ``signoff run signoff/cheget_l1d.toml --record`` ran on the
layout of route03 (flow of commit 2c8addd, RTL of commit aef41d4), in both
modes and at SS, TT and FF, in 29 minutes on 12 cores. Its verdict was
SIGNOFF FAIL, but every failing check except ``ir`` failed only on its own
pending row, written before the layout existed ("nothing fails under the
pending row ...: remove the row"). Those rows are removed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  bench        16 of 16 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 3.305 % (at most 3), 23.1 mV at clkbuf_leaf_179_clk (66.798, 5.67)
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row cheget_l1d:drc: remove the row
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   SIGNOFF FAIL cheget_l1d (not signed off): 10 passed; failed: gatesim, equiv, rtl, ...; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +56.3 / +207.8 / +276.3 ps
   * - hold slack, func, SS / TT / FF
     - +14.9 / +10.1 / +6.6 ps
   * - setup slack, shift, SS
     - +5.41 ns
   * - router violations, DRC violations
     - 0, 0 (45,892 markers in rules that stock blocks break too)
   * - placed cells, cell area
     - 64,053, 9,790 um2
   * - power in the workload
     - 74.7 mW, of which 53.5 mW macros
   * - static drop, VDD
     - 3.305% (23.1 mV)
   * - line and branch coverage
     - 98.5%, 97.4%
   * - mutants caught
     - 29 of 30, 18 of 20

The drop misses by 0.3 points even though this run fed each rail over all of
its M9 pins, which is kinder than the bumps that will feed it. The worst
point is a clock leaf buffer near the south edge of the logic. The cause is
the M8 level of the grid: its straps are 0.08 um wide, the most that fits
between two rails' via stacks (grid02), so the current spreads along the
rails and the M9 straps only. The configuration now names feed points under
an assumed bump array (checks/power_sources.py) and tops each 256x64 macro
up to 2.5 mW, as the plan asks. A grid with wider M8 straps, or M9 straps
at a shorter pitch, is the next change, and it needs a new route.

Note that the command reports ``utilisation_pct`` as 110% and
``core_area_um2`` as 21,038 um2, because it takes the core as the rows'
extent, and the macro band east of the logic has no rows. Over the whole
core of 220.59 x 176.85 um the start was 56.0% (floorplan check).

A second run of ``power`` and ``ir`` alone (``--only power,ir --record``) then
fed the grid at the bump array, with the macro top-up. The drop grew to
9.52% on VDD, worst at the far macro of way 3 (``u_data_w3_b3``), and 3.85%
on VSS, worst at the clock root buffer. Power read 75.95 mW.

.. code-block:: text

   fail drop/VDD: 9.5159 % (at most 3), 66.6 mV at u_data_w3_b3/u_macro (213.992, 154.08)
   fail drop/VSS: 3.8461 % (at most 3), 26.9 mV at clkbuf_0_clk (4.644, 75.6)
   note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 63 points of power.sources

The far macro column lies up to 12 um from the nearest bump column, and its
supply reaches M9 only through its own M5 straps and the thin M8 straps.
