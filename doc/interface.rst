=====================
Estella-LSQ interface
=====================

Estella-LSQ (module ``lsq_top``) is the load-store queue and L1 data cache of one
compute array. The array issues memory operations on four request ports and
receives load results on four response ports. It announces, commits and
flushes blocks of operations on a block-control port and learns of their
progress on a block-event port. Misses and committed stores go to L2 over a
request channel, and lines come back on a fill channel. Control and counter
registers are reached over an AXI4-Lite slave.

Every core port is sampled and driven on the rising edge of ``clk``, and every
AXI port on the rising edge of ``axi_clk``. Edge numbers in this document count
rising edges of the port's own clock, and a transfer on a valid/ready pair is
accepted at an edge at which both are high.

Ports
=====

Sizes seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - name
     - value
     - meaning
   * - ports
     - 4
     - request and response ports, ``p`` = 0 to 3
   * - slots
     - 8
     - blocks in flight at most, one per slot
   * - block operations
     - 32
     - operations per block at most, one per LSID
   * - slices
     - 4
     - slice ``k`` owns every line with address bits [7:6] equal to ``k``
   * - scan chains
     - 40
     - width of ``scan_in`` and ``scan_out``

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns in functional mode
   * - ``axi_clk``
     - in
     - 1
     - AXI clock, ``clk`` divided by 2 with rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - clock gates pass the clock, 0 in functional mode
   * - ``scan_in[39:0]``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out[39:0]``
     - out
     - 40
     - scan chain outputs

Chains 8k to 8k+7 run through slice k (``u_slice0`` to ``u_slice3``), chains 32
to 37 through the spine's ``clk`` flip-flops, and chains 38 and 39 through its
``axi_clk`` flip-flops. In scan shift both clock ports carry the 100 MHz scan
clock, and ``scan_en`` and ``test_mode`` are 1. Chain lengths are given by the
scan report of the netlist.

Request ports
-------------

There are four request ports, ``p`` = 0 to 3, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``req{p}_valid``
     - in
     - 1
     - an operation is offered
   * - ``req{p}_ready``
     - out
     - 1
     - the port's ingress queue can take it
   * - ``req{p}_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``req{p}_addr[31:0]``
     - in
     - 32
     - byte address, bits [2:0] ignored
   * - ``req{p}_data[63:0]``
     - in
     - 64
     - store data, byte i in bits [8i+7:8i], ignored for a load
   * - ``req{p}_mask[7:0]``
     - in
     - 8
     - bytes of the aligned doubleword, never zero
   * - ``req{p}_token[7:0]``
     - in
     - 8
     - ``{slot[2:0], lsid[4:0]}``
   * - ``req{p}_hash[9:0]``
     - in
     - 10
     - instruction-address hash, indexes the dependence predictor

``req{p}_ready`` is a register. It is low while the port's four-entry ingress
queue is full and during a core reset, and it is high after any edge that
leaves a free entry.

Response ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``rsp{p}_valid``
     - out
     - 1
     - a load result, valid for one cycle
   * - ``rsp{p}_data[63:0]``
     - out
     - 64
     - the doubleword, bytes outside the load's mask zero
   * - ``rsp{p}_token[7:0]``
     - out
     - 8
     - the load's token

The response ports have no ready. The array must take a response in every
cycle.

Block-control port
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``blk_valid``
     - in
     - 1
     - a command is offered
   * - ``blk_ready``
     - out
     - 1
     - the command can be accepted
   * - ``blk_cmd[1:0]``
     - in
     - 2
     - command, see `Block commands`_
   * - ``blk_slot[2:0]``
     - in
     - 3
     - the slot the command names
   * - ``blk_store_mask[31:0]``
     - in
     - 32
     - for a dispatch, bit i set when LSID i is a store

Block-event port
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``blk_evt_valid``
     - out
     - 1
     - an event, valid for one cycle
   * - ``blk_evt_kind[1:0]``
     - out
     - 2
     - kind, see `Block events`_
   * - ``blk_evt_slot[2:0]``
     - out
     - 3
     - the slot the event names
   * - ``blk_evt_token[7:0]``
     - out
     - 8
     - the violated load's token, otherwise 0
   * - ``blk_evt_hash[9:0]``
     - out
     - 10
     - the violated load's hash, otherwise 0

