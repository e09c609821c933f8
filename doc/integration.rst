======================
Cheget-L1D integration
======================

Cheget-L1D (``cheget_l1d``) is the L1 data cache of one application core. It
holds a main copy of the cache logic and a checker copy that runs two cycles
behind it, and it is delivered as one flat hard block in ASAP7 with one
supply pair and two clocks. The core's aligner connects on the west edge, the
L2 on the north edge, and the APB, the safety island and scan on the south
edge. The 22 SRAM macros fill the east part of the block, which has no pins.
The protocols, the register map and the reset behaviour are specified in
Cheget-L1D interface (the interface specification). This note gives what the
chip needs to place, feed, clock and time the block, and it repeats those
rules only where they bind the chip's side.

The block comes in two speed grades built from the same RTL, in the same
outline and with the same pins, ports, registers and latencies in cycles:
``cheget_l1d`` for a ``clk`` of 850 MHz and ``cheget_l1d_1000`` for
1000 MHz. They differ in the ``clk`` period, the core-clock port budgets
(`Port budgets`_), the layout inside the outline, and the figures of this
note that follow from those. Each grade has its own hand-off set, and a chip
takes the set of the grade that it clocks.


Outline
=======

The outline is frozen. Coordinates below are block coordinates in um, with
the origin at the lower-left corner of the die, the block placed unrotated.

==========================  ===============================================
Item                        Value
==========================  ===============================================
die                         224.856 x 181.170 um (40,737 um2)
core                        220.536 x 176.850 um, from (2.160, 2.160) to
                            (222.696, 179.010)
cell rows                   horizontal, 0.27 um high
SRAM macros                 east of x = 121.1 um, in five columns
placement regions           main copy in the north, checker copy in the
                            south, with a channel at y = 109.08 to 119.88 um
routing                     signals on M2 to M7, supply on M8 and M9
==========================  ===============================================


Pins
====

All 636 signal pins are 0.024 um wide and 0.084 um deep, at the die edge.
Spans give the first and last pin centre along the edge, and pitches are
centre to centre, on the routing tracks of the layer.

.. list-table::
   :header-rows: 1
   :widths: 8 34 7 7 26 18

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span along the edge
     - Pitch
   * - west
     - ``req_*``, ``resp_*``
     - M4
     - 181
     - y = 120.060 to 178.860
     - 0.336 (0.288 at 35 places)
   * - west
     - ``clk``, ``rst_n``
     - M4
     - 2
     - ``clk`` at y = 117.180, ``rst_n`` at y = 111.804
     - 
   * - north
     - ``l2_*``
     - M5
     - 332
     - x = 2.316 to 114.492
     - 0.336 (0.384 at 20 places)
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - 33
     - x = 3.084 to 63.084
     - 1.872 (1.920 at 2 places)
   * - south
     - ``scan_in[16]``, ``scan_out[16]``, ``presetn``, ``pclk``,
       ``apb_*``, ``fault_*``
     - M5
     - 88
     - x = 64.332 to 114.348
     - 0.576 (0.528 at 2 places)
   * - east
     - none
     - 
     - 
     - 
     - 

On the west edge the request pins stand beside the main region. From north
to south they are ``req_valid``, ``req_ready``, ``req_write``, ``req_addr``,
``req_mask``, ``req_wdata``, ``resp_valid``, ``resp_replay`` and
``resp_data``, and every bus has its highest bit at the north end. ``clk``
and ``rst_n`` stand in the channel between the two regions, so the clock
reaches both regions over the same distance.

On the north edge, from west to east, come the read channel (``l2_rd_valid``,
``l2_rd_ready``, ``l2_rd_addr``), the eviction handshake and address
(``l2_evict_valid``, ``l2_evict_ready``, ``l2_evict_last``,
``l2_evict_addr``), the fill handshake (``l2_fill_valid``, ``l2_fill_ready``,
``l2_fill_last``), then ``l2_fill_data`` and ``l2_evict_data`` nearest the
macros.

