=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show with a failing case. DR-1 to DR-15 are their findings. DR-16 to
DR-20 came from a second set of cases worked through the corrected plan and
its interface decisions, and DR-21 from a review of the floorplan change that
the top's first global route called for. MC-1 and MC-2 came from the model check of the
corrected plan. The plan was corrected as stated below, and no requirement was
eased.

Directed cases run as ``test=directed`` with the case name given. The message
model and the pipeline model are the two Murphi models of the ordering rules.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - DR-1
     - A load needing bytes from two older stores of its own block waited for
       the older one to drain, which needed a commit, which needed a store of
       the load's result. Deadlock.
     - serious
     - The load replays once per further store, each pass taking the youngest
       older store for the bytes still missing, and never waits for a drain.
     - case ``dr1_two_store_merge`` in both predictor states, expecting the
       merged value and the commit; pipeline model
   * - DR-2
     - A trained dependent load of a slot dispatched during a tracker search
       read a broadcast from before the dispatch, issued early and was
       violated by its own block's store, on every re-execution.
     - serious
     - The broadcast names the slots its search covered, and a load of an
       uncovered slot waits.
     - case ``dr2_dispatch_trained_load``, older store held back 20 cycles,
       expecting no violation; pipeline model
   * - DR-3
     - A full slice ignored an arrival younger than all residents, so younger
       operations held every credit and the head's store never entered.
     - serious
     - Any arrival at a full queue reports overflow for the youngest block
       among the residents and the arrival, and that block's operations are
       dropped.
     - case ``dr3_overflow_youngest_arrival``, 256-byte stride, three blocks,
       head store delayed, expecting an overflow and then the head's commit;
       message model with a 2-entry queue
   * - DR-4
     - A miss to line X overtook an older committed store to X waiting in the
       L2 arbiter, and the fill left a stale line in the bank.
     - serious
     - The arbiter holds a miss behind a waiting store to its line, and L2
       serves its channel in order.
     - case ``dr4_miss_behind_store``, checking the load and a later hit to X;
       message model
   * - DR-5
     - Four credits over a loop of up to 6 cycles capped four slices at 2.67
       operations a cycle before matching losses, against 2.4.
     - serious
     - Credits are sized to the loops of the RTL, 6 request credits for the
       5-cycle request loop and 8 response credits for the 7-cycle response
       loop.
     - ``test=workload``, ``FIGURE load_throughput`` at least 2.4; case
       ``dr5_one_slice_rate``, cache-hit loads from all ports to one slice, at
       least 0.95 loads a cycle over 1,000 cycles
   * - DR-6
     - A commit presented while the head's last store was still travelling
       could either block the channel an overflow flush needs or let a
       violation name a committed block.
     - serious
     - A stores-arrived event per block, sent after the violations its stores
       raised. Commit is legal only for the head after that event and is
       accepted at once.
     - case ``dr6_commit_after_last_store``, with and without an issued
       younger load on the same doubleword; message model
   * - DR-7
     - After a core reset alone, fills still open in L2 landed in a new miss
       with the same id.
     - serious
     - An epoch bit in the L2 id toggles at every core reset, and beats of the
       old epoch are dropped.
     - case ``dr7_reset_open_fills``, L2 not reset by ``rst_n``, fill latency
       20 cycles or more, a miss in the same slice just after the reset
   * - DR-8
     - A store's arrival report in flight at a flush marked the store of the
       slot's next block as arrived, so that block committed without it.
     - serious
     - Every operation, report, response and drain carries the slot's
       generation bit, and old generations are dropped.
     - case ``dr8_flush_in_flight_arrival``, re-dispatch as soon as
       ``blk_ready`` allows, checking the commit and the L2 write stream
   * - DR-9
     - The slice outline came from synthesized area. Layout adds 12 to 16%,
       which put a 131 by 100 um slice at 54 to 58% against 53%.
     - serious
     - The slice is sized from routed area (135 by 102 um, die about 340 by
       212 um), and the cell counts are read as placed when ``LSQ_ENTRIES``
       is set.
     - placed slice utilisation (utilisation script) and sign-off's
       ``placed_cells``
   * - DR-10
     - A drain freed a store entry at E3 while a load that had selected it at
       E3 read it at E4, after a new store was written into the row.
     - serious
     - A freed entry is reused only after every read launched before its
       release has completed.
     - case ``dr10_entry_reuse_forward``, checked against the reference model
   * - DR-11
     - A late older store overlapping a load that took its bytes from a
       younger store reports a violation although the value is correct.
     - minor
     - None. The flush is safe and trains the predictor, and the rule stays
       conservative.
     - case ``dr11_late_store_younger_forward``, counting the violation event
   * - DR-12
     - The ``axi_clk`` tree would be 110 to 160 ps earlier than ``clk`` at FF,
       so every AXI-to-core bit would need hold buffers.
     - minor
     - The ``axi_clk`` tree is given the insertion delay of ``clk``.
     - flat hold at FF, AXI to core registers, and the hold-buffer count
   * - DR-13
     - A slice timing model written with the port driver clocks the spine
       25 ps late in flat timing.
     - minor
     - The slice views are written one corner per session from an SDC without
       ``set_driving_cell``.
     - flat hold at FF, slice to spine registers
   * - DR-14
     - The spine width was derived from the north pins, which need only
       47 um.
     - minor
     - The 70 um width was derived from the two 20.5 um strips beside the
       keep-out that carry about 1,100 signals. It overflowed in
       ``top-trial-2`` and was replaced by DR-21.
     - top global-route congestion over the keep-out band
   * - DR-15
     - The L2 request group and the violation and overflow group were
       miscounted.
     - minor
     - The counts are corrected in the specification's tables.
     - floorplan pin count
   * - DR-16
     - A committed store still waiting in the L2 arbiter was dropped when its
       slot was dispatched again.
     - serious
     - The committed event, and the slot's release, wait until L2 has
       accepted the block's last store and every slice has finished its
       drain.
     - case ``dr16_commit_l2_stall``, ``l2_req_ready`` low 50 cycles and
       immediate re-dispatch, checking the L2 write stream
   * - DR-17
     - An operation held on a port across a flush joined the slot's next
       block.
     - serious
     - Operations accepted for a slot not in flight are dropped. The array
       offers a block's operations only after its dispatch and re-dispatches a
       flushed slot only after its held operations are accepted.
     - case ``dr17_held_op_across_flush``, store of slot 3 held behind a full
       ingress, flush, accept, re-dispatch, no trace of the old store
   * - DR-18
     - A draining store wrote a way that a fill for another line of the set
       had just replaced.
     - serious
     - The victim's valid bit is cleared when the miss is sent, a drain writes
       the bank only if its way is still valid, and one miss per set is
       outstanding.
     - case ``dr18_fill_replaces_draining_way``, partial store to A draining
       while B fills A's way, checking later loads of A and B
   * - DR-19
     - Two core resets close together let a fill from before the first be
       taken for a new line after the second, because the epoch had returned
       to its old value.
     - serious
     - Integration rule on the ``rst_n`` source, asserted by the testbench's
       L2 model.
     - case ``dr19_double_reset_open_read``, two resets at the allowed
       interval with a read outstanding
   * - DR-20
     - Skew between the ``clk`` and ``axi_clk`` pins was left out of hold
       sign-off.
     - minor
     - A 10 ps pin skew budget is added to the setup and hold uncertainty of
       paths between the two clocks and stated in the integration notes.
     - flat hold at FF on paths between ``clk`` and ``axi_clk``
   * - DR-21
     - The 70 um spine overflowed its global route (67,926 at the fifth pass)
       beside the keep-out and behind the north pins, because the slices own
       M1 to M6 over their area and every spine wire below M7 stays in the
       spine. The change to a 108 um spine with slices of 140.7 by 117.9 um
       was reviewed in turn. It moved the outermost bump column 9.7 um
       further from the outer macro columns, whose current then crosses
       about 23 um more of M8, for an estimated 18 mV drop against the
       top's 12.6 mV.
     - serious
     - Spine 108 um, slice 140.7 by 117.9 um at the same area, die 389.4 by
       243.8 um, and bump columns added at 180 um either side of the centre
       (25 bumps a net). The review's minor points, halved M7 straps over
       the slices (about 1.7 mV more) and crossbar legs about 26 um longer,
       are judged by the top's IR and timing runs.
     - top global route and static IR drop at the top
   * - MC-1
     - With a one-bit generation, an arrival report or a load response of a
       flushed block still held in a buffer matched the block after two more
       dispatches of its slot. The new block could then send its
       stores-arrived event before its store arrived, or take the old
       response.
     - serious
     - Every buffer that can hold a slot's items drops them in any cycle in
       which the slot is inactive, and ``FLUSH_CLEAN`` covers the longest such
       path, so no item lives through a dispatch of its slot.
     - case ``mc1_stale_item_two_dispatches``; message model
   * - MC-2
     - A load's miss to line A was sent in the cycle in which the drain of a
       committed partial store to A started. The drain's lookup missed, the
       store went to L2 behind the read, and the fill installed A without the
       store's byte.
     - serious
     - A miss to a line is not sent while the drain holds a store to that
       line, and the drain checks for an outstanding fill of its line at its
       tag lookup.
     - case ``mc2_drain_miss_same_line``; pipeline model