The event port has no ready and carries at most one event a cycle. The array
must take an event in every cycle.

L2 request
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``l2_req_valid``
     - out
     - 1
     - a request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - L2 takes it
   * - ``l2_req_write``
     - out
     - 1
     - 1 for a store write, 0 for a line read
   * - ``l2_req_addr[31:0]``
     - out
     - 32
     - line address for a read, doubleword address for a write
   * - ``l2_req_data[63:0]``
     - out
     - 64
     - write data, 0 for a read
   * - ``l2_req_mask[7:0]``
     - out
     - 8
     - bytes written, ``0xFF`` for a read
   * - ``l2_req_id[3:0]``
     - out
     - 4
     - ``{epoch, slice[1:0], miss}``, see `Ids and epoch`_

L2 fill
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``l2_fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - low during a core reset, high otherwise
   * - ``l2_fill_data[63:0]``
     - in
     - 64
     - one doubleword of the line
   * - ``l2_fill_id[3:0]``
     - in
     - 4
     - the id of the read
   * - ``l2_fill_last``
     - in
     - 1
     - the eighth beat of the line

AXI4-Lite slave
---------------

All on ``axi_clk``. There are no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awaddr[11:0]``
     - in
     - 12
     - write byte address, bits [1:0] ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata[31:0]``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb[3:0]``
     - in
     - 4
     - byte strobes, used by ``CTRL`` only
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bresp[1:0]``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_araddr[11:0]``
     - in
     - 12
     - read byte address, bits [1:0] ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rdata[31:0]``
     - out
     - 32
     - read data
   * - ``s_axi_rresp[1:0]``
     - out
     - 2
     - 0 OKAY, 2 SLVERR

Handshakes
==========

On every valid/ready pair (request ports, block control, L2 request, L2 fill
and the AXI channels) the sender holds valid and its payload unchanged from the
cycle it raises valid until the transfer is accepted. A reset of the sender's
domain is the only exception. The design never withdraws ``l2_req_valid``
except at a core reset.

Memory operations
=================

Addresses and masks
-------------------

Every operation addresses one aligned doubleword, ``addr[31:3]``, and the mask
selects its bytes. Address bits [2:0] are ignored. Mask bit i and data bits
[8i+7:8i] belong to the byte at address ``{addr[31:3], i}``, on every port of
the design. Two operations overlap when
they address the same doubleword and their masks share a byte. Operations on
different doublewords never interact, whatever their line. A line is
``addr[31:6]``, 64 bytes, and slice ``k`` serves every line with ``addr[7:6]``
equal to ``k``.

Tokens and program order
------------------------

The token is ``{slot[2:0], lsid[4:0]}``. Blocks are dispatched in slot order,
and the head is the oldest block in flight. Program order between two
operations in flight is the order of ``(slot - head) mod 8``, then of LSID.
Within a block the LSIDs of the operations are unique. Every LSID whose bit is
set in the block's store mask arrives exactly once as a store, and every other
LSID that arrives is a load. A block may have fewer than 32 operations, and the
design never needs to know how many loads it has.

The array offers an operation only after the dispatch of its block has been
accepted, so the earliest edge that can accept it is the one after the
dispatch. An operation accepted for a slot that is not in flight, including
one accepted at the same edge as its block's dispatch, is dropped without a
response or any other effect. Operations of one block may be offered
on any ports in any interleaving.

Loads
-----

A load is answered on the port that it came from, exactly once, with
``rsp{p}_token`` equal to its token. Each byte in its mask holds the byte of
the youngest store older than the load in program order that writes it, and
otherwise the byte of the L2 memory image, which is the image at the last core
reset plus every store that L2 has accepted. Stores of flushed blocks take no
part. Bytes outside the mask are zero.
This holds for every load of a block that commits. A load of a block that is
later flushed may be answered with any data or not at all.

Responses follow no order. Loads of one port, of one block or of one address
may be answered in any order, and the token tells them apart. A port carries at
most one response a cycle.