On the south edge, from west to east, ``scan_en`` comes first, then the scan
ports of chains 0 to 15 in pairs under the chains they serve
(``scan_in[0]``, ``scan_out[0]``, ``scan_in[8]``, ``scan_out[8]``,
``scan_in[1]`` and so on), then ``scan_in[16]``, ``scan_out[16]``,
``presetn``, ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr``, ``apb_pwdata``, ``apb_pready``, ``apb_pslverr``,
``apb_prdata``, ``fault_lockstep``, ``fault_uncorrected`` and
``fault_corrected``. On the north and south edges every bus has its lowest
bit at the west end. The pin order view gives every centre exactly.


Clocks
======

The two clocks are asynchronous to each other. Every crossing between them
is inside the block, in the APB bridge, so the chip needs no phase or
frequency relation between them. Either clock may run slower than the table
gives, at any ratio to the other, and only the APB transfers then take
longer (interface specification, sections Clocks and APB). Neither clock is
divided at the boundary, and either may be stopped for any time.

===========  ======================  ==============  ========================================================
Pin          Functional mode         Shift mode      Sinks
===========  ======================  ==============  ========================================================
``clk``      1.176 ns (850 MHz),     10 ns           12,960 flops and the clock pins of the 22 macros
             1.0 ns in the 1000 MHz
             grade
``pclk``     10 ns (100 MHz)         10 ns           89 flops (the APB side of the bridge and its reset
                                                     synchronizer)
===========  ======================  ==============  ========================================================

Both clocks carry 35 ps of setup and 10 ps of hold uncertainty in both
modes, and every path in the block is timed with 5% on-chip variation.

The chip's tree sees ``clk`` as one sink with the insertion below. The
figures are the latest rising arrivals from the ``clk`` pin, with sign-off's
parasitics and the 5% late derate, in ps.

===============================================  ==========  ==========  ==========  ==========
``clk`` arrival (ps)                             850 SS      850 FF      1000 SS     1000 FF
===============================================  ==========  ==========  ==========  ==========
insertion (latest flop or macro)                 287.0       193.9       295.3       203.5
mean over the flops                              257.5       168.7       262.1       173.4
earliest flop                                    223.9       142.8       237.3       153.9
macro clock pins                                 235.8 to    147.4 to    246.7 to    166.3 to
                                                 258.0       168.0       273.0       187.2
skew over the flops and the macro clock pins     63.1        51.1        58.0        49.6
===============================================  ==========  ==========  ==========  ==========

SS is 0.63 V and 100 C. The port budgets count from the flop nearest the
mean arrival taken midway between the early and the late derate. Sign-off
puts that reference at 238.2 ps at SS and 156.6 ps at FF in the 850 MHz
grade, and at 242.1 ps and 160.7 ps in the 1000 MHz grade, and the chip's own
interface flops should be balanced against it. The block's limits are 350 ps
of insertion and 80 ps of skew. The ``pclk`` registers are reached between
61.8 and 70.5 ps at SS and between 38.4 and 43.4 ps at FF (850 MHz grade),
and between 59.6 and 64.6 ps and 36.8 and 39.5 ps (1000 MHz grade).


Port budgets
============

A budget is the time that the chip's side of a port may use, counted from
the clock edge as it reaches the reference flop described under `Clocks`_. For
example, the 470 ps input budget of the request means that ``req_addr`` must
be stable at the pin 470 ps after that edge. The 530 ps output budget of the
response leaves the chip 530 ps from the pin to the setup of its capturing
flop. Every minimum delay is 0 ps, so the chip must not change an input
before that edge and must not need an output held after it.

