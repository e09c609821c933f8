place03: synthesis netlist, setup repair without cell moves
===========================================================

place03 is the first run on the synthesis netlist (51,978 cells, 14,910 registers, written
at 14:55). The outline came out at 227.39 x 176.85 um (40,215 um2, aspect 1.29) at 56.0%,
with the channel between the regions at 107.2 to 118.0 um.

Run with the rules of place02, the first legalization still moved cells by up to 107.8 um.
This time the cells were netlist cells, such as the inverter u_main/_19066_, which stood
in the main region after global placement and sat inside the checker fence after setup
repair:

.. code-block:: text

   start               u_main/_19066_ 42046 117990 PLACED main
   after_repair_design u_main/_19066_ 42046 117990 PLACED main
   after_repair_timing u_main/_19066_ 47206 10211 PLACED main

repair_timing moved it although it ran with -skip_cell_moves. The move comes from buffer
removal, which takes a buffer or inverter out and puts one back where the repair wants
it, with no regard to the fences. With -skip_buffer_removal the cell stays, repair still
reaches +56.9 ps before legalization, and the legalizer's moves shrink.

.. list-table::
   :header-rows: 1

   * - figure
     - buffer removal allowed
     - place03
   * - WNS at SS, func, after detailed placement
     - +53.5 ps
     - +55.0 ps
   * - TNS
     - 0
     - 0
   * - largest move, first and second legalization
     - 107.8 um, 32.1 um
     - 48.8 um, 11.5 um
   * - cell area with macros
     - 23,064 um2
     - 23,154 um2

Worst paths of place03, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
     - start and end
   * - any
     - +55.0 ps
     - u_checker/u_store_buffer.drain_index[1] to u_compare/checker_held[233]
   * - read cycle, tag macro to way select
     - +218.5 ps
     - u_tag_w01 to u_main/u_lookup.d_word[24]
   * - drain merge and encode into the macros (DR-11)
     - +143.2 ps
     - u_main/u_lookup.d_word[8] to u_data_w3_b0
   * - input ports
     - +176.3 ps
     - l2_evict_ready to u_main/u_fill.evict_word[4][5]
   * - output ports
     - +116.9 ps
     - u_main/u_fill.evict_state[1] to l2_evict_data[71]

Global routing found 834 tracks of overflow (387 of them on M6), 0.1% of the die above
capacity, with the tightest spot at 107% just west of the tags' pin channel, where the
main region meets the channel between the regions. No slew, capacitance or fanout
violations remain. SLVT cells are 5% of the cells. The floorplan check passes all eight
items, with chains of 479 or 480 flops in the main region and 1,373 on the checker side.

The sign-off command's early run on the placed DEF passed all that it judges there: the
lock, the taps of all 58,101 cells, the SDC, the exceptions and the constrained endpoints
(SIGNOFF PARTIAL, as an early run always ends).

Not judged here: hold, the clock tree and the macros' clock offset (DR-13), routing and IR
drop.
