=========================
Estella-LSQ specification
=========================

Estella-LSQ is the load-store queue and L1 data cache of one compute array in
a dataflow spatial accelerator, which carries sixteen of them. Four identical
slices each hold a share of the queue and an 8 KB two-way write-through bank.
A central spine connects them to the compute array in the north, to L2 and the
AXI4-Lite bus in the south, and to each other. Memory operations are
interleaved across the slices on line address, so every access to one line
meets one slice, and program order is checked in that slice from the
operation's 8-bit token. The scheme follows the distributed,
address-interleaved data tiles of the TRIPS prototype in *Distributed
Selective Re-Execution for EDGE Architectures* (section 3.3, The TRIPS
Processor, and section 3.3.2, Dependence Prediction in the DT). Selective
re-execution is not implemented. A violation is reported, and the compute
array flushes the block.

The ports and registers, and what is seen at them, are specified in
*Estella-LSQ interface*. The design is implemented in ASAP7 at 0.9 GHz.

Levels
======

The design has two levels. The slice is hardened once and placed four times,
and the spine is the top level's own logic.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 34 10 10

   * - level
     - module
     - sign-off configuration
     - contents
     - cells
     - macros
   * - top
     - ``lsq_top``
     - ``signoff/lsq_top.toml``
     - ``lsq_spine``, ``u_slice0`` to ``u_slice3``
     - 43,054 of its own, placed (``release-3``)
     - 28 in the slices
   * - slice
     - ``lsq_slice``
     - ``signoff/lsq_slice.toml``
     - queue, age matrix, comparators, predictor, bank
     - 37,705 placed (``release-2``, as ``slice-run-8``)
     - 7

The cell counts replace the plan's and are derived in `Sizes and margins`_.
Each level's limits stand in ``signoff/NAME.limits.toml``. Slice k owns every
line whose address bits [7:6] equal k.

.. list-table:: Parameters in ``lsq_pkg``
   :header-rows: 1
   :widths: 22 10 68

   * - parameter
     - value
     - meaning
   * - ``LSQ_ENTRIES``
     - 32
     - queue entries of one slice, 32 to 48
   * - ``PORTS``
     - 4
     - request and response ports
   * - ``SLICES``
     - 4
     - slices
   * - ``SLOTS``
     - 8
     - blocks in flight
   * - ``BLOCK_OPS``
     - 32
     - operations of one block at most
   * - ``REQUEST_CREDITS``
     - 6
     - request buffer entries of one slice
   * - ``RESPONSE_CREDITS``
     - 8
     - spine response buffer entries for one slice
   * - ``DRAIN_CREDITS``
     - 4
     - spine drain queue entries for one slice
   * - ``MISS_CREDITS``
     - 2
     - spine miss queue entries for one slice
   * - ``FLUSH_CLEAN``
     - 8
     - cycles of ``blk_ready`` low after a flush

``LSQ_ENTRIES`` stays at 32 after the first synthesis, for the reason given in
`Queue entries`_.

Data flow
=========

An operation accepted on a request port enters that port's ingress queue. The
request crossbar tags it with its slot's generation bit and sends it to the
slice that owns its line, where it is registered, reads the dependence
predictor with its hash, and waits in the request buffer for the arrival
stage. There its token is compared with every valid entry, its doubleword and
mask are matched against every entry, and it is written into the queue. A load
predicted independent reads the bank and the store data macro at once, merges
the bytes of the youngest older overlapping store over the bank's data, and
sends its response to the spine, where the response crossbar returns it to its
port. A store writes its data
into the store data macro and reports its arrival to the spine.

The spine's store tracker counts arrived stores against each block's store
mask and broadcasts the oldest store not yet arrived, which predicted-dependent
loads wait for. When every store of a block has arrived, the commit sequencer
sends the stores-arrived event. At commit each slice drains the block's stores
in token order into its bank and on to the spine's L2 arbiter, which sends
them to L2 in global token order. Load misses go to L2 through the same
arbiter, and the fill beats come back by id to the slice that asked.

Spine
=====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - ingress queues
     - ``lsq_ingress``
     - One per port, 4 entries written from the pins into the lowest free
       entry, with the age order of the entries kept. Operations of a slot
       not in flight are dropped on acceptance, and an entry leaves as soon
       as its slot leaves flight. A flag (``accepted``) registers the port's
       handshake for ``OPERATIONS``.
   * - request crossbar
     - ``lsq_request_xbar``
     - Each cycle matches ports to slices by credit, round robin over the
       ports for each slice. A port offers its oldest entry for each slice,
       so a blocked slice does not hold the others, and operations of one
       port to one slice keep their order. The slot's generation bit is
       attached here.
   * - response crossbar
     - ``lsq_response_xbar``
     - An in-order buffer of 8 entries for each slice, returned by credits,
       and the four port output registers, each served round robin over the
       slices.
   * - store tracker
     - ``lsq_store_tracker``
     - Holds each slot's store mask and arrived mask and searches in one
       cycle for the oldest store not yet arrived, which it broadcasts with
       the slots that its search covered.
   * - commit sequencer
     - ``lsq_commit_seq``
     - Registers the block commands, and holds slot states, generation bits,
       head and tail and the block events.
   * - L2 arbiter
     - ``lsq_l2_arbiter``
     - Merges misses and committed stores onto the L2 request channel, stores
       in global token order, holds a miss behind a waiting store to its line,
       keeps the epoch and routes fill beats by id.
   * - counters
     - ``lsq_spine_counters``
     - Event and load counters, the operation and cycle counters, and the
       registered ``CTRL`` and ``CMD`` signals toward the slices.
   * - AXI4-Lite registers
     - ``lsq_axi_regs``
     - Control and command registers, and the read path of status and
       counters.
   * - pickers
     - ``lsq_spine_pick``
     - Selects the first request at or after a given position, for round
       robin and for the oldest slot from the head.
   * - wrappers
     - ``lsq_sync``, ``lsq_clock_gate``
     - Synchronizers and clock gates.

The generation bit is attached in the crossbar rather than stored with each
ingress entry. The two are equivalent, because an entry lives only while its
slot stays in flight. ``req{p}_ready`` is a register and can rise in the cycle
in which an entry frees.

Commands and events
-------------------

The commit sequencer registers every block command at the pins and acts on it
one edge later. An operation is therefore in flight when its block's dispatch
was accepted at an earlier edge. The sequencer ignores a command that breaks
the rules of the interface:

* a commit that does not name the head, comes before the head's stores-arrived
  event or repeats an accepted commit
* a dispatch that does not name the tail or names a slot in flight
* a flush that names a slot not in flight or the head while it commits

Every accepted flush, ignored or not, counts in ``FLUSHES`` and holds
``blk_ready`` low for ``FLUSH_CLEAN`` cycles.

At most one event is sent a cycle. A violation or overflow goes first, then the
committed event, then stores-arrived events, oldest slot first. The reports of
the four slices are registered, and when several name blocks in one cycle only
the oldest named block is kept, because its flush removes the others. The
event register re-checks its slot in every cycle and drops an event whose
block has left flight. Each slot is named by at most one violation or overflow
per dispatch, so the violation and overflow counters hold no repeats.

The stores-arrived path through the tracker is one register longer than the
violation path, and violations have priority. A violation report that reaches
the spine up to one cycle after the arrival report of its store is therefore
still sent ahead of the block's stores-arrived event.

The committed event is raised in the cycle in which the last slice's
registered ``drain_done`` arrives, provided L2 has accepted the block's last
store. A block without stores gets it within 8 cycles of its commit.

L2 arbiter
----------

When misses and stores both wait and neither is held, the arbiter alternates
between them, and it serves the slices' misses round robin. The first store
LSID of a committing block is searched one cycle after the commit, to keep the
store mask lookup and the search in separate cycles. A drain queue entry that
does not belong to the committing block is dropped and its credit returned. A
miss is held only by the stores to its line that were already in its slice's
drain queue when the miss arrived.

``l2_req_ready`` drives the load enable of the request output register
directly, which is a path from the pin to a register. Fill beats pass a
register at the pins and then a register for each slice, and the epoch is
checked at the second.

Counters and registers
----------------------

