================
Cheget-L1D plan
================

Cheget-L1D is the L1 data cache of our automotive application core, one per
core. It holds 32 KB in four ways of 128 sets with 64-byte lines, is
physically indexed and tagged with a 40-bit address, and takes one load or
store a cycle. Every 64-bit data word carries a (72,64) odd-weight-column
SECDED code and every tag carries parity. A second copy of the logic runs two
cycles behind the first and is compared with it, so a fault in either copy
reaches the safety island within 4 cycles. The block is built in ASAP7 at
850 MHz from 22 SRAM macros, and in a second grade at 1000 MHz from the same
RTL (see `Speed grades`_). It was planned at about 48,000 cells and will be
somewhat larger (see `Size`_). Each grade is signed off as one flat level,
``cheget_l1d`` and ``cheget_l1d_1000``, with the two copies in separate
placement regions.

What is seen at the pins and registers (ports, protocols, latencies, the
replay rule, the code, the register map, resets and collisions) is specified
in Cheget-L1D interface, and this plan does not repeat it.


Units
=====

One copy, ``cheget_core``, holds all the units of the cache. The top
instantiates it twice, as ``u_main`` and ``u_checker``, with the same
``SB_DEPTH``, a parameter of ``cheget_l1d`` that is set to 4.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Work
   * - lookup pipeline
     - ``cheget_lookup``
     - request register, macro arbitration, tag compare, bank and way
       select
   * - check and replay
     - ``cheget_check``, ``cheget_secded_encode``,
       ``cheget_secded_decode``
     - syndrome and correction, tag parity, forwarding, aligner, response
       register, cancel and fault decisions, correction register, the
       read-modify-write stage
   * - replay buffer
     - ``cheget_core_replay``
     - every request in flight, kept until it retires and reissued in order
       after a cancel
   * - recovery control
     - ``cheget_core_control``
     - recovery after a cancel, the correction write-back queue, background
       drains, ``req_ready``
   * - store buffer
     - ``cheget_store_buffer``
     - ``SB_DEPTH`` merging entries, forwarding, drains by read-modify-write
   * - fill and eviction
     - ``cheget_fill``, ``cheget_plru``
     - one outstanding miss, victim choice by tree pseudo-LRU, eviction
       buffer, 128-bit beats
   * - registers
     - ``cheget_regs``
     - error counters, error address, error injection

Around the two copies the top holds the following.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Work
   * - lag
     - ``cheget_lag``
     - every input of the checker, delayed by two cycles
   * - compare
     - ``cheget_compare``
     - main outputs and macro signals delayed by two cycles, compared with
       the checker's, ``fault_lockstep``
   * - APB bridge
     - ``cheget_apb_bridge``
     - APB on ``pclk``, four-phase crossing into ``clk``
   * - read injection
     - ``cheget_read_flip``
     - flips one bit of one macro's read data, before it divides between
       the copies
   * - macro wrappers
     - ``cheget_sram_data``, ``cheget_sram_check``, ``cheget_sram_tag``
     - one per macro, enables held low in shift mode
   * - cells
     - ``cheget_clock_gate``, ``cheget_sync``, ``cheget_reset_sync``
     - clock gates, two-flop synchronizers, reset synchronizers

Every output of a copy that is not valid is driven to zero (macro addresses
and write data when the macro is idle, ``resp_data`` without ``resp_valid``,
L2 addresses and data without their valid, register data outside the cycle
after its request). The compare then never meets an undefined value.


Pipeline
========

A request passes four stages, one cycle each. Edge 0 is the clock edge that
accepts it into the request register.

=====  ==============  ================================================================
Stage  Cycle           Work
=====  ==============  ================================================================
Q      edge 0 to 1     request register, arbitration, macro address and enables
R      edge 1 to 2     macro read, bank mux, tag compare and parity, way select, into
                       registers
D      edge 2 to 3     parity result, syndrome and its class, store-buffer and pipeline
                       forwarding, aligner, response register, cancel decision
C      edge 3 to 4     kill, correction of the kept word, retire, fault pulses
=====  ==============  ================================================================

A load reads bank b (``addr[4:3]``) of all four ways, the four check macros
and both tag macros, ten macros in all, at row ``addr[12:5]`` (tags at
``addr[12:6]``). In R the bank mux picks the check byte of bank b in each
way, the four tags are compared with ``addr[39:13]``, and the lowest hitting
way selects one data word and one check byte. The parity of each tag half is
computed beside the compare, because on the reissue after a parity cancel a
way that failed there and fails again must not hit. That is all that R does after the macro
access, because it is the longest path of the block. The store-buffer entries
compare their word addresses with the request in the same cycle, starting
from the request register.

D does the checking. It takes the registered parity of the four tag
halves, computes the syndrome of the selected word, and classifies the error
(clean, check byte, single data bit, double). In parallel the load merges,
byte by byte, the older store in C and then the store-buffer entries over
the array word, applies the mask and the shift of the aligner, and loads the
response register. Every reason to cancel (miss, tag parity, single-bit error,
store buffer full) is decided in D and registered. The kill in C is then a
single gate from that register to the response register load of the request
behind it in D. In C a clean load retires, and the core samples its response
at edge 4. A load with an error or a miss is cancelled, as described under
`Replay`_. For a single-bit error, C flips the named bit to make the kept
(corrected) word.

A store reads only the two tag macros. It finds its way in R, looks for a
matching or free store-buffer entry in D, and retires into the store buffer
at edge 4, the end of C.

The example below shows a store S to word W accepted at edge 0, followed by a
load L of the same word at edge 1. L takes S's bytes from stage C without a
stall.

============  ==========================  ================================================
Cycle         S (store to W)              L (load of W)
============  ==========================  ================================================
edge 0 to 1   Q, tag rows addressed       
edge 1 to 2   R, tags read, hit way 2     Q, ten macros addressed
edge 2 to 3   D, entry lookup             R, tags and bank read, hit way 2
edge 3 to 4   C, checks pass              D, bytes from S in C, then the store buffer,
                                          then the array word, response register loaded
edge 4        retires into the buffer     
edge 4 to 5                               C, checks pass, ``resp_valid`` at the pins
edge 5                                    response sampled by the core, L retires
edge 6                                    ``resp_replay`` low, so the response stands
============  ==========================  ================================================

A hit load therefore has a latency of 4 edges (the limit is 5) and its
replay flag a latency of 5 (the limit is 6). Responses leave a register and
reach the west pins within the 530 ps output budget.


Memories
========

All 22 macros are single-ported with a registered read and no write mask.
Their pins are all on the west edge, on M4.

.. list-table::
   :header-rows: 1
   :widths: 18 7 22 12 41

   * - Macro
     - Count
     - Instances
     - Row
     - Row contents
   * - ``fakeram_256x64``
     - 16
     - ``u_data_w<w>_b<b>``
     - ``addr[12:5]``
     - the 64-bit word of way w in bank ``addr[4:3]`` = b
   * - ``fakeram7_256x32``
     - 4
     - ``u_check_w<w>``
     - ``addr[12:5]``
     - byte b is the check byte of the word of bank b
   * - ``fakeram7_128x64``
     - 2
     - ``u_tag_w01``, ``u_tag_w23``
     - ``addr[12:6]``
     - bits ``[31:0]`` way 2p, ``[63:32]`` way 2p+1

Within a tag half, bits ``[26:0]`` hold ``addr[39:13]``, bits 27 and 28 the two
copies of valid, 29 and 30 the two copies of dirty, and 31 the parity bit
that makes the half even. The two copies let a flip of one dirty bit be seen
as a parity error without the line looking clean.

For example, the word at address ``0x12_3456_78A8`` (tag ``0x091A2B3``, set
``0x62``, word 5) lies in bank 1 at data row ``0xC5``, and its check byte is
byte 1 of row ``0xC5`` of the check macro of its way.

Operations on the macros
------------------------

Each cycle one operation owns each macro. When several want the same macro,
the order of priority is:

#. the write of a read-modify-write already started,
#. a correction write-back,
#. an eviction read,
#. a fill beat,
#. a store-buffer drain,
#. a new request in Q.