An uncontended cache-hit load predicted independent and answered from the bank
or from one store is accepted at edge n and answered with ``rsp{p}_valid``
high in the cycle after edge n+7, from every slice alike. The specification's
limit is 11 cycles. A load that needs bytes from more than one older store
passes once more through the slice's arrival stage for each further store, and
a load that misses waits for its line. A load whose bytes all come from older
stores sends no line read, whether or not its line is in the bank. With cache-hit loads spread at random
over the four slices and offered on all four ports in every cycle, the design
sustains at least 2.4 loads a cycle.

Stores
------

A store has no response. Its data and mask are written into the queue of the
slice that owns its line when it arrives there, and it reaches the bank and L2
only after its block is committed. A store whose line hits in the bank at its
drain writes the bank. Every committed store is sent to L2 exactly once, as one
write, even when a younger store of the same block covers it.

Dependence prediction and violations
------------------------------------

Each slice predicts, from the load's hash, whether a load depends on an older
store not yet arrived. A load predicted independent reads at once. A load
predicted dependent waits in its slice until every older store of the blocks
in flight has arrived and is then served. A load has issued from its first pass
through a slice's arrival stage while predicted independent, and from its
first pass after waiting otherwise, until its block is committed or flushed.

When a store arrives and finds one or more issued younger loads that overlap
it, the slice reports a violation naming the block of the oldest of those
loads, with that load's token and hash, and sets the load's predictor bit. This
is reported even when the load's bytes came from a store younger than the
arriving one and its value is correct. With ``CTRL.PRED_EN`` cleared every load
is predicted independent, and violations still train the predictor. A block
whose own late store violates one of its loads then violates again on every
new dispatch, unless the array offers the block's loads only after its
stores-arrived event, as required in `Rules on the environment`_.

Block commands
==============

A command is accepted at an edge at which ``blk_valid`` and ``blk_ready`` are
both high.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - cmd
     - name
     - rule
   * - 0
     - dispatch
     - The slot must be the tail (the slot after the youngest block in flight,
       or the head when none is in flight) and free. ``blk_store_mask`` gives
       the block's stores. The slot is in flight after the accepting edge.
   * - 1
     - commit
     - Legal only for the head, only after its stores-arrived event, once per
       dispatch, and only after every load of the block has been answered.
       A commit accepted at the edge that drives the head's stores-arrived
       event is taken. The block's stores are drained to the bank and L2 in
       LSID order.
   * - 2
     - flush
     - Removes the named block and every younger block in flight. The named
       slot becomes the tail.
   * - 3
     - reserved
     - Accepted and ignored.

A command that breaks these rules is accepted and ignored, with no effect on
any block. This covers a dispatch that does not name the tail or names a slot
in flight (for example with eight blocks in flight), a commit that does not
name the head, comes before the head's stores-arrived event or repeats an
accepted commit, and a flush that names a slot not in flight or the head after
its commit was accepted. An ignored flush still counts in ``FLUSHES``. A commit
accepted before every load of its block has been answered cannot be detected
and is a protocol error.

``blk_ready`` is a register. It is low during a core reset and in the eight
cycles after a flush is accepted, while the pipelines are cleared, and high
otherwise. A flush accepted at edge t therefore holds ``blk_ready`` low until
edge t+8, and the next command can be accepted at edge t+9. This holds for a
flush that is ignored too. The request ports keep working meanwhile. A commit
is never held for any other reason.

After a core reset no block is in flight and the head and the tail are slot 0.
A committed block stays in flight and remains the head until its committed
event. The slot is then free, and the head moves to the next slot, whether or
not a block is in flight there.

After a flush accepted at edge t, no response, event or L2 write of a flushed
block is driven at a port from edge t+2 on. The last of them may be driven at
edge t+1, where the array samples it at edge t+2. L2 writes of a flushed block
never appear, because only committed blocks write L2 and a committed block is
never flushed.

Block events
============

