signoff03: whole sign-off from a clean checkout, SIGNOFF PASS
==============================================================

``make signoff`` ran at commit 7898a1d in a fresh clone, with ``build/``
linked to an empty folder under /var/cache. It rebuilt synthesis, every
layout stage, the views and the feed points of the drop check, ran
``signoff run signoff/cheget_l1d.toml --record``, and then the project's own
checks (``make check-targets``). The whole make took 29 min 36 s. The layout
is the grid04 mesh with the clock settings of clock01, and its routed
netlist has the same hash (f55d1163) as the trial layout of clock01.

Sign-off
--------

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 497 s
   PASS  slack        42 of 42 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 748 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  clocks       16 of 16 items passed, 1437 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cheget_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The six not applicable are a frozen table (no ECO), the
kit's antenna rules (ASAP7 has none), the rebuild and level checks of a
hierarchy, fault injection, and the record, which wrote 17 figures to
``runs/signoff.csv`` without comparing them. The pending list was empty.

.. code-block:: text

   ir       drop/VDD   1.6546 % (at most 3), 11.6 mV at clkbuf_leaf_260_clk (69.687, 5.67)
   ir       drop/VSS   2.096 % (at most 3), 14.7 mV at clkbuf_leaf_284_clk (62.1, 5.4)
   slack    setup/func/SS  0.086401 ns, u_main/u_lookup.d_word[53]$_DFF_P_/QN to u_check_w0/u_macro/wd_in[14]
   slack    hold/func/FF   0.009764 ns, u_main/u_replay.g_entry[3].wdata[62]$_DFF_P_/QN to u_main/u_store_buffer.g_entry[1].data[29]$_DFF_P_/SI
   clocks   port_skew/func/SS/clk  0.020578 ns (at most 0.0588); 0 of 1191 port registers over
   size     cells      47405 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
   goals    die_area_um2  40737 (at most 40740)
   mutants  all        29 of 30 caught; control 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - signoff02 (route03)
     - signoff03
   * - setup, func SS / TT / FF (ps)
     - +56.3 / - / -
     - +86.4 / +241.7 / +299.6
   * - hold, func SS / TT / FF (ps)
     - +14.9 / +10.1 / +6.6
     - +28.8 / +18.5 / +9.8
   * - shift setup, SS (ns)
     - +5.41
     - +5.40
   * - drop VDD / VSS
     - 9.52% / 3.85%
     - 1.65% / 2.10%
   * - power (mW)
     - 75.95
     - 75.88
   * - placed cells
     - 64,053
     - 64,489
   * - cell area (um2)
     - 9,789.6
     - 9,771.0
   * - wire length (um)
     - 801,747
     - 811,229
   * - router violations, DRC, LVS
     - 0
     - 0
   * - verdict
     - SIGNOFF OPEN (``ir`` pending)
     - SIGNOFF PASS

Own checks
----------

``make check-targets`` passed all five on the same build:

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 1377 cycles
   clock_report: PASS at SS, skew 68.4 ps, insertion 253.9 ps
   clock_report: PASS at FF, skew 46.7 ps, insertion 172.2 ps
   cell_mix: PASS, hold buffers 5.24% of area (6269 cells), SLVT 7.07% of 64489 cells
   PASS utilization: 56.2% of the core at the start, target 56%
   PASS regions: main and checker fences 10.80 um apart, every cell inside its own
   8 passed, 0 failed
   reset_xcheck: PASS
   check-targets: 5 passed, 0 failed

The clock report reads sign-off's parasitics of this run. Global routing
left 2,883 tracks over the adjusted capacity and no gcell edge short of real
tracks, and the tightest area, (102.6, 119.7) um, is at 110% of what detailed
routing can fill.

Not run
-------

Sign-off ran its DRC deck on 88 of the die's 437 windows, as it does by
default, and left 71,756 markers of 17 rules that stock blocks also break
unjudged. LVS traced metal and vias to the cells' pins, since ASAP7 has no
LVS deck, and took the macros as their LEF pins. Power, the drop and every
path through a macro rest on the macros' typical-only views and are
estimates. The drop holds only for the assumed bump array.
