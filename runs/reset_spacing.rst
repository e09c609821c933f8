reset_spacing: both resets close together
=========================================

This record covers the bridge's behaviour with ``rst_n`` and ``presetn``
close together, found after release 1.3.2, and why we kept the RTL and
specified a spacing of the two resets instead. The RTL, the layouts and the
hand-off sets of release 1.3.2 are unchanged.

The failing case
----------------

With ``clk`` at 41.9 ns and ``pclk`` at 10 ns, a write of INJ_DATA_LO is cut
by a ``presetn`` of about two cycles, with a 0.3 ns pulse of ``rst_n`` just
before it. The first write after ``presetn``, of INJ_DATA_HI, ends with
PSLVERR, and INJ_DATA_HI then reads the value written (design review
DR-21). The same happens at ``clk`` periods from about 0.3 to 4 times
``pclk``'s.

The cause is the clear in ``cheget_apb_bridge``. While the APB side sees
both domains in reset (the registered ``presetn`` copy and ``clk_running``
both low), it drops ``loaded`` and ``request`` without waiting for the
acknowledge. ``clk_running`` lags the ``clk`` reset by two ``pclk`` edges,
and the ``clk`` side answers every request level that its synchronizer
delivers, with an error in reset and by carrying it out otherwise. A level
sent before the clear can therefore still be answered after it. The next
transfer loads as soon as ``request`` and ``ack_pclk`` are low, ends on that
stale answer, and its own request is carried out later. The proof with both
resets at any time (task ``close`` of ``make reset-together-proof``) shows
the same hazard as a second register access for one transfer:

.. code-block:: text

   SBY [build/reset_proof/close] summary: failed assertion ... reset_tear_proof.sv:427 step 39
   427:      assert (!accessed);

Before the new outcome properties, the same task failed at step 31 on the
held data of a register access, where the ``clk`` side, already out of
reset, took in a request that the clear had withdrawn while the next
transfer loaded (``runs/release131.rst``).

A new bench case, ``test=reset_together``, cuts a write with a short
``presetn``, puts a short ``rst_n`` pulse anywhere around it, and writes
another register in the first cycle after ``presetn``. With the resets
closer than the rule below (``+together_spacing=0``) it fails on this RTL:

.. code-block:: text

   clk 40 ns:   BENCH FAIL: ... INJ_READ reads 000838eb after its write of 0b8838eb after presetn ended with PSLVERR, expected 0
   clk 41.9 ns: BENCH FAIL: ... INJ_DATA_LO reads 046f7489 after its write of 046f7489 after presetn ended with PSLVERR, expected 0
   clk 10.3 ns: BENCH FAIL: ... INJ_DATA_HI reads d3c08b3f after its write of b6ca2755 after presetn ended normally, expected b6ca2755

13, 6 and 13 of 128 cases failed at these three ratios. At ``clk`` periods of
5.3 ns and below, and at the specified clocks, about 12,000 such cases
passed: a fast ``clk`` side answers the withdrawn level before the next
transfer can load.

The mend that was tried
-----------------------

The first mend kept the clear and added a notice, a level from the APB side
through a two-flop synchronizer, raised with each clear and held until the
``clk`` side reported, through another synchronizer, that no request,
acknowledge or register access was left. No transfer loaded until that
report had fallen again. The notice had to be raised at every edge with
both domains in reset, since the request is unknown from power-up in
four-state simulation and a notice raised only on a real withdrawal stayed
unknown.

It failed in two ways:

- Cycle counts. The notice's fall costs a round trip after every joint
  reset, also when nothing was withdrawn. Measured in a directed simulation
  with an access in the first cycle after ``presetn``, after power-up:

  ====================  =====  ========  ====
  ``clk`` / ``pclk``    limit  released  mend
  ====================  =====  ========  ====
  1.176 / 10 ns             8         8    10
  3 / 10 ns                 9         9    12
  10 / 10 ns               16        13    19
  40 / 10 ns               40        34    50
  ====================  =====  ========  ====

  A joint reset of 10 ns with no transfer in flight gave 12 cycles against
  8, and the first transfer after a cut handshake 13 against 12, at the
  specified clocks.

- A stale report. ``make reset-together-proof`` with both resets at any time
  failed on the mend at step 47: a joint reset that came while the notice
  was falling raised it again before the report had fallen, so the report
  of the earlier round was taken for the new one, and a later clear took
  the late report of that round as its own. The ``clk`` side then carried
  out a withdrawn request while the next transfer loaded (held data and
  loading assertions at reset_tear_proof.sv 313 to 315 and 343 of that
  version).