The counters live in the core domain and count registered event pulses. A
``CMD`` write is a pulse of one ``axi_clk`` cycle, and the core takes its
first ``clk`` cycle. The write handshake leaves at least one idle cycle
between two writes, so each command acts once. A counter clear written at
``axi_clk`` edge A clears the counters at the next ``clk`` edge, together
with every event driven at ``clk`` edge A or earlier. Each slice pulses
``stat_hit`` with every response whose last bank lookup hit and ``stat_miss``
with every miss it sends. ``STATUS[15:8]`` is the mask of slots in flight.

``OPERATIONS`` counts the operations accepted on the request ports, and
``CYCLES`` adds one at every ``clk`` edge out of reset. Each ingress queue
registers its port's handshake in a flag (``accepted``) beside the port buffer,
and the counter block registers the four flags once more, counts them and adds
the count, so an operation accepted at ``clk`` edge t reaches ``OPERATIONS`` at
edge t+2. The flag sits at the port because ``req2_valid`` into its ingress
entry is the top's worst setup path (+1.6 ps in ``release-5``), the counter
block lies some 200 um south by the AXI registers, and the flag adds only one
gate input to ``req{p}_valid`` next to its port buffer. The flag has no reset,
because ``req{p}_ready`` is low throughout a core reset and the counter block's
own stage is reset. Both clear with the other counters and wrap at 2^32.
``command_seen``, the register that finds the first core cycle of a ``CMD``
pulse, leaves a core reset set, so that a command written in the last
``axi_clk`` cycles of the reset, which the core still sees as it leaves reset,
has no effect (row CR-3 of *Design review*).

Slice
=====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - input
     - ``lsq_slice_input``
     - Registers every spine signal and the core reset, looks up the
       predictor for each registered request, and holds the request buffer
       (a head register and 5 entries) returned by credits.
   * - queue
     - ``lsq_queue``
     - ``LSQ_ENTRIES`` entries with token, generation, doubleword address,
       mask, hash and state, the arrival stage and the replay register.
   * - age matrix
     - ``lsq_age_matrix``
     - The upper triangle of the entries' age order, written from the token
       compare at allocation.
   * - age selects
     - ``lsq_slice_age_select``
     - The youngest older overlapping store, the oldest younger issued load,
       and the oldest entry to replay or drain, each found through the age
       matrix.
   * - predictor
     - ``lsq_dep_predictor``
     - 1,024 one-bit entries indexed by the hash, set by a violation in this
       slice, cleared every 65,536 cycles when enabled and by command.
   * - store data
     - ``lsq_store_data``
     - The 64x64 two-port macro behind its wrapper, one row per entry, with a
       bit write mask formed from the byte mask.
   * - bank
     - ``lsq_cache_bank``
     - Tag and data macros behind their wrappers, valid and LRU flip-flops,
       hit and way select, read-modify-write.
   * - misses
     - ``lsq_miss_unit``
     - Two line misses, each filled in eight beats.
   * - drain
     - ``lsq_drain``
     - Drains a committed block's stores in token order to the bank and the
       spine.

The slice registers the core reset once more, so it leaves reset one cycle
after the spine. The age matrix holds the upper triangle only (496 bits at 32
entries), without reset, and an entry's bits are written at its allocation.
The relative order of two tokens in flight does not change when the head
moves, so the bits stay correct until the entry is freed. Slot order is taken
from the registered ``head_slot``. The predictor follows the 1,024-entry
one-bit predictor of the TRIPS data tile, but is cleared on a cycle count
rather than a block count.

The request buffer holds the 6 requests of the request credits in a head
register and five entries behind it. ``req_credit`` is a registered pulse,
sent when an operation leaves the buffer for the arrival stage or is dropped
there.

Spine to slice
==============

Every signal between the spine and a slice is registered at both ends.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 8

   * - group
     - signals
     - direction
     - width
   * - request
     - ``req_valid``, ``req_store``, ``req_addr[31:3]``, ``req_data[63:0]``,
       ``req_mask[7:0]``, ``req_token[7:0]``, ``req_gen``, ``req_hash[9:0]``,
       ``req_port[1:0]``
     - to slice
     - 124
   * -
     - ``req_credit``
     - to spine
     - 1
   * - response
     - ``rsp_valid``, ``rsp_port[1:0]``, ``rsp_token[7:0]``, ``rsp_gen``,
       ``rsp_data[63:0]``
     - to spine
     - 76
   * -
     - ``rsp_credit``
     - to slice
     - 1
   * - slot state
     - ``slot_active[7:0]``, ``slot_gen[7:0]``, ``head_slot[2:0]``
     - to slice
     - 19
   * - tracker
     - ``oldest_valid``, ``oldest_token[7:0]``, ``covered[7:0]``
     - to slice
     - 17
   * - store arrival
     - ``arr_valid``, ``arr_token[7:0]``, ``arr_gen``
     - to spine
     - 10
   * - violation and overflow
     - ``evt_valid``, ``evt_overflow``, ``evt_token[7:0]``, ``evt_gen``,
       ``evt_hash[9:0]``
     - to spine
     - 21
   * - commit
     - ``commit_valid``, ``commit_slot[2:0]``
     - to slice
     - 4
   * - drain
     - ``drain_valid``, ``drain_addr[31:3]``, ``drain_data[63:0]``,
       ``drain_mask[7:0]``, ``drain_token[7:0]``, ``drain_gen``,
       ``drain_done``
     - to spine
     - 112
   * -
     - ``drain_credit``
     - to slice
     - 1
   * - miss
     - ``miss_valid``, ``miss_addr[31:6]``, ``miss_id``
     - to spine
     - 28
   * -
     - ``miss_credit``
     - to slice
     - 1
   * - fill
     - ``fill_valid``, ``fill_data[63:0]``, ``fill_miss``, ``fill_last``
     - to slice
     - 67
   * - configuration
     - ``cfg_pred_en``, ``cfg_pred_auto``, ``cfg_pred_clear``
     - to slice
     - 3
   * - counts
     - ``stat_hit``, ``stat_miss``
     - to spine
     - 2
   * - clock, reset, scan
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - to slice
     - 12
   * -
     - ``scan_out[7:0]``
     - to spine
     - 8

The total is 507 signals a slice.

Credits
-------

Four channels are flow-controlled by credits. The sender keeps a counter,
loaded with the receiver's depth at reset, that a transfer decrements and a
credit pulse increments, and it sends only while the counter is above zero.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - channel
     - sender
     - credits
     - credit returned when
   * - request
     - spine
     - 6
     - an operation leaves the slice's request buffer, or is dropped there as
       stale
   * - response
     - slice
     - 8
     - a response leaves the spine's buffer for this slice, or is dropped there
       as stale
   * - drain
     - slice
     - 4
     - a store leaves the spine's drain queue for this slice, to L2 or dropped
   * - miss
     - slice
     - 2
     - a miss leaves the spine's miss queue for this slice

The request loop is 5 cycles. It runs through the slice's credit register, the
crossbar's credit input and counter registers, the request register toward the
slice and the slice's input register. The response loop is 7 cycles. The slice
reserves a response credit when a load first passes the arrival stage and
holds it from E3 to E5, and the credit then returns through the spine's buffer
and the credit registers. A load that waits gives its credit back a cycle
after its pass, and a pass abandoned at E5 gives it back there. Replays are not
picked while no response credit is free.

Generations and flush
---------------------

Each slot has a generation bit that toggles at dispatch. ``slot_active`` and
``slot_gen`` carry the commit sequencer's state of every slot to the slices in
every cycle. Every operation, entry, response, arrival report, violation report
and drain carries ``{slot, generation}``, and one whose slot is not active or
whose generation differs is dropped. This is the flush. The spine applies the
same test to every report it receives and to its own queues, so nothing of a
flushed block reaches a port from the second edge after the flush.

Every buffer that can hold an item of a slot drops it, or marks it stale, in
any cycle in which the slot is inactive. These are the ingress entries, the
slice's request buffer, queue entries and replay register, the spine's
response buffers and its event register. The stale bit is sticky, so a later
dispatch that restores the generation bit cannot revive the item. A stale
request or response is dropped when it reaches the head of its buffer, and its
credit is returned. No item therefore lives through a dispatch of its slot,
and a one-bit generation suffices, because it only has to tell apart the items
in the fixed pipeline stages between those buffers.