The 1000 MHz grade keeps each core-clock budget's share of the period: 40%
for the request inputs, 45% for the request, response and fault outputs and
54.4% for the L2. This assumes that the SoC that clocks the block at
1000 MHz runs the core, the L2 and the safety island on that same clock, so
that their side of each interface shrinks with ours. A chip whose side keeps
the 850 MHz figures as absolute times does not close: outside and inside
together would exceed 1,000 ps by 70 to 96 ps on every core-clock channel.
Against those held figures the 1000 MHz layout of release 1.3.2 meets the
request, response, L2 input and fault budgets and misses the L2 outputs by
7.4 ps at 3 endpoints (``runs/release132.rst``). APB and every shift-mode
budget are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 15 39 8 13 13 12

   * - Interface
     - Ports
     - Clock
     - 850 MHz grade (ps)
     - 1000 MHz grade (ps)
     - Shift (ps)
   * - request, in
     - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``,
       ``req_mask``
     - ``clk``
     - 470
     - 400
     - 4,000
   * - response, out
     - ``req_ready``, ``resp_valid``, ``resp_data``, ``resp_replay``
     - ``clk``
     - 530
     - 451
     - 4,000
   * - L2, in
     - ``l2_rd_ready``, ``l2_fill_valid``, ``l2_fill_data``,
       ``l2_fill_last``, ``l2_evict_ready``
     - ``clk``
     - 640
     - 544
     - 4,000
   * - L2, out
     - ``l2_rd_valid``, ``l2_rd_addr``, ``l2_fill_ready``,
       ``l2_evict_valid``, ``l2_evict_addr``, ``l2_evict_data``,
       ``l2_evict_last``
     - ``clk``
     - 640
     - 544
     - 4,000
   * - APB, in
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 4,000
     - 4,000
     - 4,000
   * - APB, out
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4,000
     - 4,000
     - 4,000
   * - fault lines, out
     - ``fault_corrected``, ``fault_uncorrected``, ``fault_lockstep``
     - ``clk``
     - 530
     - 451
     - 4,000
   * - scan, in
     - ``scan_en``, ``scan_in[15:0]``
     - ``clk``
     - 470.4
     - 400
     - 4,000
   * - scan, out
     - ``scan_out[15:0]``
     - ``clk``
     - 470.4
     - 400
     - 4,000
   * - scan, in and out
     - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 4,000
     - 4,000
     - 4,000

The scan budgets are 40% of the period of the chain's clock. ``scan_en`` is
held at 0 in the functional mode and at 1 in the shift mode. Every input is
timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded by
5 fF, so a weaker driver or a larger load must be buffered on the chip's
side.

``rst_n`` and ``presetn`` have no budget against a clock. The block bounds
its own path from each reset pin to its synchronizer to one period of the
clock that releases it (1,176 ps for ``rst_n`` in the functional mode of the
850 MHz grade and 1,000 ps in the 1000 MHz grade, 10 ns otherwise) and checks no hold on it, so the chip may switch either reset at
any time.


Resets
======

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock, so a release needs that
clock to run. The two are independent, and either can be applied alone while
the other domain keeps working. Every ready, valid and fault output is forced
low while the synchronizer output of its domain is low, so no transfer
completes at an edge that follows the assertion by more than a gate delay.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - 
     - ``rst_n``
     - ``presetn``
   * - Resets
     - The whole ``clk`` domain: both copies, the compare, the registers,
       the ``clk`` side of the APB bridge and the cache side of the L2
       channels. Every line, dirty or not, and every buffered store is
       discarded, and ``fault_lockstep`` clears.
     - The APB side of the bridge only. The cache, the registers and the
       fault lines keep running.
   * - Ports during reset
     - ``req_ready``, ``resp_valid``, ``resp_replay``, ``l2_rd_valid``,
       ``l2_fill_ready``, ``l2_evict_valid`` and the three fault lines are
       low. ``resp_data``, ``l2_rd_addr``, ``l2_evict_addr`` and
       ``l2_evict_data`` are zero from the first rising edge of ``clk``
       after ``rst_n`` falls.
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are zero.
   * - Transfers cut
     - A burst on an L2 channel is dropped at both ends (see
       `L2 ordering`_). Requests in the pipeline are dropped, and a load
       accepted before the reset gets no response.
     - A write may or may not take effect. No torn address or data reaches
       either copy, and no ``fault_lockstep`` follows.
   * - After release
     - The cache writes all 128 tag rows to zero, one a cycle, with
       ``req_ready`` and ``l2_fill_ready`` low. STATUS.ready then reads 1.
     - The bridge first finishes a handshake that the reset cut.
   * - First access
     - ``req_ready`` rises within 140 edges of ``clk`` after the first edge
       at which ``rst_n`` is sampled high. A request offered in the first
       cycle after the release waits and is then accepted normally.
     - The first transfer completes normally, within 12 cycles of ``pclk``
       from the start of its access phase if the reset cut a handshake, and
       within 8 otherwise.

