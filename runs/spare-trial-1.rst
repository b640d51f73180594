spare-trial-1
=============

The first build of both levels with the spare stage, at commit c0c8fc4's flow (the groups of 17
cells), in the working build folder: the slice to its final database, views and sign-off, and the top through
global routing against the committed views of release 1.2's slice. Its purpose was to judge the
spare plan at placement and global routing before the release run, on 6 threads for the slice and 8
for the top.

Spare stage
-----------

The stage ran after the scan stitching in both levels and printed::

    spares: 36 groups (25 on the grid, 11 beside the dense units), 612 cells, 1.88% of 32587 logic cells, 5 points without room
    spares: 43 groups (36 on the grid, 7 beside the dense units), 731 cells, 2.09% of 34935 logic cells, 0 points without room

The five slice points without room lie on tiles that hold only the macro channels' hold buffers.
The project's spare check passed on both global-routed databases, with every input tied, every
output open, every flip-flop on a clock leaf and off the chains, and no spare on an excluded place.

Three versions of the stage ran before this one and were stopped at placement or global routing:

- Groups placed as movable cells were pushed by the legalizer up to 2.5 um, three of them to 0.14 um
  from a VDD strap of the spine, which the spare check's places item caught. The groups are now
  placed firm, clear of taps, and the legalizer moves the logic around them.
- A group's width was taken as half its cells' total, and the row that took the larger half ran
  over a tap (``spare_g029_xnor2x2_0`` on ``TAP_TAPCELL_ROW_314_east_1_3707``). The width now comes
  from both rows as filled.
- The slice's macro clearance of 5 um left a 3.6 um strip between stacked data macros that took
  three groups. It is now 7 um. The review's findings SP-2 and SP-4 then added a ``BUFx4`` to each
  group.

Global routing
--------------

Both levels routed globally without overflow, and the repair on the global router's parasitics met
setup and hold at the flow's margins. Against the last runs without spares:

.. list-table::
   :header-rows: 1

   * - figure
     - slice, ``slice-run-8``
     - slice, ``spare-trial-1``
     - top, ``top-run-6``
     - top, ``spare-trial-1``
   * - wire length (um)
     - 452,137
     - 453,201
     - 698,978
     - 701,035
   * - usage M2 to M6 or M7
     - 37.23%
     - 37.29%
     - 24.60%
     - 24.66%
   * - setup after repair (ps)
     - +0.2
     - +0.13
     - +4.2
     - +0.24
   * - hold after repair (ps)
     - at margin
     - +6.0
     - at margin
     - +5.0
   * - hold buffers of the tree step and global route
     - 107 at global route
     - 1,193 and 38
     - not given
     - 1,795 and 212

The repair lines::

    slice  final |  2 | 133 | 34 | 0 | 7 | +0.0% | 0.130 | 0.0 | 0.0 | 0 | u_queue/e3_select_q\[30\]$_DFF_P_
    top    final |  0 |  13 |  6 | 0 | 0 | +0.0% | 0.236 | -68187.1 | 0.0 | 0 | u_spine/u_l2_arbiter/l2_req_id\[2

The spares cost no measurable routing resource. The top's setup after repair stands lower than
in ``top-run-6``, at the repair's own target of 0 ps margin, so the ECO stage's setup margin of 3 ps
decides it after routing, as in the earlier releases.

Slice to its final database
---------------------------

The slice's detailed route ended clean in 30 min on 15.7 GB, and its ECO stage took two rounds, as
in ``slice-run-8``::

    eco before: setup -31.7 ps, hold -3.0 ps, setup TNS -551.4 ps, 13 slew, 0 capacitance
    eco after round 1: setup -1.5 ps, hold 4.3 ps, setup TNS -1.6 ps, 0 slew, 0 capacitance
    eco after round 2: setup 3.4 ps, hold 6.0 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

Against ``slice-run-8`` (+3.8 ps and +6.2 ps) the slice with its spares ends 0.4 ps shorter on setup
and 0.2 ps on hold. Its views were committed (d0019f3), and the spare check passed on the final
database with 612 cells, worst distance 44.9 um and 95th percentile 19.1 um.

Sign-off of the slice
---------------------

``signoff run signoff/lsq_slice.toml`` on this database gave SIGNOFF FAIL. Setup and hold at both
corners (+3.4 ps, 0.0 ps against the bars), routing, DRC, LVS, coverage, mutants and the rest passed,
but every check that reads the written netlist stopped in Yosys::

    ERROR: Cannot add cell `\spare_g000_tie_0' because a signal with the same name was already created

and the extraction left the 144 tie nets without parasitics. Each tie net had the name of its tie
cell, which a Verilog netlist cannot hold. The stage now names the nets ``spare_gNNN_low_k``
(d8ec0c0). With the nets renamed on the same database, parasitics, gatesim (24 items), equiv, rtl,
structure, crossings, power and IR passed. The record check failed only because
``bench_counted_throughput`` is not yet in ``runs/signoff.csv`` and power had not been measured.

Metal-only trial on the slice
-----------------------------

The trial stage ran on a copy of the final slice (``make spare-trial-slice`` in its final form):
``evt_valid`` held low while ``test_mode`` is high, with the inverter and the NOR gate of the
nearest group::

    spare trial: evt_valid from net430 through output431, held by net287
    spare trial: group spare_g021, 19.1 um from the port buffer
    spare trial: 6 nets rerouted
    spare trial: the router left 0 violations
    spare trial: 1087 s

The spare check with the two used spares listed passed its used item, but found the two tie nets
that the trial had freed left without dont_touch. The stage now holds them again, and was not run
again. Sign-off's frozen check, with the tie nets renamed in both databases, passed::

    pass base_layers: 0 changes
    pass pins: 0 changes
    pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

What was not run
----------------

The top was not routed in detail, since the release run builds it against the new slice views. The
metal-only trial on the top waits for that run's routed top.