``blk_ready`` stays low for ``FLUSH_CLEAN`` (8) cycles after a flush, which
covers the longest path from the commit sequencer to any of these buffers. A flush accepted at edge t reaches the spine's
slot state at edge t+1 and the slices' registered copy at edge t+2. The
earliest dispatch of the same slot is accepted at edge t+9 and reaches them at
edges t+10 and t+11. Every buffer and every stage between them therefore sees
the slot inactive for at least 9 cycles before it can be active again.

The slot state reaches a slice two edges after a dispatch, and the first
operation of the block reaches its arrival stage four cycles after the
dispatch at the earliest. The slot is therefore active in the slice before
the first operation arrives, and the head slot is current before an operation
of a block that reuses a freed slot.

Tracker broadcast
-----------------

A store counts as arrived only when its slice reports it on ``arr_valid``,
after it has been written into the queue and checked, never when it passes the
ingress. The tracker searches the slots in flight for the oldest store whose
mask bit is set and whose arrived bit is not, and broadcasts
``oldest_valid``, ``oldest_token`` and ``covered``, the set of slots in flight
in the state that it searched. ``oldest_valid`` 0 means that no covered slot
has a store unarrived. The search takes one cycle, and an arrival report
registered by the spine at edge e shows in the broadcast at the slice's input
register at edge e+3.

A late broadcast is conservative for arrivals, which only shrink the set, but
not for a slot dispatched after the state that it searched. A waiting load of
an uncovered slot is therefore treated as having an older store unarrived.
When a load's slot is covered, every older slot is covered too, because older
slots were dispatched before it. A waiting load proceeds when its slot is
covered and either ``oldest_valid`` is 0 or ``oldest_token`` is younger than
the load.

Reports
-------

Every report channel from a slice to the spine (arrival, violation, overflow,
drain and miss) has the same latency, a register in the slice and one in the
spine, so the spine sees a slice's reports in the order in which they were
made. A store's arrival report and its violation report, when it has one,
leave the slice in the same cycle. The arbiter's same-line check then
covers every store in the drain queues, and no store to a line can follow a
miss to it, because the slice holds a drain to a line with a fill outstanding.
An overflow report carries ``{slot, 0}`` as its token, hash 0 and the slot's
current generation.

Commit and drain
----------------

A commit is a ``commit_valid`` pulse naming the head's slot. Each slice drains
its stores of that block in LSID order. A drain looks up the tag, writes the
data macro when the way it hit is still valid at the write (by
read-modify-write where the mask is partial), and then sends the store on the
drain channel. When a slice has sent every store of the block, or at once when
it holds none, it pulses ``drain_done``. The L2 arbiter knows the next LSID
from the block's store mask and takes that store from whichever slice
presents it. The committed event is sent, and the slot freed, after L2 has
accepted the block's last store and all four slices have pulsed
``drain_done``.

A drain takes about 6 cycles a store. Its fields stay on the output registers
until the next store is read, and the bytes of ``drain_data`` outside the mask
carry bank data, which L2 ignores.

Misses and fills
----------------

A slice sends a miss on ``miss_valid`` with the line address and the index of
its miss register. The spine forms ``l2_req_id`` from the epoch, the slice
number and ``miss_id``, and a write's id from the epoch, the number of the
slice that drained it and 0. It routes each fill beat of the current epoch to
the slice in the id, with ``fill_miss`` naming the register, and drops beats of
the other epoch.

The epoch bit toggles at the first edge after the core reset synchronizer
releases. It is cleared only while both synchronized resets are low, which
needs ``axi_rst_n`` in the core domain through a third ``lsq_sync``.

Ordering rules
==============

Arrival stage
-------------

The arrival stage completes in one cycle for every arriving or replayed
operation. It compares the token with every valid entry and writes the new
age-matrix bits, matches the doubleword and mask against every entry, selects
the youngest older overlapping store for a load, and for a store selects the
oldest younger issued load that overlaps it. The entry, and a store's row of
the store data macro, are written at the end of the same cycle, so the next
operation sees them.

One operation passes the stage per cycle. A load's next pass goes first, then
the oldest entry ready to replay, then a new operation from the request
buffer. Replay picks wait while the drain uses the shared entry read port. A
load stalls in the stage while a fill beat or a drain uses the bank, and a new
operation stalls while the queue is full.

Forwarding and replay
---------------------

A load predicted independent reads at once. It takes the bytes of the youngest
older overlapping store and the rest from the bank. If an older store covers
some of the bytes still missing, the load replays once for each further store,
and each pass takes the youngest older store that overlaps the bytes still
missing. A load never waits for a drain. A load served by the bank alone or by
one store meets the latency of `Pipeline and latency`_.

One register in each slice holds the bytes that a load has gathered over its
passes. A second load that needs a further pass while the register is held
starts again from its first pass. The register is dropped in any cycle in
which its slot is inactive or its generation differs.

Predictor and dependent loads
-----------------------------

The predictor is read with the hash when the request is registered into the
slice, and the bit travels with the request while it waits in the request
buffer. Replays do not read it again. A load predicted dependent is held in
its entry until the tracker broadcast shows no older store unarrived, and is
then replayed through the arrival stage. With ``cfg_pred_en`` low every load
is predicted independent, and violations still train the predictor from the
registered report.

A clear takes every bit to 0 in one cycle and wins over a violation's training
in the same cycle. A clear by command lands one edge after the command reaches
the slice. With ``cfg_pred_auto`` high the predictor is also cleared every
65,536 cycles, counted from the slice's own reset.

Violations
----------

A store that finds an issued younger overlapping load reports a violation for
the oldest such load, with its token and hash, and sets the predictor bit at
that load's hash. A load has issued from its first pass through the arrival
stage while predicted independent, or from its first pass after waiting, until
its block commits or is flushed. It counts as issued while it waits for a
fill, and it searches the queue again when it replays after the fill. A
violation is reported even when the load took the bytes from a store younger
than the arriving one. The flush is unnecessary then but safe, and it trains
the predictor.

Overflow
--------

Any arrival at a full queue reports overflow for the youngest block among the
residents and the arrival, including the arrival's own block. A slice reports
each named block once. It frees the named block's entries at once and drops
its later operations, returning their credits, until the slot goes inactive.
An arrival of the named block is dropped, and any other waits in the request
buffer until an entry is free. A block holds at most 32 operations, so with 32
or more entries the oldest block always fits and an overflow never names the
head. Entries waiting for reuse do not count as full, and the arrival waits in
the request buffer for them.

Flush
-----

A flush removes the block's entries in every slice, its operations in the
ingress queues, request buffers, replay registers and pipelines, and its
responses that have not reached a port, as described in `Generations and
flush`_. Fills of its misses complete and install their lines. The slot is
dispatched again only after ``blk_ready`` rises.

Drain and entry reuse
---------------------

Load entries are freed when the commit pulse of their block reaches the slice,
and a committed block's loads have all been answered by then. Store entries
are freed when the drain sends them on the drain channel, after their bank
write. A freed entry is not allocated in the cycle after its release, so a
store data read launched before the release completes before a new store
writes the row, to avoid a forwarding load reading the new store's data.

The bank has one port a cycle for the tags and data of both ways. A fill beat
takes it first, then the drain, then a load. A drain spends one bank cycle on
its lookup and, when it hits, one on its write. Where the mask is partial, the
lookup also reads the data macro and the write merges the store's bytes into
it.

Misses
------

The bank is write-through without write-allocate. A load that misses takes a
free miss register when its set has no miss outstanding, and the miss is sent
in the cycle in which the register is taken. The victim is the LRU way, or the
invalid way when only one way is valid, and its valid bit is cleared at the
same edge, before any beat can arrive. The LRU bit follows load hits and fills,
not drains.

A load that missed waits for its own fill. A load to a line with a fill
outstanding waits for that fill, a load that misses in a set with a fill
outstanding waits for the set's fill, and a load that finds both miss
registers busy waits for either. Waiting loads replay when the fill completes.
Fill beats take the bank first and are always accepted. The tag and valid bit
are written with the last beat.

