===========
Model check
===========

The ordering rules of Estella-LSQ are checked with two Murphi models before
the queue RTL is written. The message model (``model/messages.m``) holds the
compute array, the spine's commit sequencer, store tracker and L2 arbiter, L2
and two slices, exchanging explicit messages. The pipeline model
(``model/pipeline.m``) holds one slice cycle by cycle with all its tables,
and the spine and L2 as seen through their registers. Both are checked by
rumur, at the smallest sizes at which requests collide.

``make model`` generates C from each model with rumur, compiles it with
``cc -O2 -mcx16`` for 4 threads, and runs it under a 300 s limit. A model that
reports an error, fails to finish or runs past the limit fails the run. The
logs and the generated verifiers are written to ``build/model/``. A failing
run prints the end of its counterexample trace.

.. list-table:: Last run
   :header-rows: 1
   :widths: 16 16 18 16 34

   * - model
     - states
     - rules fired
     - time
     - of which
   * - message
     - 3,230,851
     - 13,236,135
     - 185 s
     - 28 s search, the rest the liveness proof
   * - pipeline
     - 305,264
     - 516,002
     - 95 s
     - 16 s search, the rest the liveness proof

Compiling the two verifiers adds about a minute. The liveness proof runs
mostly on one thread, so it is the part that grows first on a loaded machine.

Message model
=============

The compute array dispatches blocks in slot order, sends each block's
operations in any order, commits the head and flushes a block and every
younger one. It flushes a block named by a violation or overflow event, and in
the one-slice program it may also flush one block of its own accord, as it
would after a mispredicted branch. After a flush it dispatches the same block
again. The ingress tags every operation with its slot's generation bit.

Each slice holds its queue entries with slot, generation, LSID and state, the
overflow marks, a predictor bit per load trained by violations, one line of
the bank per doubleword, and an outstanding-miss flag per line. A load
predicted dependent waits until the tracker shows no older store unarrived. A
load counts as issued from its first pass, also while it waits for a fill, and
it searches the queue again when the fill arrives. A store reports its
arrival, and before it a violation for the oldest issued younger load on its
doubleword. At commit, each slice drains the block's stores in LSID order,
writes the bank on a hit and sends the store to the spine. A drain to a line
with a fill outstanding waits.

The spine holds the slot states, generation bits, head and tail, the store and
arrived masks, and the stores-arrived and committed events. ``blk_ready``
stays low after a flush until every slice has seen it. The L2 arbiter takes
stores in global token order from the slices' drain queues, holds a miss while
a store to its line waits in any drain queue, and L2 serves each request as it
is accepted, in order.

Messages travel on explicit channels. Each slice has an in-order request path
(ingress, crossbar and request buffer), an in-order report path to the spine
(arrival, violation, overflow, drain and miss), a response path and a fill
path. Block events reach the array at once and in order. A message that its
receiver does not expect is an assertion failure, for example a fill without a
miss, an arrival report for a load, a store reported twice, a load answered
twice, a stores-arrived event sent twice or a drain of a block that is not
committing.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 34 66

   * - item
     - size
   * - slots
     - 2
   * - blocks in a program
     - 3, the third using slot 0 again after the first has committed
   * - operations in a block
     - 2 or 3
   * - doublewords
     - 2 (d0, d1), each on its own line
   * - slices and queue entries
     - 2 slices of 2 entries
   * - channel depth
     - request 1, report 2, response 1, drain queue 1, miss queue 1, fill 1
   * - incarnation count for checking
     - 2 bits per slot, against the design's 1-bit generation

.. list-table:: Programs
   :header-rows: 1
   :widths: 22 78

   * - doublewords
     - blocks
   * - d0 in slice 0, d1 in slice 1
     - B0: store d0, load d0, store d1. B1: load d0, load d1, store d1. B2:
       store d0, load d1.
   * - both in slice 0
     - B0: store d0, load d0. B1: load d0, store d1. B2: load d1, store d0.
       One flush of the array's own.

With 2 entries a block must not place more than 2 operations in one slice,
for the same reason that ``LSQ_ENTRIES`` is at least 32.

Checks
------

- Data: when a block commits, every one of its loads has returned the value of
  sequential execution of the program in token order.