An APB transfer made while only ``rst_n`` is low ends according to when its
request reaches the ``clk`` side.

==============================================  ==============================================
Request                                         Outcome
==============================================  ==============================================
acknowledged before the reset                   normal end, its effect then cleared by the reset
reaches the ``clk`` side during the reset       PSLVERR, ``apb_prdata`` zero, no effect
raised after the reset has ended                normal end with its effect
==============================================  ==============================================

With both resets low, each domain resets as it does alone, and they may be
released in either order. At power-up the chip must hold ``rst_n`` and
``presetn`` low together across at least 3 rising edges of ``pclk``.

While an APB transfer to the block is open, the chip must space the two
resets. A transfer is open from its setup phase until it ends, and one cut
by ``presetn`` stays open until the first transfer after that ``presetn``
has ended.

========================================  ==========================================================
While a transfer is open                  Wait at least
========================================  ==========================================================
``presetn`` falling after ``rst_n`` rose  3 rising edges of ``clk``, then 3 of ``pclk``
``rst_n`` falling after ``presetn`` rose  3 rising edges of ``pclk``
either rising once both are low           4 rising edges of ``pclk`` after the later fall, then 8 of
                                          ``clk``
========================================  ==========================================================

The simplest way to meet this is a reset controller that holds both resets
for the counts of the last row whenever it asserts both, and that waits the
first two rows' counts before asserting one after releasing the other.
Closer resets, with a ``clk`` period longer than about a quarter of
``pclk``'s, can end a later transfer on the acknowledge of one that both
resets withdrew. The details are in the interface specification, section
Resets.


L2 ordering
===========

The cache never reads a line while that line's eviction is under way. The
read of a miss and the eviction of its victim concern different lines and
may reach the L2 in either order. The L2 must keep one ordering rule, which
the interface specification gives in section Misses, fills and evictions. A
read accepted after the last beat of a line's eviction has been accepted
returns the evicted data. This holds even while the L2's own array write is
still pending, and it holds across ``rst_n``. The examples below are for a
line A.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sequence at the L2
     - Data that the read of A must return
   * - last eviction beat of A accepted, then a read of A
     - the evicted data
   * - last eviction beat of A accepted, ``rst_n`` asserted and released,
       then a read of A
     - the evicted data, because the L2 keeps a completed eviction and the
       cache has discarded its own copy
   * - eviction of A cut by ``rst_n`` before its last beat, then a read of A
       after the reset
     - the L2's data from before the eviction, because the L2 drops a
       partly sent eviction

The L2's side of the three channels must be reset with ``rst_n``. A read
accepted before the reset then gets no fill beat after it, and a cut fill
burst is not resumed. Every accepted read gets exactly four fill beats in
line order with ``l2_fill_last`` on the fourth, and no fill comes without a
read.


Fault lines
===========

The three fault lines leave ``clk`` registers and report to the safety
island. They are low while the ``clk`` domain is in reset, and ``presetn``
does not touch them. ``fault_corrected`` and ``fault_uncorrected`` are high
only in the ``clk`` cycles that record events, often for a single cycle, so a
safety island on a slower clock must stretch or synchronize them, or read the
counters over APB.
Edges count rising edges of ``clk``, with edge 0 the one that accepts the
request.