A miss to a line is not sent while the drain holds a store to that line, from
reading the store until sending it. The drain checks for an outstanding fill
of its line at its tag lookup, including a miss sent in the cycle before, and
waits there until the fill completes. It then writes the filled line and L2.
After its lookup the drain watches the way it hit, and if a miss clears that
way before the write, the store goes to L2 only. The L2 arbiter holds a miss
behind the stores to its line already waiting in the drain queue, and L2
serves its channel in order. A read of a line therefore never overtakes a
committed store to it, and a fill always holds every committed store to its
line.

Pipeline and latency
====================

An uncontended cache-hit load predicted independent, with edges counted from
the one that accepts it:

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - edge
     - where
     - what
   * - E0
     - spine ingress
     - accepted into the ingress queue
   * - E1
     - spine crossbar
     - matched to its slice and registered toward it
   * - E2
     - slice input
     - registered in the slice, predictor read
   * - E3
     - slice arrival
     - compare, select and entry write, tag and data macro addresses
       captured
   * - E4
     - slice bank
     - tag compare and way select registered, store data macro address
       captured
   * - E5
     - slice merge
     - forwarded bytes merged and the response registered at the slice output
   * - E6
     - spine response
     - registered in the spine
   * - E7
     - spine port
     - through the response crossbar, ``rsp{p}_valid`` high from this edge

Every slice has the same stages, so the latency is 7 cycles from each, against
the specification's limit of 11. No station is planned on the broadcasts or
the response gather. The four spare cycles allow one more register on each leg
to the farthest slice if placement needs it.

Throughput
----------

Each slice's arrival stage takes one operation per cycle. The request loop is
5 cycles and the response loop 7, as set out in `Credits`_, so 6 request
credits and 8 response credits let a slice take an operation and send a
response in every cycle. The plan's 4 credits over a loop of up to 6 cycles
would have capped a slice at 0.67 operations a cycle and four slices at 2.67
before matching losses.

With cache-hit loads spread at random over the slices on all four ports, the
crossbar's per-slice offers sustain about 3 operations a cycle, against the
specification's 2.4. A plain first-in, first-out ingress would be bounded by
head-of-line blocking at 2.62. The workload run of the testbench prints
``FIGURE load_throughput`` and the latency run prints ``FIGURE hit_latency``.

With every load missing, a slice is bound by its two miss registers and the
fill time of L2, about one operation in 31 cycles against the testbench's L2
model.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - 10 ns
   * - ``axi_clk``
     - port ``axi_clk``, ``clk`` divided by 2, rising edges aligned
     - 2.222 ns
     - 10 ns

The chip's clock generator divides ``clk`` and supplies both, so the AXI domain
gets its clock at the boundary and the two domains are synchronous. Paths
between them are timed, not synchronized. Only the AXI registers in the spine
are on ``axi_clk``, and the slices have ``clk`` only. The ``axi_clk`` tree is
given the insertion delay of the ``clk`` tree, so that the paths between the
domains need no hold buffers for tree skew. The flow adds buffers at the root
of the ``axi_clk`` tree until its mean arrival at the spine's registers is
within 10 ps of that of ``clk``.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pin. Each passes a two-stage ``lsq_sync``
in its own domain, and every flip-flop takes a synchronous reset from it or
none, because ASAP7 has no scan flip-flop with an asynchronous reset. The spine
registers the core reset once more before it reaches each slice, and the slice
registers it again. A third ``lsq_sync`` brings ``axi_rst_n`` into the core
domain, where it clears the epoch bit while both resets are asserted. The
valid and LRU bits and the predictor are flip-flops, so a reset clears them in
one cycle.

After a reset the readies of each domain rise at the 3rd edge of its clock,
after the two synchronizer stages and the ready register, as given in section
Resets of *Estella-LSQ interface*. The slices leave reset later than the spine
but before the first operation can reach them.

The ingress entries, the response buffer entries, the drain and miss queue
entries, the tracker's store masks and the L2 request output register are
clocked through ``lsq_clock_gate`` and have no reset, because each is
qualified by a valid bit that has one. The age matrix has no reset either.

The modes are ``func`` and ``shift``. Scan is full, with muxed scan
flip-flops, driven by ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``. Each slice has 8 chains, declared in its RTL so that its LEF and
RTL agree. The spine has 6 chains on ``clk`` and 2 chains of its own for the
AXI-domain flip-flops, and every chain reaches a top-level port. In ``shift``
both clock ports carry the 100 MHz scan clock, ``scan_en`` and ``test_mode``
are 1, and every ``lsq_clock_gate`` passes the clock through its test enable,
which is driven from ``test_mode``. Each chain takes the flip-flops of one
band of its level in order of location, and the flip-flops behind one clock
gate follow each other in it, so that a chain steps between the free tree and
a gated branch only where such a group begins or ends.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - macro
     - a slice
     - use
     - organisation
   * - ``fakeram_256x64``
     - 4
     - data
     - Way w in macros 2w and 2w+1, selected by address bit 13. Row
       ``{addr[12:8], addr[5:3]}``.
   * - ``fakeram7_64x21``
     - 2
     - tags
     - One per way, row ``addr[13:8]``. Tag ``addr[31:14]`` in bits [17:0],
       bits [20:18] written as zero.
   * - ``fakeregfile_64x64``
     - 1
     - store data
     - Row is the queue entry. One write and one read port.

The 64-byte line gives 64 sets in each 4 KB way. Address bits [7:6] choose the
slice and take no part in the set. A load reads both ways' tag macros and the
data macro of each way that address bit 13 selects, and picks the way one
cycle later. The data macros have no write mask, so a partial store costs a
read and a write. The platform's ``fakeregfile`` model has the wrong ports and
is replaced by the project's own model of the same size. Every macro is behind
its wrapper (``lsq_sram_256x64``, ``lsq_sram_64x21``, ``lsq_regfile_64x64``).
The macros sum to 3,166 um2 a slice.

Floorplan
=========

The die is a rectangle of 389.4 by 243.7 um, 1.6 to 1, with the spine
running north to south between two columns of slices. Each slice is 140.7 by
117.9 um, the spine is 108 um wide, and a 7.85 um channel separates the
northern and southern slices.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20

   * - instance
     - place
     - orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - north-east
     - MY
   * - ``u_slice2``
     - south-west
     - MX
   * - ``u_slice3``
     - south-east
     - R180

One LEF serves all four. Its pins lie on the spine-facing edge only, on M4 and
M6, clustered toward the LEF's south end, so that after the flips every copy's
pins sit near the die's horizontal centre line. A pin order file fixes their
order along the edge, and the slice and the top both read it. Each slice's
clock pin is inside its cluster.

In each slice the data and tag macros stand in two columns against the outer
edge, one column per way with two data macros and one tag macro. They are
flipped so that their pins face the logic, with a channel for the outer
column's pins. The store data macro sits beside the queue.

The spine places its ingress queues along the north edge, the crossbars,
tracker and commit sequencer in the middle between the four pin clusters, and
the L2 arbiter and AXI registers at the south. The ``clk`` pin is in the middle
of the spine's south edge. The compute-array ports are on the north edge of
the spine, and L2, AXI, clocks, resets and test are on its south edge.

The chip's thermal and process monitor needs a keep-out of 25 by 25 um with a
2 um halo, centred in the spine one third of the die height up from the south
edge. Placement and M1 to M5 routing are blocked over the 29 by 29 um box. It
leaves 39.5 um of spine on each side, beside the lower part of the southern
slices' pin clusters, and signals pass it there or above it on M6 and M7.

Routing and power
=================

