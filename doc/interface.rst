=====================
Cheget-L1D interface
=====================

Cheget-L1D (module ``cheget_l1d``) is the L1 data cache of the application
core. It holds 32 KB in four ways of 128 sets with 64-byte lines, physically
indexed and tagged with a 40-bit byte address. It accepts one load or store a
cycle from the core's aligner, returns load data four cycles later, and moves
lines to and from the L2 in 128-bit beats. Data words carry a (72,64) SECDED
code and tags carry parity. A checker copy of the logic runs two cycles behind
and is compared with the main copy. Three fault lines report to the safety
island, and an APB port gives access to error counters, a record of the
error that software must see, and error injection.

The rules below are meant to be complete enough to write a testbench and a
reference model from them alone. The internal design is described in
Cheget-L1D plan.


Clocks
======

The block has two clocks that are asynchronous to each other.

===========  ==========================  ==========================================
Clock        Period                      Logic
===========  ==========================  ==========================================
``clk``      1.176 ns (850 MHz)          the cache, both copies, registers
``pclk``     10 ns (100 MHz)             the APB side of the register bridge
===========  ==========================  ==========================================

In the shift mode both clocks run at 10 ns and ``scan_en`` is high. Everything
below describes the functional mode, with ``scan_en`` low.

The periods above are the fastest that the block is built for. Either clock
may run slower, at any ratio to the other, and the function stays the same,
provided that the two resets keep the spacing that `Resets`_ gives while an
APB transfer is open.
Only the APB transfers take longer when ``clk`` is slow, as the APB section
gives. Either clock may also stop for any time. An APB transfer completes
once both run again. This covers, for example, ``clk`` on a reference clock
of 25 MHz before the core's PLL locks, with ``pclk`` at 100 MHz.


Ports
=====

Vectors are declared ``[N-1:0]``, except the request address ``[39:0]`` and
the L2 line addresses ``[39:6]``. "Clock" names the clock at whose rising edge
an input is sampled or from whose registers an output is driven.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - 
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk``.
   * - ``pclk``
     - in
     - 1
     - south
     - 
     - APB clock.
   * - ``presetn``
     - in
     - 1
     - south
     - async
     - APB reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``pclk``.
   * - ``req_valid``
     - in
     - 1
     - west
     - clk
     - A request is offered.
   * - ``req_ready``
     - out
     - 1
     - west
     - clk
     - The cache accepts the offered request at this edge.
   * - ``req_write``
     - in
     - 1
     - west
     - clk
     - 1 for a store, 0 for a load.
   * - ``req_addr``
     - in
     - 40
     - west
     - clk
     - Byte address ``[39:0]``.
   * - ``req_wdata``
     - in
     - 64
     - west
     - clk
     - Store data in the byte lanes of the 64-bit word.
   * - ``req_mask``
     - in
     - 8
     - west
     - clk
     - Byte lanes of the word, for loads and stores (bit i is byte lane i,
       bits ``[8i+7:8i]``).
   * - ``resp_valid``
     - out
     - 1
     - west
     - clk
     - A load response is presented.
   * - ``resp_data``
     - out
     - 64
     - west
     - clk
     - Load data, aligned. Zero when ``resp_valid`` is low.
   * - ``resp_replay``
     - out
     - 1
     - west
     - clk
     - Cancels the response sampled at the previous edge.
   * - ``l2_rd_valid``
     - out
     - 1
     - north
     - clk
     - Line read request.
   * - ``l2_rd_ready``
     - in
     - 1
     - north
     - clk
     - The L2 accepts the read.
   * - ``l2_rd_addr``
     - out
     - 34
     - north
     - clk
     - Line address ``[39:6]``. Zero when ``l2_rd_valid`` is low.
   * - ``l2_fill_valid``
     - in
     - 1
     - north
     - clk
     - A fill beat is offered.
   * - ``l2_fill_ready``
     - out
     - 1
     - north
     - clk
     - The cache accepts the fill beat.
   * - ``l2_fill_data``
     - in
     - 128
     - north
     - clk
     - Fill beat, 16 bytes of the line.
   * - ``l2_fill_last``
     - in
     - 1
     - north
     - clk
     - High with the fourth beat of a fill, low otherwise.
   * - ``l2_evict_valid``
     - out
     - 1
     - north
     - clk
     - An eviction beat is offered.
   * - ``l2_evict_ready``
     - in
     - 1
     - north
     - clk
     - The L2 accepts the eviction beat.
   * - ``l2_evict_addr``
     - out
     - 34
     - north
     - clk
     - Line address ``[39:6]`` of the evicted line, the same for all four
       beats. Zero when ``l2_evict_valid`` is low.
   * - ``l2_evict_data``
     - out
     - 128
     - north
     - clk
     - Eviction beat. Zero when ``l2_evict_valid`` is low.
   * - ``l2_evict_last``
     - out
     - 1
     - north
     - clk
     - High with the fourth beat of an eviction. Low when ``l2_evict_valid``
       is low.
   * - ``apb_psel``
     - in
     - 1
     - south
     - pclk
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - south
     - pclk
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - south
     - pclk
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - south
     - pclk
     - Register byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - south
     - pclk
     - Read data, valid with ``apb_pready`` of a read. Zero otherwise.
   * - ``apb_pready``
     - out
     - 1
     - south
     - pclk
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - pclk
     - Error response, valid with ``apb_pready``. Zero otherwise.
   * - ``fault_corrected``
     - out
     - 1
     - south
     - clk
     - High for one cycle in each cycle that records a corrected error.
   * - ``fault_uncorrected``
     - out
     - 1
     - south
     - clk
     - High for one cycle in each cycle that records an uncorrected error.
   * - ``fault_lockstep``
     - out
     - 1
     - south
     - clk
     - High from the first lockstep mismatch until ``rst_n`` is asserted.
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - Scan shift enable and clock-gate test enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 17
     - south
     - clk, pclk
     - Scan chain inputs. Chains 0 to 15 are on ``clk``, chain 16 on ``pclk``.
   * - ``scan_out``
     - out
     - 17
     - south
     - clk, pclk
     - Scan chain outputs, in the same order. Low in the RTL, where the
       chains are not yet stitched.