.. list-table::
   :header-rows: 1
   :widths: 8 15 17 60

   * - kind
     - name
     - slot
     - sent
   * - 0
     - stores arrived
     - the block
     - once per dispatch, when every store in the block's mask has been written
       into its slice and checked against the loads there, and after every
       violation that those stores raised
   * - 1
     - committed
     - the block
     - once per commit, after L2 has accepted the block's last store and every
       slice has finished draining the block, and the slot is free from the
       same edge
   * - 2
     - violation
     - the violated load's block
     - when an arriving store finds an issued younger overlapping load
   * - 3
     - overflow
     - the block to flush
     - when an operation arrives at a slice whose queue is full

A block without stores has its stores-arrived event driven at edge d+3 after
its dispatch is accepted at edge d, or later when events of higher priority are
due, and its committed event within 8 cycles of its commit. The
committed event of a block always follows its stores-arrived event.

When several events are due in one cycle, a violation or overflow is sent
first, then the committed event, then stores-arrived events, oldest block
first. Violation and overflow events together name each block at most once per
dispatch. When they would name several blocks at once, only the oldest is
named, because its flush removes the others.

The array answers a violation or an overflow by flushing the named block, which
removes every younger block too. An event may still name a block that the
array has already flushed as part of an older one, and the array ignores an
event that names a slot it has already flushed. No event names a block from
the second edge after its flush was accepted, and neither kind names a
committed block. Once the head's stores-arrived event has been sent, no
violation names the head, because its loads can only be overtaken by its own
stores.

An overflow names the youngest block among the operations held in the full
slice and the arriving one, which may be the arriving operation's own block.
The named block's operations held in that slice are dropped at once, and those
that reach the slice afterwards are dropped until the flush. An overflow never
names the head, because one block has at most 32 operations and a slice holds
32 or more. A slice whose entries are
free but still waiting for reads launched before they were freed holds the
arrival back for those few cycles and does not report an overflow.

L2 channel
==========

Requests
--------

A read asks for one line. Its address has bits [5:0] zero, its mask is
``0xFF`` and its data is 0. L2 answers it with exactly eight fill beats,
doublewords 0 to 7 of the line in order, with ``l2_fill_last`` on the eighth
and the id of the read on every beat.

A write carries one committed store. Its address is the doubleword address
with bits [2:0] zero, ``l2_req_mask`` gives the bytes written, and
``l2_req_data`` bytes outside the mask are undefined and must be ignored. A
write has no answer.

Writes appear in global token order, which is commit order of the blocks and
LSID order within a block. A read of a line never overtakes a committed store
to that line that was being drained in its slice or waiting to be sent when the
miss arose. Only load misses read lines, because the bank does not allocate on
a store miss.

L2 must serve its request channel in order, so that a read returns every write
accepted before it. Fill beats of different ids may interleave, and beats of
one id come in order. ``l2_fill_ready`` is high whenever the core is out of
reset, so fills are never stalled.

Ids and epoch
-------------

``l2_req_id`` is ``{epoch, slice[1:0], miss}``. ``slice`` is the slice that
owns the line (address bits [7:6]), which sent the read or drained the store,
and ``miss`` is which of its two miss registers sent a read. A write's id is
``{epoch, slice[1:0], 0}``. At most eight reads are outstanding, and no two
outstanding reads of one epoch share an id.

The epoch bit is 0 while ``rst_n`` and ``axi_rst_n`` are both asserted, as seen
after their synchronizers. It toggles at the end of every core reset, at the
``clk`` edge at which the core readies rise, so the first epoch after power-on
is 1. A core reset alone does not clear it. A fill beat whose id carries the
other epoch is accepted and dropped, because L2 is not reset with the core and
still answers reads issued before the reset.

Registers
=========

