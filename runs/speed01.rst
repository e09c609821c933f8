speed01: speed analysis of release 1.2 at 1000 MHz
==================================================

The run is speed01, the layout of release 1.2 (commit eea2034, sign-off run
release12), timed at 1.0 ns. We took the database and the SS parasitics that
sign-off judged for release12, left them as they were, and timed them at SS
with ``constraints/cheget_l1d_1000_func.sdc``. Only setup at SS was timed. The
aim is to see where the 850 MHz layout stands at 1.0 ns before any change is
made for the faster grade, so that each change can cite the row it works on.

The script is ``runs/speed_analysis.tcl``, run in OpenROAD with three
threads and the platform's SS libraries:

.. code-block:: text

   SPEED_ODB=.../layout/final.odb SPEED_SPEF_SS=.../parasitics/SS.spef \
   SPEED_SDC=constraints/cheget_l1d_1000_func.sdc SPEED_OUT=<folder> PLATFORM_DIR=<platform> \
   openroad -no_init -no_splash -exit runs/speed_analysis.tcl

It stops with an error when an input is missing or when any driver with a
load is left without parasitics. The 582 drivers that the SPEF leaves out are
the unconnected CON outputs of full adders. One run takes about five and a half
minutes, including two further sessions that the script starts for the held
port budgets and for the shift mode. Each of those needs a fresh session,
because a port budget counted from a reference pin cannot be replaced in
OpenSTA once it is set.

Calibration
-----------

Run with the 850 MHz SDC (``constraints/cheget_l1d_func.sdc``, 1,176 ps),
the script gives a worst setup slack of +56.5 ps, against sign-off's +56.526
ps for release12. A session that loaded the same inputs in the same way
printed +56.526 ps, so the two agree in every digit that sign-off prints. The
port groups come out as in the release record (+175.7, +247.0, +71.5, +88.4,
+137.8 and +5557.7 ps), and the mean clock arrival of the 12,919 clk flops, 233.8 ps, equals the one that the
SDC helper uses for the budgets. No endpoint fails at 1,176 ps.

In shift mode the script gives +5488.6 ps against sign-off's +5469.7 ps. The
difference comes from the sequential views. Sign-off reads copies of them
whose clock gates have no "when" conditions, and a scratch pass of the same
script with those copies gave +5469.7 ps. In the functional mode both views
give the same figures.

Groups at 1.0 ns
----------------

At 1.0 ns the worst slack is -119.5 ps, the TNS is -75.41 ns, and 1,869
endpoints fail. A group is a set of paths given by the classes of
their start and end (macros, ports by interface, and registers by unit), and no
path falls in two groups. Each group's figures take every endpoint by its worst
path within the group. An endpoint can therefore count in more than one group.
The last two columns count each failing endpoint once, in the group of its
worst path of all. Every one of the 1,869 falls in exactly one group, and these
shares add up to the design's TNS.

.. list-table::
   :header-rows: 1

   * - row
     - group
     - worst (ps)
     - TNS (ps)
     - failing
     - failing by worst path
     - TNS by worst path (ps)
   * - S1
     - macro read to the lookup and lag registers (estimate)
     - -34.0
     - -230.9
     - 16
     - 0
     - 0
   * - S2
     - lookup, check and replay, register to register
     - -49.3
     - -462.8
     - 22
     - 7
     - -275.3
   * - S3
     - into the macros: drain, fill, address, enables (estimate)
     - -112.3
     - -36,658.3
     - 1,070
     - 1,070
     - -36,658.3
   * - S4
     - fill, eviction and pseudo-LRU
     - -109.2
     - -1,183.4
     - 47
     - 47
     - -1,183.4
   * - S5
     - lag and compare
     - -119.5
     - -27,494.9
     - 541
     - 541
     - -27,494.9
   * - S6
     - request inputs
     - +69.7
     - 0
     - 0
     - 0
     - 0
   * - S7
     - response outputs
     - +150.0
     - 0
     - 0
     - 0
     - 0
   * - S8
     - L2 inputs
     - -8.5
     - -16.0
     - 2
     - 2
     - -16.0
   * - S9
     - L2 outputs
     - +8.4
     - 0
     - 0
     - 0
     - 0
   * - S10
     - fault outputs
     - +40.8
     - 0
     - 0
     - 0
     - 0
   * - S11
     - APB
     - +5557.7
     - 0
     - 0
     - 0
     - 0
   * - S12
     - all else
     - -107.3
     - -9,854.0
     - 205
     - 202
     - -9,783.9

S1 and S3 rest on the macros' typical-only views, which the SDC derates by 10%,
so their figures are estimates. The 16 endpoints of S1 are all tag macro reads
into ``u_main/u_lookup`` word registers, and each of them has a worse path from
elsewhere. The units behind the failing endpoints are listed in
``groups.rpt``. The largest are these:

