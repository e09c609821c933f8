Protocol models
===============

The ordering and replay rules of Cheget-L1D are checked with two small Murphi
models in ``model/murphi``. The message model covers what passes between the
core, the cache and the L2. The pipeline model steps stages Q, R, D and C one
clock at a time, with the store buffer, the correction register, the miss state
and the macro arbitration. Both are written at the smallest size at which
requests collide, and the model checker explores every state they can reach.

``make model`` builds each model with the Rumur model checker (Debian package
``rumur``), compiles the generated verifier with ``cc -O2 -mcx16`` under
``build/model/``, runs it on four threads and fails on any error, failed
invariant, deadlock or a run longer than five minutes. The rules are in
``model/murphi/model.mk``. CI does not run it.

Results
-------

========================= ======================================== ============ ========
run                       size                                     states       time
========================= ======================================== ============ ========
``messages``              2 lines in one way, 2 words of 1 bit,     1,057,609    8 s
                          2 requests in flight, 1 reset
``pipeline_sb1``          2 lines in one way, 2 words of 2 lanes,   4,835,402    64 s
                          1 store-buffer entry, 3 requests in
                          flight, stuck bit or none
``pipeline_sb2``          as above, 2 store-buffer entries          11,989,698   164 s
========================= ======================================== ============ ========

Times are for four threads on the build machine, and include the liveness
pass of the message model. Every run ends with no error.

Message model
-------------

``messages.m`` has three parties. The core issues loads and stores and keeps,
for each load, the value it must get back: the value of the youngest older
store to that word, or what the L2 holds. The cache keeps the requests it has
accepted in order and decides the oldest one as C does: a hit returns data or
retires a store, a hit with a corrected error presents a wrong word and owes a
replay, and a miss reads the victim whole into the eviction buffer, sends
``l2_rd``, takes the fill beats and reissues once the fill is in and the last
eviction beat has been accepted. The L2 answers one line read at a time,
accepts eviction beats, and keeps one eviction in a write queue that it writes
into its array whenever it likes. A read accepted after the last beat of an
eviction returns the evicted data, so a read looks in the queue first.

The core reset may come once, at any point. It clears the cache and both ends
of the L2 channels, so a cut burst and an outstanding read are dropped at the
cache and at the L2. An eviction whose last beat was accepted stays in the L2
queue. From then on the core expects the data that the L2 holds.

Any message that its receiver does not expect stops the run: a response with
no load outstanding, a replay that does not follow a response, a fill beat
with no read outstanding, a second line read, or an eviction beat of another
line inside a burst. The model also checks these properties:

- every load returns the value the core expects, once no replay can follow;
- responses come in request order, and a replay cancels exactly the response
  before it, which the core then expects again;
- with no request in flight, the cached line and the L2 hold every store;
- there is no state without a next step, and from every state a state with
  nothing outstanding can be reached.

To see that the checks fail on a faulty design, we ran three altered copies. An L2 that drops its
write queue at reset loses an eviction that had completed. A miss that
reissues before the last eviction beat finds the eviction buffer still busy at
the next miss. An L2 whose read side is not reset sends a fill beat that the
cache does not expect, which is the failure the core reset fixes.

The model leaves out byte masks and the store buffer (a store writes the line
when it retires), tag parity, cycle timing and back-pressure other than the
L2's full write queue. A line moves in two beats instead of four.

Pipeline model
--------------

``pipeline.m`` has one rule, a clock cycle, that takes the core request, a
single-bit upset of word 0, and the two L2 handshakes as free choices. Every
part of the state at the end of the cycle is computed from the state at its
start, as the flops would be. All macros of the set are one resource, and each
cycle it goes to one owner in this order: the write of a read-modify-write
already started, the correction read, the eviction read, the fill write, the
read of the fill's tag row, a store-buffer drain, and the request in Q.

The model holds:

- the four stages, with the hit, the read word and its error flag from R, and
  the forwarded value from D;
- the replay buffer, which takes back the cancelled requests in order, and
  keeps ``req_ready`` low until it is empty;
- the store buffer, oldest entry first. Each entry is open, draining or
  written, and a written entry is held for two more cycles;