The registers are 32 bits wide at byte addresses of the AXI4-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 46

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4C53_5101
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0003
     - predictor control
   * - 0x008
     - ``CMD``
     - WO, reads 0
     - 0
     - commands, each acts once per write
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - core state
   * - 0x010
     - ``COMMITS``
     - RO
     - 0
     - committed events sent
   * - 0x014
     - ``VIOLATIONS``
     - RO
     - 0
     - violation events sent
   * - 0x018
     - ``OVERFLOWS``
     - RO
     - 0
     - overflow events sent
   * - 0x01C
     - ``FLUSHES``
     - RO
     - 0
     - flush commands accepted, ignored ones included
   * - 0x020
     - ``LOAD_HITS``
     - RO
     - 0
     - load responses whose last bank lookup hit, all slices
   * - 0x024
     - ``LOAD_MISSES``
     - RO
     - 0
     - line reads sent to L2, all slices
   * - 0x028
     - ``OPERATIONS``
     - RO
     - 0
     - memory operations accepted on the four request ports
   * - 0x02C
     - ``CYCLES``
     - RO
     - 0
     - ``clk`` cycles

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 12 72

   * - register
     - bits
     - function
   * - ``CTRL``
     - 0
     - ``PRED_EN``. With 0 every load is predicted independent.
   * - ``CTRL``
     - 1
     - ``PRED_AUTO_CLEAR``. With 1 each slice clears its predictor every
       65,536 ``clk`` cycles, counted from its own reset, which ends a few
       cycles after the core reset.
   * - ``CMD``
     - 0
     - Writing 1 clears the predictor in every slice.
   * - ``CMD``
     - 1
     - Writing 1 clears every counter, ``COMMITS`` to ``CYCLES``.
   * - ``STATUS``
     - 0
     - The core domain is out of reset.
   * - ``STATUS``
     - 15:8
     - Bit 8+s is set while slot s is in flight, from the edge after the
       command that changes it.
   * - ``STATUS``
     - 18:16
     - The head slot.

Unlisted bits read 0 and ignore writes. The counters are ``COMMITS`` to
``CYCLES``, and each wraps at 2^32. They and ``STATUS`` live in the core
domain. They are reset to 0 by ``rst_n`` and read 0 while a core reset holds,
an AXI reset alone leaves them counting, and they are sampled at the
``axi_clk`` edge that accepts the read. ``LOAD_MISSES`` equals the reads
accepted by L2 once the channel is idle. A load answered entirely from stores
still looks up the bank and counts by the result. ``CTRL`` and ``CMD`` live in
the AXI domain. The core sees a ``CTRL`` change from the next ``clk`` edge,
and a load that reaches its slice's predictor within a few cycles of it may use
either setting.

``OPERATIONS`` grows at each ``clk`` edge e by the number of request ports
that accepted an operation at edge e-2, from 0 to 4. Operations that the spine
drops, because their slot is not in flight, count like any other. ``CYCLES`` grows by one at
every ``clk`` edge at which the core domain is out of reset. A read accepted at
edge R returns in ``COMMITS``, ``VIOLATIONS`` and ``OVERFLOWS`` the events
driven up to edge R-2, and in ``FLUSHES`` the flushes accepted up to edge R-3.

A ``CMD`` write acts exactly once in the core. When it is accepted at edge A,
which is both an ``axi_clk`` and a ``clk`` edge, a counter clear acts at
``clk`` edge A+1. After the clear, ``COMMITS``, ``VIOLATIONS`` and
``OVERFLOWS`` count the events driven on the event port from edge A+1 on, and
``FLUSHES`` counts the flushes accepted from edge A on.
``LOAD_HITS`` and ``LOAD_MISSES`` count pulses from the slices that are not
aligned with the ports, so a load in progress at the clear may fall on either
side. After the clear, ``OPERATIONS`` counts the operations accepted from edge
A on, and ``CYCLES`` counts the edges from A+2 on. A predictor clear takes
effect in every slice at ``clk`` edge A+4, and a load that reads its predictor
near that edge may see either state. During a core reset a ``CMD`` write is
answered OKAY and has no effect, and so has one accepted at ``clk`` edge 1 or
2 after ``rst_n`` rises.

In this paragraph every edge is a ``clk`` edge, as A is above, and a read is
accepted at an ``axi_clk`` edge, which is also a ``clk`` edge. A read accepted
at edge R returns in ``OPERATIONS`` the operations accepted at edges up to R-3,
and in ``CYCLES`` the edges up to R-1, each since the last clear or core reset.
After a core reset, ``CYCLES`` counts from edge 3 after ``rst_n`` rises, and
the window of ``OPERATIONS`` is edges 1 to R-3, in which no operation is
accepted before edge 4. Both windows of one read therefore hold the same
number of edges, and that of ``OPERATIONS`` lies two edges earlier.

