route01 to route03: routed, filled and streamed
===============================================

These are the first runs to GDS, made by ``make final`` and ``make views`` on the synthesis
netlist of 17:10, with the grid of grid02, the scan swap of place06 and the tree of cts01.
After each, the sign-off command checked slack, electrical limits and clocks on the final
DEF. route02 adds a slew repair on scan_en and route03 a wider hold margin on the global
routes, both for misses that the sign-off command found and the flow did not.

Global and detailed route
-------------------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with 25% of every layer
kept back. Every run ended with no edge over its real capacity and a few hundred tracks
over the reduced one, at the corner where the main region meets the channel between the
regions, west of the tags (route03):

.. code-block:: text

   [INFO GRT-9010] 688 gcell edges exceed the adjusted capacity by 702 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (83.2, 119.7) (85.5, 122.0) um: 111% of what detailed routing can fill; 0.7% of the die is above 100%.

Repair on the global routes then works on slew, setup and hold, buffer regions are assigned,
the cells are legalized, and the global route is brought up to date. The detailed route
took one to two minutes on 8 threads and ended with no violation in every run.
check_antennas found nothing (ASAP7 has no antenna rules, so this says little).

Slew on scan_en (route02)
-------------------------

The sign-off command's electrical check on route01 failed at SS in both modes:

.. code-block:: text

   fail slew/func/SS: 76 pins over; worst u_bridge/reg_addr[2]$_SDFFE_PP0P_/SE 0.3913 ns (at most 0.32), ...

All 76 pins are SE pins on the scan_en tree. The functional constraints hold scan_en at 0,
and the flow's timer then reports no slew on that tree, so neither repair nor the flow's
own report saw it. The route stage now lifts the case on scan_en for its repair of slew and
load on the global routes, with a 25% slew margin, and for its electrical report after
extraction. Repair added 20 buffers, the flow's report shows no violator, and
the sign-off command's electrical check passed on route02.

Hold on the L2 inputs (route03)
-------------------------------

route02 then missed hold at FF on one endpoint, an L2 fill data input into the lag, whose
hold budget at the port is zero:

.. code-block:: text

   fail hold/func/FF: -0.003418 ns (at least 0), l2_fill_data[108] to u_lag/stage_one[1436]$_DFF_P_/D; 1 of 29399 endpoints miss

The flow's worst hold after extraction was +3.3 ps, with its 8 ps margin taken on the
global routes, so sign-off read these paths at least 7 ps worse than the flow. Hold repair
on the global routes now keeps 15 ps (route_hold_margin). It added about 2,600 hold
buffers there, and the hold buffers grew from 4.5% to 6.2% of the cell area. route03 also
dropped the macro clock wires' non-default rule, which the router had not applied (cts01).

Results
-------

Flow figures are after detailed routing, on extracted wires, with both corners loaded.
Sign-off figures are the command's, at the corner named.

.. list-table::
   :header-rows: 1

   * - figure
     - route01
     - route02
     - route03
   * - setup WNS, flow (SS)
     - +41.3 ps
     - +31.6 ps
     - +42.7 ps
   * - hold WNS, flow with its margins (FF)
     - +5.9 ps
     - +3.3 ps
     - +10.0 ps
   * - setup WNS, sign-off, func SS
     - +50.2 ps
     - +37.3 ps
     - +56.3 ps
   * - hold WNS, sign-off, func FF
     - +0.8 ps
     - -3.4 ps (1 endpoint)
     - +6.6 ps
   * - sign-off electrical
     - 76 SE pins over slew
     - passes
     - passes
   * - router violations
     - 0
     - 0
     - 0
   * - signal wire, vias
     - 803,441 um, 681,471
     - 803,056 um, 675,821
     - 801,747 um, 684,783
   * - clk skew, insertion at SS
     - 76.3 ps, 251.7 ps
     - 76.4 ps, 251.4 ps
     - 71.9 ps, 244.9 ps
   * - clk skew, insertion at FF
     - 52.2 ps, 168.1 ps
     - 52.4 ps, 168.3 ps
     - 44.8 ps, 161.8 ps
   * - macros ahead of the register mean, SS and FF
     - 30.6 ps, 6.7 ps
     - 29.6 ps, 6.1 ps
     - 33.9 ps, 10.0 ps
   * - hold buffers, share of the cell area
     - 4.5%
     - 4.5%
     - 6.2% (610 um2)
   * - SLVT cells
     - 4.4%
     - 4.5%
     - 5.6% (3,595 of 64,053)
   * - cells and macros
     - 23,069 um2
     - 23,068 um2
     - 23,236 um2

The clock figures are the flow's on extracted wires (route_clock.rpt), with skew over every
clk register and the 22 macro clock pins. In route03 the registers reach 175 to 245 ps at
SS and the macros 173 to 199 ps. The macros come 34 ps ahead of the register mean at SS,
and 10 ps ahead at FF, where the plan expected 16 ps (DR-13). Hold into the macros still
closes at FF because repair keeps 20 ps of extra margin there.

Sign-off checks of route03
--------------------------

``signoff run signoff/cheget_l1d.toml --only slack,electrical,clocks`` on route03 passed
every item of the three checks but one each: the rows of signoff/pending for slack,
electrical and clocks, which the command now asks to remove because nothing under them
fails. The clocks check took 23 minutes, most of it in the audit of the port paths.

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1374 s
           fail pending/*: nothing fails under the pending row cheget_l1d:clocks: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.056286 hold_slack_ns=0.006627

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +56.3 ps
     - +207.8 ps
     - +276.3 ps
   * - hold WNS, func
     - +14.9 ps
     - +10.1 ps
     - +6.6 ps
   * - mean clk arrival at the registers
     - 218.4 ps
     - 168.4 ps
     - 142.9 ps
   * - port skew (limit 58.8 ps)
     - 37.1 ps
     - 28.0 ps
     - 22.4 ps
   * - clock pin slew (limit 60 ps at TT)
     - 
     - 52.3 ps
     - 

The worst setup path at SS is the write data of a tag macro (u_tag_w01 wd_in[22]) from the
RMW stage in u_main, an XOR tree and the merge, with three hold buffers in front of the
macro pin (130 ps of the path). The worst hold paths at FF are the L2 fill data inputs into
the lag. The command's clock skew figure, over the registers only, is 64.7 ps. It checks
clock slew at the 13,934 register clock pins and not at the 22 macro clock pins, whose
wires reach 90 um. The flow reads those at 25 ps for the nearest macro and up to 74 ps for
way 3 at SS, and no Liberty limit on them is broken.

Final stage and views
---------------------

The final stage fills every gap of every row (365,000 filler cells of the three threshold
voltages, since the filler step wants a filler for each implant), connects every supply
pin, and writes final.odb, final.def and the netlist without taps and fillers. KLayout
streams final.gds from the DEF with the platform's layer map. The cells are instances of
the library GDS of their threshold voltage, and the fakeram macros, which have no GDS in
the platform, keep the pins of their LEF. The platform's layer map puts pins on datatype
251 and metal on 0, so the top-level pin shapes are copied from 251 to 0 (the datatypes 16
and 20 of the sky130 note do not apply here).

``make views`` writes the LEF abstract, and a Liberty view and a SPEF for each of SS and
FF, each corner in a session of its own and from a copy of the functional SDC without the
set_driving_cell lines. It also copies the netlist, both SDCs and the pin order.
``make picture`` draws build/layout/final.png.

Not run: drc, lvs, ir and the rest of a full sign-off, and the scan shift simulation on
this layout.