Addresses
=========

A line is 64 bytes, or eight 64-bit words. The request address divides as
follows.

==========================  ==============  ==========================================
Field                       Bits            Use
==========================  ==============  ==========================================
tag                         ``[39:13]``     27 bits, compared with the stored tag
set                         ``[12:6]``      128 sets, the tag row
word                        ``[5:3]``       word within the line
bank                        ``[4:3]``       data macro of the way
data row                    ``[12:5]``      row of the data and check macros
byte                        ``[2:0]``       load alignment, ignored by stores
==========================  ==============  ==========================================

The cache keeps no state per byte address other than the word, so two
requests meet on a word when their addresses agree in ``[39:3]``, on a line
when they agree in ``[39:6]`` and on a set when they agree in ``[12:6]``.


Requests and responses
======================

Handshake
---------

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. The cache samples ``req_write``, ``req_addr``,
``req_wdata`` and ``req_mask`` only at that edge. The core may raise, change
or withdraw an offered request while ``req_ready`` is low. ``req_ready`` comes
from a register and does not depend on ``req_valid`` or any other input in
the same cycle. It is low in the cycle before each write cycle of a drain, a
correction write-back or a tag-row update, so that no request is accepted at
the edge at which the write cycle begins, because every request reads the
macros that such a write holds. An accepted request therefore never waits
for the macros.

Loads
-----

A load has ``req_write`` low. Let ``word`` be the current value of the 64-bit
word at ``req_addr[39:3]``, as defined by every older store (see `Stores`_).
The response data is

``resp_data = (word & lanes(req_mask)) >> (8 * req_addr[2:0])``

where ``lanes(m)`` sets bits ``[8i+7:8i]`` for every set bit ``i`` of ``m``
and the shift is logical with zero fill. The mask need not be contiguous and
need not agree with ``req_addr[2:0]``. For example, a load of address
``0x...04`` with mask ``0xF0`` from the word ``0x1122334455667788`` returns
``0x0000000011223344``. A load with a zero mask returns zero and otherwise
behaves as any other load (it can miss and fill a line).

Every load gets exactly one response that is not cancelled. Responses that
are not cancelled come in request order. A response is presented by holding
``resp_valid`` high for one cycle with ``resp_data``. The core cannot stall
responses.

Stores
------

A store has ``req_write`` high. The bytes of ``req_wdata`` in the lanes set in
``req_mask`` replace the same bytes of the word at ``req_addr[39:3]``.
``req_addr[2:0]`` is ignored. A store gets no response. A store that misses
allocates the line, in the same way as a load.

For its single requester the cache behaves as a memory that performs each
request in request order. A load always returns, for each of its bytes, the
youngest data of every older store, whatever the state of the store buffer,
the pipeline or a drain. This holds across replays, misses and evictions. A
store with a zero mask is a store like any other. It allocates its line on a
miss and, through its drain, marks the line dirty, but it changes no byte.

Latency
-------

Latencies count rising edges of ``clk``. Edge 0 is the edge that accepts the
request. A value "at edge n" is driven after edge n-1 and sampled by the core
at edge n.

=====================================  ===========  ==========
Event, without contention              Edge         Limit
=====================================  ===========  ==========
hit data (``resp_valid``)              4            5
replay flag (``resp_replay``)          5            6
corrected word after a replay          at most 10   10
fault pulse for an error on a load     5
=====================================  ===========  ==========

"Without contention" means that the request hits, that no older request is
replayed or misses, and that no drain write, correction, fill beat or
eviction read holds the macros when the request reaches them. Each of these
can delay acceptance or a response, but never reorders responses. The
sustained rate is one request a cycle. The sustained workload sends 2,000
back-to-back loads and stores that hit, to at most ``SB_DEPTH`` different
words, after its lines have been filled and while the store buffer holds no
other words. It must reach 1,000 accepted requests per 1,000 cycles, with
``req_ready`` high throughout.

Replay
------

A request is cancelled in its last pipeline stage for a single-bit data
error, a tag parity error, a miss, or a store that finds the store buffer
full. The rule is as follows.

* ``resp_replay`` is high at edge N only to cancel the response sampled at
  edge N-1. It is never high in the same cycle as ``resp_valid``.
* When a request is cancelled, every younger request is cancelled too,
  including a request accepted at the edge at which the cancel takes
  effect. No response of a cancelled request is presented after the cancel
  is decided.
* The cancel of a request that presented no response (a miss, a store) raises
  no ``resp_replay``. A younger request never presented a response, so at
  most one response is cancelled for each cancel.
* The cancelled requests are issued again by the cache itself, in their
  original order, from its own replay buffer. The core does not resend them
  and sees their responses later as ordinary responses. ``req_ready`` is low
  while a reissue is pending.

A testbench therefore keeps the last response it sampled, drops it when
``resp_replay`` is sampled high at the next edge, and otherwise commits it.
Every committed response must match the next load in request order.

For example, load A is accepted at edge 0, load B at edge 1 and store S at
edge 2. A finds a single-bit error in its word. B and S are cancelled with A
and reissued after it.

=======  ================================  ==========================================
Edge     Sampled at the pins               Meaning
=======  ================================  ==========================================
0        ``req_valid``, ``req_ready``      A accepted
1        ``req_valid``, ``req_ready``      B accepted
2        ``req_valid``, ``req_ready``      S accepted
4        ``resp_valid``, A's data          A's response, not yet committed
5        ``resp_replay``,                  A's response dropped, B presents none
         ``fault_corrected``
4 to 8   ``req_ready`` low                 A, B and S reissued in order
9        ``resp_valid``, corrected data    A committed (edge 10 at the latest)
later    ``resp_valid``, B's data          B committed
=======  ================================  ==========================================

