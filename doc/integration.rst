=================
Integration notes
=================

Estella-LSQ is delivered as one hardened block, ``lsq_top``, for each of the
sixteen compute arrays of the accelerator. It contains four copies of the
hardened slice ``lsq_slice`` around its own spine logic. Its ports, protocols
and registers are given in *Estella-LSQ interface*, and its floorplan and
budgets in *Estella-LSQ specification*. Positions below are in um from the
block's south-west corner in orientation R0 and are read from the final
database of the release run ``release-5``.

Outline and orientation
=======================

The block is a rectangle of 389.448 by 243.810 um. The spine runs north to
south between x = 140.724 and 248.724 um, with two slices of 140.724 by
117.912 um on each side. The southern slices span y = 0 to 117.912 um and the
northern ones y = 125.760 to 243.672 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - instance
     - place
     - orientation
     - south-west corner (x, y)
   * - ``u_slice0``
     - north-west
     - R0
     - 0, 125.760
   * - ``u_slice1``
     - north-east
     - MY
     - 248.724, 125.760
   * - ``u_slice2``
     - south-west
     - MX
     - 0, 0
   * - ``u_slice3``
     - south-east
     - R180
     - 248.724, 0

The block routes signals on M1 to M7 and carries its grid on M7, M8 and M9
over its whole outline, so chip signals are not routed across it. The chip
may place the block as R0, MX, MY or R180. Rotations by 90 degrees are not
allowed, because the block's rows and routing follow the kit's preferred
directions. Under MX and R180 the compute-array pins face south and the L2,
AXI, clock and reset pins north, and under MY and R180 port 3 lies to the west
of port 0. The monitor keep-out moves with the block, and the bump plan below
limits the choice further.

Pins
====

Every signal pin is on the spine's stretch of the north or south edge, on M5
or M7, 0.400 um deep from the edge (M5 pins 24 nm wide, M7 pins 32 nm). Along
the edge the pins take alternate M5 tracks and alternate M7 tracks, which
gives four M5 and three M7 pins in each 384 nm, so each group below mixes the
two layers. Within a group the pins run by bit index, with bit 0 of all the
group's buses first. The slots skip the spine's supply strap pairs on M7 with
0.4 um to spare, so a group may span a gap. North pins lie at y = 243.410 to
243.810 um and south pins at y = 0 to 0.400 um. Each range gives the centres of
the group's first and last pins.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 46 12 21 21

   * - group
     - pins
     - x from
     - x to
   * - ``req0_*``
     - 125
     - 171.276
     - 178.092
   * - ``rsp0_*``
     - 73
     - 178.128
     - 183.852
   * - ``req1_*``
     - 125
     - 183.888
     - 190.672
   * - ``rsp1_*``
     - 73
     - 190.764
     - 194.700
   * - ``blk_valid``, ``blk_ready``, ``blk_cmd``, ``blk_slot``,
       ``blk_store_mask``
     - 39
     - 194.768
     - 198.608
   * - ``blk_evt_*``
     - 24
     - 198.636
     - 199.888
   * - ``req2_*``
     - 125
     - 199.980
     - 206.796
   * - ``rsp2_*``
     - 73
     - 206.800
     - 210.768
   * - ``req3_*``
     - 125
     - 210.828
     - 219.468
   * - ``rsp3_*``
     - 73
     - 219.472
     - 223.440

``clk`` sits at the middle of the south edge. The core-domain groups run west
from it and the AXI-domain groups east, each starting next to the clock and
running outward.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - group
     - pins
     - layer
     - x from
     - x to
   * - ``l2_req_*``
     - 111
     - M5, M7
     - 182.028
     - 188.048
   * - ``l2_fill_*``
     - 71
     - M5, M7
     - 188.076
     - 191.916
   * - ``scan_in[39:0]``, bit 39 to the west
     - 40
     - M5, M7
     - 192.012
     - 194.124
   * - ``scan_en``
     - 1
     - M7
     - 194.192
     -
   * - ``rst_n``
     - 1
     - M5
     - 194.220
     -
   * - ``clk``
     - 1
     - M5
     - 194.700
     -
   * - ``axi_clk``
     - 1
     - M7
     - 196.560
     -
   * - ``axi_rst_n``
     - 1
     - M5
     - 196.572
     -
   * - ``test_mode``
     - 1
     - M5
     - 196.668
     -
   * - ``scan_out[39:0]``, bit 39 to the east
     - 40
     - M5, M7
     - 196.688
     - 198.864
   * - ``s_axi_*``
     - 106
     - M5, M7
     - 198.876
     - 204.636

