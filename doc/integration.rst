===========================
Cheget-L1D integration
===========================

Cheget-L1D (``cheget_l1d``) is the L1 data cache of one application core. It
is hardened as one flat block in ASAP7 and placed once per core. It talks to
the core's aligner on its west edge, to the L2 on its north edge, and to the
APB and the safety island on its south edge. The east edge is all SRAM
macro and carries no pin. The protocols, the register map and the reset
behaviour are specified in Cheget-L1D interface, and the design and its
budgets in Cheget-L1D plan.


Clocks and resets
=================

============  =======  ==========================================================
Pin           Edge     Use
============  =======  ==========================================================
``clk``       west     core clock, 1.176 ns (850 MHz) in function, 10 ns in shift
``pclk``      south    APB clock, 10 ns (100 MHz), asynchronous to ``clk``
``rst_n``     west     reset of the ``clk`` domain, active low
``presetn``   south    reset of the APB side of the bridge, active low
============  =======  ==========================================================

The two clocks have no phase or frequency relation, and every crossing
between them is inside the block, in the APB bridge. The chip must time the
APB interconnect on ``pclk`` and the request, L2 and fault signals on
``clk``. Neither clock is divided or gated at the boundary.

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The two resets are independent. Either can be
applied alone, and the block keeps working on the other side. At power-up
the chip must hold ``rst_n`` and ``presetn`` low together across at least 3
rising edges of ``pclk``.

* ``rst_n`` must stay low for at least one cycle of ``clk``, and ``clk``
  must run while it is released. The synchronizer holds the reset for at
  least two edges after ``rst_n`` rises, which resets every register, because
  all registers but the synchronizers reset synchronously. The checker copy
  takes its reset two cycles late. ``rst_n`` resets both copies, the
  registers and the cache side of the L2 channels, and discards every line
  and every buffered store. After it the cache sweeps its tags for 128
  cycles, and ``req_ready`` rises within 140 cycles.
* The L2's side of the three L2 channels must be reset with ``rst_n``, so
  that a burst cut by the reset is dropped at both ends. The L2 must deliver
  no fill for a read accepted before the reset and must not write a partly
  sent eviction into its array. It must keep an eviction whose last beat it
  accepted before the reset (see `L2 requirements`_).
* Loads accepted before ``rst_n`` get no response, so the core's load
  tracking must be reset with ``rst_n`` as well.
* ``presetn`` must stay low for at least one cycle of ``pclk``, and ``pclk``
  must run while it is released. It resets only the APB side of the
  bridge. A write cut by it may or may not
  take effect.
* While the ``clk`` domain is in reset, APB transfers end with PSLVERR and
  no effect.


Ports and budgets
=================

Budgets are input and output delays counted from the mean clock arrival at
the block's own registers, with a minimum of 0 ns. Because they count from
the registers and not from the clock pin, the chip adds the block's clock
insertion delay from the clock-arrival report when it times its own side.

=========  ================================================  ==========  =========  ===========
Edge       Ports                                             Clock       Input      Output
=========  ================================================  ==========  =========  ===========
west       ``req_valid``, ``req_write``, ``req_addr``,       ``clk``     470 ps
           ``req_wdata``, ``req_mask``
west       ``req_ready``                                     ``clk``                530 ps
west       ``resp_valid``, ``resp_data``, ``resp_replay``    ``clk``                530 ps
north      ``l2_*`` (read, fill and eviction channels)       ``clk``     640 ps     640 ps
south      ``apb_*``                                         ``pclk``    4 ns       4 ns
south      ``fault_corrected``, ``fault_uncorrected``,       ``clk``                530 ps
           ``fault_lockstep``
south      ``scan_en``, ``scan_in``, ``scan_out``            both        40%        40%
=========  ================================================  ==========  =========  ===========

The scan budgets are 40% of the period of the clock that times the port. In
the shift mode every port has 4 ns, and both clocks run at 10 ns.

Every output leaves a register, through at most the AND with the reset that
forces ready and valid low and an output buffer. Every input reaches a
register through at most a handshake enable, so the block leaves most of
each cycle to the chip.

Drive and load
--------------

The budgets hold with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded by 5 fF. A stronger load or a weaker driver must be
buffered on the chip's side.

Pin positions
-------------

The west pins are on M4 beside the main region in the north part of the
edge, with ``clk`` and ``rst_n`` at the height of the channel between the two
regions. The north pins are on M5 above the logic, west of the macro columns.
The south pins are on M5. The exact positions are in the pin order file of
the hand-off (``cheget_l1d_pins.csv``).


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. Signals are routed on M1 to M7 and the supply on
M8 and M9. The block's grid is an M8 and M9 mesh over M1 and M2 rails. The
chip feeds it from the bump sites over the block, at several feed points on
the M9 straps under each bump, which is also how sign-off feeds it.