- Order: L2 receives the stores in global token order, and when the program
  has finished it has received every store.
- Ownership: every operation, entry, report, response and drain carries the
  incarnation count of its slot, and wherever the design accepts an item by
  its generation bit the count must match. No report, store or response of an
  old block may affect the new one.
- No violation or overflow names a committed block, at the spine or at the
  array, and no overflow names the head.
- Deadlock: every state has a successor that changes it (the finished state
  toggles a bit).
- Progress: from every state the head can reach its commit or the program can
  finish, and from every state a commit in progress can complete. Because a
  commit is never undone, these give a path to the end of the program from
  every state.

Left out
--------

An operation held on a request port across a flush is not modelled, because
sends are accepted at once (the case of DR-17 is left to the testbench). The
tracker broadcast, the head slot and the commit pulse reach the slices without
lag here, and byte masks, sets and ways, eviction and fill beats are left out.
All of these are in the pipeline model. There is one miss per line, no credit
loop and no reset. The array stops sending the operations of a block that it
is about to flush. The progress properties show that an end can be reached,
not that it is reached under every schedule, so a livelock that needs an
unfair schedule is not excluded. The model omits ``drain_done``, which adds
nothing when each slice writes a store into its bank before sending it to the
spine, because L2 then accepts the block's last store after every other.

Findings
--------

**A stale report or response matched a new block after two dispatches.** The
generation is one bit, and the model as first written dropped old items only
where they were consumed. Both doublewords are in slice 0. B0 in slot 0 sends its load
first, which misses and is answered with the old value, and then its store,
which reports a violation for the load and its own arrival behind it. The
spine takes the violation, and the array flushes slot 0 while the arrival
report is still in the report path. The slice sees the flush and the slot is
dispatched again (generation 0), flushed again by the array, and dispatched a
third time (generation 1). The old arrival report then matches slot 0 and
marks a store of the new block as arrived that has not arrived, so its
stores-arrived event can be sent early, which is the fault of DR-8 again. The
same happens to a load response waiting in a response buffer: in a second
trace, B1's load is answered by forwarding, B1 is flushed by an overflow and
then by the array, and after the third dispatch the old response is taken as
the new load's answer.

The fix: while a slot is inactive, every buffer that can hold an item of it
invalidates that item, and ``FLUSH_CLEAN`` lasts long enough for every such
buffer to see the flush. That covers the request buffer, the queue, the
slice's report and response registers, the spine's response buffers and its
event queue. An item then never lives through a dispatch of its slot, and the
generation bit only separates items in the fixed pipeline stages. The model
drops them when each slice sees the flush, and with that it finds no further
fault.

Pipeline model
==============

The slice is modelled one clock cycle per step. Every step takes the
environment's choices for the cycle (an operation entering the request
buffer, a commit, a fill beat, a dispatch) and computes all registers from
their values in the previous cycle.

.. list-table:: Stages
   :header-rows: 1
   :widths: 16 84

   * - stage
     - what happens in its cycle
   * - arrival (E3)
     - token, doubleword and mask compared against every entry, age row
       written, youngest older overlapping store selected for the bytes still
       missing, predictor read, and the entry written at the end of the cycle
       (a store writes its store data row in the next cycle)
   * - bank (E4)
     - tags and data of both ways read, way selected, a miss sent with its
       victim's valid bit cleared
   * - merge (E5)
     - the selected store's data row read and merged with the bank bytes, after
       which the load answers, replays for a further store, or waits for a
       fill
   * - drain lookup
     - tags and data read for the merge, and the store's data row read
   * - drain write
     - the bank written if the way it hit is still valid, the store sent to
       L2 and its entry freed
   * - fill
     - the line written into the victim way, its tag and valid bit set, and
       waiting loads released to replay

The tables are the queue entries (operation, age row, state, whether the load
was predicted dependent and has issued, the bytes gathered so far), the store
data rows, the predictor bits, the valid bits, tags, data and LRU bit of one
set with two ways, one miss register, the request buffer and the registers
between slice and spine.