Layout findings
===============

LR-1 to LR-12 came from reading the runs of the first full pass (``slice-run-4``,
``top-run-4``, ``flat-route-2``) and of the closure runs that followed. Each
is fixed at its cause, and the run named last shows the result.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - finding
     - severity
     - fix
     - run
   * - LR-1
     - Both levels skipped repair on the global router's parasitics. The
       slice entered detailed routing at -511.8 ps, its ECO stage changed
       3,627 nets and its reroute ended with 898 violations, and the top's
       ECO stage changed 10,354 nets and its incremental global route never
       ended.
     - serious
     - Design and timing are repaired after global routing and the changed
       nets routed again before detailed routing. Detailed routing starts
       only with no overflow and setup within 56 ps.
     - ``slice-run-4``; ``slice-run-5`` (+0.39 ps, 67 nets in the ECO
       stage); ``top-run-5``
   * - LR-2
     - Arrival-stage nets in the slice ran 300 um for 33 um of distance
       (418.7 ps of slew), because the global router's overflow passes
       pushed them round the macro column, where only M6 carried east-west
       wires at a 0.25 adjustment.
     - serious
     - 0.10 of M4 to M6 (M4 to M7 at the top) is kept back from the global
       router.
     - global-route copies of ``slice-run-4``; ``slice-run-5`` (arrival
       stage at -0.066 ps in sign-off)
   * - LR-3
     - Each ingress entry's gated clock drove 16 leaf buffers over one
       unbuffered net of 71 by 34 um, which clocked those registers some
       210 ps late.
     - serious
     - Buffers at every branching point of 20 um or more, and a check in the
       tree step on every net below a clock gate.
     - ``top-trial-3``; ``top-run-5``
   * - LR-4
     - The spine was placed for wire length alone, after a divergence that
       only the 70 um spine had shown.
     - minor
     - Timing-driven and routability-driven placement in the 108 um spine.
     - placement copies of ``top-run-4``; ``top-run-5``
   * - LR-5
     - Signal wires on M3 shorted against the spine rails' via stacks in the
       request crossbar, two of them between VDD and VSS.
     - serious
     - Spine M7 straps sized from the spine's own 15 mW: 0.416 um pairs
       every 16.2 um. M7 over the slices every 2.7 um for the slices'
       current.
     - grid copies of ``top-run-4``; ``top-run-5``
   * - LR-6
     - The slice's netlist differed from its RTL in 775 registers, 495 of
       them the age matrix, whose rows synthesis had renumbered.
     - serious
     - The age matrix is a packed array (a change to the RTL since its
       freeze, recorded in the specification).
     - ``slice-run-5`` sign-off ``rtl``
   * - LR-7
     - Flat timing left 2,340 drivers without parasitics untraced.
     - minor
     - All 2,340 drive nothing. The flat script now fails on any driver with
       loads and without parasitics.
     - case ``flat_timing_unannotated_net``
   * - LR-8
     - The flow timed ``test_mode`` into the clock gates' test enables,
       which sign-off holds at 0 in ``func``, and repaired 65.6 ps there.
     - minor
     - ``test_mode`` takes the flow's shift multicycle with ``scan_en``.
     - ``slice-run-5`` (flow -0.1 ps, sign-off -0.066 ps)
   * - LR-9
     - The ECO stage wrote its database after the extraction, which drops
       the router's patches, so sign-off found thousands of minimum-area and
       via-enclosure faults in a route that the router had left clean.
     - serious
     - The database is written before the extraction.
     - ``slice-run-5``; ``slice-run-6``
   * - LR-10
     - The slice kept logic out of its south row, whose VSS rail has no via
       stacks, by chance only.
     - serious
     - The slice's floorplan removes the row, as the top's does.
     - ``slice-run-5``
   * - LR-11
     - The store data register file's two clock pins, hung on a register
       leaf after the tree, raised that leaf's clock slew to 97 ps at TT.
     - minor
     - The ECO stage gives each memory's clock pins a buffer of their own
       beside the leaf.
     - ``slice-run-6``
   * - LR-12
     - Wire ends closer than half a width past their last point held 6 nm
       of metal in the database that the GDS lacked.
     - minor
     - The ECO stage drops the middle point of such an end.
     - ``slice-run-6``
   * - LR-13
     - An ingress entry's clock gate took ``req_valid`` through four gates
       as its enable, and its clock pin sits about 330 ps ahead of the
       registers that it clocks, so the 555 ps input budget left it 10.6 ps
       short at SS.
     - serious
     - The entry of the next write is chosen a cycle ahead and alone
       enables its gate (a change to the RTL since its freeze, recorded in
       the specification).
     - ``top-trial-4``; ``top-run-6`` sign-off ``slack``
   * - LR-14
     - Three slice registers had equal copies that synthesis merged, and
       ``wait_fill_q`` was unpacked, so the comparison of the slice's
       netlist with its RTL left 10 outputs and 97 registers unpaired.
     - minor
     - The copies are removed and ``wait_fill_q`` packed (a change to the
       RTL since its freeze, recorded in the specification).
     - ``slice-run-8`` sign-off ``rtl``
   * - LR-15
     - The spine's registers drive each broadcast bit to all four slices
       through an ``INVx3`` over 66 fF, which the global router's estimate
       read within the slew limit, so neither repair touched them and 15
       pins reached 367 ps on the extracted wires.
     - minor
     - The top's ECO stage replaces each driver over 300 ps on the extracted
       wires with an LVT inverter or buffer of twice the drive.
     - ``top-run-6`` and ``release-3`` sign-off ``electrical``
   * - LR-16
     - Cells are placed under the via stacks from the spine's rails to its
       M7 straps, and two nets whose pins are reachable only on M3 there end
       in a short and a spacing fault to VSS that rerouting does not clear.
     - serious
     - The ECO stage moves the cells of each net that the router's report
       names against VDD or VSS, with a pin within 0.3 um of the fault,
       beside the strap pair, and reroutes their nets. Columns free of
       cells under the strap pairs had cleared both too, but left 731
       pieces of row without a tap and 89 ps of clock slew, and were taken
       out.
     - ``top-trial-6``; ``release-5`` sign-off ``routing`` and ``lvs``
   * - LR-17
     - The top's ECO stage read the port budgets of the tree stage's SDC,
       whose reference register stood 7.8 ps later at FF than the one that
       sign-off chooses on the extracted tree, so the stage repaired hold
       to +1.4 ps on north-port paths that sign-off read at -6.4 ps.
     - serious
     - The top's ECO stage loads the extracted wires ahead of the
       project's SDC, so both choose the reference on the extracted tree.
     - ``release-2``; ``release-3`` sign-off ``slack`` (stage +7.7 ps,
       sign-off +7.0 ps)