Edge 9 shows the case without contention, and the write-back of the
corrected word can delay B by a few cycles. The testbench checks only that
A's corrected word is committed by edge 10 and that B follows it.

Single-bit errors
-----------------

A load whose word shows a single-bit data error is replayed, whether or not
the flipped bit lies in a byte that it selects or that is forwarded. The
corrected word, merged with any forwarded bytes, is kept and the reissued
load returns it without checking its word or its tags again, so a persistent (stuck)
bit costs one replay per load and never loops. The stored word is corrected
by a separate write-back, which rereads the row and corrects what it holds at
that time. An error in the check byte alone (syndrome of weight 1) leaves the
response standing. It is counted as corrected and the check byte is
rewritten, without a replay.

A double-bit error on a load leaves the response standing. Its data is the
word as read, with both bits wrong, merged with any forwarded bytes and
aligned. ``fault_uncorrected`` pulses at edge 5 and nothing is written back.


Store buffer
============

Stores retire into a store buffer of ``SB_DEPTH`` entries. ``SB_DEPTH`` is a
parameter of ``cheget_l1d``, passed to both copies and set to 4 (4 to 12 are
allowed). Its depth changes only timing. An entry holds a word address
``[39:3]``, a 64-bit word of data, a byte mask and the way of the line. The
buffer is seen from outside only through the following rules.

* A store that retires into a word with an entry merges its bytes into that
  entry. Merging never needs a free entry and never forces a drain.
* A store that finds neither a matching entry nor a free one is cancelled with
  every younger request, one entry open to merges is drained by force, and
  the store is reissued after that drain's write. A store presents no
  response, so no ``resp_replay`` follows, but ``req_ready`` stays low until
  the reissue. A force that finds no open entry lapses at once, because
  the entries already draining free themselves.
* Entries drain into the arrays by force as above, before their line is
  evicted, and otherwise in the background. A background drain starts only
  in a cycle in which the request register is empty (no request was
  accepted or reissued at the edge that began it) and no miss or reissue is
  in progress. Each drain takes about 4 cycles. Forced drains and the
  drains of a victim line come before a new request. Every drain sets the
  line's dirty bits.
* A load takes each byte from the youngest older store that wrote it: a store
  still in the pipeline, else the youngest store-buffer entry, else the
  array. It does so without a stall.

Drains
------

A drain reads the word, its check row and the tag row of its way, checks and
corrects the word, merges the entry's bytes, encodes and writes all three
rows. Only one such read-modify-write (a drain, a correction write-back or a
tag-row update) is in flight at a time. The following rules hold for every
drain.

* Drain overlap. A drain takes its entry's bytes in its merge stage, after
  the read. A store that merges into the entry at the edge at which the drain
  starts is written by that drain, and the entry takes no merge after that
  edge. A later store to the same word takes another entry, or forces a drain
  as above. While two entries hold one word the younger one wins for
  forwarding. The drained entry stays visible to forwarding for two cycles
  after its write cycle, for the lookups that read the array before the
  write, and is never freed at the write. These drain rules were settled
  with the pipeline model described in Protocol models.
* Drain tag check. Every drain checks the parity of the tag half of its way.
  On a parity error the drain writes nothing, frees the entry (the store's
  bytes are lost), raises ``fault_uncorrected`` and leaves the bad parity in
  place. It then reports this one error and not the state of the word.
* A single-bit error in the drained word is corrected before the merge and
  counted as corrected. On a double-bit error the drain writes nothing, frees
  the entry and raises ``fault_uncorrected``. The word keeps its old contents,
  so later loads of it see the double-bit error again.
* Every tag-row write copies the other way's half unchanged from its own read.


Misses, fills and evictions
===========================

Only one miss is handled at a time. A miss is known one cycle after the read
of the tags. A missing load presents no response. When the missing request
reaches the last stage, it and every younger request are cancelled,
``req_ready`` is held low, and the cache does the following.

#. It chooses the victim way of the set (see `Victim choice`_).
#. It drains every store-buffer entry of the victim line, then rereads the
   victim's tag row. The dirty bits from this read, taken after the drains,
   decide the eviction. If the victim's half fails parity here, the error is
   reported as for a lookup by the missing request, with its line in
   ERR_ADDR, no L2 read is sent, and the missing request and the younger ones
   are reissued at once. The missing request ignores that
   way until it retires, so it misses again and another victim is chosen.
#. It sends one read of the missing line on ``l2_rd``. If the victim is valid
   and dirty, it reads the whole victim line into an eviction buffer and
   sends it to the L2 in four beats. A clean victim is dropped without any L2
   traffic.
#. It writes the four fill beats into the victim way, none before the whole
   victim has been read.
#. After the data of the fourth fill beat is written, it writes the new tag,
   valid and clean.
#. Once the last eviction beat has been accepted, it reissues the missing
   request and the younger ones in order.

The read may be sent before, during or after the eviction beats. That order
is free, because the two lines differ. The eviction always finishes (its last
beat accepted) before the missing request is reissued. This order of steps
was checked with the models described in Protocol models.

L2 channels
-----------

All three channels use valid and ready. A transfer happens at a rising edge
of ``clk`` at which both are high. Every valid driven by the cache stays high,
with its address and data unchanged, until the transfer (a reset aside).
Every beat carries 128 bits. Beat i of a line holds bytes ``[16i+15:16i]`` of
the line, so ``[63:0]`` is word 2i and ``[127:64]`` is word 2i+1.

==================  ===========================================================
Channel             Rules
==================  ===========================================================
``l2_rd``           One transfer per miss, carrying the line address
                    ``[39:6]``.
``l2_fill``         Exactly four beats in order 0 to 3 for each accepted read,
                    with ``l2_fill_last`` high on beat 3 only. The L2 sends no
                    beat for which no read was accepted. ``l2_fill_ready`` may
                    fall between beats, while a higher-priority operation holds
                    the arrays or the victim is still being read.