Because a load reads every check macro and both tag macros, every write
cycle of a read-modify-write would hold up a request in Q. ``req_ready`` is
registered and falls one cycle before each such write cycle, so no request is
accepted into Q for that cycle and a request never waits in Q. A drain or a
write-back whose check finds a double-bit or tag parity error keeps its macro
enables and addresses in the write cycle with the write enables low, which is
a harmless read.

The macros cannot write part of a row, so every partial write is a read-
modify-write (RMW). Drains, correction write-backs and tag-row updates
(invalidation and the fill's tag) share one RMW path, and only one RMW is in
flight at a time, because the tag row is shared by every word of its set and
the check row by four banks. An RMW's read is clocked into the macros at edge
k, and the raw word, check row and tag row are registered at edge k+1. In the
next cycle the RMW checks and corrects the word, merges, encodes and drives
the result straight onto the macro pins, and the write takes place at edge
k+2. The check sits in the write cycle and not the read cycle because a flop
launches far sooner than the macro delivers its data (see `Drain stage`_).
The write is never delayed, and no other operation writes the rows between
the read and the write, so no write carries a stale copy. A fill beat that
would write a row under an RMW waits. Tag-row writes copy the half of the
other way unchanged from their own read.

Fills need no read. A fill beat writes two data words of the victim way (beat
i holds words 2i and 2i+1, banks 0 and 1 or 2 and 3). Their two check bytes
are held for one beat, and the whole check row is written with the second
beat of each pair, so beats 1 and 3 write the check rows ``{set, 0}`` and
``{set, 1}``. The tag of the filled way is written last, by an RMW of its
row.


Store buffer
============

The store buffer has ``SB_DEPTH`` entries, 4 in this design (4 to 12 are
allowed, and `Size`_ gives the reason for 4). An entry holds a word address
``[39:3]``, the way, 64 bits of data, an 8-bit byte mask, and a draining
flag. A store that retires merges its bytes into the entry of its word, or
takes a free entry. Only one entry of a word accepts merges at a time.

Entries drain one at a time, as RMWs. A drain reads the data word, the check
row and the tag row of its way, checks the old word, corrects a single-bit
error, merges the entry's bytes, encodes, and writes all three rows with the
dirty bits set and the parity updated. A double-bit error or a tag parity
error on the drain's read stops the write. The entry is then freed and
``fault_uncorrected`` raised. The bad tag parity is left in place, so the
line can never be evicted and its error is seen again.

A drain starts for one of three reasons, in this order of priority.

#. A forced drain, for a store that found the buffer full (below).
#. The drains of the victim line of a miss, before the victim is read.
#. A background drain, which starts only in an idle cycle, with Q empty and
   no recovery in progress (no miss, no reissue pending).

The first two come before a request in Q, and the third never delays one. An
entry takes about 4 cycles to drain, so a buffer of four entries empties in
about 16 idle cycles.

Draining entries need care, because lookups in flight may have read the array
before the drain's write. Take a drain granted at edge k, with its write at
edge k+2.

* The drain takes the entry's bytes in its merge stage, the write cycle. A
  store that merges into the entry at edge k is therefore written by this
  drain, and the entry takes no merge after edge k. A later store to its
  word takes a new entry, which is younger and wins for forwarding.
* The entry stays visible to forwarding for two cycles after its write
  cycle, until the lookups that were in R, D and C during the write have
  left C, and is freed at edge k+4. It is never freed at its write, because a
  lookup that read the macros at edge k+1 still needs its bytes in D.

A store that finds neither a matching entry nor a free one at retirement is
cancelled with every younger request, and one entry open to merges is
drained by force. The store is reissued, and ``req_ready`` raised, only after
that drain's write, because the entry is held for forwarding until edge k+4
and a reissue during the drain's merge cycle reaches C while the entry is
still held, finds no free entry and is cancelled again. A force that finds no
open entry lapses at once, because entries already draining free themselves.
Stores that merge never force a drain. The sustained workload (stores and
loads to at most ``SB_DEPTH`` words) therefore runs at one request a cycle
without a drain, and the buffer empties in the first idle cycles after it.
These rules were settled with the pipeline model (see `Protocol models`_).

An entry names its way, so a tag parity error on a way that an entry names
is never taken as a clean line.


Replay
======

Every accepted request stays in the replay buffer (``cheget_core_replay``)
until it retires. When C cancels a request, every younger one is cancelled
too, including one accepted at the edge at which C cancels, and the response
register load of the request in D is suppressed. ``cheget_core_control`` then
carries out the recovery that the cancel needs (a miss, a forced drain, a
tag invalidation) and reissues the cancelled requests from the replay buffer
in order, with ``req_ready`` low until the last one has re-entered Q. A
reissued request may be cancelled again.

The pipeline model accepts a request at the edge at which C cancels, so its
replay buffer holds up to five requests (see `Protocol models`_). In the RTL,
``req_ready`` is registered from the cancel decision in D and is already low
at that edge, so no request is accepted there and the buffer has four
entries, for the requests in Q to C.

``resp_replay`` is raised only when the cancelled request in C is a load that
presented a response, that is, for a single-bit data error or a tag parity
error on a load. It is registered with the decision, so it is high at edge 5
and ``resp_valid`` is low in that cycle. Misses and stores present no
response and raise no flag.

On a single-bit data error the corrected word, merged with the forwarded
bytes, is kept in a correction register, and the replay-buffer entry of the
load is marked to take it. The reissued load returns the kept word and is not
checked again, so a stuck bit costs one replay per load. The correction
write-back is an RMW of its own. It rereads the rows and corrects what they
hold then, which may already include a drain's write. With the reissue at
edge 5 the corrected word is sampled at edge 9, within the limit of 10.

Write-backs wait in a queue of four in ``cheget_core_control``, because a
check-byte error needs one without a cancel and several loads can find
errors before the first write-back runs. A word already in the queue is not
queued again.

A check-byte error (syndrome of weight 1) does not cancel the load, since the
response is right. Its write-back rewrites the check row. A double-bit error
does not cancel the load either. It raises ``fault_uncorrected``, and nothing
is written.

A tag parity error cancels the request that found it. A clean way that no
entry names is invalidated by an RMW of its tag row, and counted as
corrected. Otherwise the error is uncorrected and the half is left. The
recovery control keeps the ways that failed at the cancel, and on the
reissue a way among them that fails again (a stuck bit, or the half that was
left) is ignored. It cannot hit in R, causes no cancel in D, and joins the
ignore mask that the request keeps until it retires, so the error costs one
replay and one report per request. A way that reads good on the reissue is
not ignored, and one that fails there for the first time is a new error,
reported and cancelled like the first.


Misses
======

One miss is handled at a time. A miss is known at the end of R, its cancel is
registered in D, and in C the missing request and every younger one are
cancelled and ``req_ready`` is held low. The fill unit and the recovery
control then work through these steps.

#. It chooses the victim from the pseudo-LRU bits and the valid bits of the
   missing request's own tag read.
#. It drains every store-buffer entry of the victim line, then rereads the
   victim's tag row. The dirty bit of this read, which includes the drains'
   writes, decides the eviction. A parity error on the victim here is
   reported as for a lookup. The miss then ends without an L2 read, and the
   missing request and the younger ones are reissued with that way ignored,
   so the reissue misses again and chooses another victim.
#. It sends the read of the missing line on ``l2_rd``. For a dirty victim it
   reads the two rows of the victim way (four words and a check row each)
   into the eviction buffer, corrects the eight words there one a cycle, and
   then offers the four beats on ``l2_evict`` back to back.
#. It writes the fill beats, which wait until the whole victim has been
   read.
#. After the fourth beat has written its data it writes the tag, valid and
   clean, by an RMW, and updates the pseudo-LRU bits.
#. When the last eviction beat has been accepted, it reissues the missing
   request and the younger ones.

Background drains of other entries wait until the miss has ended, because
they start only when no recovery is in progress. The L2 must return the
evicted data for a read accepted after the last beat of that line's
eviction, also when ``rst_n`` comes between the two. The cache never reads a
line during its own eviction, so this rule is all the ordering that the L2
must keep. The order of steps 2 to 5 was checked with both protocol models
(see `Protocol models`_).

Pseudo-LRU
----------

Each set has three bits in flops (384 in a copy). Bit ``p[0]`` points to the
pair of ways 0 and 1 (value 0) or 2 and 3, ``p[1]`` to way 0 or 1, and
``p[2]`` to way 2 or 3. A hit that retires, and the tag write of a fill, set
the bits on the path to the way so that they point away from it. The victim
is the lowest-numbered invalid way, or else the way the bits point to. A way
that the missing request ignores is never the victim. The exact rule, which
the reference model copies, is in Cheget-L1D interface, section Victim
choice.


Lockstep
========

``cheget_lag`` delays every input of ``u_checker`` by two cycles: the request
inputs, the L2 inputs, the ``clk``-side register request from the bridge,
the core reset, and the read data of all 22 macros after read injection. The
checker therefore computes what the main copy computed two cycles earlier,
from the same values.

A macro's read data is valid only in the cycle after the macro was enabled
(the kit's model and ours drive it unknown otherwise), so the lag clocks each
macro's slice only when it can hold valid data. A flop registers the 22 macro
enables of the main copy, and its output enables a clock gate for that
macro's slice of the first stage. A second flop delays that enable by one
cycle for the second stage. For example, a load in cycle 10 reads the four
data macros of bank 2: their read data is valid in cycle 11, their first-stage
slices load it at the end of cycle 11 and their second-stage slices at the end
of cycle 12, and the other twelve data slices keep what they hold. Wherever a
plain delay line would hold valid read data, the gated one holds the same
value. ``make lag-proof`` proves this by induction against a plain delay line
(``tests/cases/lag_gating``), with the macros free to return any value after
an enabled cycle and anything at all otherwise, which covers read injection
too. The variant that gives the lag its enables one cycle late fails the
proof. The port inputs of the lag load in every cycle as before.

``cheget_compare`` delays every output of ``u_main`` by two cycles and
compares it with the checker's output. The compared set is every output of
``cheget_core``, which includes the block outputs, the register acknowledge
and data, the injection controls and every macro-facing signal (address,
enable, write enable, write data). The checker's macro outputs drive nothing
else. The difference of the delayed main side and the checker side is
registered, ORed in groups of 32 into a second register stage, and the sticky
flop that drives ``fault_lockstep`` takes the OR of the groups. A mismatch
that shows in one cycle therefore reaches the pin three edges later, within
the limit of 4 cycles. Counted from the edge at which the main copy registers
a wrong value, that is five edges, because the compare first waits out the two
cycles of the lag. The compare is enabled once the checker has left reset, two
cycles after ``u_main``. Up to release 1.1.1 both sides were registered before
the difference was taken. Release 1.2 registers the difference instead. In every
cycle it equals the difference of the two registered sides, so
``fault_lockstep`` rises in the same cycle as before, and 971 flops go
(``runs/release12.rst``).

Synthesis keeps the hierarchy of both copies and every register, so that no
register of one copy is shared with the other. The clock tree is shared, and
the two-cycle offset means that one clock fault hits the copies in different
states. Lockstep injection flips one bit on the checker side of the compare
for one cycle.

The macros and the read injection are shared by the copies, so they are not
covered by the compare. The code and the tag parity cover them.


Registers and the APB crossing
==============================

``cheget_regs`` sits in each copy, in the ``clk`` domain, and answers a
one-cycle register request exactly one cycle later. The bridge works as
follows.

* On ``pclk`` it captures ``apb_paddr``, ``apb_pwdata`` and ``apb_pwrite`` in
  flops that ``presetn`` does not clear, and raises a request level one cycle
  later, once they have settled. Their enable reads a copy of the ``presetn``
  synchronizer output registered on ``pclk``, so that a reset asserting inside
  a clock edge's window cannot load part of a transfer. A transfer loaded at
  the edge after ``presetn`` asserts is dropped before it raises its request,
  because that copy lags by one edge. The flops are held until the request has
  been withdrawn and the acknowledge has fallen, also across ``presetn``.
* On ``clk`` the request level passes ``cheget_sync``. While no answer is
  pending, it loads the captured fields once into a ``clk`` register and
  sends a one-cycle request to ``u_main`` directly and to ``u_checker``
  through the lag.
* ``u_main``'s answer is held in a ``clk`` register and the acknowledge level
  rises. The capture, the answer and the acknowledge take their reset from a
  copy of the ``rst_n`` synchronizer output registered on ``clk``, for the
  same reason. ``cheget_regs`` resets only its acknowledge, and an answer
  without it returns zero data with the error. On ``pclk`` the acknowledge
  passes ``cheget_sync``, and the bridge raises ``apb_pready`` for one cycle
  with the data and error, then withdraws its request.
* While the ``clk`` domain is in reset, its side of the bridge acknowledges
  every request at once with an error and no effect, so the APB side never
  waits on a domain held in reset. The handshake itself is cleared only when
  both domains are in reset. A request cut by ``presetn`` alone is therefore
  still answered, and the answer only ends the handshake.
* The clear withdraws a request without its acknowledge, and the ``clk``
  side may still see that request and answer it. It is safe because the
  interface specification spaces the two resets while an APB transfer is
  open (Cheget-L1D interface, section Resets).

The spacing is derived from the synchronizers. A clear comes at the first
``pclk`` edge at which both the registered ``presetn`` copy and
``clk_running`` read low, at most 3 edges after the later reset fell. From
there the withdrawn request takes 2 ``clk`` edges to leave its synchronizer,
and the acknowledge that follows it in reset one more, so 3 ``clk`` edges
settle the ``clk`` side. The fall of that acknowledge takes 2 ``pclk`` edges
to reach the APB side, which the 3 edges of the ``presetn`` release cover
before a new transfer loads. The specification asks both resets to stay
low for 4 ``pclk`` edges and then 8 ``clk`` edges, above these counts.
``clk_running`` stays low for 2 ``clk``
edges of the reset synchronizer and 2 ``pclk`` edges of its own after
``rst_n`` rises, and a clear in that time would find the ``clk`` side out
of reset, so ``presetn`` waits 3 ``clk`` edges and then 3 ``pclk`` edges.
The registered ``presetn`` copy stays low for 3 ``pclk`` edges after
``presetn`` rises, so ``rst_n`` waits 3. ``make reset-together-proof``
proves the bridge and registers with these counts, and with 2 then 1, 1, and
2 then 3, but not with one edge fewer on any of them, and it fails with the
resets at any time. The proof has no model of a synchronizer that resolves
late, which is what the margin of at least one edge on each count is for.

A lone transfer completes in the fifth cycle of its access phase. One that
follows another at once first waits for the previous acknowledge to fall and
ends after about six, within the 8 that Cheget-L1D interface allows. The
first transfer after a ``presetn`` that cut a handshake waits for that
handshake to finish and can take up to 12 cycles.


Clocks, resets and test
=======================

=========  =====================  ==========  ==========================================
Clock      Functional             Shift       Domain
=========  =====================  ==========  ==========================================
``clk``    1.176 ns (850 MHz)     10 ns       everything but the APB side of the bridge
``pclk``   10 ns, asynchronous    10 ns       the APB side of ``cheget_apb_bridge``
=========  =====================  ==========  ==========================================

Each reset is asserted asynchronously and released through a two-flop
``cheget_reset_sync`` in its own domain. Those are the only flops without
scan and the only ones with an asynchronous clear, because ASAP7 has no scan
flop with an asynchronous reset. Every other register has a synchronous reset
or none. The lag and the ``cheget_sync`` synchronizers have no reset, and the
lag carries the core reset to the checker like any other input. Every ready
and valid output and the three fault lines are ANDed with the ``rst_n``
synchronizer output after their registers, so they fall as soon as the reset
is asserted. In the same way ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are zero while ``presetn`` is low. After
``rst_n`` the fill unit writes the 128 tag rows to zero, one a cycle, with
``req_ready`` and ``l2_fill_ready`` low. The L2 side of the L2 channels is
reset with ``rst_n``, so a burst cut by reset is dropped at both ends.

Clock gating uses ``ICGx1_ASAP7_75t_R`` behind ``cheget_clock_gate``, with
``SE`` on ``scan_en``. Before the clock tree is built, the flow swaps every
gate, instantiated or inferred, for ``ICGx5_ASAP7_75t_SL``, which has the same
pins and function. At x1 a gate and the branch behind it arrived up to 45 ps
later than the free branches, which the tree builder does not allow for
(cts01 in ``runs/``). The scan swap also ties the ``SE`` pin of every gate
that synthesis inferred to ``scan_en``. Each copy instantiates about 20 gates, for register
groups that share an enable and are often idle: the store-buffer entries, the
replay-buffer entries, the two halves of the eviction buffer, the kept
(corrected) word, the fill beat register and the injection registers.
Synthesis may infer gates for other enabled registers. The lag has 44 gates
of its own for the macros' read data (`Lockstep`_). Its port stages and the
compare load in every cycle and are never gated.

Every flop but the four of the two reset synchronizers is a scan flop. Those
four clear asynchronously, and ASAP7 has no scan flop with an asynchronous
clear. No chain ends on the first stage of a synchronizer. The flow
swaps the flops after the floorplan and stitches the chains by location after the first global
placement. Once the clock tree is built, each chain keeps its flops and its ends
but runs leaf by leaf: the flops on one leaf net of the tree follow each
other, and the leaves follow the mean place of their flops in the stitched
chain. A shift link inside one leaf keeps about 20 ps of hold slack at FF, and
a link between two leaves missed hold whenever its capture clock came over
10 ps after its launch clock (``runs/power01.rst``).

=========  ========  =====================================================  ================
Chains     Clock     Region and contents                                    Length (est.)
=========  ========  =====================================================  ================
0 to 7     ``clk``   main region, ``u_main``                                about 500
8 to 15    ``clk``   checker region, ``u_checker``, ``u_lag``,              about 1,150
                     ``u_compare`` and the ``clk`` side of the bridge
16         ``pclk``  checker region, the APB side of the bridge             about 100
=========  ========  =====================================================  ================

In shift mode the macro enables are held low by ``scan_en`` inside the
wrappers, so shifting never writes a macro. Shift runs at 10 ns on both
clocks, and every port has a 4 ns budget in that mode.


Floorplan
=========

The floorplan follows the macro stack. Nothing in it has been placed yet,
and every figure below is derived from the LEF sizes and the cell estimate.

Outline
-------

==================================  ===============  ========  ================
Item                                Size (um)        Count     Area (um2)
==================================  ===============  ========  ================
``fakeram_256x64``                  16.72 x 42.0     16        11,235.8
``fakeram7_256x32``                 8.36 x 42.0      4         1,404.5
``fakeram7_128x64``                 16.72 x 21.6     2         722.3
macros                                                         13,362.6
standard cells with scan (est.)                                7,500
total at 56% utilization                                       37,255
==================================  ===============  ========  ================

At RTL freeze the synthesized cells, counted at the area of their scan
twins, take 8,477.1 um2, so cells and macros take 21,839.7 um2 and the core
at 56% is 38,999.5 um2. The frozen outline is a core of 220.536 x 176.85 um
(39,001.8 um2, aspect ratio 1.25) in a die of 224.856 x 181.17 um
(40,737 um2, within the specification's 40,740 um2).

The macro columns set the height. Four 42 um macros stacked with 4 um at
each end need 176 um (652 rows of 0.27 um). The width at 56% is then
37,255 / 176 = 212 um, so the first outline is 212 x 176 um, an aspect ratio
of 1.20 against the limit of 1.5. The outline is fixed at RTL freeze from the
synthesized cell area. Every 100 um2 more of cells widens it by about
1.0 um.

Macros
------

The macros fill the east 100.24 um in five columns, each with a 5 um pin
channel on its west side: the check column (8.36 um) nearest the logic, then
the data columns of ways 0 to 3 (16.72 um each) towards the east edge. The
check and tag macros stand nearest the logic because tag compare, way select
and the drain's check are the longest paths. Every macro faces west, since
all its pins are on its west edge. In each data column, bank 0 is at the
south and bank 3 at the north, so the four ways of one bank lie in one band
of rows and share the address and write-data nets of that bank. The check
column holds ways 0 to 3 from south to north.

=================  =================  ============================================
Column             x (um)             Contents
=================  =================  ============================================
logic              0 to 111.76        both regions, the tag macros at the east edge
check              111.76 to 125.12   channel, ``u_check_w0`` to ``u_check_w3``
way 0              125.12 to 146.84   channel, ``u_data_w0_b0`` to ``u_data_w0_b3``
way 1              146.84 to 168.56   channel, ``u_data_w1_b0`` to ``u_data_w1_b3``
way 2              168.56 to 190.28   channel, ``u_data_w2_b0`` to ``u_data_w2_b3``
way 3              190.28 to 212.00   channel, ``u_data_w3_b0`` to ``u_data_w3_b3``
=================  =================  ============================================

The two tag macros, 43.2 um tall together, stand one above the other at the
east edge of the main region, at its south end next to the channel, which is
nearest the middle of the data stack. With a 5 um pin channel on their west
side they take about 22 x 48 um of the main region. Between the logic and
the check column's pin channel a strip of about 6.5 um belongs to neither
region and takes top-level cells. The macros sit at y = 4, 46, 88 and 130 um
in each column.

Regions
-------

The logic area is about 111.76 x 176 = 19,670 um2, less the tag macros.
Its north part is the main region, next to the request pins on the west
edge and under the L2 pins on the north edge. Its south part is the checker
region, next to the fault pins, and holds ``u_checker``, ``u_lag``,
``u_compare`` and the bridge. A channel of at least 10 um between the two
holds neither copy's cells.

The checker region is the larger one, because the lag and the compare add
about 7,100 flops to the second copy.

=================  ================  ================  ==============================
Region             Cell area (est.)  Height (um)       Holds
=================  ================  ================  ==============================
main               2,500 um2         about 66          ``u_main``, tag macros
channel            none              at least 10       neither copy
checker            4,500 um2         about 100         checker, lag, compare, bridge
=================  ================  ================  ==============================

This split gives both regions a local utilization near 40%. The heights are
set again from the synthesized areas. Buffers made by repair or by the clock
tree join the region of the copy whose cells they drive, by a script that
runs before every legalization. Buffers on nets between a copy and the
macros, and the read-injection cells on the macro outputs, may stand in the
strip and the pin channels, which belong to neither copy. The bridge is
placed in the checker region near the south pins, so that its ``clk`` flops
join the checker region's chains and its ``pclk`` flops form chain 16 there.

Pins
----

=========  ====================================================  ===========  =======
Edge       Ports                                                 Layers       Pins
=========  ====================================================  ===========  =======
west       ``clk``, ``rst_n``, ``req_*``, ``resp_*``             M4           183
north      ``l2_*``                                              M5           332
south      ``pclk``, ``presetn``, ``apb_*``, ``fault_*``,        M5           121
           ``scan_*``
=========  ====================================================  ===========  =======

The request and response pins stand on the west edge beside the main region,
and the L2 pins on the north edge above the logic, west of the macros. The
``clk`` pin stands at the height of the channel between the regions, so the
tree reaches both regions over the same distance. No pin is on the east
edge, which is all macro.


Spare cells
-----------

Both grades carry spare cells, so that a late logic fix can be made in the
metal layers alone. Release 1.1's change to the register file could not be
made that way, because its gates had to go into sites that fill held, which
changed the base layers. The spares come in 11 clusters, one beside each
unit that a fix is likely to touch, in both copies, and one beside the
compare. Each cluster has 22 gates and flops, a tie-low cell on each of their
48 inputs and one tie-high cell, so 71 cells and 4.83 um2. All 11 take 781
cells and 53.1 um2, 0.6% of the cell area.

=====  ==============================  =====  ======
Kind   Cell                            Count  Inputs
=====  ==============================  =====  ======
inv    ``INVx2``                       4      4
nand   ``NAND2x1``                     3      6
nor    ``NOR2x1``                      3      6
aoi    ``AOI21x1``, ``AOI22x1``        1, 1   7
oai    ``OAI21x1``, ``OAI22x1``        1, 1   7
xor    ``XOR2x1``                      2      4
mux    ``AO22x1``                      2      8
buf    ``BUFx4``                       2      2
flop   ``DFFHQNx1``                    2      4
tielo  ``TIELOx1``                     48
tiehi  ``TIEHIx1``                     1
=====  ==============================  =====  ======

All are RVT cells. The kit has no mux cell, so a mux is an AO22 with one of
the inverters on its select (``A1`` = d1, ``A2`` = s, ``B1`` = d0, ``B2`` =
not s), and an XNOR is an XOR and an inverter. The tie-high cell serves a fix
that needs a constant 1, such as a NAND2 used as an inverter. The flops are
plain flops without scan or reset, with clock and data tied low. The chains
are stitched before the spares exist, and the scan shift check lists a flop
named ``spare_*`` whose inputs are all on tie cells as a spare, where any
other flop without a scan twin fails it. Each input has a tie cell of its
own because the repair passes expect one load on a held constant, and a fix
then frees a pin by removing one short net.

Only the registers keep their unit's name once synthesis flattens each copy
(``u_main/u_lookup.*``), so a cluster stands at the mean place of its unit's
registers after the legal placement. Both copies get the same clusters,
because a fix must reach both copies alike or the compare fires. The
register file took the last functional change, and its checker cluster also
covers the south of that region. The fill clusters cover the east of each
region, next to the lag in the checker. The places differ between the grades
because each is placed for its own timing. The table gives the mean place of
each cluster's cells (lower-left corners, as the spare cell list gives them)
in um, in release 1.3.2.

==============  =======  ==============================  ============  ============
Cluster         Region   Registers                       850 MHz       1000 MHz
==============  =======  ==============================  ============  ============
main_lookup     main     ``u_main/u_lookup.*``           52.8, 144.8   41.9, 135.7
main_check      main     ``u_main/u_check.*``            34.3, 139.3   42.4, 152.4
main_store      main     ``u_main/u_store_buffer.*``     36.4, 142.6   47.2, 155.8
main_fill       main     ``u_main/u_fill.*``             78.0, 151.1   76.3, 148.7
main_regs       main     ``u_main/u_regs.*``             56.2, 146.5   52.2, 136.3
checker_lookup  checker  ``u_checker/u_lookup.*``        45.7, 69.9    44.1, 68.2
checker_check   checker  ``u_checker/u_check.*``         19.6, 59.1    20.7, 53.4
checker_store   checker  ``u_checker/u_store_buffer.*``  22.2, 52.7    24.7, 47.2
checker_fill    checker  ``u_checker/u_fill.*``          83.2, 57.1    82.1, 59.3
checker_regs    checker  ``u_checker/u_regs.*``          49.1, 42.2    53.2, 37.5
compare         checker  ``u_compare/*``                 60.0, 63.8    59.5, 65.4
==============  =======  ==============================  ============  ============

The spare stage runs between the legal placement and timing repair. It puts
the cells at their cluster's place in their copy's region, legalizes them
while every cell more than 6 um from a cluster's place is held, so that the
neighbours of a tight place can shift to make room, and then fixes them and sets dont_touch on
them and on their tie nets. It fails if a spare ends outside its region or
more than 10 um from its place. The later stages leave the spares where they
are, and the final stage lists them in ``cheget_l1d_spares.csv`` (instance,
cell, lower-left corner in um, DEF orientation and region), which the
hand-off set carries. The names are ``spare_<cluster>_<kind><n>``, and each
tie net is named after the pin it holds (``spare_main_lookup_nand0_B``).

A metal-only fix takes the spares of the kinds it needs from the nearest
cluster of each copy and changes only wires and vias:

1. Clear dont_touch on each chosen spare and on the tie nets of the pins that
   it will use.
2. For each input, disconnect the pin, remove its tie net and connect the pin
   to the new signal. The tie cell stays without a load.
3. Connect the spare's output to the loads that it must drive, taking them
   off their old net.
4. For a flop, move ``CLK`` from its tie net to the nearest leaf net of the
   ``clk`` tree, which adds one sink to that leaf.
5. Route the changed nets alone and judge the result with a ``[frozen]``
   configuration that holds the base layers.

For example, a fix that must hold a control output low whenever a new
condition ``c`` holds, ``out = a and not c``, builds it as a NOR2 of ``not
a`` and ``c``. It takes ``inv0`` for ``not a`` and ``nor0`` from the cluster
next to the unit in each copy.


Power grid
==========

The cells take their supply from M1 and M2 rails along the rows. Above them
is a mesh of M8 straps (horizontal) and M9 straps (vertical), joined to the
rails and to the macros' own M4 supply stripes by via stacks. M3 to M7 carry
only signals and these stacks. The supply enters at the bump sites above the
block, given to sign-off as several feed points on the M9 straps under each
bump.

Note that an M8 strap runs along the rails, so a wide one covers rails of
both nets, and a via stack from a rail of the other net to M9 cannot pass it.
Rails of the two nets alternate every row (0.27 um). The grid builder also
makes no via between a rail and a strap that runs along it, so an M8 strap
centred on a rail cuts that rail off. The M8 straps are therefore 0.08 um
wide, in ``VDD`` and ``VSS`` pairs centred between two rails. Every rail
rises by a via stack straight to M9 where it crosses an M9 strap of its net.
Over each macro, M5 straps inside the macro's own area join its M4 supply
bars to the M8 straps.

=========  ===========  ==========  ============  ==================================
Layer      Use          Width (um)  Pitch (um)    Joined to
=========  ===========  ==========  ============  ==================================
M1, M2     rails        0.018       0.27 (row)    each other, and by a stack to M9
M5         macro bars   0.12        2.16          the macro's M4 bars and M8
M8         mesh         0.08        1.08 a pair   M9 where they cross
M9         mesh, pins   1.1         5.4 a pair    the bumps above the block
=========  ===========  ==========  ============  ==================================

The first grid (grid02 in ``runs/``) had an M8 pair every 5.4 um and 1.6 um
M9 pairs every 10.8 um. At the assumed bumps it dropped 9.52% on ``VDD`` and
3.85% on ``VSS``, because everything between two bump columns was fed
sideways through the thin M8 straps. The grid below is derived for the bump
array of the integration notes, 50 um apart on each rail with 16 um pads.

Currents
--------

The currents come from sign-off's power of the workload at 0.7 V, 75.8 mW in
all, about 108 mA on each rail.

=========================  ==========  ==========  =====================
Load                       Power (mW)  Current     Area or density
=========================  ==========  ==========  =====================
each data column (way)     10.0        14.3 mA     four 256x64 macros
check column               9.7         13.9 mA     four 256x32 macros
tag macros                 4.8         6.9 mA      two 128x64 macros
checker region             15.3        21.9 mA     1.93 uA per um2
main region                3.7         5.2 mA      0.86 uA per um2
strips, channel and ports  2.0         2.9 mA
=========================  ==========  ==========  =====================

The checker region draws four times the main region's current, because the
lag and compare registers take the macro read data and the lookup's outputs
every cycle. With the bumps at a 50 um pitch, the block lies under 20
``VDD`` bump sites and 12 ``VSS`` sites, so a ``VSS`` bump carries about
9 mA and a ``VDD`` bump about 5.4 mA.

Resistances
-----------

Sign-off's sheet resistance is 0.401 ohm per square on M8 and M9, so one
net's mesh has these resistances:

==============================  ======================  ======================
Part                            First grid              This grid
==============================  ======================  ======================
M9 of one net, north to south   0.401 x 10.8 / 1.6      0.401 x 5.4 / 1.1
                                = 2.7 ohm per square    = 1.97 ohm per square
M8 of one net, east to west     0.401 x 5.4 / 0.08      0.401 x 1.08 / 0.08
                                = 27 ohm per square     = 5.4 ohm per square
one M9 strap                    0.25 ohm per um         0.365 ohm per um
stack from a rail to M9         about 45 ohm            about 45 ohm
rails, M1 and M2 together       28 ohm per um           28 ohm per um
==============================  ======================  ======================

A stack has two cuts on V1 to V4 and V6 to V8 and one on V5, and the cuts
are 6.3 to 17.2 ohm each. The macro pickups join M5 to M8 through about 270
stacks of one net for each macro, about 0.1 ohm together.

Expected drop
-------------

The drop at a point is the sum of the mesh from the bump to the point, the
stack, and the rail from the stack to the cell. For a uniform load of j per
um2 that flows a distance L along a mesh of R ohm per square, the drop is
R j L^2 / 2. The farthest logic from a ``VSS`` bump is the south edge of the
checker region, 48 um south of the first ``VSS`` row (y = 50 um), and it is
fed from the north only. A cell in the mesh is at most 17 um east or west of
the straps under a pad.

==========================================  =============  =============
Term, south edge of the checker region      ``VDD``        ``VSS``
==========================================  =============  =============
M9, 23 um (``VDD``) or 48 um (``VSS``)      1.0 mV         4.4 mV
M8, 17 um to a fed strap                    1.5 mV         1.5 mV
stack, 5.6 uA each                          0.3 mV         0.3 mV
rail between stacks 5.4 um apart            0.1 mV         0.1 mV
total, uniform load                         2.9 mV         6.3 mV
==========================================  =============  =============

Clock leaf buffers break the uniform load. The tree placed 22 of them in one
row at the south edge of the checker region (x = 64 to 78 um), 214 uW
together, so about 0.1 mA reaches each of the three stacks of that row's
rails under the cluster. That adds about 4.5 mV in the stacks and 2 mV in
the rails between them, and brings the expected worst drop to about 9 mV
(1.3%) on ``VDD`` and 13 mV (1.8%) on ``VSS``. On the first grid the same
terms give about 70 mV at the far-east macro column, which was fed sideways
from the straps at x = 180 um over 25 to 40 um of the 27 ohm M8 mesh (66.6 mV
measured).

Sign-off measured 12.0 mV (1.72%) on ``VDD`` and 14.0 mV (2.01%) on ``VSS``
on this grid, both at that cluster (grid04 in ``runs/``). The mesh alone
reads 2.0 and 6.3 mV near it, as calculated. The cluster term is about 3 mV
above the estimate on ``VDD``, because the rows next to the cluster share its
stacks. The grid doubles the stacks from 6,880 to 14,088, which take 3.7% of
the routing resource on M2 to M7.

Budgets
=======

The figures in this section were first estimated from the Liberty views and
the floorplan above, before any layout existed, and are kept as the plan.
The measured figures are in the run records of ``runs/`` and in the README,
from the sign-off run signoff03. The macro figures rest on typical-only
views and stay estimates even then.

Read cycle
----------

The read cycle (R) launches at the macro clock pins and captures in the R
registers. The logic figure is the worst such path of the placed 850 MHz
layout of releases 1.3.1 and 1.3.2, with ideal clocks. The estimate before any layout
was 450 ps, without the read-injection XOR and the parity, both of which lie
in series with the way select.

=================================================  ==========
Item                                               ps
=================================================  ==========
period                                             1,176
setup uncertainty                                  -35
macro access, 218 ps with the 10% typical derate   -240
setup of the capturing flop                        -35
on-chip variation, 5%                              -50
macro clock offset at SS (see below)               +30
left for logic and wire                            846
read injection, 27-bit compare and 32-bit parity,  -755
lowest-way select, select fan-out, two 4:1 muxes,
wire (placed layouts of releases 1.3.1 and 1.3.2)
margin                                             about 90
=================================================  ==========

The address path into the macros (Q) loses the 30 ps offset and pays the
macro setup of 55 ps (50 ps before the derate), which still leaves about
950 ps for the arbitration, the address mux and the wire.

Drain stage
-----------

A drain's read, check, correction, merge, encode and write take about 990 ps
at SS before hold buffers. With uncertainty, macro setup and variation that
exceeds the 1,176 ps period, so the RMW has a register stage between its read
and its write. The register holds the raw word, check row and tag row just
after the macro access. The read cycle then carries only the 240 ps access
and the wire to the register. The write cycle starts from a flop, whose
launch is far faster than the macro access, and carries the syndrome,
decode, correction, merge, encode, the wire and the macro setup with the
offset, about 750 ps. That leaves about 300 ps after uncertainty and
variation.

Macro clock offset and hold
---------------------------

The macro clock pins are aimed 15 ps ahead of the mean flop arrival at SS.
The first layouts used 30 ps. The offset is made of buffer delay, which at
FF is about 0.53 of its SS value, so 30 ps there became about 16 ps. The
macros' hold requirement is 55 ps (50 ps before the derate) at every corner,
because their views are typical-only. At FF the data on a macro input
changes about 41 ps after the macro's clock edge (16 ps of offset, then
about 25 ps of clock-to-output and a short wire), against 55 ps of hold and
10 ps of hold uncertainty, so it is about 24 ps short. Two hold buffers of
about 12 ps each at FF close it. In the routed layout the hold repair's own
margin at the macro pins left 50 ps of hold slack into the macros at FF,
while the early macro clock made the write data into the check macros the
worst setup path and the earliest macro set the skew. With 15 ps the offset
at FF shrinks by about 8 ps, well inside that slack (clock01 in ``runs/``).

The macro inputs are driven by ``u_main`` only. The bank's address and write
data are shared by its four ways, so one fix serves four pins.

=====================  ==========  ==========================================
Macro inputs           Nets        Note
=====================  ==========  ==========================================
data                   320         address and write data per bank,
                                   enables per macro
check                  168         per way
tag                    146         per macro
total                  634         about 1,270 hold buffers, 74 um2
=====================  ==========  ==========================================

Clock tree
----------

Skew must stay within 80 ps across every ``clk`` flop and the 22 macro clock
pins, with insertion at most 350 ps. With the macros 15 ps early the flops
can spread by about 30 ps on either side of their mean and the macros by
15 ps around theirs, which uses 75 ps of the 80. The tree builder spends
skew on timing up to its bound, so the bound is 40 ps, below the flops'
share. At 60 ps the flops alone spread over 63 ps at SS (grid04). The longest route from the
``clk`` pin to a sink is about 300 um, which we expect to cost about 250 ps
of insertion at SS. The lag and compare stages and the scan chain links are
flop-to-flop paths with no logic, so their flops must share leaf buffers to
keep their local skew low and avoid hold buffers on thousands of paths.

The tree builder estimates its branches from placement, and the routes
move them. In the first layouts of release 1.2 the far data column came out
up to 44 ps earlier than estimated, because its long branches were routed on
other layers than the estimate assumed, and leaves in the crowded east of the
checker region came out late. The skew at SS was then 85 ps before any change
of 1.2 and 114 ps with the gated lag. So the routing stage trims the tree on
the global routes, before it repairs setup and hold: every leaf whose earliest
register lies more than 62 ps below the latest register, and every macro that
comes earlier than the clock-tree stage's aim, gets delay, round by round
until none is left below. A macro, or a leaf behind a clock buffer, gets delay
buffers (``BUFx2_ASAP7_75t_R``, about 40 ps each at SS by its Liberty table
with a buffer's load) ahead of its own buffer. A leaf behind a clock gate
first steps its gate to a slower master, in place: ``ICGx5`` in SLVT, LVT and
RVT, then ``ICGx4`` down to ``ICGx1`` in RVT, from 36.7 to 120.5 ps at SS with
a leaf's load, each within the footprint of ``ICGx5``. Threshold comes before
size because a smaller gate's slew grows faster than its delay, and sign-off
holds register clock pins to 60 ps at TT: a step that takes any of the gate's
loads over 75 ps at SS (about 50 ps at TT) is taken back, and the gate then
steps no further. Only a gate that can step no further gets delay buffers
ahead of it. A delay buffer ahead of a gate would stand on the gate, and in
the packed store-buffer rows legalization moved such buffers up to 49 um
away, which made their leaves up to 38 ps later than the trim's estimate and
set the skew at 84.3 ps in a 1000 MHz layout. In the first trimmed layout
this took 74 leaf and 28 macro delay buffers and brought the skew at SS on
the routes from 104.5 to 57.7 ps by the flow's own extraction
(``runs/release12.rst``). The layouts of release 1.3.2 take 7 gate steps, 14
leaf and 23 macro buffers at 850 MHz and 21 gate steps, 136 leaf and 26 macro
buffers at 1000 MHz, and in their final DEFs every delay buffer stands
within 1.2 um of the cell it drives.

Hold buffers and threshold voltage
----------------------------------

Hold buffers must stay under 10% of the standard-cell area, about 750 um2 at
7,500 um2, or about 12,800 ``HB1xp67_ASAP7_75t_R``. The macro inputs need
about 74 um2, so the rest of the allowance covers the short flop-to-flop
paths as long as their local skew stays low. SLVT cells must stay under 25%
of the cells, about 13,000 of the 52,000 expected after placement. With about
400 ps of margin in the read cycle we expect few.

IR drop
-------

The static drop must stay within 3% of the supply on each rail (VDD and VSS
each), 21 mV at 0.7 V. Sign-off counts at least 2.5 mW for each 256x64
macro and 1.5 mW for each other macro. The macros' Liberty views already give
about 2.4 mW each at 850 MHz with the clock running, so the six smaller
macros are above their figure already, and each 256x64 is about 0.1 mW
short. Sign-off's macro power is topped up only where the workload power is
below the figure: ``power.macro_mw`` for ``fakeram_256x64`` is the difference
between 2.5 mW and the lowest workload power among its 16 instances, and the
other two macros get none. The macros then count about 54 mW and the logic
about 22 mW, 108 mA at 0.7 V, and `Power grid`_ derives the drop from them.

Size
----

The specification estimates the block at about 48,000 cells, with the
checker copy included. Its limit ``cells = 96000`` is the ceiling on the
synthesized count. It is twice the estimate because synthesis settings alone
can move the count by half, and sign-off's size check allows 1.5 times the
limit by its own definition. The estimate itself is tracked by us with
``make cell-budget``.

At ``SB_DEPTH`` = 4 the estimate is met at synthesis. The synthesized netlist
holds 47,519 standard cells and the 22 macros. Sign-off's size check judges
47,405 of them, because it sets aside the 108 buffers and 6 tie cells, and
records all 47,519 as ``synth_cells``. The 47,541 cells that synthesis
reports include the macros. The placed count is higher, because layout adds
hold buffers, the clock tree, repair buffers and port buffers. The count is
an estimate and not a sign-off target, so the placed figure is reported here
and in the README, and is not listed as a miss.

The table below was made by ``make cell-budget`` on the routed layout of
release 1.2 (sign-off run signoff08, commit eea2034). Release 1.0.1 placed
64,489 cells (signoff03), and the changes of release 1.2 took 971 flops out of
the compare and most of the hold and repair buffers out of the layout
(``runs/release12.rst``).

==================================  ==========  ==========  ==========  ==========
Group                               Synthesis               Routed (signoff08)
----------------------------------  ----------------------  ----------------------
\                                        Cells   Registers       Cells   Registers
==================================  ==========  ==========  ==========  ==========
main copy (``u_main``)                  15,524       3,337      15,519       3,337
checker copy (``u_checker``)            15,142       3,337      15,155       3,337
lockstep lag (``u_lag``)                 6,424       3,190       6,424       3,190
compare (``u_compare``)                  5,211       2,948       5,223       2,948
APB bridge (``u_bridge``)                  465         169         464         169
read injection (``u_read_flip``)         2,878          22       2,878          22
top-level rest                              87           4          88           4
scan                                         0           0           0           0
port buffers                                 0           0         633           0
repair buffers                               0           0       3,604           0
clock tree                                   0           0         795           0
hold buffers                                 0           0       2,633           0
standard cells                          45,731      13,007      53,416      13,007
of which buffers and ties                  117                   7,163
tap cells                                    0                   2,882
fill cells                                   0                 389,079
SRAM macros                                 22                      22
==================================  ==========  ==========  ==========  ==========

The groups follow the instance names. Cells that the layout stages add are
counted by the names that those stages give them, ahead of the hierarchy,
because hold repair places its buffers under the module of the cell they
drive (``u_lag/hold11710``).

=================================  ==========================================
Names                              Group
=================================  ==========================================
``hold<N>``                        hold buffers
``clkbuf_*``, ``clock_macro_*``,   clock tree, with the macro trunk and the
``clock_leaf_*``                   delay buffers of the macros and the leaves
``input<N>``, ``output<N>``        port buffers of placement
``rebuffer<N>``, ``load_slew<N>``  repair of setup, slew and load
=================================  ==========================================

The register file (``cheget_regs``) sits inside each copy and counts with it,
so the bridge's row holds only the bridge with its ``cheget_sync``
synchronizers. Clock gates count with the unit whose registers they gate.
The top-level rest is the two reset synchronizers, the enable gate of each
macro wrapper and the cells at the top that gate the outputs with the reset.
Scan adds no cells of its own. The flow swaps each flop for its scan twin
under the same name, so a swapped flop stays in its group, and after the swap
every register but the four flops of the reset synchronizers is a scan flop.
In the routed design the synthesized groups hold 20 cells more, because
repair replaced some of synthesis's buffers and inverters with its own and
copied the tie cells for each load.

Layout adds 7,685 cells, and repair buffers (3,604) and hold buffers (2,633)
make up most of them. The first estimate expected placement to add 10 to
20%. At depth 4 it added 36% up to release 1.1.1 and adds 17% since release
1.2. The hold buffers take 2.44% of the cell area (``make cell-mix``), within
the limit in `Hold buffers and threshold voltage`_.

The lockstep lag and compare together hold 11,635 cells and 6,138 flops after
synthesis. The lag holds its 1,573 bits in two stages, as planned, and 44
flops that delay the macro enables for its clock gates. The compare delays
the main side by two stages and registers the difference, so it holds its 971
bits three times. Up to release 1.1.1 it registered both sides before the
difference, and held them four times.

Trial synthesis before RTL freeze at three store-buffer depths gave the
counts below. Each entry costs about 590 cells in a copy, or about 1,180 in
the block. ``SB_DEPTH`` is set to 4, the smallest depth allowed, because it
brings the placed design nearest the estimate.

============  =======================
``SB_DEPTH``  Cells after synthesis
============  =======================
4             about 47,500
8             about 52,200
12            about 57,000
============  =======================

The first outline took 7,500 um2 of cells from an estimate of 43,000 cells.
At RTL freeze the synthesized area replaced it (see `Outline`_).

Speed grades
============

A second grade runs the same RTL at 1000 MHz, in the same outline and with
the same pins, for a faster SoC. It is the sign-off level
``cheget_l1d_1000``, built with ``make GRADE=1000`` into folders of its own
(``build/synth_1000``, ``build/layout_1000`` and so on) and judged by
``signoff/cheget_l1d_1000.toml`` against its own limits. The 850 MHz grade
stays ``cheget_l1d``. Ports, registers and latencies in cycles are those of
the interface specification in both grades.

==================================  ===================  ===================
Item                                850 MHz              1000 MHz
==================================  ===================  ===================
``clk`` period, functional          1,176 ps             1,000 ps
request inputs                      470 ps (40%)         400 ps
request and response outputs        530 ps (45%)         451 ps
L2 inputs and outputs               640 ps (54.4%)       544 ps
fault lines                         530 ps (45%)         451 ps
scan on ``clk``, functional         470.4 ps (40%)       400 ps
APB, ``pclk``, shift                unchanged            unchanged
SDC                                 ``cheget_l1d_func``  ``cheget_l1d_1000_func``
standard-cell power goal            18.0 mW              21.2 mW
standard-cell area goal             9,300 um2            9,800 um2
drop figure per 256x64 macro        2.5 mW               2.94 mW
drop figure per other macro         1.5 mW               1.76 mW
==================================  ===================  ===================

The core-clock budgets keep their share of the period. This assumes that in
the faster SoC the core, the L2 and the safety island run on the same faster
clock, so that their side of each interface shrinks with ours. Held at the
850 MHz figures as absolute times, the outside and inside of every core-clock
channel would together exceed 1,000 ps (design review DR-14), so the run
records give each port group's slack against both. The power goal is the
850 MHz goal at the same energy per cycle, and the macro drop figures scale
with the clock in the same way.

The grades differ only in what the table lists. Synthesis and every layout
stage read the grade's SDC, so synthesis maps and the repairs size for that
grade's period. The layout settings of ``flow/settings.tcl`` are the same in
both grades. The testbench runs at the grade's period, which sign-off passes
as ``+period_ns``, and the extra run that names the core clock takes the
grade's own.

At 1.0 ns the read cycle keeps about 645 ps for wire and logic once the
35 ps uncertainty, the 240 ps macro access, 35 ps of flop setup and about
45 ps of variation are taken off, and the macro clock offset adds about
30 ps. The placed 1000 MHz layouts of releases 1.3.1 and 1.3.2 take about 640 ps on their
worst read path, sized faster than the 850 MHz layout's 755 ps. The drain's write cycle (`Drain stage`_) keeps about 120 ps. The
layout of release 1.2, timed at 1.0 ns, missed by up to 119.5 ps, mostly on
the drain's write data into the macros and on the compare
(``runs/speed01.rst``). The grade's own synthesis and repair close those
paths without an RTL change (``runs/release13.rst``).


Verification
============

The specification (this plan and Cheget-L1D interface) and a reference model
come before the RTL. The self-checking testbench is written from the
specification by an engineer who did not write the RTL. Its runs are named
by their plusargs: ``test=workload``, ``test=random`` (seeds 1 and 2),
``test=collide``, ``test=ecc``, ``test=tag``, ``test=lockstep``,
``test=core_reset``, ``test=apb_reset``, ``test=apb``, ``test=replay`` and
``test=victim`` (victim choice by pseudo-LRU in every set, with a tag reread
that fails after the victim's drains). Seven more runs take the APB
registers, a ``presetn`` that cuts a transfer and lockstep injection to
other clock ratios, with ``pclk`` at 10 ns: ``test=apb_registers`` with
``clk`` at 40 ns, ``test=apb_cut`` with ``clk`` at 40 ns and 9 ns (and once
with ``pclk`` at 100 ns and ``clk`` at 1.176 ns), and ``test=lockstep`` with
``clk`` at 40 ns, 9 ns and 7 ns. Two more runs hold directed cases:
``test=recovery`` (tag, check-byte and data errors beside buffered stores,
corrections in two ways before a miss) and ``test=inject_targets`` (read
injection aimed at every way, bank and row half, where only the target may
fail). Sign-off allows the bench twelve runs, so these nine stand in the
sign-off configuration as an extra bench, which counts for coverage and
mutants but not at a release. A release counts only the twelve, so they take
the same cases in as phases. After its own cases, a run of
``test=lockstep`` or ``test=apb_reset`` at the specified clocks asserts both
resets, gives the clocks new periods and releases the resets as at power-on,
once for each ratio of the extra runs. ``test=lockstep`` then repeats its
injections, and ``test=apb_reset`` runs the register walk and the cut
transfers. ``test=tag`` ends with the cases of ``test=recovery``, and
``test=ecc`` with those of ``test=inject_targets`` after a core reset. The
workload prints
``lookups_per_kcycle``, ``hit_latency_cycles``,
``replay_latency_cycles`` and ``corrected_latency_cycles``. Each design
review finding has its test or run, as listed in Cheget-L1D design review.
Our own scripts run a scan shift through every chain and a four-state
simulation in which no control output is unknown after reset.


Protocol models
===============

The ordering and replay rules are checked by two Murphi models, run by
``make model`` outside CI. The message model covers what passes between the
core, the cache and the L2, with a core reset at any point. The pipeline
model steps Q, R, D and C one cycle at a time, with the replay buffer, the
store buffer, the RMW stage, the correction register and the miss. Both are
explored in full at the smallest sizes at which requests collide.

==============  ===============================================  ============
Model           Size                                             States
==============  ===============================================  ============
messages        2 lines in one way, 2 words, 2 requests in       1,057,609
                flight, 1 reset
pipeline        2 lines in one way, 2 words of 2 lanes, 1        4,835,402
                store-buffer entry, 3 requests in flight
pipeline        as above, 2 store-buffer entries                 11,989,698
==============  ===============================================  ============

Every run ends without an error. The pipeline model found one case that the
earlier rules missed: a store that forced a drain was reissued during the
drain's merge cycle, reached C while the drained entry was still held for
forwarding, found no free entry and was cancelled again. The reissue now
waits for the drain's write (see `Store buffer`_). The drain's merge stage,
the two-cycle hold after the write, the reissued load's use of the
correction register, and the L2's keeping of a completed eviction across
``rst_n`` were made exact in the same way. Each finding has a trace in
``tests/cases``.

The message model leaves out the store buffer, byte masks, tag parity and
cycle timing. The pipeline model leaves out tag parity, double-bit errors,
pseudo-LRU, the second way of a tag row, and the aligner and byte masks on
loads. A line moves in two beats in the message model and in one in the
pipeline model. A run with three store-buffer entries did not end within five
minutes. The details are in Protocol models, section Findings and rules.


Measured figures
================

The estimates above were made before the first layout. The sign-off run
signoff15 of release 1.3.2 replaces them with measured figures for both
grades, 850 MHz first: setup +62.1 and +38.9 ps at SS, hold +6.5 and +9.8 ps
at FF, skew 63.1 and 58.0 ps at SS and 51.1 and 49.6 ps at FF, insertion
287.0 and 295.3 ps at SS, hold buffers 2.74% and 2.84% of the cell area, SLVT
4.71% and 8.44% of the cells, 55,144 and 56,162 placed cells, 16.76 and
19.73 mW of standard-cell power and 9,050.6 and 9,087.1 um2 of cell area on
the workload, and a static drop of 1.58% and 1.75% on ``VDD`` and 2.01% and
2.04% on ``VSS``. Hold is repaired a last time on the extracted routes, so
the FF figures no longer rest on the estimates of the global routes. The
README's tables give all of them with their sources.
Power, drop and every path through a macro rest on the macros' typical-only
views and stay estimates.


RTL freeze
==========

The RTL is frozen at commit ef0ce72, with ``SB_DEPTH`` = 4. Its synthesis
gives 47,405 logic cells (47,519 in all) and 13,934 registers, 8,477.1 um2
of cells at the area of their scan twins, and 13,362.6 um2 of macros. At 56%
utilization that gives the core of 220.536 x 176.85 um in `Outline`_ (the
figure of 220.59 um in the specification's limits comes from an earlier
trial floorplan). From
now on an RTL change needs a reason from a report, a review or a failing
test.

Release 1.1 changed the error record as a patch on a copy (``runs/eco01.rst``),
and release 1.2 folds that change into ``rtl/``. Release 1.2 also changes two
units for power and area, each for a line of ``runs/power01.rst``. The lag's
read-data stages, 2,560 flops and 3.81 mW clocked in every cycle, are gated by
macro (`Lockstep`_), and the compare registers the difference of its two
sides instead of both sides, 971 flops fewer. The outline stays as frozen: the
floorplan takes the frozen core width (``frozen_core_width`` in
``flow/settings.tcl``) and no longer sizes the core from the synthesized area,
which would have widened the die by 0.5 um with the lag's gates. Release 1.3
changes no RTL: the 1000 MHz grade closes with its own constraints alone
(`Speed grades`_).