Counter ECO review
==================

The counter ECO of release 1.2 (``OPERATIONS`` and ``CYCLES``) was reviewed
as the plan was, by a reviewer given only the requirements, the specification
and the change, who worked cases at resets, clears, wrap and concurrent AXI
traffic through the interface text and the patch. CR-1 to CR-6 are the
findings. Cases that held include a clear in mid-traffic with four operations
accepted at every edge, back-to-back clears, a read at the edge of a clear,
a core reset in mid-traffic with an operation accepted at its take-hold edge,
an AXI reset alone, and reads at unequal distances at the two ends of a
window. In release 2.0 the change is part of the RTL and its checks are
part of the bench. The runs named below are the top's ordinary bench runs and
sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - CR-1
     - The interface claimed that any interval of up to 2^32 cycles is
       measured across a wrap. A window of exactly 2^32 cycles reads a
       ``CYCLES`` difference of 0, and ``OPERATIONS``, at up to 4 an edge,
       wraps twice in a 2^31-cycle window, so software at 2.4 operations a
       cycle would compute 0.40.
     - serious
     - The interface bounds a measured window to under 2^30 edges (about
       1.19 s), asks longer ones to be read at least that often, and rules
       out a clear or core reset inside the window.
     - bench ``test=workload`` (differences modulo 2^32); the counter wrap
       check of ``make signoff`` on the top's final netlist
   * - CR-2
     - The interface said that ``OPERATIONS`` grows at the edge at which an
       operation is accepted, while its read rule and the RTL add it two
       edges later, so a bench built on that sentence fails a read two edges
       after the transfer.
     - minor
     - The sentence gives the growth at edge e from the transfers at edge
       e-2. The RTL is unchanged.
     - bench ``test=registers``, exact counts around a clear
   * - CR-3
     - A ``CMD`` clear accepted in the last ``axi_clk`` cycle of a core
       reset is still held as the core leaves reset, and ``command_seen``,
       reset to 0, took it as new, so the counters cleared at edge 3 and
       ``CYCLES`` read one lower. A predictor clear took the same path.
     - minor
     - ``command_seen`` leaves reset set, so that such a command has no
       effect, and the interface says which writes have none.
     - bench ``test=resets``
   * - CR-4
     - The read paragraph used R, R1 to R4 and their offsets without saying
       that they count ``clk`` edges, so software counting ``axi_clk``
       edges computes half the error of unequal read distances.
     - minor
     - The paragraph counts every edge in ``clk`` edges, as the ``CMD``
       paragraph does.
     - interface text
   * - CR-5
     - A ``CMD`` write whose handshake completes at the edge at which the
       AXI reset takes hold is dropped without a response, which the
       interface left open. This is the behaviour of release 1.1.
     - minor
     - The interface states it for every transfer at that edge. The RTL is
       unchanged.
     - interface text
   * - CR-6
     - The change came without a bench patch, so no test read the new
       registers and a mutant such as a ``CYCLES`` increment of 0 would
       survive, and the specification did not describe the counters.
     - serious
     - The bench checks both counters against its own counts, and the
       specification describes them.
     - every bench run of ``signoff/lsq_top.toml``, its coverage and its
       mutants