- one read-modify-write stage (read, merge and encode, write) shared by drains,
  the correction and the fill's tag row;
- the correction register, and a flag on the reissued load that makes C take
  its data from it;
- the miss state: drains of the victim line, the eviction read, the fill write,
  the tag-row read-modify-write, and the wait for the last eviction beat.

A load in D takes every lane from the entries of its word, oldest first, and
then from an older store in C, so the youngest store wins each lane. A store
in C merges into the open entry of its word, or takes a free one, or is
cancelled with the younger requests and forces the oldest open entry to drain.
An idle drain starts only in a cycle with Q empty. A load that hits with a
single-bit error presents its wrong word, is cancelled with the younger
requests, and leaves its corrected and forwarded word in the correction
register. A stuck bit on word 0 may be chosen at the start. It makes every
read of that word see a single-bit error.

The model checks these properties:

- a load retires with the value of the youngest older store to its word, and
  a reissued load gets the same value from the correction register;
- with everything quiet, the cached line and the L2 hold every store;
- a drain never writes an entry that was already written, and no
  read-modify-write writes after another write to its rows;
- a load is replayed at most once for one error, and a store forces at most
  one drain;
- ``resp_replay`` follows a response in the cycle before and never meets a
  response, and the replay buffer does not overflow;
- no cycle can only repeat its own state while work is pending.

The model leaves out the second way of the tag row, tag parity and double-bit
errors, and pseudo-LRU. With one way the victim is always the other line, and
the one set stands for every set. It also leaves out the aligner and byte
masks on loads, and it writes a line and evicts it in one beat each. At most
three requests are in flight, and stores write a word with lane masks 01 or 11
or the whole of word 1, always the inverse of the value the core last issued,
so a stale or lost store always shows. Two lanes of one bit stand for eight
bytes. With three store-buffer entries the run did not end within five
minutes, so we run one and two.

Findings and rules
------------------

The models found one case that the plan's rules do not cover, and three
points at which the rules had to be made exact. Each has a test case in
``tests/cases``, and each was seen as a failing run of an altered copy of the
model before the rule went in.

A store that forced a drain could be cancelled a second time (found with one
entry, ``model_forced_drain.txt``). The forced drain writes two cycles after
its read, and the entry stays held until every lookup issued before that write
has left C. The reissued store is issued in the drain's merge cycle, so it
reaches C while the entry is still held and finds no free entry again. The
rule we settled is that after a forced drain, the reissue waits until the
drain's write. A force that finds no open entry lapses at once, because the
draining entries free themselves.

A drain takes the entry's bytes in its merge stage, the cycle after its read
(``model_drain_merge.txt``). A store that merges at the edge where the drain
starts is then part of the drain, and the entry takes no merge after that
edge. Taking the bytes at the read loses that store.

A drained entry is held for two cycles after the cycle of its write, which is
the time for the lookups in R, D and C during the write to leave C
(``model_drain_hold.txt``). Freeing it at the write lets a load that read the
macros in the drain's merge cycle return the old word.

The reissued load takes its data from the correction register
(``model_stuck_reissue.txt``). With a stuck bit, a reissued load that reads
the macros again is replayed for the same error.

The message model found nothing beyond the rules already in the plan. It did
make one of them exact: an eviction whose last beat the L2 accepted survives
the core reset in the L2's write queue, and a read after the reset returns it
(``model_l2_reset_queue.txt``).

Decisions
---------

These are the choices we made where the plan left room:

- One read-modify-write is in flight at a time. A drain, correction or fill
  tag write does not read while another is between its read and its write,
  because the tag row is shared by every word of the set and the check row by
  four banks.
- The request accepted at the edge where C cancels is cancelled with the
  others. The replay buffer therefore holds up to five requests: C, D, R, Q and
  that one.
- An idle drain starts only when Q is empty. A forced drain and the drains of a
  victim line come before a request in Q.
- The eviction read takes the dirty bit from the tag row read after the
  victim's drains, and the fill writes the line before its tag row is written.
- A corrected response is presented with the wrong word and ``resp_replay``
  in the next cycle. Nothing younger presents a response before the reissue.