Software measures the rate over an interval by reading ``OPERATIONS`` and then
``CYCLES`` at its start and again at its end, and dividing the difference of
the ``OPERATIONS`` values by that of the ``CYCLES`` values, each taken modulo
2^32. With reads accepted at edges R1 (``OPERATIONS``) and R2 (``CYCLES``) at
the start and R3 and R4 at the end, the operations counted are those accepted
at edges R1-2 to R3-3, which are R3-R1 edges, and the cycles counted are
R4-R2. The quotient is exact when the two reads are the same distance apart at
both ends, and otherwise its cycle count is off by (R4-R2)-(R3-R1). No clear
and no core reset may fall between the first read and the last. The
differences are correct across a wrap of either counter as long as R3-R1 is
below 2^30 edges (about 1.19 s), because ``OPERATIONS`` grows by at most 4 at
an edge. A longer interval must be read at least that often, with the
differences added up in a wider variable.

A read of an unlisted address returns 0 with SLVERR, and a write to one is
ignored with SLVERR. A write to a read-only register is ignored with OKAY.
``s_axi_wstrb`` selects the bytes written of ``CTRL`` and is ignored for
``CMD``.

AXI handshake
-------------

The slave takes the write address and the write data together.
``s_axi_awready`` and ``s_axi_wready`` are one registered signal. It is high
for one cycle after an edge at which ``s_axi_awvalid`` and ``s_axi_wvalid``
were both high, ``s_axi_awready`` and ``s_axi_bvalid`` were low, and the AXI
domain was out of reset, so a write offered with both valids at edge t is accepted at edge
t+1. ``s_axi_bvalid`` is high from edge t+2 until ``s_axi_bready`` takes it.

``s_axi_arready`` is a register, high whenever the AXI domain is out of reset
and no read response is waiting. A read accepted at edge t has
``s_axi_rvalid`` high from edge t+1 until ``s_axi_rready`` takes it, and
``s_axi_arready`` is low over the same cycles. A read and a write can be
accepted at the same edge.

Resets
======

Each reset passes a two-stage synchronizer in its own clock domain, so both
its assertion and its release act a few edges after the pin changes. A reset
must be held low for at least 4 cycles of its domain's clock. Edges below are
counted from the first edge of the domain's clock that samples the new level
of the pin as edge 1.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - reset
     - takes hold
     - readies high again
     - limit
   * - ``rst_n``
     - at ``clk`` edge 3 after ``rst_n`` falls
     - after ``clk`` edge 3 after ``rst_n`` rises, with ``req{p}_ready``,
       ``blk_ready`` and ``l2_fill_ready`` rising together, so the first
       transfer is accepted at edge 4
     - edge 4 for both, first transfer at edge 5
   * - ``axi_rst_n``
     - at ``axi_clk`` edge 3 after ``axi_rst_n`` falls
     - after ``axi_clk`` edge 3 after ``axi_rst_n`` rises for
       ``s_axi_arready``, and for ``s_axi_awready`` and ``s_axi_wready``
       when both write valids are high at that edge
     - edge 3 for both

The design meets the limits, which are what the environment may rely on. A
port accepts a transfer in the first cycle in which its ready is high.

Core reset alone
----------------

From the edge at which the core reset takes hold until it ends, every core
ready is low and ``rsp{p}_valid``, ``blk_evt_valid`` and ``l2_req_valid`` are
low. Every block in flight, every queue entry, every ingress entry and every
pending response, event and L2 request is dropped. The bank's valid bits and
the predictors are cleared, the counters and ``STATUS`` read 0, and the head
and tail return to slot 0. The epoch bit toggles at the edge at which the
readies rise, and fill beats of reads issued before the reset are dropped.
Until the reset takes hold the ports work as usual, and transfers accepted
between the fall of ``rst_n`` and that edge are dropped with everything else.

