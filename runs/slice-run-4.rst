slice-run-4: kept overflow, scan port buffers and a two-round ECO stage
======================================================================

The slice was built again from the frozen RTL on a new build machine, from an empty build folder, with
the flow changes of commit b1a1376. The global router now holds back M2 by 0.50, M3 by 0.40 and M4 to
M6 by the platform's 0.25 (``flow/common/fastroute.tcl``), and keeps any overflowed guide for the
detailed router instead of stopping. The flow's incremental route after global routing is skipped,
because with ``SKIP_INCREMENTAL_REPAIR`` it has nothing to route, and so is its antenna repair, which
without a diode cell left the kept overflow in place and stopped the parasitic estimate that follows
(``EST-0005``). The eight ``scan_in`` and ``scan_out`` ports get their own ``BUFx2_ASAP7_75t_L`` after
the chains are stitched. The ECO stage repairs in two rounds, each followed by a reroute of the
changed nets, an extraction and a fresh read of the parasitics, and routes again when the router
stops on a pin without access points (``DRT-1231``).

An attempt before this run hung each memory's clock pin one buffer above the register leaves, to
shorten the memories' insertion delay. It put the macro clocks on a trunk net with 148 ps of wire
delay and 335 ps of slew at FF, raised the hold buffers after the tree from 1,481 to 2,109 and the
global-route overflow from 36 to 56, and was dropped. The memory clocks stay on the nearest register
leaf.

Placement and clock tree
------------------------

Synthesis, placement and the tree took 13 minutes. The project's layout script read the database
after the tree as follows (``make check-layout CHECKS_STAGE=4_cts``).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-run-3
     - slice-run-4
   * - cells after the tree
     - 35,069
     - 35,142
   * - hold buffers after the tree
     - 1,440
     - 1,481
   * - utilisation with macros
     - 51.7%
     - 51.8%
   * - SLVT share
     - 0.5%
     - 0.5%
   * - insertion delay at SS
     - 335 to 391 ps
     - 335.3 to 386.7 ps
   * - skew at SS (placement estimate)
     - 55.7 ps
     - 51.3 ps

The 73 more cells are the scan port buffers and the hold buffers behind them. Setup after the tree
stood at -20.0 ps on the flow-only path from ``test_mode`` to a queue field's clock gate, which
sign-off's functional mode holds at 0. The registers' mean clock arrival behind the slice's pin is
327 ps at SS with the flow's parasitic setup, which the top's tree now balances to (``top-run-4``).

Global route
------------

The router kept 36 overflowed guides, at the pin cluster on the east edge (x near 135 um, y 18 to
23 um), and the detailed router cleared them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              222200        122988           55.35%             0 /  0 /  0
    M3              353336        220750           62.48%             0 /  0 /  0
    M4              354312        170086           48.00%             1 /  1 /  6
    M5              370273        139388           37.64%             0 /  2 / 28
    M6              266958         79215           29.67%             1 /  1 /  2
    Total          1567079        732427           46.74%             2 /  4 / 36

On the global router's parasitic estimate setup stood at -511.8 ps (``FLW-0009``), on arrival-stage
paths into ``u_queue``'s ``e3_select_q``, where an XNOR2x2 and an AND5x1 each drive about 50 fF of
long route. The same paths met within 20 ps on the placer's estimate. Their repair is left to the ECO
stage on extracted wires.

Detailed route
--------------

The detailed route finished clean in five passes and 48 minutes on 5 threads (15.6 GB)::

    pass          0       1       2       3       4
    violations    15,304  2,683   2,212   43      0

ECO stage
---------

On extracted wires the routed slice missed setup by 511.3 ps, on the arrival-stage paths that the
global router had already flagged, where one XNOR2x2 drives a 50 fF wire of 300 segments between two
cells 32 um apart (418.7 ps of slew)::

    eco before: setup -511.3 ps, hold -109.9 ps, setup TNS -29243.0 ps, 425 slew, 7 capacitance

