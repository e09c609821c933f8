place01 and place02: first placement at SS
==========================================

Both runs took the trial netlist of floorplan01 through the whole placement: scan swap,
a first global placement, stitching, a timing-driven global placement, repair of slew and
setup at SS in func with the functional SDC (5% derates, 35 ps uncertainty, 10% on the
macros), and detailed placement. Clocks are still ideal.

Buffers pulled across the die (place01)
---------------------------------------

place01 ended at -6.8 ps, where the repair had reached +57.8 ps just before legalization.
The legalizer moved cells by up to 134.5 um:

.. code-block:: text

   average displacement        1.2 u
   max displacement          134.5 u
   134.47 u_read_flip/rebuffer7963 BUFx2_ASAP7_75t_R main 123.123 5.285 -> 100.008 116.64
   123.921 u_main/rebuffer9102 BUFx4f_ASAP7_75t_R main 132.948 26.037 -> 99.9 116.91

Repair puts a repeater where the wire needs it, and for the read data of bank 0 (at the
south end) that is beside the checker region, although the loads are in the main copy.
Our region script then added it to the main region, and the legalizer dragged it 120 um
north, which left slews of 313 ps behind. The script also placed cells by name, so a
repeater that repair had named after u_main on the way to a macro went the same way. A
second cause was repair_timing's own cell moves, which ignore the fences.

The script now leaves netlist cells in the region of their copy by name, and places a
repair buffer in the region of its loads only if it stands in that region or within
10.8 um of it, or deeper inside the other copy's fence than it is from its own. Any other
repeater stays outside both regions, where the legalizer keeps it near its place (the
strip beside the macros, the channel or the edge margins). Setup repair runs with
-skip_cell_moves, and a second round of repair and legalization follows the first
(place03 found one more cause of long moves).

.. list-table::
   :header-rows: 1

   * - figure
     - place01
     - place02
   * - WNS at SS, func
     - -6.8 ps
     - +58.6 ps
   * - TNS
     - -7.5 ps
     - 0
   * - largest legalization move
     - 134.5 um
     - 74.1 um, then 34.8 um
   * - slew violations after legalization
     - 34
     - 0
   * - cell area with macros
     - 23,693 um2
     - 23,646 um2

Paths in place02
----------------

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
     - start and end
   * - any
     - +58.6 ps
     - u_main/u_check.c_addr[9] to u_main/u_control.op_way[1]
   * - read cycle, tag macro to way select
     - +124.3 ps
     - u_tag_w23 to u_main/u_lookup.d_word[39]
   * - drain merge and encode into the macros (DR-11)
     - +103.1 ps
     - u_main/u_lookup.d_word[61] to u_data_w3_b0 ce_in
   * - macro write data
     - +74.8 ps
     - u_main/u_fill.beat_pending to u_check_w3 wd_in
   * - eviction data to the north pins
     - +108.6 ps
     - u_main/u_fill.evict_beat[0] to l2_evict_data[99]

The read cycle goes macro (239.8 ps with the derate), read injection XOR (85 ps), a
repeater, then the tag compare and the way select in u_main. Global routing of place02
shows 811 tracks of overflow, 0.1% of the die above capacity, mostly on M6 at the corner
where the tags meet the channel between the regions (105% at 102.6, 117.4 um). SLVT cells
are 4.6% of the cells. All 14,662 flops are on 17 chains (eight of 463 or 464 in the main
region, eight of 1,358 or 1,359 on the checker side, 86 on pclk).

Not judged here: hold, the clock tree and the real clock arrivals (the macros' clock
offset of DR-13), and routing. The netlist is a trial one, so the figures move with the
synthesis netlist.
