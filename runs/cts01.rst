cts01: clock tree at SS and FF
==============================

The clock tree stage builds the trees of clk and pclk on the placed design, hangs the 22
macro clock pins on the clk tree, reads the constraints again so that the port budgets
follow the tree, and repairs setup at SS and hold at FF in one session with both corners.
Clock wires are estimated on M5.

Clock gates
-----------

The first tree, with LVT buffers and the clock gates at ICGx1 as synthesized, reached the
registers between 324 and 419 ps at SS. With SLVT buffers the free registers (9,870) came
within 38 ps of each other, and all the spread beyond that was behind the 82 clock gates:

.. code-block:: text

   gated 0 n 9870 min 268.1 max 306.3 mean 283.8
   gated 1 n 3976 min 267.0 max 352.2 mean 307.4
   ICG u_checker/clockgate$_17  clk 202.9 flops 19 min 349.9 max 352.2

A gate at x1 and the subtree behind it took up to 150 ps, which the tree builder does not
allow for. SLVT buffers alone brought insertion down to 364 ps, and skew stayed at 89 ps.
With the gates swapped for ICGx5_ASAP7_75t_SL (same pins and function, swapped before the
tree) the tree reached 199 to 248 ps, with 50 ps of skew, and we kept that. Moving late
gates to earlier tree nets did not help. The nets close to a gate were all too late, and
far ones slowed the whole tree once their wire was added (skew 138 ps).

Macro clock pins
----------------

The macro clock pins are taken off clk before the tree and joined to a trunk of their own
afterwards. The macros stand east of the last rows, so every buffer for them is in the
strip between the logic and the macro band, up to 90 um from the far column. A single
buffer for each level of the stack (five macros) reached the far macro 105 ps after its
own output. The trunk now runs from the earliest net of the clk tree to a trunk buffer in
the strip, one buffer for each stack level and for the tags, and one buffer for each
macro, each with a wire of its own. Delay buffers ahead of each macro's buffer bring it to
30 ps ahead of the mean register arrival at SS where the wire allows. In the last make run
none was needed, because the far macros came late already.

A rule of double width for these wires had no effect, since the router keeps wide wires
only at the widths of the layers' width tables. A rule at those widths (0.12 um on M4 and
M5, 0.16 um on M6 and M7) left the router with about a hundred violations after four
minutes, so the wires have the default rule. The estimates on placement are pessimistic
for these long single wires: here the macros reach up to 264 ps at SS and 209 ps at FF,
while after routing they are extracted at 173 to 199 ps at SS and 121 to 147 ps at FF
(route03 in route01).

Repair and results
------------------

Hold repair runs at FF with a margin of 8 ps, and 20 ps more at the macros' clock pins,
whose 50 ps hold comes from a typical-only view (DR-13). The figures below are those of the
last make run on the synthesis netlist of 17:10, estimated on placement.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register arrivals
     - 200.4 to 262.8 ps, mean 237.5
     - 131.4 to 184.5 ps, mean 159.5
   * - macro arrivals
     - 197.8 to 263.6 ps, mean 224.8
     - 142.7 to 208.6 ps, mean 170.4
   * - skew, registers and macros
     - 65.8 ps
     - 77.2 ps
   * - insertion
     - 263.6 ps
     - 208.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, after repair
     - +3.9 ps, TNS 0
   * - hold WNS, with the margins above
     - +7.4 ps
   * - hold buffers
     - 386.2 um2, 4.0% of 9,548 um2 of cells
   * - SLVT cells
     - 4,243 of 61,395 (6.9%)

Not judged here: the tree after routing (route01) and the clock slew at the macros, whose
wires are long.