The block's static drop is held within 3% of the supply on each rail,
measured from those feed points. The chip's own grid and package add their
drop above the feed points, so the chip must keep its share within what is
left of its own limit. The block's power for that budget counts each 256x64
macro at 2.5 mW or more and each other macro at 1.5 mW or more. The
estimate is about 80 mW in all at 850 MHz, of which about 54 mW is macros.

The LEF obstructs M1 to M7 over the whole block. On M8 and M9 it shows the
supply straps as pins, and chip signals may cross the block only between
them.


Fault lines
===========

The three fault lines are on ``clk`` and leave registers, and all three are
low while the block is in core reset. A safety island on another clock must
capture them with a synchronizer that keeps a one-cycle pulse, or read the
counters over APB.

========================  ================================================================
Line                      Meaning for the safety island
========================  ================================================================
``fault_corrected``       A single-bit data error, a check-byte error or a tag parity error
                          on a clean line was found and corrected. The data stays right.
                          High for one cycle in each cycle with such events, so events in
                          consecutive cycles merge. CORR_COUNT counts them. This is for
                          monitoring the error rate.
``fault_uncorrected``     Data has been lost or returned wrong: a double-bit error (on a
                          load its response, one cycle earlier, carried wrong data), a store
                          dropped by a drain, or a tag parity error on a dirty line or one
                          with a buffered store. UNCORR_COUNT counts the events and
                          ERR_INFO and ERR_ADDR describe the last one. The core's state
                          can no longer be trusted.
``fault_lockstep``        The two copies disagreed. High from the first mismatch, within
                          4 cycles of it, until ``rst_n``. The cache keeps running, but its
                          outputs can no longer be trusted.
========================  ================================================================

The safety island can test each line by error injection over APB, as
described in Cheget-L1D interface, section Registers. The injection works on
both copies alike, so only the lockstep injection raises
``fault_lockstep``.


L2 requirements
===============

The L2 must keep the rules of Cheget-L1D interface, section Misses, fills
and evictions. Three of them matter most at integration.

* A read accepted after the last beat of a line's eviction must return the
  evicted data, even while the L2's own array write is still pending.
* Every accepted read gets exactly four fill beats in line order, with
  ``l2_fill_last`` on the fourth, and no fill comes without a read.
* The L2's side of the channels is reset with ``rst_n``. The reset drops only
  a burst that it cuts. An eviction whose last beat the L2 accepted before
  the reset is kept, and a read after the reset returns it, because the
  cache has already discarded its own copy.


Hand-off views
==============

``make views`` builds the GDS, LEF, Liberty, netlist, SPEF and SDC from the
routed database into ``build/views/``. The floorplan stage writes the pin
order as ``build/layout/cheget_l1d_pins.csv`` (port, edge, layer and
position), and our own clock script writes the clock-arrival report after
the clock tree. None of these files is committed.

=============================  =================================================================
View                           Contents
=============================  =================================================================
GDS                            the routed block with the macros merged
LEF                            outline, signal pins, supply straps on M8 and M9, obstructions on
                               M1 to M7
Liberty                        timing views of the block at the slow and the fast corner, for
                               the functional and the shift mode
netlist                        the final Verilog netlist with the scan chains stitched
SPEF                           parasitics of the routed block at maximum and minimum RC
SDC                            constraints by mode (function and shift), as signed off
pin order                      every port with its edge, layer and position
clock-arrival report           clock arrival at every macro clock pin and the mean and spread
                               in each region, at the slow and the fast corner
=============================  =================================================================

The Liberty views rest on the macros' typical-only views with a 10% derate,
so their macro timing is an estimate.


Open items
==========

The block has been through trial synthesis only, and has not been placed or
routed, so none of the hand-off views exists. The following are open until
their runs are made and recorded in ``runs/``.

* The placed block will be larger than the planned 48,000 cells, mainly
  because of the lockstep lag and compare. Cheget-L1D plan, section Size,
  gives the synthesized counts.
* The outline is about 212 x 176 um and is fixed at RTL freeze, which has not
  been declared.
* The pin positions, and with them the pin order file, follow from the first
  floorplan run.
* The clock insertion (target at most 350 ps) and the arrivals at the macros
  are not measured, and the script that reports them is still to be
  written.
* The power and the static drop are estimates. The first full sign-off run
  gives them.
* The block is not signed off.