The repair buffered 134 nets for slew, added 1,655 hold buffers (to +6.0 ps) and resized 359 cells,
which left -65.6 ps on the flow-only path from ``test_mode`` to a queue field's clock gate. The
reroute of the 3,627 changed nets stopped twice on the same pin without access points, after its
second pass each time::

    [ERROR DRT-1231] Pin u_queue/g_field\[9\].addr_q\[9\]$_DFF_P_/SE does not have access point

The router numbers its last pass from 0, so the first retry asked for the failing pass again. The
stage now counts passes from one and retries with the passes that finished, and the second retry
ended after two passes with 898 violations, most of them shorts and end-of-line keep-outs on M2. The
extraction after the reroute showed the slice worse than before the stage::

    eco after round 1: setup -649.3 ps, hold -83.5 ps, setup TNS -37325.2 ps, 366 slew, 3 capacitance

The two-pass reroute leaves the changed nets with detours and shorts, and the repairs were timed
before it, so one round made setup worse (-511.3 to -649.3 ps) and left 898 router violations, while
hold, slew and capacitance improved. The stage ran one round, because each reroute took about half
an hour with its retries. Before the ECO stage can help, its reroute has to end clean,
which needs the cause of ``DRT-1231`` on a pin that the ECO did not touch, and the arrival stage's
long wires need a fix at placement, where they met timing within 20 ps on the placer's estimate.

Sign-off
--------

``signoff run signoff/lsq_slice.toml`` ran whole on the final database after the ECO stage, on commit
4c3ca06::

    PASS  lock, placement, size, grid, structure, crossings, design, equiv, parasitics, corners,
          macros, exceptions, constrained, sdc, bench, coverage, gatesim, power, ir, mutants
    OPEN  electrical   1 of 13 items passed (344 pins over the slew limit at SS)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.64932 ns (at least 0), u_input/fill_miss_q$_SDFF_PN0_/QN to
            u_bank/g_data[0].u_data/u_macro/wd_in[44]; 328 of 11804 endpoints miss
            fail hold/func/FF: -0.083517 ns (at least 0), u_drain/drain_data[39]$_DFFE_PP_/QN to
            u_bank/g_data[0].u_data/u_macro/wd_in[39]; 3 of 11804 endpoints miss
    OPEN  lvs          5 of 7 items passed (160 shorts)
    OPEN  clocks       5 of 10 items passed (port-register skew 75.3 ps at SS)
    OPEN  drc          2 of 10 items passed
    OPEN  routing      4 of 35 items passed
    OPEN  rtl          3 of 6 items passed, 3355 s
    SIGNOFF OPEN lsq_slice (not signed off): 20 passed; open: rtl, routing, drc, lvs, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every failing group is on the pending list, so the verdict is open rather than failed. The
comparison with the RTL gave the same counts as in ``slice-run-3``. Of its 672 differing registers, 495
are the age matrix's ``upper`` bits, which the check pairs by name with the wrong RTL bits: the matrix
stores only its upper triangle, and synthesis trims the undriven low bits of each row and renumbers
the rest, so row i's flops are named ``upper[i][0]`` to ``upper[i][30-i]``. The 134 RTL registers
without a partner and the 33 netlist registers without one include ``e3_select_q`` bits on both sides,
which looks like the same renumbering. The rest has not been traced.

The static drop passed the slice's 1% at 0.67% on VDD and 0.66% on VSS, and gate-level simulation
passed 24 of 24 on the synthesized and the final netlist. Every miss comes from the ECO stage's
reroute or stands behind it, and ``signoff/pending`` gives each with its figure. The scan shift
simulation delivered all 8 chains of the final netlist, and the scan input check passed on it. The
project's layout script read 36,869 cells, 52.5% utilisation with the macros and an SLVT share of
1.2% after the ECO stage.
