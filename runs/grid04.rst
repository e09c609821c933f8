grid04: supply mesh with M8 pairs every 1.08 um and M9 pairs every 5.4 um
==========================================================================

The route03 layout failed sign-off's static drop at the assumed bump array,
9.52% on VDD and 3.85% on VSS against 3%. The only sideways metal between two
bump columns was one 0.08 um M8 strap of each net every 5.4 um, and the M9
pairs stood 10.8 um apart, so a 16 um pad covered one or two M9 straps of its
net. grid03 estimated the change below with the flow's own solver on the
routed route03 database. This run built it from the floorplan onwards
(``make final`` into a trial folder, then ``make final`` in ``build/layout``,
which gave the same netlist, hash 8d61e7f7) and judged it with sign-off.

Change
------

.. code-block:: tcl

   set strap_width 1.1        ;# was 1.6
   set m8_strap_pitch 1.08    ;# was 5.4
   set m9_strap_pitch 5.4     ;# was 10.8

The M8 straps keep their 0.08 um width, the most that fits between the via
stacks of two rails. M9 pairs at 5.4 um must be 1.1 um wide or narrower,
because the grid builder wants a pitch of at least twice the strap width plus
the spacing between the two nets.

Drop
----

``signoff run signoff/cheget_l1d.toml -D layout=build/exp/g04 --only power,ir``,
with the feed points of ``checks/power_sources.py`` on the new M9 straps:

.. code-block:: text

   PASS  power        4 of 4 items passed, 484 s
   FAIL  ir           2 of 4 items passed, 754 s
         fail pending/drop/VDD: nothing fails under the pending row cheget_l1d:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row cheget_l1d:ir:drop/VSS: remove the row
         note: static, with ideal supplies: VDD at the 143 points of power.sources; VSS at the 108 points of power.sources
   figures: power_mw=75.765

The two failures are the pending rows of the old grid, which no longer fail.

.. list-table::
   :header-rows: 1

   * - rail
     - route03 (signoff02)
     - grid04
     - worst point in grid04
   * - VDD
     - 9.52% (66.6 mV), ``u_data_w3_b3``
     - 1.72% (12.0 mV)
     - ``clkbuf_leaf_260_clk``, (69.7, 5.67)
   * - VSS
     - 3.85% (26.9 mV), ``clkbuf_0_clk``
     - 2.01% (14.0 mV)
     - ``clkbuf_leaf_265_clk``, (72.7, 5.40)
   * - feed points
     - 66 VDD, 63 VSS
     - 143 VDD, 108 VSS
     -

Worst drop in mV in each 25 um tile, from sign-off's voltage files (north at
the top, x from 0 at the left, macro tiles read at the macro pins):

.. code-block:: text

   VDD        0-25  25-50  50-75 75-100   -125   -150   -175   -200   -225
   175-       2.9    4.6    4.5    4.4    4.7
   150-175    2.9    1.7    1.7    2.5    6.9    5.0    2.8    4.7    3.8
   125-150    2.8    2.4    2.0    3.6    6.4
   100-125    5.1   10.0   10.9   10.2    5.2    4.9    2.4    4.6    3.5
   75-100     5.1    2.3    2.2    2.9    7.5
   50-75      3.9    1.7    1.7    2.6    4.4    4.8    2.2    4.5    3.3
   25-50      3.4    1.7    2.0    2.6    6.3    4.8    2.1    4.4    3.1
   0-25       3.1    7.4   12.0   10.4    4.6

   VSS        0-25  25-50  50-75 75-100   -125   -150   -175   -200   -225
   175-       8.5    8.4    5.6    3.2    5.4
   150-175    7.5    5.0    2.9    2.1    8.4    5.5    4.5    2.6    3.9
   125-150    7.5    4.9    2.7    2.6    7.8
   100-125    8.3    8.2   10.1    9.7    4.6    5.6    4.7    2.8    4.1
   75-100    10.1    5.6    2.9    2.9    6.2
   50-75      8.6    5.5    3.3    3.3    4.9    6.1    5.2    3.3    4.6
   25-50      9.3    6.6    5.2    5.2    7.0    7.4    6.4    4.9    6.0
   0-25       9.1   11.1   14.0   13.0    7.8

The macros now stay under 7 mV. The worst tiles of both rails are in the
logic, at the south edge and in the band between the two regions, and there
the drop comes from the rails, not from the mesh. Along x = 60 to 80 um the
mesh sits at about 2 mV on VDD and 6.3 mV on VSS near the south edge, and one
rail of each net jumps to 12.0 and 14.0 mV. That rail carries 22 clock leaf
buffers in one row at y = 5.4 um between x = 64 and 78 um, 214 uW together
(0.31 mA), and a rail reaches a stack only where an M9 strap of its net
crosses it, every 5.4 um. The 0.018 um M1 and M2 rails together have about
28 ohm per um, so the 2.7 um to the nearest stack cost about 8 to 10 mV for
such a cluster. The band between the regions has the same cause, with the
leaf buffers of the tree's middle level along the region edges.

Routing cost
------------

The M2 to M9 stacks doubled, from 6,880 to 14,088, and 13,038 M8 to M9 via
arrays join the denser straps. Global routing on the new grid:

.. list-table::
   :header-rows: 1

   * - figure
     - route03
     - grid04
   * - routing resource, M2 to M7 (gcell tracks)
     - 4,720,756
     - 4,546,995
   * - overflow against the adjusted capacity
     - 1,255
     - 2,766
   * - edges short of real tracks
     - 0
     - 0
   * - tightest area
     - (83.2, 119.7), 111%
     - (94.6, 119.7), 109%
   * - die above 100% of what detailed routing can fill
     - 0.7%
     - 0.2%
   * - detailed route violations
     - 0
     - 0

The stacks take 3.7% of the routing resource. The overflow counts only the
capacity that the layer adjustments set aside, and no edge is short of real
tracks. The corner between the main region and the tags is less crowded than
in route03, because placement now spreads around the stacks.

Timing and clocks
-----------------

From ``signoff run ... --only slack,electrical,clocks`` on the trial layout
and ``make clock-report`` with that run's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - route03
     - grid04
   * - setup, func SS (ps)
     - +56.3
     - +55.6
   * - hold, func SS / TT / FF (ps)
     - +14.9 / +10.1 / +6.6
     - +26.0 / +16.8 / +9.1
   * - skew SS / FF (ps)
     - 77.0 / 48.0
     - 76.6 / 50.0
   * - insertion SS / FF (ps)
     - 265.3 / 175.4
     - 255.1 / 174.4
   * - hold buffers, share of cell area (flow's count)
     - 6.23%
     - 5.39%
   * - SLVT share of cells
     - 5.61%
     - 3.99%

Slack and electrical checks pass in both modes at every corner. Setup lost
0.7 ps and the FF skew 2.0 ps, both against the margins of route03, so the
clock settings were taken up next (see clock01).

Not checked
-----------

The whole sign-off did not run on this layout. The drop holds only for the
assumed bumps, 50 um apart per rail with 16 um pads, which chip integration
has not confirmed.
