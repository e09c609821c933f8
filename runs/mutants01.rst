mutants01: first mutant runs
============================

The first ``signoff run --only mutants`` on the passing bench could not start.
With no mutant on, 9 of the 11 runs failed on the RTL as the mutant flow
reads it, while the same RTL passed the bench directly.

.. code-block:: text

   BENCH FAIL: 266000 cycle 227: unexpected resp_replay of the load to 02681ee2d0
   ERR_INFO 0x00004a01 (way 0, syndrome 0x4A, the column of data bit 24)

The first load after a fill read a zero word under a good check byte. The
waveforms of the two readings were equal at the fill's inputs and differed at
the combinational write fields of ``u_fill``. The RTL wrote wide fields with
a variable part-select (``data_wdata[64*bank +: 64] = ...``). The mutant flow
flattens such a write into a select at a negative offset, and the simulator
of the mutant runs reads that select at offset zero, so every field but bank 0
came out as zero. We rewrote the 23 such writes of each copy as loops over
constant slices guarded by a compare (commit ef0ce72). The three modules were
proved equal before and after, and the baseline then passed every run.

The bench then caught 24 of 30 mutants over all modules and 16 of 20 in
control logic, against bars of 26 and 14. The survivors got better tests
(commit aef41d4): a stuck bit in each of the 16 data and 4 check macros,
tag-parity cases on way 3, a background drain that starts in a cancel cycle,
a victim whose tag reread fails after its drains, and a new run,
``test=victim``, that fills every set and checks each victim choice.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - after
   * - all modules
     - 26 of 30
     - 24 (80%)
     - 29 (97%)
   * - control logic
     - 14 of 20
     - 16 (80%)
     - 18 (90%)

Three mutants survive. We argue from the specification that none of them can
show at the ports. The pseudo-LRU reset value is read by no victim choice
before a fill has written the bits it uses, because an unwritten bit means
that a way below it is still invalid (and an invalid way is chosen first).
The other two invert the bridge's held direction and its address load
enable. Both are read only an odd number of ``pclk`` cycles after the
transfer starts, where the inverted value is right, as long as the ``clk``
side answers within one ``pclk`` period, which it does at the specified
clocks. With ``pclk`` at 3 ns the existing APB checks catch them, but that
clock is outside the specification.

Correction (release 1.1.1): the argument for the pseudo-LRU reset value does
not hold. A tag clear copies the partner half of the tag word as it was
read, so a read injection that lands between a parity cancel's lookup and
its clear read can leave a way that was never filled stored as valid and
dirty with good parity. The next victim choice in that set then reads a bit
that no fill has written since the reset. The case ``victim_after_reset``
of ``test=victim`` does this and catches the mutant in both copies
(``runs/release111.rst``).
