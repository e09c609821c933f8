place06: test enables of the inferred clock gates
=================================================

Synthesis infers clock gates of its own (``clockgate$_N`` in ``u_main``, ``u_checker``
and ``u_bridge``) besides the gates of ``cheget_clock_gate``, and ties their SE pin low
through a tie cell. The scan swap connected SE of the swapped flops only, so in shift the
registers behind those gates would hold their value whenever the functional enable is low:

.. code-block:: text

   ICGx1_ASAP7_75t_R clockgate$_1 (
     .GCLK(_03354_),
     .CLK(clk),
     .ENA(_09126_),
     .SE(_14536_)
   );

The scan swap now moves SE of every clock gate to ``scan_en``, removes a tie cell that is
left driving nothing, and fails if any gate's SE is still on another net afterwards.

.. code-block:: text

   scan_swap: 13930 flops swapped, 50 clock gate enables moved to scan_en, 86 sequential cells kept

Behind these gates we counted 1,140 clk registers through the clock tree of cts01, and the
bridge's gates hold some of its pclk registers too. The 32 gates of ``cheget_clock_gate`` already had SE on
``scan_en``. The run took the new power grid of grid02 and otherwise the scripts of
place05, on the synthesis netlist of 16:13.

.. list-table::
   :header-rows: 1

   * - figure
     - place05
     - place06
   * - clock gates with SE on scan_en
     - 32 of 82
     - 82 of 82
   * - WNS at SS, func, ideal clocks
     - +59.2 ps
     - +130.0 ps
   * - TNS
     - 0
     - 0
   * - cells and macros
     - 22,423 um2
     - 22,444 um2 (58% of the core)
   * - SLVT share
     - 2.8%
     - 5.7% (3,128 of 54,793 cells)
   * - floorplan check
     - 8 passed
     - 8 passed

The slack with ideal clocks moves by tens of picoseconds between runs whose inputs differ
this little (+30 ps to +130 ps in this session's runs of the same scripts), so the change
from place05 says nothing about the scan change. The scan shift simulation that would show
the 1,185 registers shifting has not been run on this layout.