A block whose committed event was not sent may have written a prefix of its
stores, in LSID order, to L2. The L2 image after the reset holds exactly the
writes that L2 accepted. The AXI slave keeps working throughout. ``CTRL`` keeps
its value, ``ID`` reads as usual, and ``CMD`` writes have no effect.

AXI reset alone
---------------

From the edge at which the AXI reset takes hold until it ends,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low, and
``s_axi_bvalid`` and ``s_axi_rvalid`` are low, so a response that was waiting
is dropped. A transfer whose handshake completes at the edge at which the
reset takes hold is dropped without a response, so a ``CMD`` write accepted
there has no effect. ``CTRL`` returns to its reset value, which the core sees from the
next ``clk`` edge. A ``CMD`` write accepted before the reset took hold acts
once. The core keeps running, and no block, entry, counter or L2 transfer is
affected.

Power-on
--------

When both resets are asserted together, both domains behave as above, and the
epoch bit is cleared as well. The two may be released in either order. Both
may be asserted together only while L2 has no read outstanding, as at
power-on. Otherwise the epoch, cleared and then toggled to 1 as the core reset
ends, can equal the epoch of a read still open, whose fill would then be taken
for a new miss.

The flip-flops power up at unknown values, so the core outputs are undefined
until ``clk`` edge 3 after ``rst_n`` is first asserted, at which the core reset
takes hold. L2 and the compute array must ignore them up to and including that
edge.

Meeting requests
================

This section gives the outcome wherever requests meet on one address or
resource, or states that the order is free. In every case the loads of
committed blocks return the values of sequential execution, and L2 receives
the committed stores in global token order. Arrival order means the order in
which two operations pass their slice's arrival stage. The array sees it only
through timing, so a testbench that cannot be sure of it accepts either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - load and store to one doubleword, store older, store arrived first
     - The load takes the overlapping bytes from the store, and the rest from
       older stores or the bank.
   * - load and store to one doubleword, store older, load issued first
     - A violation names the load's block when the masks overlap. A load
       predicted dependent waits for the store instead and sees no violation.
   * - load and store to one doubleword, store younger
     - The load never sees the store's bytes and no violation is raised,
       whichever arrives first.
   * - load needing bytes of several older stores
     - Each byte comes from the youngest older store that writes it. The load
       passes the arrival stage once more for each further store and never
       waits for a drain or a commit, in either predictor state.
   * - several stores to one doubleword
     - Each is written to L2 as its own write in token order. Later loads see
       the bytes of the youngest older one.
   * - operations of one port to one slice
     - They reach the slice in the order in which the port accepted them.
   * - operations of one port to different slices
     - The order is free. One slice's back-pressure does not hold the others.
   * - two or more ports to one slice in one cycle
     - One operation enters the slice per cycle and the others wait in their
       ingress queues. Which port goes first is free. Ordering is decided by
       the tokens, not by the arrival order.
   * - arrival at a full queue
     - An overflow names the youngest block among the held operations and the
       arrival, as in `Block events`_. The named block's operations in that
       slice are dropped at once.
   * - violations or overflows of several blocks at once
     - Only the oldest named block is reported, and each block at most once
       per dispatch.
   * - several events due in one cycle
     - Violation or overflow first, then committed, then stores-arrived,
       oldest block first.
   * - illegal block command
     - Accepted and ignored, as in `Block commands`_.
   * - flush against operations on the ports
     - Operations of a flushed block accepted before or after the flush are
       dropped. Of those accepted before a flush accepted at edge t, only
       responses driven up to edge t+1, line fills and predictor training
       remain. An operation held on a port across a flush is accepted and
       dropped while its slot is not in flight.
   * - flush against responses
     - Responses of flushed loads may be driven up to edge t+1, and never
       later.
   * - flush against events
     - Events naming a flushed block may be driven up to edge t+1, and never
       later.
   * - flush against drains
     - The draining block is committed and never flushed, so its drain goes on
       unchanged while younger blocks are flushed.
   * - flush against fills
     - A fill requested by a load of a flushed block completes and installs
       its line.
   * - commit against drain
     - Only the head can be committed, and it stays the head until its
       committed event, so one block drains at a time. Loads that arrive
       during the drain take a draining store's bytes from its entry until it
       has written the bank, and from the bank afterwards. A freed entry is
       reused only after every read launched before its release has completed.
   * - fill against drain, same set
     - A miss clears its victim way's valid bit when it is sent. A store
       draining into that way writes L2 only. The filled line is read from L2
       and holds every earlier write. At most one miss per set is outstanding.
   * - drain or load to a line with its fill outstanding
     - The drain and the load wait for the fill. The drain checks at its tag
       lookup, so a miss sent as the drain starts also holds it. The drain
       then writes the filled line and L2.
   * - miss against a store being drained to its line
     - The read is not sent until the drain has sent the store, and it then
       waits behind the store on the L2 request channel.
   * - miss against a committed store to its line
     - The read waits behind the store on the L2 request channel, so the fill
       holds the store's bytes.
   * - fill beats against bank accesses
     - Fill beats take the bank first and are always accepted.
   * - predictor clear against training in one cycle
     - The clear wins, so the bit is left clear.
   * - counter clear against a counted event in one cycle
     - The clear wins, so the counter reads 0, as in `Registers`_.
   * - AXI read and write of one register in one cycle
     - The read returns the value before the write.
   * - ``CTRL`` write against loads in flight
     - Loads past the predictor may use either setting. Values are unaffected.
   * - core reset in mid-traffic
     - As in `Core reset alone`_. The AXI slave answers every request, with
       0 from the counters and ``STATUS`` while the reset holds.
   * - AXI reset in mid-traffic
     - As in `AXI reset alone`_. No core transfer is affected.
   * - both resets asserted together
     - Allowed only while L2 has no read outstanding, as in `Power-on`_.
   * - first transfer after a reset
     - Accepted in the first cycle in which its ready is high, and processed
       like any other. No block is in flight after a core reset, so an
       operation accepted in that cycle is dropped.

