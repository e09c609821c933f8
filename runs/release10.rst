release10: release 1.0 at commit 9f3a3f3
=========================================

Release 1.0 is commit 9f3a3f3. It was cloned afresh, ``build/`` was linked
to an empty folder under /var/cache, and three commands ran one after the
other on the same build:

.. code-block:: text

   make signoff                                          # run signoff04
   make handoff HANDOFF_RUN=signoff04
   signoff run signoff/cheget_l1d.toml --release --out build/signoff_release

What was run
------------

``make signoff`` rebuilt synthesis, every layout stage, the views and the
feed points of the drop check, ran the whole sign-off with ``--record``
(signoff04) and then the five own checks. The routed netlist has the same
hash as in signoff03 (f55d1163), every recorded figure is the same, and
``runs/signoff.csv`` came out unchanged, so the work tree stayed clean.

.. code-block:: text

   SIGNOFF PASS cheget_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: PASS at SS, skew 68.4 ps, insertion 253.9 ps
   clock_report: PASS at FF, skew 46.7 ps, insertion 172.2 ps
   cell_mix: PASS, hold buffers 5.24% of area (6269 cells), SLVT 7.07% of 64489 cells
   check-targets: 5 passed, 0 failed

``make handoff`` then gathered the hand-off set into ``build/handoff/``:

.. code-block:: text

   handoff_pins: 183 ports on the west edge
   handoff_pins: 332 ports on the north edge
   handoff_pins: 121 ports on the south edge
   handoff_scan: 17 chains, 13930 scan flops, every link checked
   clock_report: PASS at SS, skew 70.3 ps, insertion 252.9 ps
   clock_report: PASS at FF, skew 45.9 ps, insertion 170.0 ps
   handoff: 13 files and MANIFEST.txt in build/handoff

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - made by
   * - ``cheget_l1d.gds``
     - 127,307,136
     - make final (the GDS that sign-off's drc and lvs judged)
   * - ``cheget_l1d.lef``
     - 105,447
     - make views
   * - ``cheget_l1d_ss.lib``
     - 1,747,936
     - make views
   * - ``cheget_l1d_ff.lib``
     - 1,724,009
     - make views
   * - ``cheget_l1d.v``
     - 9,892,418
     - make views
   * - ``cheget_l1d_ss.spef``
     - 58,381,988
     - make views
   * - ``cheget_l1d_ff.spef``
     - 58,382,037
     - make views
   * - ``cheget_l1d_func.sdc``
     - 5,031
     - committed
   * - ``cheget_l1d_shift.sdc``
     - 5,055
     - committed
   * - ``cheget_l1d_pins.csv``
     - 26,757
     - make handoff
   * - ``cheget_l1d_scan_chains.txt``
     - 624,983
     - make handoff
   * - ``cheget_l1d_clock_arrivals_ss.rpt``
     - 2,111
     - make handoff
   * - ``cheget_l1d_clock_arrivals_ff.rpt``
     - 2,111
     - make handoff
   * - ``MANIFEST.txt``
     - 4,388
     - make handoff

The clock-arrival reports of the hand-off read the views' SPEF, whose
couplings are grounded, and give 70.3 ps of skew at SS against 68.4 ps with
sign-off's own extraction. The manifest says so, and marks the Liberty
models and the macro clock figures as estimates because the SRAM views are
typical-only.

``signoff run --release`` on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cheget_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 24 min 13 s. Its record check compared the recorded
figures of ``runs/signoff.csv`` with the run and found them equal, and the
work tree was still clean afterwards.

What was not run
----------------

The protocol models ran beside the release build, not in it: ``make model``
in the work tree at commit 0dcedc9, whose model files equal the release
commit's, passed all three models with the state counts of the protocol
models' document. The gate-level workload ran on the same netlist before the release
(``runs/gate01.rst``), not in this build. The sign-off DRC deck ran on its
default 88 of 437 windows. Chip integration has not confirmed the bump array
that the drop assumes.