.. list-table:: Timing between slice and spine
   :header-rows: 1
   :widths: 34 66

   * - signal
     - seen
   * - slot state, head, commit
     - by the slice in the third cycle after the commit sequencer changes
   * - tracker broadcast
     - a search of one or two cycles, then two registers
   * - arrival, violation and overflow reports
     - by the spine two registers after the arrival stage
   * - first operation of a dispatched block
     - in the arrival stage four cycles after the dispatch
   * - fill beat
     - in the third cycle after the miss is sent at the earliest, then at any
       time, and written into the bank in the next cycle

.. list-table:: Sizes
   :header-rows: 1
   :widths: 34 66

   * - item
     - size
   * - queue entries
     - 3
   * - doubleword
     - 2 bytes, masks 01, 10 and 11
   * - lines
     - 3 (A, B, C), one doubleword each, all in one set of 2 ways
   * - miss registers
     - 1
   * - request buffer
     - 2
   * - slots and blocks
     - 2 slots, up to 3 blocks
   * - predictor
     - every combination of start states for the program's loads

.. list-table:: Programs
   :header-rows: 1
   :widths: 24 76

   * - case
     - blocks
   * - two stores feed a load
     - A held in the bank. B0: store A 11, store A 01, load A 11.
   * - reuse of a draining entry
     - B0: store A 11. B1: store B 11, load A 11, store C 11.
   * - partial store and victim
     - A in way 0, C in way 1, LRU way 0. B0: store A 01. B1: load B 11,
       load A 11. B2: load A 11.
   * - own store and slot reuse
     - B0: store A 11, load A 11. B1: load A 11. B2: store B 11, load B 11.
   * - late store and overflow
     - B0: store A 10, store A 11, load A 11. B1: load A 01.

Checks of the pipeline model
----------------------------

- Data, order and the final L2 image as in the message model.
- A load predicted dependent is never violated.
- No store data row is read in the cycle in which it is written, and the macro
  is read at most once a cycle.
- A drain never writes a way that holds another line.
- No violation or overflow names a committed block, and no operation reaches
  the slice before its slot is active there.
- Deadlock as in the message model, and from every state the program can
  finish.

Decisions
---------

The plan leaves these open, and the model takes them as follows.

- The bank has one port per cycle for the tags and data of both ways. A fill
  beat takes it first, then the drain, then a load. A load or replay that
  needs the bank waits in the arrival stage when the next cycle's port is
  taken. A store, and a load served wholly by stores, pass regardless.
- Replays go through the arrival stage ahead of new arrivals, the oldest
  first.
- A drain spends one bank cycle on its lookup and one on its write, in
  consecutive cycles unless a fill beat comes between them. It starts only
  when no load in E4 will read store data in its lookup cycle. Its entry stays
  valid for forwarding until the write cycle, in which the bank is written and
  the store sent.
- An arriving operation takes the lowest free entry that is not the
  forwarding source of the load in E4, which is the reuse rule of DR-10 for
  this pipeline depth.
- A load that has passed the arrival stage counts as issued until its block
  commits or is flushed, also while it waits for a fill.
- The victim is an invalid way if there is one, else the LRU way, and the LRU
  bit follows hits and fills. A load that misses while the miss register is
  busy waits and replays after the fill.

Left out of the pipeline model
------------------------------

A fill is one beat, because a line is one doubleword here. There is one set,
one miss register and one slice, and the tracker covers only this slice's
stores. A flushed block is not dispatched again, so the model ends its program
there, and the predictor is never cleared. Credits, the spine's queues and the
response path beyond E5 are not modelled, and a response counts as received at
E5.

Findings of the pipeline model
------------------------------

**A drain overtook a miss to its own line.** This is the partial store and
victim program. B0's store (byte 0 of A) arrives. B1's load of B misses, and
its miss takes way 0, A's way, clearing its valid bit. B1's load of A takes
byte 0 from the store, misses for byte 1 and waits, because the miss register
is busy. The fill of B is written, and B0 commits. B1's load of A replays and
misses again, and in its bank cycle it sends the miss for A (victim way 1)
while L2 still holds A without the store. In the same cycle the drain of the
store starts, having found no fill of A outstanding at the start of the
cycle. Its lookup misses, so the store goes to L2 only, behind the miss. The
fill then writes A without the store's byte, and B2's load of A hits and
returns the old byte 0.

