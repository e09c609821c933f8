place05: synthesis netlist with SB_DEPTH 4
==========================================

place05 ran the whole flow, with the stage commands that the Makefile uses, on the
synthesis netlist of 15:53 (47,673 cells, 13,934 registers), the first with the store buffer
at four entries. Nothing in the scripts changed from place04.

.. code-block:: text

   floorplan: cells 8482.5 um2 with 13930 scan flops, macros 13362.6 um2, core 39009.1 um2
   floorplan: core 220.590 x 176.850 um, 39011.3 um2, aspect 1.25, utilization 56.0%
   floorplan: macro band from x 121.122, top-level strip from x 114.642, channel y 108.810 to 119.610, logic density 0.46

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS at SS, func, ideal clocks
     - +59.2 ps
   * - TNS
     - 0
   * - global routing overflow
     - 608 tracks, 0.0% of the die above 100%, tightest 101%
   * - cells and macros
     - 22,423 um2, 57% of the core after repair
   * - SLVT share
     - 2.8% of the cells
   * - slew, capacitance and fanout violations
     - 0
   * - scan chains
     - eight of 418 flops in the main region, eight of 1,312 or 1,313 on the checker side, 86 on pclk
   * - floorplan check
     - 8 passed, 0 failed, on global and on detailed placement

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
     - start and end
   * - any
     - +59.2 ps
     - u_main/u_control.writeback_head[0] to u_read_flip/check_hit[3]
   * - read cycle, tag macro to way select
     - +168.2 ps
     - u_tag_w01 to u_main/u_lookup.d_word[25]
   * - drain merge and encode into the macros (DR-11)
     - +83.7 ps
     - u_main/u_store_buffer.match[1] to u_data_w3_b0
   * - input ports
     - +185.8 ps
     - req_valid to u_main/u_lookup.q_addr[23]
   * - output ports
     - +142.4 ps
     - u_rst_sync_clk/rst_sync_n to resp_replay

The worst path is the macro address that the main copy arbitrates in Q, compared in the
read injection logic with the INJ_READ target. Its last 200 ps are the wire from the main
region to that logic in the strip beside the macros.

The sign-off command's early run on the DEF of the global placement passed the lock, the
taps of all 52,499 cells, the SDC, the exceptions and the constrained endpoints (SIGNOFF
PARTIAL, as an early run always ends).

Not judged here: hold, the clock tree and the macros' clock offset (DR-13), routing and IR
drop. All slacks are with ideal clocks.