``l2_evict``        Four beats in order 0 to 3, only for a dirty victim,
                    ``l2_evict_last`` high on beat 3. ``l2_evict_addr`` is held
                    for all four beats. The beats are offered back to back
                    from the eviction buffer, so ``l2_evict_valid`` stays high
                    from the first beat until the last one is accepted.
==================  ===========================================================

The L2 may hold ``l2_rd_ready``, ``l2_evict_ready`` or ``l2_fill_valid`` low
for any number of cycles. Once the L2 raises ``l2_fill_valid``, it holds it,
``l2_fill_data`` and ``l2_fill_last`` unchanged until the beat is accepted.
The fill beats may arrive before, during or after the eviction beats.

L2 ordering rule. A read accepted after the last beat of a line's eviction
has been accepted must return the evicted data. The L2 may delay its own array
writes but must obey this rule, also across ``rst_n``. An eviction whose last
beat the L2 accepted before the reset is kept, and a read after the reset
returns it. The cache never reads a line between the first and the last beat
of its eviction, so the order of a read and an eviction of the same line is
always decided by this rule.

An evicted word with a single-bit error is sent corrected and counted as
corrected. An evicted word with a double-bit error is sent as read and counted
as uncorrected. The line is not written back to the arrays.

Victim choice
-------------

Each set has three pseudo-LRU bits ``p[2:0]``, cleared by ``rst_n``. Bit
``p[0]`` chooses between ways 0 and 1 (value 0) and ways 2 and 3 (value 1).
Bit ``p[1]`` chooses way 0 (value 0) or way 1, and ``p[2]`` way 2 (value 0)
or way 3.

* The victim is the lowest-numbered invalid way. If all four ways are valid,
  it is the way that the bits point to.
* A way that the missing request ignores (see `Tag parity`_ and step 2 of
  `Misses, fills and evictions`_) is never the victim, and an invalid way
  that it ignores does not count as invalid. If the bits point to such a
  way, the victim is the lowest-numbered way that it does not ignore. If it
  ignores every way, the request is completed without a fill: a load
  returns zero, a store is dropped, and one uncorrected event is recorded.
* When a load or store retires with a hit on way w, and when a fill of way w
  writes its tag, the bits on the path to w are set to point away from it:
  ``p[0] = (w < 2)``, and ``p[1] = (w == 0)`` for ways 0 and 1, or
  ``p[2] = (w == 2)`` for ways 2 and 3. Cancelled requests change nothing.

The victim is chosen from the bits left by every older request.


Tag parity
==========

Each way has a 32-bit half of a tag row. Bits ``[26:0]`` hold ``addr[39:13]``,
bits 27 and 28 hold two copies of valid, bits 29 and 30 two copies of dirty,
and bit 31 makes the half even. A way is valid when either copy of valid is
set and dirty when either copy of dirty is set. Both copies are always written
with the same value. Tag rows are described in `Memories`_.

Every lookup checks the parity of all four ways of its set. A way that fails
is handled as follows.

* If both dirty copies are 0 and no store-buffer entry of that set names the
  way, the way is invalidated. The event is corrected and raises
  ``fault_corrected``.
* Otherwise the event is uncorrected and raises ``fault_uncorrected``. The
  half is left as it is with its bad parity. The line is never chosen as
  victim and its data is never written back.

In both cases the request that found the error is cancelled with every
younger request (with ``resp_replay`` if it presented a response) and
reissued.

Stuck tag bit. If a way fails parity again on the reissue of the request that
found the error (after it was invalidated, or because it was left as it was),
it is ignored until that request retires. It cannot hit, cannot be the victim
and causes no further replay, and the error is reported once for the request.
The next request to the set handles the way afresh, so each request to a set
with a stuck tag bit or an uncorrected tag error costs one replay and one
event.


SECDED code
===========

Each 64-bit data word ``d[63:0]`` has an 8-bit check byte ``c[7:0]``. The code
is the (72,64) odd-weight-column code of Hsiao, as used for the data arrays in
"FPGA Modeling of L1 Caches for Advanced System Design", section 4.1 (Hybrid
Cache Architecture).

H matrix
--------

Each data bit d has an 8-bit column ``col(d)``. Check bit i covers data bit d
when bit i of ``col(d)`` is set, and check bit i itself has the column with
only bit i set. The columns are:

* for d = 0 to 55, the 56 eight-bit values of weight 3 in increasing numeric
  order (``col(0) = 0x07``, ``col(1) = 0x0B``, ``col(2) = 0x0D`` and so on up
  to ``col(55) = 0xE0``).
* for d = 56 to 63, ``0x1F`` rotated left by d-56 places: ``0x1F``, ``0x3E``,
  ``0x7C``, ``0xF8``, ``0xF1``, ``0xE3``, ``0xC7``, ``0x8F``.

Every row of H covers 26 data bits. The check bits are

.. code-block:: text

   c[0] = ^{d[0],  d[1],  d[2],  d[4],  d[5],  d[7],  d[10], d[11], d[13],
            d[16], d[20], d[21], d[23], d[26], d[30], d[35], d[36], d[38],
            d[41], d[45], d[50], d[56], d[60], d[61], d[62], d[63]}
   c[1] = ^{d[0],  d[1],  d[3],  d[4],  d[6],  d[8],  d[10], d[12], d[14],
            d[17], d[20], d[22], d[24], d[27], d[31], d[35], d[37], d[39],
            d[42], d[46], d[51], d[56], d[57], d[61], d[62], d[63]}
   c[2] = ^{d[0],  d[2],  d[3],  d[5],  d[6],  d[9],  d[11], d[12], d[15],
            d[18], d[21], d[22], d[25], d[28], d[32], d[36], d[37], d[40],
            d[43], d[47], d[52], d[56], d[57], d[58], d[62], d[63]}
   c[3] = ^{d[1],  d[2],  d[3],  d[7],  d[8],  d[9],  d[13], d[14], d[15],
            d[19], d[23], d[24], d[25], d[29], d[33], d[38], d[39], d[40],
            d[44], d[48], d[53], d[56], d[57], d[58], d[59], d[63]}
   c[4] = ^{d[4],  d[5],  d[6],  d[7],  d[8],  d[9],  d[16], d[17], d[18],
            d[19], d[26], d[27], d[28], d[29], d[34], d[41], d[42], d[43],
            d[44], d[49], d[54], d[56], d[57], d[58], d[59], d[60]}
   c[5] = ^{d[10], d[11], d[12], d[13], d[14], d[15], d[16], d[17], d[18],
            d[19], d[30], d[31], d[32], d[33], d[34], d[45], d[46], d[47],
            d[48], d[49], d[55], d[57], d[58], d[59], d[60], d[61]}
   c[6] = ^{d[20], d[21], d[22], d[23], d[24], d[25], d[26], d[27], d[28],
            d[29], d[30], d[31], d[32], d[33], d[34], d[50], d[51], d[52],
            d[53], d[54], d[55], d[58], d[59], d[60], d[61], d[62]}
   c[7] = ^{d[35], d[36], d[37], d[38], d[39], d[40], d[41], d[42], d[43],
            d[44], d[45], d[46], d[47], d[48], d[49], d[50], d[51], d[52],
            d[53], d[54], d[55], d[59], d[60], d[61], d[62], d[63]}