Signal routing uses M1 to M6 in the slice and M1 to M7 at the top. M8 and M9
carry power. The slice's supply pins are its M6 straps, and the top drops to
them through M7 straps every 2.7 um over each slice. In the spine the M7
straps are 0.416 um pairs every 16.2 um, joined straight to the M1 and M2 rails
by via stacks, so that the signals passing the keep-out keep most of M3 to M7.
At 5.4 um the straps and their stacks took a quarter of those layers in the
spine, and at 10.8 um the stacks' pads still closed 11% of its M3 and M5
tracks. Where the router can reach a pin only through a stack's pads, the ECO
stage moves the cell beside the strap pair and routes its nets again.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 1% in the slice and 2% at the top. The analysis takes 1.5 mW
for each 256x64 macro and 0.5 mW for each smaller one, 7.5 mW a slice. The top
is fed on M9 at VDD and VSS bumps in a checkerboard, on a 40 um grid centred on
the die (columns at 20, 60, 100, 140 and 180 um either side of the centre, rows
at the centre and 40 and 80 um either side). The south-west bump is VDD, and
the nets alternate along every row and column, 25 bumps each. The outer
columns stand over the slices' outer macro columns, whose current would
otherwise cross 40 um of M8 to the nearest bump. Each pad is 16 um
wide. The M9 straps stand in VSS and VDD pairs every 10 um, so that one pair
lies under every column, with the VDD strap 1 um east of the column and the VSS
strap 1 um west of it, and one pair halfway between two columns. The M8 straps
stand in pairs every 5.4 um. With M8 every 21.6 um and M9 every 20 um the drop
came to 3.87% at the far corner of the south-east slice, because the current
spreads over M6 to M9 from bumps 40 um away. The denser M7, M8 and M9 bring it
to 1.44% in the same analysis of the floorplan with the slices' power alone.

Spare cells
===========

Both levels carry groups of spare cells, so that a fault found after release
can be fixed by a change of metal and vias alone. A group is a small set of
unused gates and flip-flops placed together, with every input tied low through
tie cells of its own and every output left open. An ECO that uses a spare cuts
its inputs off the tie net, wires it into the logic and routes the changed nets
again, and leaves every cell of the base layers where it was.

Group contents
--------------

The kinds follow the cells that each level's netlist uses most and the cells
that the counter ECO of release 1.2 needed. At synthesis the slice's 32,402
cells are 17% flip-flops (``DFFHQNx1``), 14% ``INVx1`` and 8% ``BUFx2``,
followed by ``OA21x2``, ``AO21x1``, ``NAND2x1``, ``AO22x1`` and ``AND3x1``
at 3 to 5% each. The spine's 34,243 cells are 26% flip-flops, 13% ``INVx1``
and 7% ``BUFx2``, followed by ``AO32x1``, ``OAI22x1`` and ``AO21x1``. The
counter ECO copied 774 cells of the new logic, 72 of them flip-flops, into the
routed top, and its repair added 85 buffers, resized 10 cells and moved 2, 859
cells added in all. Its incrementers are built from ``AND3x1``, ``NAND2x1``, ``INVx1``, ``OR3x1`` and ``XNOR2x2``
(the counter unit of the current synthesis has 277 flip-flops, 267
inverters, 161 ``AND3x1``, 103 ``NAND2x1`` and 72 ``XNOR2x2`` among its 1,495
cells). A group therefore holds two flip-flops, two inverters and a buffer
for repair and hold, a strong buffer that takes over part of a load where the
base layers would upsize a driver, two NAND gates and a NOR gate for any
function, and one each of the complex gates that the level uses most, with an
``XNOR2`` for counters and comparators.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 12 12 46

   * - cell
     - slice
     - top
     - use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 2
     - a register, kept as a scan flip-flop so that an ECO can put it on a chain
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 2
     - inversion, a pair as a delay
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
     - repeater, hold delay
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 1
     - a split load in place of an upsize, hold delay
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 2
     - any function
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 1
     - any function
   * - ``AND3x1_ASAP7_75t_L``
     - 1
     - 1
     - decode, incrementer carry
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - 1
     - enable and multiplexer terms
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     -
     - the slice's most used complex gate
   * - ``OAI22x1_ASAP7_75t_L``
     -
     - 1
     - the spine's most used complex gate that fits a group
   * - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - 1
     - counters, comparators
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 4
     - tie cells, at most 8 inputs each

Every spare is LVT, the threshold that timing repair takes on critical paths,
since a fix made in metal cannot change a cell's threshold. A group has 27
inputs in the slice and 28 at the top, so four tie cells take at most eight
each, and each tie net stays inside the group's two rows of about 5 um.
There is no spare clock gate, so a register that an ECO adds takes the free
clock of its group and holds its value through a multiplexer built from the
group's gates. With the flip-flop's inverted output, one such multiplexer
costs two gates (``AO21`` and ``NOR2``), and a second one three (``OA21`` or
``OAI22``, ``NAND2`` and an inverter).

Clocks and scan
---------------

The spare flip-flops are connected to the level's clock ahead of the clock
tree (the slice's ``clk``, and at the top ``clk``, with the second flip-flop
of each group on ``axi_clk`` where an AXI-domain register lies within 24 um),
so that the tree builder balances them with the registers around them. A used
spare then has the skew of its neighbours, and its hold is repaired like
theirs, with the group's buffer or an inverter pair where a short path needs
it. The flip-flops are not marked dont_touch, because the tree builder stops on
a held sink. The gates, tie cells and tie nets are held, so that no repair
resizes, buffers or removes them. A used spare flip-flop on a compute-array
input at the spine's north edge needs the most hold delay, since the ingress
registers there take most of the top's hold buffers, about 2.3 for each input
pin. Its group gives three delays that keep the polarity (the two buffers and
the inverter pair), and the groups of the next tiles more.

The spare flip-flops are inserted after the scan chains are stitched and stay
off them. Their data, scan enable and scan inputs are tied low and their
outputs open. The chains then hold exactly the design's own registers, in the
order and lengths that the hand-off's scan order gives, and the spare check can
show every spare pin tied or open. The cost falls on an ECO that uses a spare
flip-flop. Left off the chains, the new register is not scanned, and the
counter wrap check, which presets counters through the chains, cannot reach
it. An ECO that must keep full scan splices the flip-flop into the chain of
its band in metal, with three connections (its scan input from the previous
flip-flop's output, its output to the next one's scan input, and its scan
enable to ``scan_en``), so that the chain grows by one and the ECO issues its
scan order again. Its clock pin is a load of the tree in both modes.

Grid
----

The groups are placed by the spare stage after global placement, once the
scan chains are stitched (``flow/lsq_slice/spares.tcl`` and
``flow/lsq_top/spares.tcl``, with the common procedures in
``flow/common/spares.tcl``). The extent of the placed logic cells is divided
into whole tiles near the level's pitch, 22 um in the slice and 24 um at the
top. A group stands at the centre of every tile that holds at least 10 logic
cells, and at each tile corner where the tile centred there holds at least 600
cells (800 at the top) of the units that later fixes most likely touch: queue control, the
predictor and the drain in the slice (the queue's own logic without its field
storage and its select networks), and the AXI registers and counters, the
commit sequencer, the store tracker and the L2 arbiter in the spine. A point
that falls on an excluded place moves to the nearest clear place within half a
pitch, or is dropped. The group's cells are placed firm on the rows, one site
apart, clear of taps, and the legalizer moves the logic around them.

No group stands in these places:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - place
     - clearance
   * - macro channels
     - 7 um around every slice macro, which covers the channels under 10 um between the
       macro columns and the 13.6 um gaps between stacked macros
   * - the slice's pin rows
     - 6 um from every signal pin of the east edge
   * - monitor keep-out and halo
     - 1 um beyond the top's 29 by 29 um placement blockage
   * - the spine's M7 strap pairs
     - 0.5 um beside each pair, whose via stacks to the rails left faults with the pins
       of cells under them
   * - between the slices
     - the channels have no rows, and a group keeps 2 um from each slice

A cell at a tile corner lies half a tile from the centre in each direction, 22
um in the slice and about 26 um at the top, and points moved off excluded places
add up to half a pitch. The limits below hold the distance from each logic
cell's centre to the centre of its nearest group, counted in x plus y. The
slice's worst cells are the hold buffers on the macro inputs inside the macro
channels, which no group may enter.

.. list-table:: Spare groups by level
   :header-rows: 1
   :widths: 28 18 18 36

   * - figure
     - slice
     - top
     - run
   * - groups (grid and dense)
     - 36 (25 and 11)
     - 45 (38 and 7)
     - spare stage on the global placement of ``release-7``
   * - cells, tie cells included
     - 612
     - 765
     -
   * - share of the level's logic cells
     - 1.88% of 32,587
     - 2.19% of 34,941
     -
   * - worst distance, limit
     - 45.9 um, at most 50 um
     - 27.0 um, at most 40 um
     -
   * - 95th percentile distance, limit
     - 19.4 um, at most 22 um
     - 20.5 um, at most 22 um
     -

