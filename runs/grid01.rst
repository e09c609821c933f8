grid01: via stacks from the rails to M9
=======================================

The first grid had only M1 and M2 rails under an M8 and M9 mesh, with via stacks from M2
straight to each M9 strap. The grid builder stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 5.3910) - (133.2180, 9.7290) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 16.1910) - (133.2180, 20.5290) on M2 for nets: VDD, VSS
   ... 22 channels
   [ERROR PDN-0179] Unable to repair all channels.

Each channel is a band about 4.3 um tall around one M8 strap. A stack from a rail to an M9
strap has to pass through M8, and where an M8 strap of the other net crosses it there is no
room, so every rail under an M8 strap was left unconnected. Narrow M8 straps laid over a
rail of their own net did not help: the rails of the other net 0.27 um away were still cut
off (channels of 1.1 um, one net each).

The fix keeps the M8 and M9 mesh and adds thin vertical M7 straps (0.288 um, one pair
every 10.8 um). The rails rise to M7 by stacks that stay below M8, M7 joins M8, and M8 joins
M9. Over the macros, M5 straps pick up the macros' horizontal M4 supply bars and rise to M7
and M8. The M7 straps take about 5% of the M7 tracks.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - rails to M9 by stacks, M8 and M9 mesh
     - PDN-0179, rails under M8 straps unconnected
   * - rails to M7 by stacks, M7, M8 and M9 mesh
     - built, check_power_grid: all shapes on VDD and VSS connected

Not checked yet: the via spacing rules on V6 and V8 (the builder warns that the V6 cut
pitch was widened, PDN-9520) and static IR drop. Both are judged after routing.
