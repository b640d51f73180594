top-run-6
=========

The top level built from synthesis with ``make top`` on 8 threads, on commit 9145b42, against the
slice views of ``slice-run-8``. The run carries the ingress clock gates enabled by the registered
choice of the next entry (``top-trial-4``), the pin slots off the spine's supply straps (commit
17d485d), and the ECO stage's hold margin of 8 ps and setup margin of 3 ps.

Placement, tree and global routing
----------------------------------

The tree put the slices' registers at 546.6 to 557.2 ps against the spine's mean of 551.7 ps, but for
``u_slice3``, whose one delay buffer moved it from about 10 ps early to 45 ps late (597.1 ps),
because the loop adds whole buffers until the registers are less than 10 ps early. The AXI tree
likewise ends 21 ps after the core tree (15 delay buffers). Both are left as they are in this run,
and the flat timing below includes them. Global routing ended without overflow on 698,978 um, and
the repair on its parasitics met setup::

    Total          4254963       1046922           24.60%             0 /  0 /  0
    final |       1 |      53 |       10 |      0 |     0 |    +0.0% |    4.222 |   -68218.4 |        0.0 |      0 | u_spine/u_store_tracker/slice_oldest_token\[25\]$_SDFF_PN0_/D

Detailed routing took 37 minutes and 40.1 GB and ended its thirteen passes with 2 violations
(21,011, 4,678, 3,888, 419, 81, 33, 27, 27, 3, 3, 3, 2 and 2).

ECO stage
---------

The first ECO stage, with two rounds allowed, left setup and hold met after its first round but
15 pins over the slew limit, and its second round stopped::

    eco before: setup -43.5 ps, hold -6.8 ps, setup TNS -149.8 ps, 16 slew, 0 capacitance
    eco round 1: 371 nets of new, resized or moved cells rerouted
    eco: the router left 2 violations after 10 passes
    eco after round 1: setup 4.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 15 slew, 0 capacitance
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_spine/u_store_tracker/_5838_/Y' and net 'u_spine/u_store_tracker/_2915_' at grid (212895, 130815): found route to 1 pins, expected 2

Every pin over the limit was the output of a register's inverter (``INVx3_ASAP7_75t_R``, the
registers have only ``QN``) that drives one bit from the spine to all four slices, such as
``slice_fill_data[42]`` from the L2 arbiter at the south end of the spine: 58.9 fF of wire and 7 fF
of pins, 366.8 ps of slew. ``repair_design`` judged those nets on the global router's estimate,
found them within the limit after resizing 2 cells, and inserted nothing. The stage now replaces
each driver over 300 ps on the extracted wires by an LVT inverter or buffer of at least twice its
drive (32 cells, mostly ``INVx3`` to ``INVx6``) ahead of its repair, and keeps one round::

    eco: 32 slow drivers replaced
    eco round 1: 431 nets of new, resized or moved cells rerouted
    eco: the router left 2 violations after 10 passes
    eco after round 1: setup 4.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

A whole sign-off run of that database (without ``--record``) passed setup, hold, slew, clocks, IR
and the RTL comparison, and found the router's two violations: a short of
``u_spine/u_request_xbar/_04478_`` to VSS on M3 at (179.253, 186.300) um and a spacing fault of
``net6717`` to VSS at (163.053, 99.924) um, both where signal wires on M3 pass the via stacks from
the spine's rails to its M7 straps. The pin-row faults of ``top-run-5`` are gone. Both nets have
pins on cells placed under those via stacks: the OR3 and AO222 on ``_04478_`` stand at x 178.8 to
179.4 um, under the VSS strap at x 178.99 to 179.41 um.

A further step that destroyed the wires of the two nets named by the router's report and routed them
again within their guides for 10 more passes (commit 1e4eddc) ended with 3 violations at the same
two places (17, 4, 4, 3, 3 and 3 in its last passes), so it was reverted (commit dc5444a), and the
database of the stage without it is the one signed off below. The cause is in the floorplan, not in
the router: cells whose pins can only be reached on M3 are placed under the rails' via stacks, so the
next top run keeps cells out from under the spine's strap via stacks.

Sign-off
--------

The pending rows of the misses that the first whole run no longer found (setup, slew, DRC, the
``levels`` check and flat timing) were removed, and the whole run with ``--record`` ended::

    SIGNOFF OPEN lsq_top (not signed off): 28 passed; open: routing, lvs; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-run-5``
     - ``top-run-6``
   * - setup at SS
     - -10.6 ps (ingress clock gate enable)
     - +4.1 ps (``g_port[0].u_ingress/candidate[14]`` to ``u_request_xbar/slice_req_data[243]``)
   * - hold at FF
     - +2.1 ps
     - +6.7 ps (``req3_data[16]`` to an ingress entry)
   * - port-register skew at SS, clock slew at TT
     - 45.8 ps, 45.3 ps
     - 42.4 ps, 43.5 ps
   * - slew at SS
     - 10 pins over 320 ps
     - 0 pins over, worst 313.7 ps
   * - static IR drop with the bump plan, VDD and VSS
     - 1.27%, 1.15%
     - 1.20%, 1.17%
   * - router markers in sign-off's check
     - 34
     - 2
   * - DRC markers judged
     - 23
     - 0
   * - LVS shorts
     - 1 (``scan_out[2]`` to VSS)
     - 1 (``u_request_xbar/_04478_`` to VSS)
   * - ``levels``
     - open (slice not passed)
     - passes on ``slice-run-8``
   * - cells of its own, final
     - 43,245
     - 43,052 (2,679 hold buffers)
   * - power at the workload, block
     - 160.4 mW
     - 161.4 mW

The mutant draw leaves the two survivors that the specification explains. Every figure rests on the
memories' typical-only views and on the slices' timing models, which leave out the paths inside the
slices; flat timing of both levels is in ``flat-route-4``.

Next
----

The top's floorplan now keeps a column two sites wider than each of the spine's seven strap pairs on
each side free of cells (commit fd5c3b0). The floorplan stage was run with it and placed
the columns exactly around the pairs (for example 146.484 to 147.660 um around the pair at 146.592
to 147.552 um), but no top run has been placed or routed with it yet.

The tree step now keeps a delay buffer at a slice's clock pin or at the ``axi_clk`` root only where
it brings the registers nearer the spine's mean arrival. Built through the tree on the new floorplan
(in a build folder of its own), no slice took a delay buffer (the slices' registers at 581.1 to
610.1 ps against the spine's 601.1 ps), and the AXI tree ended 11.9 ps after the core tree. The
spine's mean arrival there is 49 ps later than in this run, which the next run has to explain.