The spares add about 70 um2 of cells to the slice, 0.4 points of its
utilization on the 16,593 um2 outline, and about 87 um2 to the spine. They are
the one class of cells that serves no function of the design, so the cell
tables count them apart. The logic cells that the distances count include the
tree's and repair's buffers once they are placed, so the share falls as those
are added. The spine's 2.19% at global placement is above the plan's 2% by
two groups, which the new slice views' placement added against the 43 of
``spare-trial-1``. Against the 39,538 logic cells of that trial's global route,
after the tree and the hold repair, 765 cells would be 1.93%. The
project's spare check (``make check-spares``) counts each level's spares by
kind, finds every input tied and every output unloaded, and holds the
distances to the limits above.

What the spares serve
---------------------

One group serves a fix of eleven gates without a register, or two enabled
registers with the three or four gates that their multiplexers leave, and a
few neighbouring groups a fix of a few dozen cells. The project's spare check
takes the list of spares that such an ECO used (``SPARES_USED``) and holds
each of them connected and every other spare to the rules above.

These need the base layers, because metal alone cannot make them:

- a change of the size of the counter ECO, whose 859 added cells and 72
  flip-flops exceed the spine's 585 spare gates and flip-flops;
- a fix whose timing closes only with a resized or moved cell, as the counter
  ECO's did with 10 resizes and 2 moves, unless a spare buffer can take over
  the load;
- a fix that adds a logic level to a binding path (the arrival stage, the
  crossbars or the tracker search), since those close in LVT within a few ps
  and a spare is no faster than the cells it would join;
- a clock gate, another threshold or a cell kind that no group holds and the
  group's gates cannot build;
- a new connection to a pin under a via stack of the spine's M7 strap pairs,
  where the ECO stage of a full build would move the cell, which a metal-only
  change cannot do.

Timing budgets
==============

The core clock is timed at SS 0.63 V 100 C and, for hold, also at FF, with
5% OCV derates. Setup uncertainty is 35 ps and hold uncertainty 8 ps. On paths
between ``clk`` and ``axi_clk`` the 10 ps pin skew budget is added to both (45
and 18 ps). At most 25% of cells are SLVT.

.. list-table:: Port budgets at the top
   :header-rows: 1
   :widths: 40 14 14 32

   * - ports
     - edge
     - clock
     - input and output delay
   * - requests, responses, block control, block events
     - north
     - ``clk``
     - 555 ps
   * - L2 request and fill
     - south
     - ``clk``
     - 450 ps
   * - AXI4-Lite
     - south
     - ``axi_clk``
     - 890 ps

Budgets are input and output delays against the mean clock arrival at the
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
sees 4 fF.

Every signal between spine and slice is registered at both ends. The first
slice budget gives the outside 65% of the period (0.722 ns) and the slice 35%
(0.389 ns), the same for all four copies, so one budget set holds on both
sides of the spine. It is revised once, from the first flat run. The slice's
views are written one corner per session from an SDC without
``set_driving_cell``, because the timing model would otherwise count the
driver into every arc and clock the spine late against the slices. The top
tree balances the slices' registers with the spine's. The timing model gives
only the shortest and longest clock paths behind the slice's pin (214 and
274 ps at SS in ``slice-run-6``), and the tree builder balances the pin to the
longest. The flow therefore delays each slice's pin, where needed, until the
pin's arrival plus the slice's mean register latency (308.3 ps at SS) is
within 10 ps of the spine's mean arrival. In ``release-3``, as in
``top-run-6``, three slices needed no delay and stand within 6 ps of the
spine's mean arrival of 551.7 ps, while ``u_slice3``, just over 10 ps early,
took one delay buffer and stands 45 ps late. The step is a whole buffer. A rule
that keeps a buffer only where it brings the registers nearer the mean was
tried with the strap columns in ``release-2`` and taken out with them, since
that top failed on clock slew for another cause.

Each clock gate's subtree is buffered at every branching point of 20 um or
more, and the tree step stops if a net below a gate drives more than 8
buffers or spreads them over 60 um, because an unbuffered net of 71 by 34 um
below an ingress entry's gate clocked its registers about 210 ps late in the
routed top. In the slice, each memory's clock pins hang on the nearest
register leaf after the tree, through a buffer of their own beside that
leaf's buffer.

The paths expected to bind are the arrival stage (about 22 logic levels, which
closes in LVT and not in RVT at SS, with little margin at 48 entries), the
crossbar match with its 16-to-1 data multiplexer, the response crossbar into
the port registers, and the tracker's search over 256 tokens in one cycle.
``l2_req_ready`` reaches the load enable of the L2 request output register
within its 450 ps budget.

Sizes and margins
=================

The plan gave the slice 24,000 placed cells and the spine 14,000 of its own.
The first synthesis of the RTL gives the counts below. They are synthesis
figures, and placed figures come from the layout runs. No function was cut to
meet the plan's sizes, and no logic was added to reach them.

.. list-table:: Slice cells after synthesis
   :header-rows: 1
   :widths: 40 36 24

   * - unit
     - module
     - cells
   * - queue
     - ``lsq_queue``
     - 10,077
   * - age matrix
     - ``lsq_age_matrix``
     - 2,047
   * - age selects
     - ``lsq_slice_age_select``
     - 2,049
   * - predictor
     - ``lsq_dep_predictor``
     - 3,813
   * - bank
     - ``lsq_cache_bank``
     - 2,226
   * - input
     - ``lsq_slice_input``
     - 1,840
   * - drain
     - ``lsq_drain``
     - 1,033
   * - misses
     - ``lsq_miss_unit``
     - 629
   * - clock gates
     - ``lsq_clock_gate``
     - 70
   * - macros
     - wrappers
     - 7
   * - slice
     - ``lsq_slice``
     - 23,806

The slice has 23,806 cells after synthesis, 5,616 of them flip-flops. The
queue with its age matrix and selects takes 14.2k cells against the plan's
10,000 for that group. The predictor takes 3.8k against 2,500, because a table
of 1,024 one-bit flip-flops needs 1,024 flip-flops, their update gates and a
read multiplexer of about 1,400 cells. The placed count is given in
`Placed sizes`_.

.. list-table:: Spine cells after synthesis
   :header-rows: 1
   :widths: 40 36 24

   * - unit
     - module
     - cells
   * - ingress queues, 4 of 732
     - ``lsq_ingress``
     - 2,928
   * - request crossbar
     - ``lsq_request_xbar``
     - 5,016
   * - response crossbar
     - ``lsq_response_xbar``
     - 4,957
   * - store tracker
     - ``lsq_store_tracker``
     - 3,152
   * - commit sequencer
     - ``lsq_commit_seq``
     - 852
   * - L2 arbiter
     - ``lsq_l2_arbiter``
     - 5,395
   * - counters
     - ``lsq_spine_counters``
     - 821
   * - AXI4-Lite registers
     - ``lsq_axi_regs``
     - 340
   * - spine
     - ``lsq_spine``
     - about 23,500

The spine had about 23,500 cells of its own after its first synthesis against
the plan's 14,000. That synthesis came before ``OPERATIONS``, ``CYCLES`` and
the ingress ``accepted`` flags were part of the RTL. The 16-to-1 request
payload multiplexer costs about 9 cells a bit over 484 bits (121 bits for each
of four slices), and the response buffers, drain queues and ingress entries add
about 5,500 flip-flops. Its placed count is given in `Placed sizes`_.

Placed sizes
------------

The layout runs give the counts below, in cells without fill and decaps, as
``scripts/cell_classes.tcl`` reads them from each stage's database. Clock and
hold buffers are known by the names that the tree builder, the clock scripts
and hold repair give them. Clock buffers include the dummy loads that the tree
builder leaves for balance and the memories' own clock buffers. Other buffers
are every other buffer or delay cell, which in the synthesized netlist are
those of synthesis and later those of the repair after placement, the port
buffers and timing repair.

.. list-table:: Slice cells by stage (``release-2``)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - logic
     - clock buffers
     - hold buffers
     - other buffers
     - taps and end caps
     - total with 7 macros
   * - synthesized
     - 29,144
     -
     -
     - 3,258
     -
     - 32,409
   * - placed, after scan
     - 29,180
     -
     -
     - 3,456
     - 2,525
     - 35,168
   * - after the tree
     - 29,180
     - 1,237
     - 865
     - 3,725
     - 2,525
     - 37,539
   * - final
     - 29,180
     - 1,244
     - 945
     - 3,804
     - 2,525
     - 37,705