Test vectors:

===========================  ===========
Data                         Check byte
===========================  ===========
``0x0000000000000000``       ``0x00``
``0x0000000000000001``       ``0x07``
``0x8000000000000000``       ``0x8F``
``0x0123456789ABCDEF``       ``0x42``
``0xDEADBEEFCAFEF00D``       ``0xD7``
``0xFFFFFFFFFFFFFFFF``       ``0x00``
===========================  ===========

Decoding
--------

The syndrome is ``s = c_stored ^ c(d_stored)``.

=========================================  ===================================
Syndrome                                   Outcome
=========================================  ===================================
0                                          clean
weight 1                                   check-bit error, data correct,
                                           corrected
odd weight, equal to ``col(d)``            flip data bit d, corrected
any other nonzero value                    double-bit error, uncorrected
=========================================  ===================================

For example, ``0x0123456789ABCDEF`` stored with check ``0x42`` and read with
bit 0 flipped gives syndrome ``0x07``, so bit 0 is corrected. A syndrome of
weight 3 always names a data bit, while only 8 of the 56 weight-5 values do.


Memories
========

The arrays are single-ported SRAM macros without a write mask. Their layout
matters to verification only through the injection targets, so it is given
here.

====================  =====  ==============================  ==========  ========================================
Macro                 Count  Instance                        Row         Row contents
====================  =====  ==============================  ==========  ========================================
``fakeram_256x64``    16     ``u_data_w<w>_b<b>``            ``[12:5]``  data word of way w, bank b
``fakeram7_256x32``   4      ``u_check_w<w>``                ``[12:5]``  byte b is the check byte of bank b
``fakeram7_128x64``   2      ``u_tag_w01``, ``u_tag_w23``    ``[12:6]``  ``[31:0]`` way 2p, ``[63:32]`` way 2p+1
====================  =====  ==============================  ==========  ========================================

Within a tag half, bits ``[26:0]`` are the tag, 27 ``valid_a``, 28
``valid_b``, 29 ``dirty_a``, 30 ``dirty_b`` and 31 the parity bit. The tag
sweep after reset writes every tag row to zero, which is an invalid, clean
way with correct parity. The data and check arrays are not cleared, and the
cache never uses a word or check byte of a way that is not valid.


Registers
=========

The registers sit in the ``clk`` domain and are reached through the APB
bridge. Addresses are byte addresses of 32-bit registers. Bits not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 12 40 10 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Write
   * - 0x000
     - STATUS
     - RO
     - [0] ready, set when the tag sweep has ended
     - 0
     - PSLVERR
   * - 0x004
     - CORR_COUNT
     - RO, W clears
     - [15:0] corrected events, saturating at 0xFFFF
     - 0
     - any value clears
   * - 0x008
     - UNCORR_COUNT
     - RO, W clears
     - [15:0] uncorrected events, saturating at 0xFFFF
     - 0
     - any value clears
   * - 0x00C
     - ERR_INFO
     - RO, W clears
     - [0] valid, set by a recorded event, [1] uncorrected, [2] tag (0 for
       data), [4:3] way, [15:8] syndrome (data errors, else 0)
     - 0
     - any value clears ERR_INFO and both ERR_ADDR
   * - 0x010
     - ERR_ADDR_LO
     - RO
     - address [31:0] of the recorded error. For data, the word address with
       [2:0] zero. For a tag, the line address of the request or drain that
       found it, with [5:0] zero.
     - 0
     - PSLVERR
   * - 0x014
     - ERR_ADDR_HI
     - RO
     - [7:0] address [39:32] of the recorded error
     - 0
     - PSLVERR
   * - 0x020
     - INJ_CTRL
     - RW
     - [0] write_arm, cleared when applied. [1] read_enable. [2] lockstep,
       cleared after one flip.
     - 0
     - written
   * - 0x024
     - INJ_DATA_LO
     - RW
     - [31:0] data flip mask, bits [31:0]
     - 0
     - written
   * - 0x028
     - INJ_DATA_HI
     - RW
     - [31:0] data flip mask, bits [63:32]
     - 0
     - written
   * - 0x02C
     - INJ_CHECK
     - RW
     - [7:0] check-byte flip mask
     - 0
     - written
   * - 0x030
     - INJ_READ
     - RW
     - [1:0] kind (0 data, 1 check, 2 tag, 3 none), [3:2] way (for a tag,
       [3] picks ``u_tag_w23``), [5:4] bank, [13:6] row (for a tag, [12:6]),
       [21:16] bit
     - 0
     - written

Every other address, and every address with ``paddr[1:0]`` not zero, is
unmapped. A read of an unmapped address returns 0 with PSLVERR, and a write
to it or to a read-only register ends with PSLVERR and has no effect. A
clearing write and events in the same cycle leave the counter at the number
of those events. In the same way, a write of ERR_INFO and an event that the
record takes in the same cycle leave that event recorded.

