place04: tags moved north, off the channel's east end
=====================================================

place04 ran on the synthesis netlist of 15:21 (51,375 cells, 14,776 registers). The outline
is 226.85 x 176.85 um (40,119 um2, aspect 1.28) at 56.0%, with the channel between the
regions at 106.9 to 117.7 um. From this run on, the second global placement ends with a
legalization, so that the floorplan check can judge the stage that CI reaches (it passes
all eight items there and after detailed placement).

Congestion at the tags
----------------------

With the tags at the south end of the main region, global routing had its worst spot at
the same place in every run, just west of the tags' pin channel where the main region meets
the channel between the regions:

.. code-block:: text

   [INFO GRT-9011] Tightest area (93.5, 118.6) (95.8, 120.8) um: 114% of what detailed routing can fill; 0.2% of the die is above 100%.

Of the 1,434 nets that cross the overflowing cells there, 117 join the read injection gates
to u_main and 80 join them to both u_main and the lag. Those gates belong to the top level,
so they stand in the channel's east end and fan the read data of the data macros out north
and south. The tags filled the corner above, and every wire into the main copy had to go
round their west side. Giving the tags' pin channel rows for the top level (place04b below)
did not help, because the crowd comes from the data macros, not from the tags.

The tags now stand at the north end of the main region's east edge, still beside the check
column, and the corner is open.

.. list-table::
   :header-rows: 1

   * - run
     - tags
     - overflow (tracks)
     - die above 100%
     - tightest
     - WNS
   * - place04a
     - south end, pin channel without rows
     - 1,863
     - 0.2%
     - 114%
     - +117.5 ps
   * - place04b
     - south end, pin channel with rows
     - 2,101
     - 0.3%
     - 112%
     - +66.5 ps
   * - place04c
     - north end, pin channel with rows
     - 397
     - 0.0%
     - 103%
     - +62.6 ps
   * - place04
     - north end, pin channel without rows
     - 365
     - 0.0%
     - 100%
     - +62.2 ps

The WNS moves by up to 50 ps between runs whose floorplans differ this little, so it did not
decide between them. The read cycle lost some slack with the tags further from the middle of
the data stack (+228.8 ps in place04a, +174.7 ps in place04), and still has the most.

Paths of place04
----------------

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
     - start and end
   * - any, and output ports
     - +62.2 ps
     - u_rst_sync_clk/rst_sync_n to fault_lockstep
   * - drain merge and encode into the macros (DR-11)
     - +62.5 ps
     - u_main/u_lookup.d_word[15] to u_data_w3_b0 wd_in[2]
   * - read cycle, tag macro to way select
     - +174.7 ps
     - u_tag_w01 to u_main/u_lookup.d_word[38]
   * - input ports
     - +192.1 ps
     - l2_evict_ready to u_lag/stage_one[1326]

The drain path runs from the main copy to the far corner of the macro band (way 3, bank 0),
and 300 ps of it are the seven repeaters on that wire. The reset path is the synchronized
reset fanned out to the whole clock domain before it gates fault_lockstep. No slew,
capacitance or fanout violations remain, SLVT cells are 3.6% of the cells, and the largest
legalization move in the repair rounds is 29.2 um.

Not judged here: hold, the clock tree and the macros' clock offset (DR-13), routing and IR
drop. All slacks are with ideal clocks.
