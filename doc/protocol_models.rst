===============
Protocol models
===============

1 Models
========

The chain lifetime and the chain-head cache pipeline are checked in two Murphi
models before their RTL is written. ``model/chain_lifetime.m`` treats the tile
writer, the allocator, the deferred-free queue and the walker contexts as
message-passing agents over an AXI4 memory. A message that arrives in a state
that does not expect it is an error. ``model/head_cache_pipeline.m`` steps the
head cache one core_clk edge per rule, with its tag read, compare and tag write
stages, its miss register and its write-back queue.

``make model`` runs every model of this document through
``scripts/run_models.sh``, which generates each verifier with Rumur (Debian
package rumur), compiles it with ``-O2 -mcx16`` and runs it on 4 threads for at
most five minutes. The script fails on any error,
counterexample, unreached cover point, build failure or time-out, and prints
``N passed, N failed``. Outputs go to ``build/model/``. The models are not run
in CI.

Each model is checked at the smallest size at which requests collide. The
sizes are listed in the following table.

===================== =========================================================
Model                 Size
===================== =========================================================
chain_lifetime        2 tiles, 4 segments, 2 walker contexts, 1 or 2 segments
                      per tile, 2 deferred-free entries, 3 bursts short of
                      their B
head_cache_pipeline   2 sets, 2 ways, 3 tiles in set 0 and 1 in set 1, 1 writer,
                      1 walker, 2 header values per tile, 2 write-backs in
                      flight
===================== =========================================================

Ways, and in the chain lifetime model also tiles, segments and contexts, are
scalarsets, so symmetric states are counted once. Every field that is idle in
its state is undefined, which keeps stale values from splitting states.

2 Chain lifetime model
======================

2.1 Agents and messages
-----------------------

The writer starts a tile of 1 or 2 segments, pops each segment from the head of
the free list, links it behind the previous one and sends its burst. A burst is
one message carrying the tile, the head segment and the position in the chain.
The memory applies bursts in order (all segment bursts use AXI ID 0) and
returns one B each. Once the writer has seen every B it is owed, it installs
the header. The replaced chain then enters the deferred-free queue with the set
of contexts busy at that moment. The oldest entry is linked to the free list
through its tail once none of its contexts is still busy.

A walker context accepts a request for tile t and segment k, reads the header,
follows one link per rule and sends an AR for segment k. The memory answers
with the segment's current contents, whenever it chooses, so a read is ordered
behind a write only through that write's B.

When the writer needs a segment and none is free, it waits if a deferred free
is pending. Otherwise it drops the tile: the partial chain goes back to the
free list at once, an invalid header is installed and the old chain is
released as on any install.

2.2 Properties
--------------

The model is checked against the properties in the following table.

=============================================== ==============================
Property                                        Kind
=============================================== ==============================
Every segment is in exactly one of the free     Invariant (ownership, no leak)
list, the chain being written, an installed
chain or a deferred-free entry
The free list and every installed chain end     Invariant
with the end flag at their count and tail
Every link and segment a context reads lies on  Assertion (data)
its own walked chain, current or deferred
The R data of a read is the burst written for   Assertion (order)
that tile, head segment and position
A walk meets the end flag only when k is at     Assertion
least the header's segment count
No B without an outstanding burst, no R         Error on unexpected message
without an AR, no second AR on one ID
The writer can always return to idle, and all   Liveness (deadlock, pool
contexts can always drain                       exhaustion progress)
=============================================== ==============================

3 Head-cache pipeline model
===========================

3.1 Pipeline
------------

Installs from the tile writer and lookups from the walker arbitrate for the
pipeline, with the install first. The stages are listed in the following
table.

============ =================================================================
Stage        Action
============ =================================================================
Tag read     The set index is presented to the tag and data SRAMs.
Compare      Tags are compared and a way is selected. A lookup hit returns
             its header. An install hit returns the old header and commits
             the new one. A miss loads the miss register.
Tag write    Tag, dirty bit and data are written to the hit way.
Miss         Write-back of a dirty victim, wait for the B of any write-back of
             the same line, fill AR (ID 31) and R, then a fill write of the
             way and the answer to the request.
============ =================================================================