.. code-block:: text

   S3    -112.3    -9061.9   128  u_main/u_lookup -> check macro wd
   S3     -89.7   -18595.9   736  u_main/u_lookup -> data macro wd
   S3     -71.1    -1364.1    52  u_main/u_control -> data macro addr
   S5    -119.5   -24679.3   452  u_checker/u_lookup -> u_compare
   S5     -83.0    -1928.3    63  u_main/u_lookup -> u_compare
   S12   -107.3    -4044.3    55  u_checker/u_lookup -> u_checker/u_regs
   S12    -97.6    -3399.6    63  u_main/u_regs -> u_main/u_lookup

Worst path of each group
------------------------

Times are in ps. Launch and capture are the clock arrivals at the start and end
registers, late and early as setup takes them. For a port, one of them is the
reference register that the budget counts from. The cell delays are split once
by kind and once by threshold voltage. The margin is the setup time or the
output budget. The uncertainty column is 35 ps less the pessimism removed.

.. code-block:: text

   row   slack launch capture  skew ext+drv macro  flop inv/buf logic  wire margin  unc     R     L    SL stages
   S1    -34.0  249.4  214.3  -35.1    0.0 239.8   0.0  140.6 529.6  38.8  20.6  29.5 326.2 252.4  91.6  13
   S2    -49.3  258.0  214.4  -43.6    0.0   0.0  56.6  279.6 592.7  37.2  16.0  23.6 428.8 326.8 173.3  22
   S3   -112.3  271.8  209.7  -62.1    0.0   0.0 115.5  152.4 680.3  17.5  55.0  29.5 397.5 187.1 363.6  23
   S4   -109.2  251.3  213.8  -37.5    0.0   0.0 126.1  142.1 744.0   5.5  30.4  23.6 839.5 172.8   0.0  16
   S5   -119.5  263.8  215.3  -48.5    0.0   0.0 146.8   63.6 792.5  12.3  26.3  29.5 456.3 468.9  77.6  21
   S6    +69.7  254.4  199.4  -55.0  405.1   0.0   0.0  112.0 252.4  41.6  29.2  35.0 302.6  61.8   0.0   7
   S7   +150.0  250.3  254.4   +4.2    0.0   0.0  53.8  224.7  53.2  36.5 451.0  35.0 117.8 121.5  92.5   7
   S8     -8.5  254.4   89.1 -165.3  556.2   0.0   0.0   98.0 107.9  12.3  33.9  35.0  74.0 131.8   0.0   6
   S9     +8.4  256.9  254.4   -2.5    0.0   0.0  69.7  232.9  68.7  38.9 544.0  35.0  98.8 188.2  84.2   8
   S10   +40.8  255.1  254.4   -0.7    0.0   0.0  96.2  300.0  40.8  35.5 451.0  35.0 363.0  74.0   0.0   6
   S12  -107.3  263.2  212.9  -50.3    0.0   0.0  98.9  118.7 768.9  22.7  29.7  18.0 369.9 526.6  90.1  22

The paths are these (S11, APB, has more than 5.5 ns to spare):

.. list-table::
   :header-rows: 1

   * - row
     - start
     - end
   * - S1
     - ``u_tag_w01/u_macro/rd_out[1]``
     - ``u_main/u_lookup.d_word[10]``
   * - S2
     - ``u_main/u_lookup.d_addr[8]``
     - ``u_main/u_check.resp_data[14]``
   * - S3
     - ``u_main/u_lookup.d_check_byte[7]``
     - ``u_check_w2/u_macro/wd_in[18]``
   * - S4
     - ``u_main/u_fill.g_half[0].word[0][17]``
     - ``u_main/u_fill.evict_event[52]``
   * - S5
     - ``u_checker/u_lookup.d_word[16]``
     - ``u_compare/difference_held[231]``
   * - S6
     - ``req_valid``
     - ``u_main/u_lookup.q_addr[3]``
   * - S7
     - ``u_rst_sync_clk/rst_sync_n``
     - ``req_ready``
   * - S8
     - ``l2_evict_ready``
     - ``u_main/u_fill.g_half[0].u_gate.u_icg/ENA``
   * - S9
     - ``u_main/u_fill.evict_state[1]``
     - ``l2_evict_addr[24]``
   * - S10
     - ``u_main/u_regs.fault_corrected``
     - ``fault_corrected``
   * - S12
     - ``u_checker/u_lookup.d_word[6]``
     - ``u_checker/u_regs.held_addr[12]``

The failing paths are logic paths of 13 to 23 stages. Each loses 35 to 62 ps
between a late launch and an early capture. On S1 the midway arrivals of the
tag macro (232.5 ps) and of the capturing flop (235.1 ps) are nearly equal.
Almost all of the skew comes from the 5% derate over the part of the tree that
the two do not share. The macro branch leaves the tree at its root buffer, so
pessimism removal gives back only 5.5 ps. On S3 a hold buffer of the macro
wrapper (``u_check_w2/hold24071``, 62.8 ps) sits in front of ``wd_in``.