.. list-table:: Top cells of its own by stage (``release-3``)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - logic
     - clock buffers
     - hold buffers
     - other buffers
     - taps and end caps
     - total with 4 slices
   * - synthesized
     - 30,768
     -
     -
     - 2,946
     -
     - 33,718
   * - placed, after scan
     - 30,770
     -
     -
     - 3,767
     - 3,728
     - 38,269
   * - after the tree
     - 30,770
     - 2,030
     - 2,128
     - 3,909
     - 3,728
     - 42,569
   * - final
     - 30,770
     - 2,030
     - 2,564
     - 3,962
     - 3,728
     - 43,058

The placed slice therefore holds about 37,700 cells, against the plan's
24,000 and the earlier estimate of 26,700 to 27,600 from synthesis, and the
spine about 43,000 of its own, against 14,000 in the plan and about 23,500
after the first synthesis. Together that is about 193,900 cells. The hold
buffers are 2.5% of the slice's final count, most of them on the memories'
inputs, which need 50 ps of hold at every corner, and 6.0% of the spine's,
most of them on the ingress registers' inputs from the compute array, whose
hold budget counts from the mean clock arrival. These counts are the corrected
sizes of both levels.

Queue entries
-------------

A block holds up to 32 operations, and all of them may address one line and
so meet one slice. With fewer than 32 entries the oldest block alone could
fill a slice, and the overflow rule would then flush the head and repeat
forever. ``LSQ_ENTRIES`` therefore stays at 32 or more, and the arrival stage
closes with little margin at 48, which bounds it from above. After the first
synthesis it stays at 32, although the placed slice comes out above 24,000
cells, because a block of 32 stores to one slice must fit.

Credit depths
-------------

Request credits are 6 against the 5-cycle request loop, and response credits
8 against the 7-cycle response loop, both derived in `Credits`_. Drain credits
are 4. The L2 channel takes one write a cycle for all four slices together,
and a slice drains a store in about 6 cycles, so 4 drain credits never hold a
drain. Miss credits are 2, one per miss register. A station on both legs of a
slice would lengthen the request and response loops by two cycles each, and
both credit counts would then rise by two.

Slice area
----------

The first estimate, corrected from the first routed slice, gives about
3,600 um2 of cells after scan and 12 to 16% more for hold buffers on the
macro inputs and scan paths, taps, port buffers and the clock tree, about
4,100 um2. With 3,166 um2 of macros that is about 7,300 um2, and at 53%
utilisation about 13,800 um2, or 135 by 102 um. The slice that was built
reached 51.4% after its clock tree on 150.0 by 110.6 um (``slice-run-2``), and
the slice keeps that area at 140.7 by 117.9 um. The slice is sized from routed
area rather than synthesized area, because layout adds those 12 to 16%, mostly
as hold buffers on the 496 macro inputs whose fakeram views need 50 ps of
hold. The estimate rests on the plan's 24,000 cells, and the utilisation of
the larger synthesized slice is read from its layout runs.

Pin counts
----------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - group
     - pins
     - edge
   * - requests, 4 ports of 125
     - 500
     - north
   * - responses, 4 ports of 73
     - 292
     - north
   * - block control and events
     - 63
     - north
   * - L2 request and fill
     - 182
     - south
   * - AXI4-Lite
     - 106
     - south
   * - clocks, resets and test
     - 86
     - south

The north edge carries 855 pins. At two tracks' pitch on M5 (96 nm) and M7
(128 nm) they need about 47 um of the spine's 108 um. Each slice's 507 pins at
two tracks' pitch on M4 (96 nm) and M6 (128 nm) need about 28 um of its
117.9 um edge.

Spine width
-----------

The spine width is set by the routing that stays inside it, not by the north
pins. The slices own M1 to M6 over their area, so every spine wire below M7
runs in the spine. About 1,100 signals run north to south past the 29 um box,
and the request crossbar gathers the 2,000 bits of the ingress entries behind
the north pins. A 70 um spine overflowed its global route at
both places (``top-trial-2``), and it is 108 um wide, which leaves two strips
of 39.5 um beside the box. The slice keeps its routed area and is made taller
and narrower to hold the die at 1.6 to 1: 2 x 140.7 + 108 = 389.4 um wide, and
two slices and the channel 2 x 117.9 + 7.85 = 243.7 um high.

Verification
============

The self-checking top-level testbench plays the compute array, L2 and the AXI
master from *Estella-LSQ interface*. It checks every load of a committed block
against sequential execution in token order over its own L2 image, and the L2
write stream against global token order. Its L2 model is not reset by
``rst_n`` and asserts the integration rule on reset spacing. The bench and its
reference model are written from this specification and the interface, not
from the RTL.

The resets of section Resets of *Estella-LSQ interface* are exercised in the
following cases. A bench run is named after its arguments, and each case
checks its outcome, not only that the run ends.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - case
     - run
     - checked
   * - core reset alone in mid-traffic
     - ``test=resets``
     - The reset takes hold with blocks in flight and L2 reads open. The
       core readies and valids stay low while it holds, the AXI slave answers
       with 0 from the counters and ``STATUS``, ``CTRL`` and ``ID`` keep their
       values, and afterwards the bank, the predictor and the counters are
       found cleared and every load of the blocks run again is checked.
   * - AXI reset alone in mid-traffic
     - ``test=resets``
     - The reset takes hold while loads are accepted and with a read and a
       write response waiting. Both responses are dropped and do not return,
       the core goes on taking operations or sending L2 requests during the
       reset, ``CTRL`` reads its reset value, and the counters and every load
       are checked afterwards.
   * - request in the first cycle after ``rst_n`` ends
     - ``test=resets``, ``test=directed,part=1``
     - A load held on every port through the reset is accepted in the first
       cycle in which the readies are high, within the interface's limit, and
       is dropped without a response. A dispatch offered before the readies
       rise is accepted in the same cycle, and its block is checked like any
       other.
   * - AXI access in the first cycle after ``axi_rst_n`` ends
     - ``test=resets``
     - A read held through one AXI reset and a write held through another are
       accepted in the first cycle in which their readies are high, within the
       interface's limit. The read returns the reset value of ``CTRL`` and the
       write is answered OKAY and takes effect.

``OPERATIONS`` and ``CYCLES`` are checked in every bench run, which reads them
exactly against the bench's own count of the transfers on the ports and of the
``clk`` edges, with the edge arithmetic of the interface.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - case
     - run
     - checked
   * - clear in mid-traffic
     - ``test=registers``
     - Eight clears, each accepted at the edge of a read of one of the
       counters, while hit loads are accepted on the ports in the edges
       around it, with edges of one to four transfers and refused requests
       among them. The read returns the count before the clear.
   * - core reset alone
     - ``test=resets``
     - Both counters read 0 while the reset holds. Reads back to back
       across its end give the counts from edge 3 after ``rst_n`` rises, and
       the probes accepted in the first cycle of ready are counted. Clears
       accepted from two edges before to five edges after ``rst_n`` rises
       have no effect at edges 1 and 2 and act at edges 3 and 4 (CR-3).
   * - AXI reset alone
     - ``test=resets``
     - The core keeps counting. Reads of both counters held through the
       reset are accepted in the first cycle of ``s_axi_arready`` and give
       the exact counts, and a clear whose response waits when the reset
       comes acts once.
   * - rate over a window
     - ``test=workload``
     - ``OPERATIONS`` and then ``CYCLES`` are read, 8 edges apart, at both
       ends of the window of the load throughput, and ``FIGURE
       counted_throughput`` is their quotient, checked against the bench's
       own count of the same window.
   * - wrap at 2^32
     - the counter wrap check of ``make signoff``
     - No RTL run reaches 2^32 cycles and no port presets a counter, so the
       bench checks only that its differences are taken modulo 2^32. The
       project's counter wrap check loads a start value just below 2^32
       into ``FLUSHES``, ``OPERATIONS`` and ``CYCLES`` through the scan
       chains of the final netlist, runs the design, and reads the wrapped
       value over AXI4-Lite.