The compare takes the way held in the tag-write register instead of its SRAM
read data when both are in the same set, which is the one bypass. The SRAMs
are single port, so a request in tag read waits for any cycle in which a tag
write or a fill write uses the port. A miss blocks the pipeline. The request
behind it in tag read is returned to its requester and arbitrates again, and
no request is admitted until the fill is written, so one fill is outstanding.
The victim is an invalid way if there is one, or else either way, which covers
every pseudo-LRU order.

The memory applies write-backs in order, returns their Bs in order and answers
a fill with the DRAM contents at any point after the AR.

3.2 Properties
--------------

The model is checked against the properties in the following table.

=============================================== ==============================
Property                                        Kind
=============================================== ==============================
A lookup or install hit returns the last        Assertion (data)
installed header of its tile
A fill returns the last installed header of     Assertion (data, order)
its tile
No two valid ways of a set hold the same tag    Invariant
Every cached header is the last installed one,  Invariant
counting a tag write still pending
An uncached header is in the newest write-back  Invariant (no lost
of its line in flight, or else in DRAM          write-back)
Every request can complete                      Liveness (deadlock)
=============================================== ==============================

4 Results
=========

Both models pass with Rumur 2025.02.02 on 4 threads. The figures of one run,
with wall-clock time on a shared machine, are listed in the following table.

===================== ============ ============== ========
Model                 States       Rules fired    Time (s)
===================== ============ ============== ========
chain_lifetime        431,351      1,684,258      19
head_cache_pipeline   2,358,215    8,583,160      39
===================== ============ ============== ========

Cover points confirm that the collisions are reached. In chain_lifetime these
are a dropped tile with bursts in flight, a reused segment with an older burst
to it still queued, a replaced chain held by a busy context, a read served from
a replaced chain, the writer waiting for a deferred free and a full
deferred-free queue. In head_cache_pipeline they are the bypass feeding a hit,
a tag write in the other set during a compare, an install evicting a dirty
line, a fill waiting for a write-back of its own line, a request returned
behind a miss and two write-backs short of their B.

5 Findings and decisions
========================

The design as stated below passes. Cases C1 to C8 and C10 of section 6 are
alternatives that were checked as changed copies of a model and failed, which
is why the rule beside each case stands. Case C9 was found by the chain
lifetime model itself at a larger size, and the burst limit below was added
for it.

The chain lifetime follows these rules.

* Every segment burst uses AXI ID 0, so the memory orders bursts to a reused
  segment. The writer keeps one count of segment bursts short of their B
  across tiles, and a header is installed only when that count is zero.
  Dropping a tile does not clear the count (case C2).
* A dropped tile's partial chain is freed at once, before its Bs return. This
  is safe only because of the rule above.
* The count of bursts short of their B has a fixed limit, and the writer sends
  no burst while the count is at it. A drop can leave most of a chain's bursts
  outstanding when the next tile starts, so the limit cannot be set from one
  tile alone (case C9).
* The tile writer in the model holds one tile at a time, and the next tile's
  beats wait at the packer until the current header is installed or the tile
  is dropped. The RTL keeps up to two closed tiles waiting for their Bs in
  order behind one running count, which section 7 lists as not modeled.
* A segment's link is written with the end flag when the segment is
  allocated, and the previous link is pointed at it. A partial chain is
  therefore a well-formed list when a drop frees it.
* A context is busy from the cycle its request is accepted until its response
  ends, which is before its header lookup.