Clock arrivals
--------------

Every macro clock pin lies within the range of the flops. Arrivals are midway
between early and late, at SS.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - mean (ps)
     - range (ps)
   * - clk flops
     - 12,919
     - 233.8
     - 202.9 to 270.1
   * - macro clock pins
     - 22
     - 228.4
     - 217.1 to 236.2

The macros are 5.4 ps early on average. The earliest are ``u_data_w2_b2``
(-16.7 ps from the flop mean), ``u_data_w2_b3`` (-15.2), ``u_data_w1_b0``
(-14.1) and ``u_data_w2_b1`` (-11.7). The tag macros are at -1.3 and -1.9 ps,
and the check macros at -1.6 to -7.6 ps. Over flops and macros together the
skew is 67.2 ps and the insertion 270.1 ps.

Port budgets
------------

The second column holds the 850 MHz budgets as absolute times at 1.0 ns. A
copy of the SDC, with those five figures put back by substitution, was timed
in its own session. Each difference between the columns equals the change of
budget, as it should.

.. list-table::
   :header-rows: 1

   * - port group
     - scaled budget (ps)
     - worst slack (ps)
     - failing
     - 850 MHz budget (ps)
     - worst slack (ps)
     - failing
   * - request inputs
     - 400
     - +69.7
     - 0
     - 470
     - -0.3
     - 1
   * - response outputs
     - 451
     - +150.0
     - 0
     - 530
     - +71.0
     - 0
   * - L2 inputs
     - 544
     - -8.5
     - 2
     - 640
     - -104.5
     - 7
   * - L2 outputs
     - 544
     - +8.4
     - 0
     - 640
     - -87.6
     - 152
   * - fault outputs
     - 451
     - +40.8
     - 0
     - 530
     - -38.2
     - 2
   * - APB
     - 4000
     - +5557.7
     - 0
     - 4000
     - +5557.7
     - 0

The L2 input figures (-8.5 and -104.5 ps) confirm the design review's estimate
of about 9 ps and 105 ps. The failing L2 input is ``l2_evict_ready``. Its path
ends at the enable of a fill clock gate whose clock arrives at 89.1 ps, 165 ps
before the reference register.

What the figures suggest
------------------------

- S3 and S5: both are mostly the drain's read-modify-write, which merges,
  corrects and encodes the D-stage word and drives it to the macros in the
  same cycle (23 stages on S3). The compare takes every macro-facing signal,
  and the worst endpoint of S5 (``difference_held[231]``) is a check-byte
  write data bit of the checker copy. S5 adds the compare's XOR and the
  crossing between the regions to the same logic. Registering the write data
  before the macros, at the cost of a cycle in the drain, would work on both
  rows. Registering both sides of the compare again, as up to release 1.1.1
  (971 flops), would remove only the XOR and the crossing, and the main side
  (``u_main/u_lookup`` to ``main_delay_one``, -83.0 ps) would remain. The hold
  buffers in front of the macro data inputs should be looked at too. Moving the
  macro clocks later would help S3 and hurt S1 by the same amount, so the
  clock cannot fix both.
- S4: the worst path is all RVT (839.5 ps) and is launched behind a clock gate
  and a trim buffer, so it is the first candidate for a change of threshold
  voltage and size.
- S12: the worst path, the checker's error address capture (``held_addr``),
  has 22 stages and is mostly LVT already (526.6 of 986.6 ps of cell delay), so
  it needs SLVT or less logic. The SLVT share is 3.6% of cells against the
  specification's 25%. The injection path from ``u_main/u_regs.read_target``
  into ``d_word`` (-97.6 ps, 63 endpoints) comes next.
- S2: 22 stages with 428.8 ps in RVT cells, a candidate for threshold voltage
  and size.
- S1 (estimate): the tag-compare result reaches the word select through three
  buffers (140.6 ps). Placement, or a copy of the way select for each
  bank, would shorten that. A tree in which the macro branch and the lookup
  registers share more levels would return derate that pessimism removal
  now leaves.
- S8: ``l2_evict_ready`` drives the enable of a clock gate near the root of
  the tree, whose clock comes 165 ps before the reference register.
  Registering the port, or a gate lower in the tree, would recover that.
- S9 and S10, against the held budgets: 232.9 ps and 300.0 ps of buffers
  between the last flop and the pin. Output flops placed at the north and
  south edges would take most of those buffers off the paths.

Not run
-------

Hold, the FF corner and TT were not timed, and no parasitics were extracted
again. The layout was not changed. All figures are those of the platform's
libraries, which match sign-off in the functional mode. The reports are in
the run's output folder (``groups.rpt``, ``makeup.rpt``,
``worst_paths.rpt``, ``clock_arrivals.rpt``, ``ports.rpt``, ``shift.rpt``
and the held-budget SDC ``budgets_850.sdc``).