The fix: the drain checks for an outstanding fill of its line again in its
lookup cycle, where a miss sent in the cycle it started is visible, and goes
back to waiting if there is one. A store then reaches L2 either before the
miss to its line, and the arbiter holds the miss behind it, or after the fill,
and its drain writes the bank. The rule "a drain to a line whose fill is
outstanding waits for the fill" must therefore be applied at the drain's tag
lookup, not only when the drain is chosen.

Checks of the checks
====================

Each rule below was removed from a model once by hand, and the model reported
the failure named. The first six were removed from the message model and the
rest from the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - rule removed
     - failure reported
   * - arbiter holds a miss behind a store to its line (DR-4)
     - a committed load differs from sequential execution
   * - violation report ahead of the arrival report (DR-6)
     - a committed load differs from sequential execution
   * - purge of an inactive slot's items (first finding)
     - report of an old block accepted by the spine
   * - drain waits for a fill of its line
     - a committed load differs from sequential execution
   * - overflow for the youngest block, arrival included (DR-3)
     - deadlock
   * - commit only after stores arrived (DR-6)
     - a committed load differs from sequential execution
   * - entry reuse after pending reads (DR-10)
     - store data read collides with a write
   * - victim valid cleared at the miss (DR-18)
     - drain writes a way that holds another line
   * - replay for a further store (DR-1)
     - a committed load differs from sequential execution
   * - replay instead of waiting for the drain (DR-1)
     - deadlock
   * - covered slots in the broadcast (DR-2)
     - a load predicted dependent was violated
   * - violation report for a late store
     - a committed load differs from sequential execution
   * - drain re-check at lookup (second finding)
     - a committed load differs from sequential execution

Testbench cases
===============

Each counterexample is a directed case of the testbench. The cases of the
design review keep their names. The two findings add these.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - case
     - stimulus
     - expected
   * - ``mc1_stale_item_two_dispatches``
     - A load of slot s answered in slice 0 while responses of the other three
       slices to the same port hold it in the response buffer, and a store of
       s whose arrival report is in flight. Flush s, dispatch it again when
       ``blk_ready`` rises, flush it again, dispatch it a third time with the
       same block, and hold its store back 20 cycles.
     - exactly one response for the third block's load, with its own value,
       no stores-arrived event before the store is sent, and the L2 write
       stream in token order
   * - ``mc2_drain_miss_same_line``
     - Set 0 holds A in the LRU way and C in the other. A partial store to A
       in the head block, then in the next block a load of B to set 0 and a
       load of A. Commit the head so that its drain starts in the cycle in
       which the load of A sends its miss, sweeping the commit over 10
       cycles. A third block loads A.
     - the third block's load of A returns the store's byte, and L2 receives
       the store after the miss

Decisions for the specification
===============================

The models rest on the following rules, which the specification must state.
The first two are fixes of the findings above.

- While a slot is inactive, every buffer that can hold its items invalidates
  them, and ``FLUSH_CLEAN`` outlasts the longest path to such a buffer, so no
  item lives through a dispatch of its slot. The 1-bit generation is not
  enough on its own.
- A drain checks for an outstanding fill of its line in its tag lookup cycle,
  including a miss sent in the cycle before.
- Each slice's arrival, violation, overflow, drain and miss reports reach the
  spine in the order they were made, with a violation ahead of the arrival of
  the store that raised it. The arbiter's same-line check then covers every
  store in the drain queues, and no store to a line can follow a miss to it,
  because the slice holds drains to a line with a fill outstanding.
- At a full queue the overflow is reported once per named block in each
  slice. The arrival is dropped when its own block is named, and otherwise
  waits in the request buffer until the flush frees the entries.
- The slot state reaches a slice before the first operation of a newly
  dispatched block, and the head slot before an operation of a block that
  reuses a freed slot (two registers against four cycles from dispatch to the
  arrival stage).
- A load counts as issued from its first pass through the arrival stage, also
  while it waits for a fill, and it searches the queue again when it replays
  after the fill.
- Load entries are freed at their block's commit, and a committed block's
  loads have all answered by then.
- The bank port priority, replay order, drain timing, entry choice and victim
  choice of the pipeline model's decisions above.