* The busy snapshot of a replaced chain is taken in the cycle in which the new
  header is committed (the install's compare), never earlier (case C3).
* A context's bit is cleared in every deferred-free entry when its response
  ends, and a new request on that context does not set it again (case C4).
* The deferred-free queue is released in order from its oldest entry. An
  install that would overflow it waits. The model uses 2 entries. A full
  queue only delays the install, so the RTL depth is a throughput choice.
* A tile is dropped only when no segment is free and the deferred-free queue
  is empty. Otherwise the writer waits.

The head cache follows these rules.

* An install is a read of the old header and a write of the new one. It is
  committed at compare and written to the SRAM one cycle later, and the bypass
  covers that cycle (case C5). The bypass compares the set index as well as
  the way (case C10).
* A request in tag read waits while the SRAM port is writing (case C7).
* A miss blocks the pipeline, and the request behind it is retried (case C8).
* A fill AR waits while any write-back of the same line is queued or short of
  its B (case C6).
* Installs win arbitration over lookups.

6 Directed tests
================

Each counterexample becomes a directed test of the testbench. The model trace
and the sequence to replay are given for each.

C1, header before B
  Model trace: tile 1 is written with one segment and its header installed
  before the B, and a context reads segment 0 before the burst has reached
  the memory. Test: the memory model holds the B of a tile's last burst
  for 200 cycles while the compositor requests that tile's segment 0 every
  cycle. No response may carry the new head ID before the B, and every
  response must carry the version its head ID names.

C2, drop with a burst short of its B
  Model trace: tile 1 (2 segments) is installed, tile 0 (1 segment) is
  installed, and tile 0 is rewritten with 2 segments. The first burst is
  sent, no segment is left and no free is pending, so the tile is dropped.
  With the count cleared on the drop, the late B arrives with no burst
  outstanding. Test: fill the pool until one segment is free, hold the memory
  model's Bs, write a tile of two or more segments, and release the B after
  the drop. Then write the next tile and request it at once. The lost count
  must rise by one, the new tile's header must wait for both Bs and its data
  must be its own.

C3, snapshot before commit
  Model trace: tile 1 is installed. Both contexts are busy on tile 0, and tile
  1 is rewritten. The busy set is taken, then context 0 ends, accepts a
  request for tile 1 segment 1 and reads the old header before the new one is
  committed. The old chain is freed with context 0 still on it. Test: with one
  context busy on another tile, accept a request for tile T in each cycle from
  4 cycles before to 4 cycles after the last B of T's rewrite. Each response
  must match the version its head ID names, and no segment of the old chain
  may appear in an AW address before that response ends.

C4, snapshot bit never cleared
  Model trace: a chain is replaced while a context reads it, the pool runs
  out, and the writer waits on the deferred free forever (liveness fails).
  Test: fill the pool, rewrite a tile while a read of its old chain is in
  flight, then write another tile. The writer must wait, continue when the
  read ends and reuse the freed segments without a lost tile.

C5, install followed by a lookup of the same line
  Model trace: tile 0's line is cached, an install hit on tile 0 commits at
  compare, and a lookup of tile 0 enters tag read in the next cycle. Without
  the bypass it returns the old header. Test: read tile T once so its line is
  cached, rewrite T, and accept requests for T in each cycle from 0 to 6
  cycles after the last B of the rewrite. Every response must match the
  version its head ID names, and those after the install must carry the new
  head ID.

C6, fill ahead of a write-back
  Model trace: tile 1 is installed (dirty), requests for the two other tiles
  of the set evict it and queue its write-back, and a lookup of tile 1 fills from
  DRAM before the write-back lands and returns the old header. Test: install
  tile T, then look up other tiles of the same set (T plus multiples of 512)
  until the write-back of T's line is issued, hold its W and B in the memory
  model, and request T. The fill AR (ID 31) must not be issued before that B, and
  the response must carry the new head ID.

C7, tag read during a tag write
  Model trace: a lookup reads the SRAM in the cycle an install hit of the same
  line writes it and returns the old header. Test: covered by the sweep of C5.

C8, request behind a miss not retried
  Model trace: a request moves to compare behind a miss, misses in turn and
  overwrites the miss register. The first request never completes. Test: a
  lookup that misses, followed in the next cycle by requests for two other
  tiles of the same set. All three must complete with correct headers, with
  one fill outstanding at a time.

C9, outstanding count overflow
  Model trace: at 3 tiles, 6 segments and chains of up to 3 segments, tiles
  of 1 and 3 segments are installed. A third tile of 3 segments sends 2 bursts
  and is dropped with both short of their B, and the next tile sends 2 more
  before any B returns, which overflowed a count sized for one tile. Test: fill the pool until 7
  segments are free, hold every B, and write a tile of 8 segments followed
  by a tile of 7. The writer must stop sending bursts at its limit, resume as
  Bs return, lose exactly one tile and install the second with its own data.

C10, bypass without the set compare
  Model trace: tile 3 (set 1) is installed and cached dirty, tile 2 (set 0)
  is cached, and an install hit on tile 2 is in tag write while a lookup of
  tile 3 is in compare. Taking the written way without comparing the set
  makes tile 3 miss, and its fill returns the old header. Test: install tile
  U and keep its line cached, read tile T of another set so it is cached,
  rewrite T, and accept a request for U in each cycle from 0 to 6 cycles
  after the last B of the rewrite. U must return its own new header with no
  fill AR.

7 Not modeled
=============

The RTL differs from the models in two places, and neither difference is
model-checked. The tile writer queues up to two closed tiles, each installed
in order once the running B count covers its bursts, so the packer can start
the next tile while Bs are outstanding. The head cache performs one operation
at a time (tag read, compare, write, and only then the next read), so no
bypass exists and a read never meets a write in flight. That is a stricter
order than the pipelined model, whose hazards C5, C7 and C10 then cannot
arise. The directed tests of section 6 are run against the RTL as it is.

The chain lifetime model leaves out the head cache (a header is one atomic
register, and the second model covers the cache). A header lookup is
therefore one step, and the order of the busy bit, the lookup and the install
commit rests on the rules of section 5 rather than on a joint model. It also
leaves out the free-ID cache (segments are popped from the free-list head),
link parity and the A1 hop-count stop, status reports and their B on ID 1,
AXI error responses, the beats of a burst, credits on the compositor link,
and both resets. Chains are at most 2 segments in a pool of 4, so a rewrite
of a 2-segment tile while the other tile holds 2 segments is always dropped.
Two larger runs were cut at five minutes and are not part of the check: 2
tiles with 5 segments and chains of 3 (over 8 million states), and 3 tiles
with 6 segments and chains of 3 (over 5 million states).

The head-cache model tracks one header per line and leaves out the other half
of the 16-byte line and the 32-byte-aligned beat. The RTL has 4 ways and 256
sets, the model 2 and 2. Header values count modulo 2, so a stale value two
installs old would pass, although every stale case found was one install old.
With 3 header values the model needs about 22 million states and its
liveness check does not finish in five minutes. The stall of a full
write-back queue is not reached with 3 tiles in a set. Status reports sharing
ID 1 with write-backs, the tag clear after core reset and the hop engine after
the lookup are left out.

8 F0 link word model
====================

8.1 Link port
-------------

F0 keeps eight link entries in each 128-bit word of a 256x128 link bank, and
the macro has no bit write mask. ``model/chain_lifetime_f0.m`` is the chain
lifetime model of section 2 with the link table held as words of two entries.
The words are fixed at reset so that consecutive segments of the initial free
list fall in different words, as consecutive IDs fall in different banks.

The allocator and the tile writer share one link port with the hop engine. A
link write is two steps. The read step copies the whole word into the write's
own copy, and the write-back step writes the word with its own field replaced
and gives ready to the requester. The port takes no read step while another
write waits for its write-back, so a second write to the same word reads the
first one's result. The allocator's write goes first when both are waiting. A
hop claim can drop a write between its steps, and the write then starts again
from its read step. Hop reads and the allocator's refill reads are taken at any
point, between the two steps of a write included.

The writer and the allocator issue link writes in the order of the RTL, which
is listed in the following table.

=========================== ==================================================
Write                       Order
=========================== ==================================================
Link of a later segment     After the segment is taken from the free-ID cache,
                            the previous entry is pointed at it. The segment's
                            burst waits for that write's ready.
Close                       The last segment's entry gets the end flag after
                            its burst. The tile then waits for its Bs.
Release                     The oldest deferred chain leaves the queue and
                            its tail's entry is taken from the list head,
                            with the end flag if the list is empty. The chain
                            joins the list when that entry is written.
=========================== ==================================================

A free-ID cache of one entry is refilled from the list head by a read of the
head's entry. The refill and the release share the allocator's list
sequencer, so no refill read is made while a release is waiting for its
write-back and the list head cannot move under the release's entry.

A tile dropped on pool exhaustion sends its partial chain into the
deferred-free queue with no busy context, followed by the replaced chain. The
partial chain's tail was never closed, and its release writes that entry.

8.2 Properties
--------------

The model keeps every property of section 2.2. It adds those in the following
table.

=============================================== ==============================
Property                                        Kind
=============================================== ==============================
Every entry holds the value of the last         Invariant (no lost entry)
completed write to it, or its reset value
A hop read or refill read returns the last      Assertion (data)
written value of its own entry
A requester posts one link write at a time,     Assertion and error on
and ready reaches only a requester that waits   unexpected ready
Every link write can complete                   Liveness (deadlock)
=============================================== ==============================

Cover points confirm that a hop read and a refill read fall between the two
steps of a write to their word, that a second write to a word waits for the
first one's write-back, that both requesters hold a write to one word, and
that a hop claim drops a write while the other write waits.

8.3 Results
-----------

The model is checked with 2 tiles, 4 segments in 2 words, 1 walker context,
chains of 1 or 2 segments, 2 deferred-free entries and 3 bursts short of their
B. It passes with Rumur 2025.02.02 on 4 threads. The figures of one run, with
wall-clock time on a shared machine, are listed in the following table.

===================== ============ ============== ========
Model                 States       Rules fired    Time (s)
===================== ============ ============== ========
chain_lifetime_f0     1,338,796    4,645,499      44
===================== ============ ============== ========

``make -f Makefile -f f0/f0_model.mk f0-model`` runs the model alone.
``f0-model-bad`` runs the changed copies in ``model/cases/`` and passes only
when each of them stops on the invariant that every entry holds its last
written value. A copy that passes, fails to build, runs out of time or stops on
another property fails the target.

8.4 Findings and decisions
--------------------------

The design as stated in section 8.1 passes. The cases in the following table
were checked as changed copies of the model and fail, which is why each rule
stands.

=================== ============================= ============================
Case                Change                        Rule that prevents it
=================== ============================= ============================
F1, unserialized    A write may read its word     The port takes no write
                    while another write waits     while a merge is pending
                    for its write-back            (merge_pending)
F2, zero merge      The write-back writes zero    The other fields come from
                    into the other field          the word read in the first
                                                  cycle
F3, held copy       A dropped write keeps its     A dropped write clears
                    copy and later resumes at     merge_pending and reads the
                    its write-back                word again
=================== ============================= ============================

F1, unserialized
  Model trace: tile 0 is installed on segment 0 and a context starts a walk
  of it. Tile 0 is rewritten on segment 1, so segment 0 waits in the deferred
  queue for the context. Tile 1 takes segment 2, which shares segment 0's
  word, and its close write reads the word. The walk ends, the release of
  segment 0 reads the same word and writes segment 0's link to the list head
  (segment 3). The close write then writes back its copy, which still holds
  segment 0's end flag, so segment 3 is lost from the free list. Test: hold
  the compositor request for a tile's old chain until the writer's close of
  another tile is due, with the old chain's tail and the new tile's last
  segment 8 IDs apart (one word). The released segments must all be
  allocated again before the pool reports empty.

F2, zero merge
  Model trace: the writer takes segment 0 for a one-segment tile and its close
  write clears the free-list link of segment 2 in the same word. Test: after
  a core reset, write and replace tiles until more IDs have been allocated
  than one word's eight entries. Every allocated ID must be free when it is
  allocated, and no tile may be lost while the pool is not empty.

F3, held copy
  Model trace: tile 1 takes segment 2 and its close write reads the word of
  segment 0, which waits in the deferred queue. A hop claim holds the close
  write, the release of segment 0 reads and writes the word, and the close
  write resumes with its old copy and restores segment 0's end flag. Test:
  with a chain release pending on a word, start a walk so that its claim falls
  in the write-back cycle of the writer's close write to that word. The
  released segment's link must survive.

The following behaviour is part of the design and does not fail.

* The entry of a segment taken by the writer keeps its free-list link until
  the writer links it or closes the tile. Nothing reads it in that time,
  because the segment is on no installed chain and no longer on the list.
* A hop read between the two steps of a write to its word returns its own
  entry unchanged. A hop never reads the entry being written, because the
  writer writes only its own chain and a release writes only a chain that no
  busy context holds.

8.5 Not modeled
---------------

Each word holds 2 entries, not 8, and every word stands for a bank and row of
its own. The port in the model serializes every write, as the RTL does across
banks. The steps are not cycles, so a hop read may fall between the two steps
of a write that then completes, which the RTL does not allow. The model runs 1
walker context. With 2 contexts it passes without error in 495 s (9,292,578
states), past the five-minute limit, and the cases that need 2 contexts stay
with the model of section 2, whose walker side F0 does not change. A run
with 6 segments in 3 words and 1 context was cut at five minutes with over 8.5
million states and is not part of the check. Rumur
checks liveness as reachability, so a hop engine that claims the banks in
every write-back cycle would starve the port without a failure. In the RTL a
word write needs two consecutive cycles without a hop claim, where E0 needed
one. The free-ID cache holds one ID, and the initialization rewrite, the
resets, parity and the head cache are left out as in section 7.