.. list-table::
   :header-rows: 1
   :widths: 16 36 26 22

   * - Line
     - Raised by
     - Timing
     - Holding and clearing
   * - ``fault_corrected``
     - A single-bit data error or a check-byte error found by a load, a
       drain or an eviction read, or a tag parity error on a clean way that
       no buffered store names (the way is invalidated). The data stays
       correct.
     - Edge 5 for an error found by the lookup of a load or a store,
       without contention. No latency is specified for drains and
       evictions.
     - Not sticky. High in every cycle that records an event, so events in
       consecutive cycles give one longer pulse. CORR_COUNT counts the
       events and is cleared by any write.
   * - ``fault_uncorrected``
     - A double-bit error found by a load, a drain or an eviction read, a
       tag parity error found by a drain, a tag parity error on a dirty way
       or on a way that a buffered store names, or a set whose ways all
       fail parity. Data has been lost or returned wrong.
     - As ``fault_corrected``. A load with a double-bit error keeps its
       response, which carried the wrong word one edge earlier (edge 4).
     - Not sticky, as ``fault_corrected``. UNCORR_COUNT counts the events,
       and ERR_INFO and ERR_ADDR describe the last one.
   * - ``fault_lockstep``
     - A difference between the main copy's outputs and macro signals,
       delayed by two cycles, and the checker copy's. Lockstep injection
       over APB raises it on purpose.
     - The third edge after the cycle in which the checker's value differs,
       which is the fifth after the main copy produced it (the limit is 4
       cycles). After an injection write, no later than the ``pclk`` edge
       at which ``apb_pready`` of that write is sampled.
     - Sticky until ``rst_n`` is asserted. The cache keeps running, but its
       outputs can no longer be trusted.

The counters and error registers take each event one cycle after its pulse.
The safety island can exercise every line through error injection
(interface specification, section Registers). Write and read injection act
on both copies alike, so only lockstep injection raises ``fault_lockstep``.


Scan
====

Every flop is a scan flop except the four of the two reset synchronizers
and the 22 spare flops, whose clock and data are tied low until a fix takes
them into use.
The flops form 17 chains, and chain i runs from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. Shift runs at 10 ns (100 MHz) on both
clocks with ``scan_en`` high. ``scan_en`` also opens every clock gate and
holds every macro enable low in its wrapper, so shifting never writes a
macro. In the functional mode ``scan_en`` must be low.

==========  ========  ===========================================================  ====================
Chains      Clock     Flops                                                        Length
==========  ========  ===========================================================  ====================
0 to 7      ``clk``   main region (``u_main`` and a few read-injection flops)      420 or 421
8 to 15     ``clk``   checker region (``u_checker``, ``u_lag``, ``u_compare``,     1,199 or 1,200
                      the ``clk`` side of the bridge and a few read-injection
                      flops)
16          ``pclk``  the APB side of the bridge                                   87
all                                                                                13,045
==========  ========  ===========================================================  ====================

The longest chain needs 1,200 shift cycles, or 12.0 us at 100 MHz. The
chains are stitched by placement and ordered again by leaf of the clock tree,
and the scan chain list of the layout gives the flops of each chain in order
from ``scan_in`` to ``scan_out``.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. It is always on, with no power switch, retention
or second domain. Its grid is a mesh of horizontal M8 straps and vertical M9
straps over the M1 and M2 rails, and the M9 straps are the block's supply
pins.

===========  ==========  =========  ============  =================================================
Layer        Net         Width      Pitch         Centres
===========  ==========  =========  ============  =================================================
M9           ``VDD``     1.1 um     5.4 um        x = 2.582 + 5.4 k um, k = 0 to 40, full core
                                                  height (y = 2.151 to 179.019 um)
M9           ``VSS``     1.1 um     5.4 um        2.7 um east of each ``VDD`` strap
M8           both        0.08 um    a pair every  inside the block, not pins
                                    1.08 um
===========  ==========  =========  ============  =================================================