Error events
------------

An event is one check that finds an error: one word (data or check byte) or
one way's tag half. A cycle can record several events, for example two ways
that fail tag parity in one lookup, or a drain and an evicted word checked in
the same cycle. The counters add every event, and the
fault line of its kind is high in every cycle that records at least one, so
events in consecutive cycles give one longer pulse.

ERR_INFO and the two ERR_ADDR registers form the error record. Each event
replaces the record, except while the record holds an uncorrected event
(valid and uncorrected both set). Such an event stays until software writes
ERR_INFO or ``rst_n`` resets the block, so that the safety island reads the
event behind a ``fault_uncorrected`` pulse even when corrected events follow
it. Later events are still counted and still pulse the fault lines. Among
events of one cycle an uncorrected one wins, then one found by a lookup over
one found by a drain, and a drain's over an eviction's. Among the tag halves
found by one lookup, the lowest way wins. For example, an uncorrected load
error followed by a corrected one leaves ERR_ADDR at the first load's word,
and a corrected error followed by an uncorrected one leaves it at the second.

This is the behaviour from release 1.1 on. Up to release 1.0.1 every event
replaced the record, so a corrected event could overwrite an uncorrected one
before software read it, and ERR_INFO was read-only: a write of it ended with
PSLVERR and had no effect.

Tag parity events are counted per failing way. For example, a lookup in a set
whose four ways all fail records 4 events. If all four fail again on its
reissue (stuck bits), the reissue ignores them, so it completes without a way
(a load returns zero, a store is dropped) and records 1 more uncorrected
event, 5 in all. An eviction checks its eight words one a cycle in its
correction pass, so its events come one per cycle.

===========================  ============================  ==========================
Found by                     Corrected                     Uncorrected
===========================  ============================  ==========================
the lookup of a load         single data bit, check byte   double
a drain                      single data bit, check byte   double, tag parity
an eviction read             single data bit, check byte   double
the lookup of any request    tag parity, clean way         tag parity, dirty way or
                                                           a way named by an entry
                                                           of its set
===========================  ============================  ==========================

Events are not counted by a correction write-back, nor by the reissued load
that returns the kept word. One stored error can still be
counted more than once when several operations read it before the write-back
(for example a load and a drain of the same word in flight together, or two
loads of a stuck bit). The counters count reads that found an error, not
distinct faulty bits. For an error found by the lookup of a load or a store,
the fault pulse is at edge 5. CORR_COUNT, UNCORR_COUNT, ERR_INFO and the
two ERR_ADDR registers take every event one cycle after its pulse. For
drains, evictions and write-backs no latency is specified, and the testbench
compares the counters once traffic has settled.

Error injection
---------------

Injection is meant for test in a running system and works on both copies
alike, so it never raises ``fault_lockstep`` by itself.

* Write injection. While write_arm is set, the next data word written by a
  fill or a drain is written with ``data ^ INJ_DATA`` and its check byte with
  ``check ^ INJ_CHECK``, and write_arm clears. For a fill beat the word is the
  lower one of the beat (word 2i). If a drain and a fill beat write in the
  same cycle, the drain's word takes it. Correction write-backs do not apply
  it.
* Read injection. While read_enable is set, every read of the target macro at
  the target row returns the target bit inverted, whatever operation made
  the read (load, store, drain, eviction, write-back, victim reread, fill
  tag write). This is a persistent stuck bit. The fields of INJ_READ select
  the target as follows.

  ======  ================================  ========  ========  ============
  Kind    Macro                             Row       Bit       Ignored
  ======  ================================  ========  ========  ============
  0       ``u_data_w<way>_b<bank>``         [13:6]    0 to 63
  1       ``u_check_w<way>``                [13:6]    0 to 31   [5:4], [21]
  2       ``u_tag_w01``, or ``u_tag_w23``   [12:6]    0 to 63   [2], [13]
          if [3] is set
  ======  ================================  ========  ========  ============

  For kind 1, bit 8b+j is bit j of bank b's check byte. Note that a stuck bit
  in the tag of a dirty line can leave the line in two ways once read_enable
  is cleared without a reset, because a request to the line ignores the
  failing way, misses and fills the line into another way. A hit then takes
  the lowest-numbered way.