Mending the second would need state that holds its value across a joint
reset, which stays unknown from power-up in four-state simulation, and the
first would need the notice to close within the reset. A request held
through the joint reset, with an acknowledge forced by the ``clk`` side
after a long joint reset, was worked through as well: it needs about 8
``clk`` edges with both resets low at power-up, which the testbench's
power-up does not give at ``clk`` periods of 7 ns and more, so those
four-state runs would start unknown. None of these was taken further, and
design review DR-22 records the first.

The rule
--------

The interface specification (section Resets) now asks, while an APB
transfer is open:

- ``presetn`` falls only after ``rst_n`` has risen and ``clk`` has made 3
  rising edges and then ``pclk`` 3;
- ``rst_n`` falls only after ``presetn`` has risen and ``pclk`` has made 3
  rising edges;
- once both are low, neither rises before ``pclk`` has made 4 rising edges
  and then ``clk`` 8.

Outside an open transfer, at power-up for example, the resets may change at
any time. The Clocks paragraph and the Collisions row of both resets point
to the rule, and the integration notes repeat it for the chip. The plan
derives the counts from the synchronizers (section Registers and the APB
crossing).

The proof tasks assume the rule while a handshake can be open, taken as
from the setup phase until the bridge's request has fallen. The least
counts come from lowering one count at a time with the others at the
specification's values; the ``least`` task then holds with all five at
their least, and each ``fewer_`` task lowers one of them by one edge.

=========================  =====================================  ==============  ========
Task                       Resets                                 Verdict         Time
=========================  =====================================  ==============  ========
``spaced``                 3 then 3, 3, 4 then 8 edges            PASS (abc pdr)  188 s
``spaced_reach``           the same, 8 covers                     PASS (8 of 8)   123 s
``least``                  2 then 1, 1, 2 then 3                  PASS (abc pdr)  96 s
``fewer_rst_rise_clk``     1 then 1, 1, 2 then 3                  FAIL, step 33   10 s
``fewer_rst_rise_pclk``    2 then 0, 1, 2 then 3                  FAIL, step 31   7 s
``fewer_preset_rise``      2 then 1, 0, 2 then 3                  FAIL, step 35   8 s
``fewer_overlap_pclk``     2 then 1, 1, 1 then 3                  FAIL, step 41   9 s
``fewer_overlap_clk``      2 then 1, 1, 2 then 2                  FAIL, step 43   27 s
``close``                  at any time                            FAIL, step 39   6 s
=========================  =====================================  ==============  ========

Every ``fewer_`` task fails on the held data of a register access
(reset_tear_proof.sv 395 to 397) or an access while a transfer loads (426).
The covers reached include a withdrawn request followed by a transfer that
ends normally and by one that ends with PSLVERR. ``make reset-proof`` still
passes (resets apart, with release 1.3's bridge failing). The proof has no
model of a synchronizer that resolves an edge late; the specification's
counts leave at least one edge over the least on each.

The bench
---------

``test=reset_together`` places every reset edge that the rule holds back by
counting clock edges as the rule does, at the minimum in about half of its
128 cases, in six orders of the two resets around a cut write, and a watch
fails the run on any break of the rule. Its six runs (the specified clocks
and ``clk`` 3.1, 5.3, 10.3, 40 and 41.9 ns with ``pclk`` 10 ns) pass in
Verilator and in the four-state simulator, and so do seeds 1 to 16 at each
ratio. With ``+together_spacing=0`` the runs at 40, 41.9 and 10.3 ns fail as
shown above. The bench does not place both resets close together in the
idle cycles after a transfer that ended normally, where the rule lets them
change at any time; the proof covers that region.

Sign-off at the head
--------------------

From a clean checkout of 92b085c, whose configurations take the six runs
into each grade's extra bench, ``make signoff`` took 33 minutes (run
signoff17). Both grades were rebuilt to the routed DEF of release 1.3.2
(equal hashes), and both ended as before:

.. code-block:: text

   SIGNOFF PASS cheget_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  coverage     3 of 3 items passed   lines 99.2%, branches 98.3%
   PASS  mutants      2 of 2 items passed   all 100.0%, control 100.0%
   check-targets: 5 passed, 0 failed
   SIGNOFF PASS cheget_l1d_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-targets: 5 passed, 0 failed

The figures recorded in ``runs/signoff.csv`` are those of signoff15. No
hand-off set or ``--release`` run was made, since the design data is that of
release 1.3.2. CI (``.ci/run``) from a fresh clone of 3a43006 with an empty
HOME passed 14 of 14 steps in 609 s.