The block's static drop is held within 3% of the supply on each rail (21 mV
at 0.7 V), from the feed points below to every cell and macro. That is the
block's share of the chip's budget and not all of it, because the drops of
the levels add. The chip's bumps, package and any metal above the feed
points add their own drop to the block's. For example, a chip that allows
5% from the package to any cell leaves 2% for everything above this block's
feed points. The 3% holds only for a feed that matches the assumption
below, and any other bump plan or strap connection must be checked again
with the chip's own feed points.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Assumed feed
   * - bump pitch
     - 50 um on each rail, in both directions
   * - bump positions
     - ``VDD`` at x = 25, 75, 125, 175 and 225 um and y = 25, 75, 125 and
       175 um, ``VSS`` at x = 50, 100, 150 and 200 um and y = 50, 100 and
       150 um, so each ``VSS`` bump sits in the middle of four ``VDD``
       bumps (20 ``VDD`` and 12 ``VSS`` sites over the block)
   * - pad
     - 16 um
   * - straps fed
     - every M9 strap of the bump's net whose centre lies within 8 um of
       the bump's x, which gives ``VDD`` straps at x = 18.782, 24.182,
       29.582, 67.382, 72.782, 78.182, 121.382, 126.782, 132.182, 169.982,
       175.382, 180.782 and 218.582 um and ``VSS`` straps at x = 43.082,
       48.482, 53.882, 97.082, 102.482, 107.882, 145.682, 151.082, 156.482,
       194.282, 199.682 and 205.082 um
   * - feed points
     - three on each fed strap, at the bump's y and 5.33 um above and below
       it where the strap reaches, 143 on ``VDD`` and 108 on ``VSS``
   * - power
     - 71.54 mW at 850 MHz with the activity of the sustained workload, every
       256x64 macro counted at 2.5 mW or more and every other macro at
       1.5 mW or more, and 83.89 mW at 1000 MHz with the macros at 2.94 and
       1.76 mW or more

With these feed points the drop is 1.58% (11.1 mV) on ``VDD`` and 2.01%
(14.1 mV) on ``VSS`` in the 850 MHz grade, and 1.75% (12.2 mV) and 2.04%
(14.3 mV) in the 1000 MHz grade (sign-off run signoff15), all within 3%. The
worst points are at clusters of clock leaf buffers in the logic, where the
rails reach a stack every 5.4 um. The macro power comes from typical-only
views, so the power and the drop are estimates.


Views
=====

=====================  ==========================================================
View                   Contents
=====================  ==========================================================
GDS                    the routed block with the standard-cell layout merged in
LEF                    outline, signal pins, M9 supply straps as pins,
                       obstructions
Liberty                timing model of the functional mode at SS and at FF
netlist                the final Verilog netlist with the scan chains stitched,
                       without supplies or physical-only cells, for simulation
                       and timing
physical netlist       the same netlist with ``VDD`` and ``VSS`` on every
                       instance and every tap and fill cell, for the chip's LVS
SPEF                   parasitics of the routed block, one file for each corner
SDC                    constraints of the functional and the shift mode at SS
                       and at FF, one file each, which a timer reads alone
pin order              every port with its edge, layer, centre and order along
                       the edge
clock-arrival report   ``clk`` arrival at every macro clock pin, the spread in
                       each region, the ``pclk`` registers, skew and insertion,
                       at SS and FF
scan chain list        each chain's ``scan_in`` and ``scan_out``, clock, length
                       and flops in order
spare cell list        every spare cell with its cell, lower-left corner,
                       orientation and region
=====================  ==========================================================

Each Liberty view was written in a session that loaded only its own
corner's libraries, and from the functional constraints without the port
driving cells, so no arc carries the other corner's delays or a driver's
delay. Inside the block, hold has 6.5 ps of slack at FF in the 850 MHz grade
and 9.8 ps in the 1000 MHz grade (sign-off run signoff15), after the hold
repair on the extracted routes. Chip-level flat timing
should be used to confirm hold across the boundary, since the block's
models do not see the chip's clock tree or its coupling.