The positions are fixed by the top's floorplan step from the port names, and
the slices' pin order by the slice's floorplan step, which all copies share.
Neither may be changed for one copy alone. The final database gives each pin's
exact shape.

Clocks
======

The chip's clock generator supplies ``clk`` at 0.9 GHz and ``axi_clk`` as
``clk`` divided by 2, with rising edges aligned. The two domains are
synchronous and the paths between them are timed, not synchronized. The block's
constraints define ``axi_clk`` at its pin as generated from the ``clk`` pin
with no delay between them. The skew between the two pins, including the
divider's delay, must therefore stay within 10 ps at all corners. The block's
functional constraints add this 10 ps to the setup and hold uncertainty of
the paths between the two clocks, with the figures given in section Timing
budgets of *Estella-LSQ specification*. A larger skew is a timing failure that
the block's sign-off did not cover.

The two clock pins are 0.528 um apart on M5, so both can be fed from one point.
The block balances its clock trees, and the ``axi_clk`` tree has the insertion
delay of the ``clk`` tree. In scan shift both pins carry the 100 MHz scan clock,
and ``scan_en`` and ``test_mode`` are held at 1. In functional mode both are 0.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low, asynchronous at the pin and synchronized inside, and need no timing
at the chip level beyond clean edges. Every flip-flop takes its reset
synchronously, so the domain's clock must run while its reset is low. Each
reset must be held low for at least 4 cycles of its clock. When and how the
readies fall and rise after each pin edge is given in section Resets of
*Estella-LSQ interface*.

At power-on both resets are asserted together, which also clears the L2 epoch
bit, and they may be released in either order. The core outputs are undefined
until the core reset takes hold, and L2 and the compute array ignore them until
then. Either reset may later be asserted alone. The two may be asserted
together only while L2 has no read outstanding, because the epoch bit then
clears and can return to the epoch of a read still open.

L2 is not reset with the core domain. After a core reset ends, the reset
source may assert ``rst_n`` again only after L2 has returned every fill of the
reads issued before that reset ended. A single epoch bit can then tell old
fills from new ones. The interval is set by L2, not by the block, so a reset
source that cannot see L2's state waits at least L2's longest time to answer
eight reads. ``axi_rst_n`` has no such rule. The rules apply to each copy
separately, since each has its reset pins and epoch bit.

Port budgets
============

The input and output delays of the compute-array, L2 and AXI4-Lite ports are
given in section Timing budgets of *Estella-LSQ specification*. They count from
the mean clock arrival at the block's registers, so the chip's side of each
path also carries the block's clock insertion delay, which the block's netlist
and parasitics give. The remaining ports are budgeted as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - mode
     - budget
   * - ``scan_en``, ``test_mode``
     - func
     - held at 0
   * - ``scan_in``, ``scan_out``
     - func
     - the compute-array ports' budget on ``clk``, with nine cycles of setup
       for ``scan_in``
   * - all ports but the resets
     - shift
     - 4.0 ns input and output delay at the 10 ns scan clock
   * - ``rst_n``, ``axi_rst_n``
     - func
     - asynchronous and without a hold check. The block bounds its path
       from the pin to the synchronizers to one period of ``clk``.

Every budget assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on
each output. A stronger load or a weaker driver has to be met by a buffer at
the pin on the chip's side.

Power
=====

The block is fed on M9 from VDD and VSS bumps in a checkerboard on a 40 um
grid centred on the die, 25 bumps of each net. The south-west bump is VDD, and
the nets alternate along every row and column. Each 16 um pad sits over its
column's pair of M9 straps and feeds the strap of its net, which lies 1 um
east of the column for VDD and 1 um west for VSS. Sign-off feeds each bump at three points on that strap, at the
bump's row and 6 um north and south of it. The layout of the grid below the
bumps is given in section Routing and power of *Estella-LSQ specification*.

.. list-table:: Bump grid
   :header-rows: 1
   :widths: 20 80

   * - axis
     - positions (um)
   * - columns (x)
     - 14.724, 54.724, 94.724, 134.724, 174.724, 214.724, 254.724,
       294.724, 334.724, 374.724
   * - rows (y)
     - 41.905, 81.905, 121.905, 161.905, 201.905

The bump at column i and row j, both counted from 0 at the south-west, is VDD
when i + j is even. MX keeps this map. MY and R180 invert it, so that the
south-west bump is VSS and each column's VSS strap lies to the east. A chip
bump map with one phase for all sixteen copies therefore takes R0 and MX
copies only, or shifts the map by one column under MY and R180 copies. For a
40 um chip grid that runs on from one copy to the next, the copies' origins
step by a multiple of 40 um, 400 um in x and 280 um in y at the closest.

