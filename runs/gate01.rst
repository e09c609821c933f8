gate01: workload on the routed netlist
======================================

``make gate-sim`` ran the testbench's workload run (``+test=workload``, seed 7,
clk at 1.176 ns) from reset on the routed netlist in the four-state simulator,
first on route03 (flow of commit 2c8addd), then on the layout of the flow of
commit 7898a1d (build/layout/final.v, hash f55d1163), both with the RTL frozen
at commit ef0ce72. Both runs printed the lines below. The netlists hold the
placed cells (64,053 and 64,489) without fill, tap and decap cells. The
cells ran on the kit's models (RVT, with renamed copies for LVT and SLVT) and
the macros on the behavioural models of sim/macros, with no path delays and no
timing checks, and scan_en held at 0. Every flop starts unknown. Beside the
testbench, a second top samples the twelve control outputs (req_ready,
resp_valid, resp_replay, l2_rd_valid, l2_fill_ready, l2_evict_valid,
l2_evict_last, apb_pready, apb_pslverr and the three fault lines) at every
falling edge of clk and pclk, from the first edge at which both resets are
released.

The run passed, and no control output was unknown after reset. The figures
equal those of the same run on the RTL in the same simulator, because both
draw the same random stream, and the watch found no unknown control output on
the RTL either.

.. code-block:: text

   summary: 3066 cycles, 1199 loads, 806 stores, 1200 responses, 1 replays, 2 L2 reads, 2 fills, 0 evictions, 1/1 corrected, 0/0 uncorrected cycles/events, 10 APB transfers
   BENCH PASS
   scan_out bits unknown after reset: 1 2 3 8 14 15
   CONTROL WATCH PASS: 3378 samples from 51.744 ns, no control output unknown
   gate,workload              pass    4.0 s

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - routed netlist
   * - lookups per 1000 cycles in the hit window
     - 1000
     - 1000
   * - hit, replay and corrected latency (cycles)
     - 4, 5, 9
     - 4, 5, 9
   * - control outputs unknown after reset
     - none
     - none
   * - wall time, compile included
     - 0.8 s
     - 4.0 s

Six of the 17 scan outputs stay unknown through the whole run. With scan_en
low each one is the output of the last flop of its chain, and chains 1, 2, 3,
8, 14 and 15 end on data flops without reset that stay unknown through the
workload: a store-buffer data bit, two fill beat bits, a replay mask bit of the
checker, and two bits of the lag that carry macro read data, which the macro
model leaves unknown outside a read. The watch lists these bits and does not
judge them, because scan_out has no function in functional mode. On the RTL
scan_out is tied to 0, so the reset check there cannot see them.

Not run: the other eleven runs of the bench on the netlist (``GATE_TEST``
picks one), a timed simulation with parasitics, scan mode, and the check of
the macros' own timing, since the macro models are behavioural. The LVT and
SLVT cells run on the RVT models, whose function is the same.