The views leave out the following.

* The SRAM macros have no layout of their own. The GDS places them as empty
  cells, by name only.
* The SRAM timing views are typical only. The constraints derate them by 10%
  each way, and every macro path in the Liberty views is an estimate.
* The Liberty views model the functional mode only, with no shift mode. They
  hold no power data and leave out the clock-crossing exceptions, which only
  cover paths inside the block, so the model may be tighter than the block.
* The LEF obstructs M1 to M9 and the threshold-voltage layers over the whole
  outline, so no chip wiring crosses the block. It shows the M9 straps but
  not the M8 straps and has no antenna figures. ``clk`` and ``pclk`` are
  clock pins, ``VDD`` and ``VSS`` power and ground, and every other pin a
  signal.
* The block has no decap cells, so the physical netlist holds only logic,
  clock, tap and fill cells and the 22 macros.
* The two SPEF files carry the same RC, because the platform has one set of
  extraction rules. They come from OpenROAD's extraction with the platform's
  via resistances, as sign-off's does, and hold the same parasitics as
  sign-off's, couplings included. Only the hierarchy divider in the header
  differs.
* OpenSTA with the kit's sequential Liberty as shipped passes no rising
  clock edge through a clock gate while ``scan_en`` is high, because the
  gate's falling arc has a ``when`` condition that is then constant. In the
  shift mode it leaves every register behind a clock gate untimed, and the
  APB ports as well, since their ``pclk`` reference register sits behind a
  clock gate in both grades. A chip
  that times the shift mode in OpenSTA should read copies of those
  libraries without that condition, which is always true in shift. The
  functional mode is not affected.
* There is no power intent file, since the block has one always-on supply.

The constraints come as four files, one for each mode at SS and at FF. Each
reads no other file. Its port budgets count from the clock pin of the
register that sign-off found nearest the mean clock arrival at that corner
(``-reference_pin``), and its clocks are propagated, because the block is
timed with its own clock tree. In the build of release 1.3.2 these registers
were the following.

=====  ======  ==========================================================  =============================
Grade  Corner  ``clk`` reference register                                  ``pclk`` reference register
=====  ======  ==========================================================  =============================
850    SS      ``u_compare/difference_held[713]``                          ``u_bridge/hold_wdata[23]``
850    FF      ``u_main/u_control.op_set[1]``                              ``u_rst_sync_pclk/stage``
1000   SS      ``u_checker/u_check.c_addr[3]``                             ``u_bridge/hold_addr[3]``
1000   FF      ``u_checker/u_fill.g_half[0].check[0][7]``                  ``u_bridge/hold_wdata[25]``
=====  ======  ==========================================================  =============================

A fresh OpenSTA session that reads only the hand-off netlist, SPEF and SDC
with the kit's and the macros' Liberty (``make handoff-timing``) gives the
same worst slacks as sign-off, for each mode and corner and for each group
of ports. The comparison is in the release record in ``runs/``.


Status
======

The block is handed off at release 1.3.2 in two grades, 850 MHz
(``cheget_l1d``) and 1000 MHz (``cheget_l1d_1000``), from one RTL. The
outline, the pins, the pin sides and the port budgets are those of release
1.3. Both layouts carry spare cells for metal-only fixes (the spare cell list
of each set), and both had hold repaired on their extracted routes. The
whole ``make signoff`` of run signoff15 ended SIGNOFF PASS for both grades,
and so did ``signoff run --release`` of each grade on the same build (runs
release132 and release132_1000, ``runs/release132.rst``). Every figure above
is that of these layouts. Each grade's hand-off set was built from
signoff15's folder and timed alone, and both sets' pin files equal the pin
file of release 1.2. Release 1.3.1 ignores a way that fails tag parity for
the first time on a reissue (design review DR-17); its hand-off sets are
replaced by these. The spacing of the two resets in section Resets applies
to every release from 1.3 on, whose bridges clear the handshake in the same
way (design review DR-21).