* Lockstep injection. Writing INJ_CTRL with [2] set flips bit 0 of the
  checker side of the compare (the checker's ``tag_we[0]``) for one cycle.
  ``fault_lockstep`` is high no later than the edge of ``pclk`` at which the
  write's ``apb_pready`` is sampled, and stays high until ``rst_n``. Bit [2]
  then reads 0. This holds while the ``clk`` period is below 0.75 of the
  ``pclk`` period, which includes the specified clocks. With a slower
  ``clk`` (see the APB section for other ratios), ``fault_lockstep`` is high
  no later than the fourth rising edge of ``clk`` after that ``pclk`` edge.


APB
===

The port follows APB (the AMBA 3 APB protocol) without ``pprot`` and
``pstrb``. A transfer has a setup phase with ``apb_psel`` high and
``apb_penable`` low, and an access phase with both high that lasts until
``apb_pready`` is sampled high. The address, direction and write data must be
stable from the setup phase to the end of the access phase. The bridge
captures them in ``pclk`` flops, passes the access to the ``clk`` domain with
a four-phase request and acknowledge, and ends the access phase when the
acknowledge returns. ``apb_pready`` is high for exactly one cycle of
``pclk`` per transfer, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are zero in every other cycle. A transfer is lone when its
setup phase follows at least four idle cycles of ``pclk`` (``apb_psel``
low) after the previous transfer's last cycle, with no ``presetn`` between
them. A lone transfer completes in the fifth cycle of its access phase. Every transfer ends within 8 cycles of
``pclk`` after its access phase starts, whether the ``clk`` domain runs or is
in reset, while ``presetn`` is high. The one exception is the first transfer
after a ``presetn`` that cut a handshake, which ends within 12 cycles,
because the cut handshake is finished first. A ``presetn`` cuts a handshake
when it falls during a transfer or within 4 + floor(3r) idle cycles of
``pclk`` after one (4 at the specified clocks).

These cycle counts hold at the specified clocks. At other ratios the
handshake takes a number of ``clk`` cycles and a number of ``pclk`` cycles,
and the counts become the following, with ``Tc`` and ``Tp`` the periods of
``clk`` and ``pclk`` and ``r`` = ``Tc`` / ``Tp``. The counts above are the
case r < 0.2. A transfer is then lone after 4 + floor(3r) idle cycles.

====================================================  ==========================================
Transfer                                              Completes in access-phase cycle
====================================================  ==========================================
lone, ``clk`` domain running                          5 + floor(4r) to 5 + floor(5r)
lone, ``clk`` domain in reset                         5 + floor(2r) to 5 + floor(3r)
any, while ``presetn`` is high                        at most 8 + floor(3r) + floor(5r)
first after a ``presetn`` that cut a handshake        at most 12 + floor(3r) + 2 floor(5r)
====================================================  ==========================================

For example, with ``clk`` at 40 ns and ``pclk`` at 10 ns (r = 4) a lone
transfer completes in cycle 21 to 25. Both clocks must toggle for a transfer
to complete, also while the ``clk`` domain is in reset. Two-flop synchronizers
in silicon can take one more edge of either clock than these counts, which
come from the RTL.

The ``clk`` side captures address, data and direction once, into a register
enabled by the synchronized request. The main copy reads that register
directly and the checker copy through the two-cycle lag, so both copies see
the same access. The captured ``pclk`` flops are not cleared by ``presetn``.
They hold their values until the request has been withdrawn and the ``clk``
side's acknowledge has fallen, also across ``presetn``.


Lockstep
========

The checker copy receives every input of the main copy two cycles late:
requests, L2 inputs, the register access, the core reset and the read data of
all 22 macros (after read injection). The main copy's outputs and the signals
that it drives to the macros (address, enable, write enable, and write data
while writing) are delayed by two cycles and compared with the checker's.
The comparison is enabled once both copies have left reset. A mismatch sets
``fault_lockstep`` at the third edge of ``clk`` after the cycle in which the
checker's value differs, within the limit of 4 cycles. Counted from the cycle
in which the main copy produced the value, that is the fifth edge.
``fault_lockstep`` stays set until ``rst_n`` is asserted. The cache keeps
running after a lockstep fault.


Resets
======

Each reset is asserted asynchronously and released synchronously to its own
clock. A reset pulse of any width down to the synchronizer flops' minimum
clear pulse resets its whole domain. The two resets are independent and
either can be applied alone. Every ready and valid output of the block, and
each of the three fault lines, is forced low while the synchronizer output of
its domain is low, so no transfer completes at an edge that follows the assertion of a reset by more
than the gate delay. A testbench changes the resets away from the clock
edges, for example at a falling edge. At power-up, ``rst_n`` and ``presetn``
must be held low together across at least 3 rising edges of ``pclk``.

While an APB transfer is open, the two resets must either keep apart or
overlap for long enough. A transfer is open from its setup phase until it
ends, and one cut by ``presetn`` stays open until the first transfer after
that ``presetn`` has ended. While a transfer is open:

* ``presetn`` must not fall from the rise of ``rst_n`` until ``clk`` has made
  3 rising edges and then ``pclk`` 3;
* ``rst_n`` must not fall from the rise of ``presetn`` until ``pclk`` has
  made 3 rising edges;
* once both are low, neither may rise until ``pclk`` has made 4 rising edges
  and then ``clk`` 8.

Outside an open transfer the resets may change at any time, as at power-up.
The rule is needed because the bridge, once it sees both domains in reset,
withdraws its request without waiting for the acknowledge. The spacing lets
the ``clk`` side settle a withdrawn request while it is still in reset. With
the resets closer and a ``clk`` period longer than about a quarter of
``pclk``'s, the ``clk`` side can acknowledge the withdrawn request after the
next transfer has started, which then ends on that acknowledge with the
wrong outcome, and its own request may be carried out afterwards. A reset
controller meets the rule if, once it has asserted both resets, it holds
both for these edge counts, and if it lets either reset fall only once the
counts above have passed since the other rose.

Core reset
----------

``rst_n`` resets the whole ``clk`` domain: both copies, the compare, the
registers, the ``clk`` side of the bridge, and the cache side of the L2
channels. The lag and the synchronizers have no reset. The lag passes the
reset to the checker copy two cycles late, like its other inputs.

* Outputs. ``req_ready``, ``resp_valid``, ``resp_replay``, ``l2_rd_valid``,
  ``l2_fill_ready``, ``l2_evict_valid`` and the three fault lines are low while
  ``rst_n`` is low. The data outputs are zero from the first rising edge of
  ``clk`` after ``rst_n`` falls.
* Contents. Every line, dirty or not, and every store in the store buffer is
  discarded. Only lines already evicted (last beat accepted) reach the L2.
  The registers return to their reset values. A request accepted before
  ``rst_n`` falls and not yet answered gets no response, then or after the
  reset, and the core must issue it again.
* L2 side. A burst cut by ``rst_n`` is dropped at both ends. The L2's side of
  the three channels must be reset with ``rst_n``: a read accepted before the
  reset gets no fill beat after it, a fill burst is not resumed, and a partly
  sent eviction is not written into the L2. An eviction whose last beat the L2
  accepted before the reset is kept (see `L2 channels`_).
* Tag sweep. After the synchronizer releases, the cache writes all 128 tag
  rows to zero, one a cycle. ``req_ready`` and ``l2_fill_ready`` stay low
  until the sweep ends and STATUS.ready then reads 1. ``req_ready`` rises
  within 140 edges of ``clk`` after the first edge at which ``rst_n`` is
  sampled high. A request offered in the first cycle after the reset waits
  and is then accepted normally.
* APB during core reset. The outcome of a transfer depends on when its
  request reaches the ``clk`` side, as the table below shows. A request that
  is already visible to the ``clk`` side when its reset ends is never carried
  out. At the two boundaries the testbench accepts either neighbouring
  outcome, since it cannot see the request.

  ==============================================  =============================
  Request                                         Outcome
  ==============================================  =============================
  acknowledged before the reset                   normal end, effect then
                                                  cleared by the reset
  reached the ``clk`` side during the reset       PSLVERR, ``apb_prdata`` zero,
                                                  no effect
  raised after the reset ended                    normal end with effect
  ==============================================  =============================

APB reset
---------

``presetn`` alone resets the APB side of the bridge. The cache, the registers
and the fault lines keep running. While ``presetn`` is low ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are zero. A transfer cut by ``presetn``
may or may not take effect. No torn address or data reaches either copy, and
no ``fault_lockstep`` follows. The first transfer after ``presetn`` rises
completes normally, after the cut handshake has finished, within the 12
cycles given under `APB`_.


Collisions
==========

This table gives the outcome wherever two operations meet on one word, line,
set, bank or tag row, or at a replay, miss, drain, fill, eviction or reset.
Where the outcome is "free", the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Load after store, same word, any distance
     - The load sees the store's bytes (stores in the pipeline, the store
       buffer or the array). No stall, no replay.
   * - Two stores to one word back to back
     - The younger bytes win. The second merges into the first's entry, or
       takes a new entry while the first drains.
   * - Load during a drain of its word
     - Correct data either way. The draining entry stays visible to the load
       if the load read the array before the drain's write.
   * - Load with a single-bit error while its word, or a word of the same
       check row, drains
     - The load is replayed and returns the right data. The write-back rereads
       the rows after the drain's write and keeps the drained bytes and the
       neighbour's check byte.
   * - Store merge at the edge at which its entry's drain starts
     - The store's bytes are written by that drain.
   * - Store merge into a draining entry
     - Takes another entry or forces a drain. The word ends with the younger
       bytes.
   * - Store buffer full, store to a new word
     - The store is cancelled with the younger requests and reissued after
       the write of one forced drain. No ``resp_replay``.
   * - ``SB_DEPTH`` + 4 stores to different words back to back
     - Every store takes effect. ``req_ready`` falls for the reissues.
   * - Requests to one bank, or one set, every cycle
     - Served in order. A drain, correction, fill beat or eviction read that
       holds the macros delays acceptance. Priority: a write already started,
       a correction, an eviction read, a fill beat, a drain, a new request.
   * - Two ways of one tag row written close together (drain, fill,
       invalidation)
     - Each write copies the other half unchanged from its own read, and only
       one read-modify-write is in flight at a time, so neither half is lost.
       An invalidation waits for a drain already started and comes before any
       other drain. A background drain runs in the idle cycles after its
       store, so its order against a later request to the set is free.
   * - Miss to a line whose set has store-buffer entries in other ways
     - Those entries stay and drain later. Entries of the victim line drain
       before the victim is read.
   * - Miss with a younger store to the same line
     - The store is cancelled and reissued after the fill. It hits.
   * - Miss with a younger load to the victim line
     - The load is cancelled and reissued after the fill. It misses and
       brings the victim back, whose eviction has finished, so the L2 returns
       the evicted data.
   * - Eviction with ``l2_evict_ready`` held low while fill data is offered
     - The victim was read whole first, so fill beats do not overwrite it.
       The reissue waits for the last eviction beat.
   * - L2 read and eviction of one miss
     - Order free.
   * - L2 read of a line after its eviction
     - The read is sent only after the last eviction beat, and the L2 must
       return the evicted data.
   * - Single-bit error on a load with a pending reissue or drain ahead
     - Responses stay in request order. The corrected word is returned within
       10 edges when nothing else is pending.
   * - Correction write-back and a younger store to the same word
     - The write-back writes the corrected old word and the store drains on
       top of it later, so the store's bytes win.
   * - Double-bit error in a drained word
     - Nothing is written, the entry is freed, ``fault_uncorrected``.
   * - Tag parity error found by a drain
     - Nothing is written, the entry is freed, ``fault_uncorrected``, bad
       parity kept.
   * - Tag parity error on the victim after its drains
     - Reported as for a lookup by the missing request, with its line in
       ERR_ADDR. No L2 read is sent. The missing request is reissued with
       that way ignored, misses again and chooses another victim.
   * - Stuck tag bit
     - One replay and one report per request. The way is ignored on the
       reissue.
   * - Stuck data bit
     - One replay and one corrected event per load of that word.
   * - ``rst_n`` during a fill or an eviction
     - Burst dropped at both ends. Every line and buffered store is lost.
   * - ``rst_n`` while a valid and its ready are both high
     - No transfer at the next edge.
   * - ``presetn`` during an APB transfer
     - The write may or may not take effect. No lockstep fault. The next
       transfer works.
   * - APB during core reset
     - PSLVERR, no effect, read data zero, or a normal end, depending on when
       the request reached the ``clk`` side (see `Core reset`_).
   * - Clearing write and a counter event in one cycle
     - The counter ends at the number of events of that cycle, usually 1.
   * - Write of ERR_INFO and an event in one cycle
     - The event is recorded.
   * - Events while an uncorrected event is recorded
     - Counted, and pulsed on the fault lines. The record keeps the
       uncorrected event.
   * - Write injection armed while no fill or drain comes
     - Stays armed until the next fill or drain word.
   * - Two requests missing on one line, or one set
     - The younger is cancelled with the older one's miss and reissued after
       its fill. On the same line it then hits, on another line it misses in
       turn.
   * - ``rst_n`` and ``presetn`` together
     - Each domain resets as it does alone, provided that the resets keep the
       spacing that `Resets`_ gives while an APB transfer is open. The order
       of their releases is free.
   * - Counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF. The fault line and ERR_INFO still
       report the event.
