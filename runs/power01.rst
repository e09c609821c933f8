power01: where the standard-cell power and area go
==================================================

power01 is the first layout of release 1.2, built from commit 95796c0: the RTL of
release 1.1 folded into ``rtl/`` and the flow of release 1.1.1, with no other
change. It is the baseline of every comparison in ``runs/release12.rst``. It was
judged by ``signoff run signoff/cheget_l1d.toml --only
placement,power,ir,slack,clocks,electrical,parasitics,corners,goals`` with an
``--out`` of its own. Every check that ran passed but the goals. The two new goals
missed, and the bench figures were not measured because the bench was not run:

.. code-block:: text

   fail logic_power_mw: 21.396 (at most 18)
   fail cell_area_um2: 9625.9 (at most 9300)
   figures: die_area_um2=40737 core_area_um2=21038 cell_area_um2=9625.9 power_mw=76.152 period_ns=1.176 setup_slack_ns=0.072559 hold_slack_ns=0.007084 logic_power_mw=21.396

The tables below are the output of ``runs/power_split.py`` on that run's power
table and activity, and on a table of the layout's cells that
``runs/power_cells.tcl`` writes from the final database (both scripts say how to
run them). Buffers count with the unit whose cells they drive. The macros' share
of 54.76 mW comes from their typical-only views and the specification's fixed
figures, so every figure here is an estimate in the sense of the plan.

Power
-----

Of the 76.15 mW of the workload, the macros take 54.76 mW and the standard cells
21.40 mW. Sign-off's own split of the standard cells is 5.72 mW of clock network,
11.91 mW sequential and 3.76 mW combinational. Leakage of the standard cells is
0.056 mW at the typical corner that ``[power]`` names, so returning SLVT cells to
LVT or RVT would gain nothing that the goal can see (SLVT leaks 0.043 mW of it).

.. code-block:: text

   Standard-cell power by unit and kind (mW)
     unit              flop   clock gate  logic  clock tree  repair buffer  hold buffer  port buffer  total
     main copy        1.986   0.035       0.645  0.000       0.357          0.295        0.005        3.322
     checker copy     1.954   0.037       0.589  0.000       0.183          0.094        0.000        2.857
     lag              3.809   0.000       0.165  0.000       0.136          0.125        0.000        4.236
     compare          4.127   0.000       0.009  0.000       0.024          0.012        0.000        4.172
     read injection   0.023   0.000       0.362  0.000       0.075          0.000        0.000        0.460
     APB bridge       0.012   0.004       0.000  0.000       0.000          0.000        0.000        0.016
     top level        0.003   0.000       0.018  5.646       0.041          0.176        0.449        6.333
     total           11.913   0.075       1.789  5.646       0.816          0.703        0.454       21.396

   flop clock pins 10.45 (of which free-running clocks 10.17)

The flop clock pins are priced by the internal power of flops of the same master
whose data never toggles in the workload, scaled by each flop's clock activity.
They take 10.45 mW, and the clock tree that drives them 5.65 mW, so three
quarters of the standard-cell power is spent on clock edges. The lag and the
compare hold 7,065 of the 13,934 flops, and 8.4 mW of the 11.9 mW of flops, on
clocks that run in every cycle:

* The lag's 3,146 flops cost 3.81 mW. 2,560 of them carry the read data of the 22
  macros in two stages, and load in every cycle. In the workload a data macro is
  enabled in about one cycle of ten, a check macro in four and a tag macro in
  seven, and a macro's read data is valid only in the cycle after it was enabled.
* The compare's 3,919 flops cost 4.13 mW. They hold the 971 compared bits four
  times (two delay stages of the main side, then both sides registered before the
  difference is taken). 491 of the 971 bits never toggle in the workload, but the
  registers are clocked in every cycle.
* Inside each copy, 1,947 of the 3,337 flops sit behind the 38 clock gates that
  synthesis inferred on enables of 32 bits or more.

Area
----

.. code-block:: text

   Standard-cell area by unit and kind (um2)
     unit              flop    clock gate  logic   clock tree  repair buffer  hold buffer  port buffer  total
     main copy        1218.1   12.2        1303.0    0.0       266.9          186.8        1.2          2988.6
     checker copy     1218.6   12.2        1282.2    0.0        66.6          145.1        0.3          2725.3
     lag              1146.8    0.0         136.8    0.0        25.5           96.2        0.1          1405.4
     compare          1428.6    0.0         278.2    0.0        26.3           70.6        0.0          1804.8
     read injection      8.1    0.0         348.5    0.0        38.5            0.1        0.0           395.2
     APB bridge         61.7    1.9          20.5    0.0         5.1            6.5        5.2           101.0
     top level           1.5    0.0           3.9  106.2        13.6           33.7       46.8           205.7
     total            5083.4   26.3        3373.2  106.2       442.4          538.9       53.6          9625.9

   cells: 13,934 flops, 82 clock gates, 33,285 logic, 44 ties, 811 clock tree,
          6,083 repair buffers, 6,508 hold buffers, 630 port buffers (61,377)