Spare cell review
=================

The spare-cell plan of release 2.0 (section Spare cells of the specification)
was reviewed by a reviewer given only the requirements, the specification and
the plan, who worked cases of area, reach, ties, clocks, scan, hold and setup
through it, and measured the groups against the counter ECO of release 1.2.
SP-1 to SP-8 are the findings. Cases that held include the outline and
utilization of both levels with the spares, a tie cell's loads, and the clock
of a spare flip-flop beside the AXI registers. The plan was corrected as
stated.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - SP-1
     - The spare flip-flops stay off the scan chains, so an ECO that builds
       two counter bits from them leaves registers that the scan chains
       cannot load, and the counter wrap check, which presets counters
       through the chains, cannot reach them. The reason the plan gave, that
       a chain link through a spare would have to be cut before use, was
       wrong, since a stitched spare needs only its data input moved.
     - serious
     - The spares stay off the chains, so that the chains hold exactly the
       design's registers and every spare pin can be shown tied or open. The
       plan now states the cost and the splice of a used flip-flop into its
       band's chain by three metal connections, with a new scan order.
     - the spare check's scan chains item; the specification's section
       Clocks and scan
   * - SP-2
     - The ingress registers take most of the top's 2,564 hold buffers,
       about 2.3 for each north-edge input, and a group of one buffer and
       an inverter pair had two delay stages for a used spare flip-flop on
       such an input.
     - serious
     - Each group also holds a ``BUFx4``, so it gives three delays that keep
       the polarity (two buffers and the inverter pair), and the next tiles'
       groups more.
     - ``spare-trial-1`` (group contents in the spare check)
   * - SP-3
     - The plan claimed a dozen gates and two registers from one group. With
       no spare clock gate, each enabled register needs a multiplexer of two
       or three of the group's gates, which leaves three or four for the
       function.
     - minor
     - The plan gives the capacity as eleven gates without a register, or
       two enabled registers with three or four gates.
     - the specification's section What the spares serve
   * - SP-4
     - The plan measured the groups against 774 cells, while the counter
       ECO added 859 in all and closed its timing with 10 resizes and 2
       moves, which are base-layer changes, and no group held a driver
       stronger than x2.
     - serious
     - The figures are corrected, each group holds a ``BUFx4`` that takes
       over a load in place of an upsize, and a fix that closes only with a
       resize or move is listed as needing the base layers.
     - the specification's sections Group contents and What the spares
       serve
   * - SP-5
     - Every spare is LVT, and the binding paths close in LVT within a few ps
       (+1.6 and +5.0 ps at the top), so a fix that adds one gate of about
       45 ps to such a path cannot close from spares.
     - minor
     - The plan lists such fixes as needing the base layers. SLVT spares were
       not added, because a fix on a binding path also needs the detour to
       the group, which no threshold recovers.
     - the specification's section What the spares serve
   * - SP-6
     - The ECO stage of a full build moves cells whose pins lie under the
       spine's strap via stacks, and a metal-only fix moves nothing, so a new
       connection to such a pin may not route.
     - minor
     - The plan lists such fixes as needing the base layers.
     - the specification's section What the spares serve
   * - SP-7
     - The requirements ask that every cell serves the function, and the
       plan adds 2,448 slice and 731 spine cells with tied inputs and open
       outputs that the cell tables did not count apart.
     - minor
     - The specification names the spares as the one class of cells outside
       the function, which the release plan asks for, and the cell classes
       count them apart.
     - ``scripts/cell_classes.tcl`` (class spares)
   * - SP-8
     - The spare check requires every spare tied and open, so it fails on
       the first database in which an ECO has used one.
     - minor
     - The check takes the list of spares that an ECO used and holds those
       connected and the rest to the rules.
     - the metal-only trial, which checks its database with its list
