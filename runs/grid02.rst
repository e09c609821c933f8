grid02: supply mesh on M8 and M9 only
======================================

grid01 left thin M7 straps in the grid, which the layer plan keeps for signals. This run
tried the grid of the plan again: narrow M8 straps, M9 straps across them, and via stacks
from the rails. The rows are 0.27 um tall, so a VDD rail and a VSS rail alternate every
0.27 um (VSS at the foot of the first row, at y 2.16 um, VDD at 2.43 um).

M8 straps on their own rails
----------------------------

With M8 straps of 0.2 um and then 0.12 um, each centred on a rail of its own net, the grid
builder stopped with the same error as in grid01, now only in the strip east of the tags:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (114.3720, 136.8810) - (126.1040, 138.2490) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (114.3720, 158.4810) - (126.1040, 159.8490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

With fewer straps, so that none crossed the strip, check_power_grid named the cause: every
rail under an M8 strap was cut off (for example the VDD rail at y 7.83 um, "Cut off from the
main part of net VDD ... (2.160, 7.560) - (126.104, 8.100)"). The grid builder makes no
via between a rail and a strap that runs along it, and no stack from that rail to M9
either. Outside the strip such a rail is only found by the check, which is why grid01 saw
channels only where the rows are short.

M8 straps between the rails
---------------------------

The straps now lie in the gap between two rails and cover none. At 0.144 um the rails
beside each strap still lost their stacks. At 0.08 um all rails connected, and the macros
were cut off instead, because their grid joined M5 to M9 and the core straps on M8 then
stopped at the macro band. With the macro grid joining M5 to M8 only, the M8 straps run
across the macros and check_power_grid passes on both nets:

.. code-block:: text

   pdn: rows 0.270 um, first VDD rail at 2.430, M8 pairs from 5.805, M9 pairs from 5.322
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The first route of this grid found 1,336 V8 cut spacing and 668 M8 spacing markers, all
between a rail's stack and the M8 strap above it. The grid builder takes the strap offset
as the middle of the first strap, not its edge, so the straps sat 0.04 um off centre. With
the offset corrected the route ends with no marker on the grid. Four M2 end-of-line
markers remained where the rails of the strip ended 0.02 um from the tag macros. The rows
east of the tags now start 0.216 um further east (tag_halo_x), and the next route was clean.

The grid
--------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - rails along the rows, joined to each other
   * - M8
     - 0.08 um straps, a VDD and a VSS strap every 5.4 um, each centred between two rails
   * - M9
     - 1.6 um straps, a VDD and a VSS strap 3.2 um apart every 10.8 um, one pair in the
       strip west of the macro band
   * - M2 to M9
     - stacks of two cut columns where a rail crosses an M9 strap of its net
   * - macros
     - 0.12 um M5 straps every 2.16 um over each macro, joined to its M4 supply bars and by
       stacks to the M8 straps

No supply wire is left on M3 to M7 outside the stacks and the macros' M5 straps. The M5
straps lie inside each macro's outline. The macros obstruct M1 to M4 only, so the straps
touch none of the macro's own metal, and we take that to be acceptable. They do take M5
tracks over the macros, as the M5 straps of grid01 did. The stacks under the M9 straps
block about 4% of the vertical tracks on M3, M5 and M7, where the M7 straps of grid01 took
5% of M7. The route of route01 passed over this grid with no overflow beyond the adjusted
capacity's reserve and no marker.

.. list-table::
   :header-rows: 1

   * - grid
     - check_power_grid
     - route markers on the grid
   * - grid01 (M7 straps)
     - passes
     - not routed
   * - M8 on own rails
     - PDN-0179, rails under the straps cut off
     - not routed
   * - M8 between rails, 0.08 um, off centre
     - passes
     - 2,004 (V8, M8), 4 (M2 at the tags)
   * - this grid
     - passes
     - none

Not checked: static IR drop. The M8 straps are thin (0.08 um, the most that fits between
two rails' stacks), and the macros reach M9 through them, so the first ``ir`` check must
judge the mesh before its widths and pitches are settled.
