grid03: supply mesh for the bump array
======================================

The grid of grid02 misses the static drop limit of 3% when it is fed at the assumed bump
array. The second sign-off run read 9.52% on VDD, worst at the far-east macro
(``u_data_w3_b3``), and 3.85% on VSS, worst at the clock root buffer on the west edge. This
run looked for a grid change that brings both rails under 3%, with no supply straps on M3 to
M7. All figures below are estimates from the flow's own analyze_power_grid, not sign-off
figures, and the layout was not routed again.

Method
------

We rebuilt the grid on a copy of the routed database (``build/layout/final.odb``): the
special wires and pins of VDD and VSS were removed, and the commands of ``flow/pdn.tcl`` ran
again with the settings of each case. The solver then got the same layer resistances,
instance power (75.95 mW, with the 0.077 mW top-up of each 256x64 macro) and feed points as
the sign-off ``ir`` check. The feed points follow ``checks/power_sources.py`` on the
rebuilt M9 straps, as squares of the strap width. With the grid of ``flow/settings.tcl``
the rebuilt grid gave the same voltage file as the original one, and the estimate lands
close to sign-off:

.. code-block:: text

   Worstcase IR drop: 6.59e-02 V
   Percentage drop  : 9.41 %
   VDD 65.9 mV at u_data_w3_b3/u_macro (213.992, 154.08)
   VSS 31.6 mV at clkbuf_0_clk (4.644, 75.6)

VDD is 0.11 points under sign-off (9.52%) at the same macro. VSS is worst at the same
buffer, but reads 4.51% against 3.85%, with the same 63 feed points. We did not find the
cause, so the VSS figures below should be taken as about 0.7 points pessimistic.

Cause
-----

The bumps of each rail sit 50 um apart, and a 16 um pad covers only one or two M9 pairs at
10.8 um pitch. Everything between two bump columns is fed sideways, and the only sideways
metal is the 0.08 um M8 straps, one VDD and one VSS every 5.4 um. The far macro column lies
about 40 um east of the nearest VDD bump column, and the west edge about 45 um from the
first VSS column. Once the M8 level is made denser, the worst point moves into the logic,
where the 0.018 um rails carry the cells' current to the stacks under the M9 straps, 10.8 um
apart.

M8 is not a routing layer (the router uses M2 to M7), so more M8 straps cost no tracks. The
strap width stays 0.08 um, the most that fits between two rails' stacks (grid02). M9 pairs at
5.4 um pitch need narrower straps, because the grid builder asks for a pitch of at least
twice the strap width plus spacing (``PDN-0175 Pitch 5.4000 is too small for M9, must be at
least 6.4000`` with 1.6 um straps).

Results
-------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst point
   * - grid02, as routed
     - 9.41%
     - 4.51%
     - ``u_data_w3_b3``, ``clkbuf_0_clk``
   * - M8 pairs every 1.08 um
     - 4.37%
     - 4.04%
     - clock leaf buffers in the logic
   * - M8 pairs every 0.54 um (every gap)
     - 4.28%
     - 3.94%
     - clock leaf buffers in the logic
   * - M8 every 1.08 um, M9 3.0 um wide at 10.8 um
     - 4.07%
     - 3.57%
     - clock leaf buffers in the logic
   * - M9 pairs of 1.1 um every 5.4 um
     - 2.59%
     - 3.24%
     - ``u_tag_w01``, ``u_check_w3``
   * - M8 every 0.54 um, M9 1.1 um every 5.4 um
     - 1.91%
     - 2.07%
     - logic near the south edge
   * - M8 every 1.08 um, M9 1.1 um every 5.4 um
     - 1.96%
     - 2.17%
     - logic near the south edge

Wide M8 straps over the macro band (1.0 um every 5.4 um in the macro grid, joined to M9)
did not work in that form. The grid builder placed no M8 to M9 via at 62 crossings
(``PDN-0110``) and the far macros were cut off, so that case gave no figure. M8 straps in
the 10.8 um channel between the two placement regions, and M8 straps that stop short of the
rows, were not tried, because the two changes below already pass.

Recommended change
------------------

M8 pairs every 1.08 um and M9 pairs of 1.1 um every 5.4 um, with the other settings of
``flow/settings.tcl`` unchanged:

.. code-block:: tcl

   set m8_strap_pitch 1.08
   set m9_strap_pitch 5.4
   set strap_width 1.1

check_power_grid passes on both nets, and the M9 offset still puts one pair in the strip
west of the macro band (``pdn: M8 pairs from 5.805 pitch 1.080, M9 pairs from 0.422 pitch
5.400``). Part of the gain comes from the feed points: more straps lie under each pad, so
VDD gets 143 points instead of 66 and VSS 108 instead of 63. Every gap between rails (0.54
um) gains only 0.1 points more, and 1.08 um leaves room beside the straps.

The cost is in the stacks. The M2 to M9 stacks grow from 6,880 to 14,088, each 0.154 um
wide. Under every M9 strap they block about 4 tracks on M3, 3 on M5 and 2 on M7, so the
share of vertical tracks taken on these layers in the logic about doubles, from the 4% of
grid02 to about 8%. The stacks also take a short piece of M4 and M6 at every second rail
under each strap.

Not checked
-----------

The grid was not routed, so the loss of tracks, any new V8 or M8 spacing marker beside the
denser straps, and the timing after a new route are open. No ``ir`` check of the sign-off
ran on this grid, and the VSS offset of our method against sign-off is not explained. The
power figures are those of the current routed layout.