Protocol errors
===============

The following are errors of the environment. After one, the design's behaviour
is undefined until the next core reset.

* A sender changes its payload or drops valid before its transfer is
  accepted, outside a reset.
* An operation has a zero mask, repeats an LSID of its block, or is a store
  whose LSID is not set in the store mask or a load whose LSID is.
* A commit is accepted before every load of its block has been answered.
* A fill beat carries an id of the current epoch with no read outstanding, a
  line has other than eight beats, or ``l2_fill_last`` is on another beat.
* L2 serves its request channel out of order.

Rules on the environment
========================

The compute array offers a block's operations only after the block's dispatch
has been accepted. After a flush it dispatches the flushed slot again only
once every operation of the flushed block that it was holding on a request
port has been accepted, to avoid an old operation joining the slot's next
block. It takes every response and event in the cycle they appear and commits
a block only after every load of the block has been answered. It discards the
responses and events of a flushed block that it samples up to edge t+2 after
the flush was accepted at edge t.

With ``CTRL.PRED_EN`` at 0 the design does not ensure forward progress for a
block whose own late store violates one of its loads, because the violation
repeats on every new dispatch. After such a block has been flushed for a
violation, the array must, on a later dispatch of it, offer the block's loads
only after the block's stores-arrived event, which is sent once every store of
the block has been written into its slice and checked, so that the block can
commit. Offering the stores first is not enough: a store waiting in a busy
port's ingress queue can reach its slice after a load accepted later on
another port.

L2 serves its request channel in order and answers every read with eight beats.
After a core reset ends, the next core reset may begin only after L2 has
returned every fill of the reads issued before the previous reset ended, so
that an epoch bit is enough to tell old fills from new. Both resets are
asserted together only while L2 has no read outstanding, as set out in
`Power-on`_. No agent other than this design writes the lines the array uses
between two core resets, because the bank is not kept coherent.

The clock source supplies ``axi_clk`` as ``clk`` divided by 2 with rising edges
aligned and at most 10 ps of skew between the two pins. Each reset source
holds its reset for at least 4 cycles of its clock and keeps ``rst_n`` to the
interval above.
