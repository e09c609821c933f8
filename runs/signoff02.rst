signoff02: second whole sign-off run
====================================

The second whole ``signoff run signoff/cheget_l1d.toml --record`` ran by
``make signoff`` on the same layout as signoff01 (route03), with the
configuration of commit d48f937: feed points at the assumed bump array, the
256x64 macros topped up to 2.5 mW, and the pending list cleared of the rows
that signoff01 found stale. It took 26 minutes.

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 9.5159 % (at most 3), 66.6 mV at u_data_w3_b3/u_macro (213.992, 154.08)
           fail drop/VSS: 3.8461 % (at most 3), 26.9 mV at clkbuf_0_clk (4.644, 75.6)
   SIGNOFF OPEN

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. Antenna, frozen, rebuilt, levels, faults
and record were not applicable. The figures equal signoff01's, and power is
75.95 mW with the top-up. The project's own checks, run after it by the same
target, passed (scan shift, clock report at SS and FF, cell mix).

The drop is the one open item. grid03 estimates a grid that meets it.