The synthesized cells (flops, gates, logic, ties) take 8,484.8 um2. Layout adds
1,141.1 um2, of which hold buffers are 538.9 um2 and repair buffers 442.4 um2.

Repair buffers
--------------

.. code-block:: text

   Repair buffers by the stage that added them
     timing-driven placement (slew, capacitance, fanout)   4242 cells  306.7 um2  0.501 mW
     setup repair after placement                          1167 cells   81.1 um2  0.209 mW
     setup repair after the clock tree                      373 cells   28.6 um2  0.054 mW
     slew repair after placement                            275 cells   23.9 um2  0.052 mW
     slew repair on the global routes                        22 cells    1.9 um2  0.000 mW
     slew repair after the clock tree                         4 cells    0.3 um2  0.000 mW

   Repair buffers by the nets that they buffer (driver's unit -> loads' units)
     u_main       -> macro                      942 cells  63.7 um2
     u_checker    -> u_checker                  811 cells  58.4 um2
     u_main       -> u_main                     724 cells  53.7 um2
     u_read_flip  -> u_main                     540 cells  39.7 um2
     u_main       -> macro,u_compare            295 cells  23.9 um2
     u_read_flip  -> u_lag,u_main               209 cells  18.5 um2
     u_main       -> u_compare                  310 cells  18.2 um2

Two thirds of the repair buffers come from the placer's timing-driven passes,
which buffered for slew, load and fanout at an overflow of 0.3 and kept the
result, before the cells had their final places:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 146.996 um^2 (+28.83%)
   [INFO GPL-1013] Total timing-driven delta area: 150.60 (+29.54%)

The repair on the legal places that follows found only 32 slew violations and
268 nets near their limits. The nets that need buffers run between the main copy
and the macros (the shared address and write data of each bank reach four macros
in four columns), from the read injection gates at the macros' west edge to the
main copy and the lag, and from the main copy south to the compare. The repair logs report slew violations alone,
with no capacitance or fanout violation at any stage.

Hold buffers
------------

.. code-block:: text

   Hold buffers by path group (start unit -> end unit, end pin)
     u_main       -> u_main      SI   1448 cells  117.8 um2  0.043 mW
     u_checker    -> u_checker   SI   1065 cells   87.2 um2  0.032 mW
     port         -> u_main      D     633 cells   56.4 um2  0.232 mW
     u_checker    -> u_lag       SI    521 cells   44.9 um2  0.010 mW
     port         -> u_lag,u_main D    362 cells   31.8 um2  0.176 mW
     u_checker    -> u_compare   SI    335 cells   29.1 um2  0.002 mW
     u_compare    -> u_compare   SI    339 cells   26.3 um2  0.005 mW
     u_lag        -> u_checker   SI    308 cells   25.3 um2  0.049 mW
     u_lag        -> u_lag       SI    273 cells   20.7 um2  0.021 mW

4,568 of the 6,508 hold buffers sit on scan shift paths (QN to the next flop's
SI). The chains are stitched by place before the clock tree is built, so half of
the links join flops on different leaf nets of the tree. A probe, a copy of the
clock-tree stage that stopped before hold repair and printed the hold slack of
every SI pin with both corners loaded, gave (it is not part of the flow):

.. code-block:: text

   SI links on one leaf net       5,881, of which  6 under the 8 ps margin
   SI links across leaf nets      7,001, of which 1,410 under the 8 ps margin
   capture clock 10 to 20 ps after launch:   738 links, mean slack  3.6 ps
   capture clock 20 to 40 ps after launch:   475 links, mean slack -1.4 ps

A link inside one leaf keeps about 20 ps of hold slack, so the buffers are the
price of the chain order, not of the flops. The 15 ps margin of the repair on
the global routes then took 2,939 more buffers, most of them on these links.
The port inputs into the main copy and the lag take most of the rest (1,130
buffers), because their minimum input delay is counted from the registers' own
clock arrival. The macros' inputs took 24, so the macro clock latency is not a
cause of hold buffers in this layout.

What follows
------------

The changes of release 1.2 take on these lines in turn: the lag's read-data
stages (3.81 mW of flops), the compare's four copies of 971 bits (4.13 mW and
1,429 um2 of flops), the chain order behind 4,568 hold buffers, and the 4,242
buffers that the placer kept. Their gains are in ``runs/release12.rst``.