A mutant that holds a high bit of either counter at 0 takes 2^k cycles or
operations to show. The longest run, ``test=predictor``, reaches ``CYCLES``
bit 16 and the workload ``OPERATIONS`` bit 14, so bits 17 to 31 of ``CYCLES``
and 15 to 31 of ``OPERATIONS`` would survive if drawn.

The sign-off mutant draws leave four mutants alive, two in the top's draw and
two in the slice's, and no test at the register-transfer level can kill them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why it survives
   * - clock of one request buffer entry's clock gate inverted
     - the entry's inputs come from rising-edge registers only, so the value
       caught half a cycle early is the same, and the entry is never read in
       the cycle it is written (6 request credits, 6 entries); only timed
       gate-level simulation would show it
   * - bit 29 of the ``FLUSHES`` counter stuck at 0
     - the counter can only be cleared, so it takes 2 to the 29th flushes,
       about 4.8 x 10^9 cycles
   * - clock of one queue entry's field clock gate inverted, in the slice's
       draw
     - the fields and the gate's enable come from rising-edge registers of
       the slice, so the fields caught at the falling edge hold what the
       rising edge would catch; in the cycle the entry is written its token
       compare writes no age bit, every other read is qualified by its valid
       bit, and no select of its old contents is read, because a freed entry
       is not allocated in the cycle after its release; only timed
       gate-level simulation would show it
   * - reset of the miss request register ``miss_valid`` lost, in the slice's
       draw
     - the register then takes a miss granted in the slice's first reset
       cycle, which the register would otherwise clear, and presents it in
       the second; the spine enters reset two cycles before the slice, since
       it registers the core reset once more for each slice, and a reset
       lasts at least 4 cycles, so the L2 arbiter and the miss counter are
       still in reset when the request arrives, and every later cycle of the
       slice's reset grants no miss

Model check
===========

The ordering rules were model-checked with Murphi before the queue RTL was
written, with one model of the messages between compute array, spine and two
slices and one of a slice's arrival, replay and drain pipeline cycle by cycle.
The models, what they check, what they leave out and the decisions taken while
writing them are described in the document *Model check*.

The models found two faults in the corrected plan, and the fixes are part of
this specification. The message model showed that a one-bit generation lets a
buffered report or response of a flushed block match the block after the next
two dispatches of its slot, which is fixed by dropping a slot's items wherever
they are held while it is inactive (`Generations and flush`_). The pipeline
model showed that a miss sent in the cycle in which a drain to its line starts
could overtake the store, which is fixed by holding the miss and by the
drain's check at its lookup (`Misses`_). The other rules that the models rest
on are stated in `Reports`_, `Generations and flush`_, `Violations`_,
`Overflow`_ and `Drain and entry reuse`_. Each counterexample is a directed
case of the testbench.

RTL freeze
==========

The RTL was frozen at commit 2c52b51. Coverage is part of the checks run on
every landing. A later change to the RTL needs a reason from a report, a
review finding or a failing test, and a change to the architecture is reviewed
as the plan was. The changes made since the freeze are listed below, the
first three by commit.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - commit
     - change
     - reason
   * - e6d6a54
     - The age matrix ``upper`` of ``lsq_age_matrix`` is a packed array
       instead of an unpacked one. The function is unchanged.
     - Synthesis inferred a memory from the unpacked rows, trimmed each
       row's unused lower triangle and renumbered the remaining bits, so the
       sign-off comparison of the slice's netlist with its RTL paired 495
       registers with the wrong bits of the RTL (``slice-run-4``). Packed,
       every stored bit keeps one register name on both sides.
   * - 37615cd, 748a81f
     - The ingress queue chooses the entry of the next write a cycle ahead
       from the next valid bits (``write_select``), and that entry's clock
       gate is enabled by ``write_select`` alone, so the entry captures the
       pins in every cycle until it is written. A free entry's fields are
       never read, and what the ports see is unchanged.
     - The entry clock gate's enable missed setup at SS by 10.6 ps
       (``top-run-5``). ``req_valid`` arrives 555 ps into the cycle, while
       the gate's clock pin sits at the root of its gated subtree, about
       330 ps ahead of the registers behind it. With ``req_valid`` through
       one gate to the enable, the miss was still 9.3 ps at global routing
       (``top-trial-4``).
   * - 37615cd
     - The slice's arrival report takes its token and generation from the
       bank stage's registers, the miss count from the miss request
       register, and the bank's half select from the set register, instead
       of equal copies of each. ``wait_fill_q`` is a packed array. The
       function is unchanged.
     - Synthesis merged each copy with its equal, and the sign-off
       comparison of the slice's netlist with its RTL could not pair 10
       outputs and 97 registers through the merged and transposed names
       (``slice-run-7``).

The fourth change adds the counters that release 1.2 carried as a patch on
release 1.1's routed top (see `Releases`_). It is part of the RTL of release
2.0 and touches three points.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - module
     - change
     - reason
   * - ``lsq_spine_counters``, ``lsq_axi_regs``
     - ``OPERATIONS`` and ``CYCLES`` in ``lsq_spine_counters``, and their two
       addresses in the read multiplexer and the write decode of
       ``lsq_axi_regs``.
     - Release 1.2 asked for a rate of accepted operations that software
       reads over AXI4-Lite.
   * - ``lsq_ingress``
     - Each ingress queue registers its port's handshake in ``accepted``,
       beside its port buffer.
     - ``req2_valid`` into its ingress entry is the top's worst setup path,
       so the count must not load the port's nets with a wire to the south
       of the spine (see `Counters and registers`_).
   * - ``lsq_spine_counters``
     - ``command_seen`` leaves reset set.
     - A ``CMD`` write in the last ``axi_clk`` cycle of a core reset acted
       once as the core left reset (row CR-3 of *Design review*).

Releases
========

``make signoff`` builds and signs off the current design from its RTL, and
``make handoff`` builds the hand-off views from its databases. Release 2.0, a
base-layer revision built whole in this way, holds the counters in its RTL and
spare cells in both levels. Its release run ``release-8`` started at commit
725fd7b and built its final databases at commit 1f06c56, whose changes from
725fd7b touch only the ECO stages. On them both levels give SIGNOFF PASS, also
under ``--release``, and flat timing across both levels meets setup and hold
at SS and hold at FF. The metal-only trial on the routed top and the hand-off
are not yet done.

Release 1.2 is release 1.1 with ``OPERATIONS`` and ``CYCLES`` added as an ECO
on release 1.1's routed top, so that the slices, their views, every port and
the pin order stayed as they were. It is the design of commit bd40c92, signed
off in the release run ``release-6``, and commit 584a9e4 builds it with
``make release``, which builds and signs off release 1.1, then builds the ECO
on its top and signs that off (``signoff/lsq_top_counters.toml`` in that
commit). The slice and the ECO top give SIGNOFF PASS, also under ``--release``,
with 859 cells added, 319 removed, 10 resized and 2 moved, setup +5.0 ps at SS
and hold +8.0 ps at FF, and the project's checks pass on the ECO top. The
release run did not end within the six hours that the release asks for. On its
machine the build of release 1.1's top took 4 h 50 min and the ECO stage after
it 1 h 44 min, and the run was ended in the same build folder across two
working sessions. Its figures equal those of ``release-5`` and ``eco-trial-5``.

Release 1.1 is the design of commit 0590e1f, built by ``make signoff`` from a
clean checkout and an empty build folder in the release run ``release-5`` and
handed off by ``make handoff`` from its databases. It is signed off. Both
levels give SIGNOFF PASS, also under ``--release``, and the project's flat
timing, scan shift, scan input, layout and reset checks pass on the same
databases. The placed cell count stays above the requirement's estimate, for
the reasons given under sizes, and stands in the pending list. Release 1.1 has
neither ``OPERATIONS`` nor ``CYCLES`` and answers their addresses as unlisted
ones. A ``CMD`` write accepted at the last ``axi_clk`` edge before its core
leaves reset acts once, at ``clk`` edge 3 after ``rst_n`` rises.

Release 1.0 was the design of commit 57903f6, from the release run
``release-3``. It was not signed off, because the top was left with a short and
a spacing fault to VSS on M3 at the spine's strap via stacks, which the ECO
stage of release 1.1 clears.