The static IR drop limit of 3% per rail is measured from these bumps and
split as 2% at the top and 1% in the slice. The chip's drop up to the bumps
is outside this budget.

.. list-table:: Power and drop at the workload (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - power of the spine, TT, bench run ``test=workload``
     - 15.2 mW
     - ``release-5`` sign-off
   * - power of one slice, TT, the same run's activity in ``u_slice0``
     - 36.5 mW, more than half of it in the memories
     - ``release-5`` sign-off
   * - power of one block, spine and four slices
     - 161.4 mW, about 2.6 W for sixteen
     - ``release-5`` sign-off
   * - slice drop, VDD and VSS
     - 0.67% and 0.66%
     - ``release-5`` sign-off
   * - top drop with the bump plan and each slice drawing its own run's power, VDD and VSS
     - 1.20% and 1.17%
     - ``release-5`` sign-off

The top's analysis draws each slice's current from its own sign-off run, so the
two levels' drops add to at most 1.87% on one rail against the 3% limit.

Monitor keep-out
================

The chip's thermal and process monitor is placed by the chip's thermal plan,
not by the block. The block leaves a keep-out for it of 25 by 25 um with a 2 um
halo, centred in the spine one third of the die height up from the south
edge. The 29 by 29 um box spans x = 180.224 to 209.224 um and y = 66.770 to
95.770 um, centred at (194.724, 81.270). The block places no cells there and
routes nothing on M1 to M5 over it. M6, M7 and the grid on M8 and M9 cross it,
so the monitor's wiring has to stay on M1 to M5 or reach it from the sides.

Compute array
=============

The compute array offers a block's memory operations only after the block's
dispatch has been accepted. After a flush it dispatches the flushed slot again
only once every operation of the flushed block that it was holding on a
request port has been accepted, to avoid an old operation joining the slot's
next block. It holds valid and the payload of every request and command until
they are accepted, and it takes a response on every port and an event in
every cycle, because neither has a ready. It commits only the head, after the
head's stores-arrived event and after every load of the block has been
answered, and it answers every violation or overflow event by flushing the
named block unless it has already done so.

Responses, events and L2 writes of a flushed block stop two edges after the
flush is accepted, and the array discards those it samples until then, as set
out in section Block commands of *Estella-LSQ interface*. With prediction off
(``CTRL.PRED_EN`` = 0) a block whose own late store violates one of its loads
can repeat the violation on every new dispatch. Forward progress then rests
on the array, which must, on a later dispatch of that block, offer the block's
loads only after the block's stores-arrived event, which is sent once every
store of the block has been written into its slice and checked.

L2
==

L2 must serve its request channel in order, so that a read returns every write
accepted before it. It must answer every read with eight fill beats that carry
the read's id, whatever happens to the core domain, and it must return the id
unchanged including the epoch bit. It may interleave the beats of different
reads. Writes carry the id ``{epoch, slice, 0}``, where the slice is the one
that owns the line, and have no answer. No other agent may write the lines
that the array uses between two core resets, because the bank is not kept
coherent.

Hand-off views
==============

``make handoff`` builds the views below from the final databases of the last
sign-off run, into ``build/handoff``, with a manifest that gives each file's
source database, the commit and a checksum. It stops if an input is missing or
differs from the one that the last sign-off run judged.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - ``lsq_top`` with the slices' layout merged, and ``lsq_slice`` alone
   * - LEF
     - abstracts of ``lsq_top`` and ``lsq_slice``
   * - Liberty
     - timing models of both levels at SS 0.63 V 100 C, TT and FF, each
       written in its own session from constraints without a driving cell
   * - netlist
     - Verilog of each level without physical cells, and with fill, taps and
       supply pins
   * - SPEF
     - extracted parasitics of each level for each corner
   * - SDC
     - constraints of each level, one file per mode (``func`` and ``shift``)
   * - pin order and budgets
     - the slice's pin order and port budgets, shared by all four copies
   * - reports
     - flat timing across both levels (setup and hold at SS, hold at FF, in
       ``func`` and ``shift``) and the static IR drop of each level

Release 1.2 is handed off from commit 584a9e4, where ``make handoff`` writes
release 1.1's views into ``build/handoff`` and the top of the counter ECO, with
the same slice, into ``build/handoff_counters``. That top's ports, pin order,
outline, slices and abstract footprint are those of release 1.1.

Estimates
=========

The memories have typical views only, so all timing, power and drop figures
of either level rest on them and are estimates. The constraints give the
memories twice the derate of the cells for this reason. The block's power
should be taken again from a run with the memories' final views before the
chip's supply is sized.
