floorplan01: first floorplan
============================

The outline was sized from a trial synthesis of the RTL at 14:30 (57,911 cells, 14,666
registers) with the project's synthesis script. Each flop that the scan swap will replace
was counted at the area of its scan twin, so the 56% holds once scan is in.

.. code-block:: text

   floorplan: cells 9673.7 um2 with 14662 scan flops, macros 13362.6 um2, core 41136.3 um2
   floorplan: main copy 3127.4 um2, checker side 6091.0 um2, top level 455.3 um2
   floorplan: core 232.632 x 176.850 um, 41141.0 um2, aspect 1.32, utilization 56.0%
   floorplan: macro band from x 133.218, top-level strip from x 126.738, channel y 105.840 to 116.640

The height comes from the data stack: four 42 um macros on a 42.24 um pitch (a multiple of
the M4 pitch, so every macro's pins stay on track) and 4 um at each end give 176.85 um,
which is the figure that the design review asked for (DR-10). The width then follows from
the area, and the aspect ratio of 1.32 is under the limit, so the height did not have to
grow.

The five macro columns take the east 99.5 um, each with a 5 um pin channel on its west side
and no rows: ways 0 to 3 eastward, banks 0 to 3 stacked upward, the check column nearest the
logic. The tags stand at the east edge of the main region, just above the channel between
the regions, which puts them nearest the middle of the data stack. A strip of 6.48 um of
rows between the regions and the macro band belongs to neither copy and holds the read
injection logic and the repeaters on the macro nets.

The checker side (checker copy, lag and compare) is twice the main copy, so the channel
sits at 106 um of the 177 um height. Both regions end up at about the same density.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 232.63 x 176.85 um, 41,141 um2
   * - utilization at the start
     - 56.2% (cells, taps and macros)
   * - main region
     - 5.40 to 126.74 um by 116.64 to 175.77 um
   * - checker region
     - 5.40 to 126.74 um by 5.40 to 105.84 um
   * - channel between the regions
     - 10.80 um
   * - taps
     - 1,563 taps and 1,310 end caps, 25 um apart

The floorplan check passed all eight items on the placed result (see check01). The core
will be sized again from the synthesis netlist once the RTL is frozen.
