top-run-4: denser upper grid, padded cells and the slices' clocks balanced
==========================================================================

The top was built again from the frozen RTL on a new build machine, from an empty build folder,
against the slice views committed from ``slice-run-3``. Against ``top-run-3`` it has the changes of
commits b1a1376, 8004de6 and bc563b5: the denser M7, M8 and M9 grid below, with a cut pitch on the
spine rails' via stacks to M7; one site of padding on each side of every cell; M2 held back by 0.40
and M3 by 0.40 from the global router; thirteen detailed-route passes instead of nine; port buffers
on the scan ports; the scan data ports' setup given the shift clock's cycles in the flow; and the
slices' clock pins delayed to balance their registers with the spine's.

Power grid
----------

The grid was chosen in a static analysis of the floorplan's grid alone, with each slice drawing the
36.4 mW of ``top-run-3`` at its M6 straps and the bumps of the sign-off configuration. Setting one
layer's resistance to zero showed where the drop of the old grid arose.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
   * - ``top-run-3``: M7 every 10.8 um, M8 every 21.6 um, M9 every 20 um
     - 3.85%
   * - the same with M9, M8, M7 or M6 made ideal
     - 2.04%, 1.87%, 2.43%, 1.34%
   * - M7 every 5.4 um over the slices
     - 3.20%
   * - M7 every 2.7 um over the slices
     - 2.78%
   * - M7 every 5.4 um over the slices, M8 every 10.8 um
     - 2.05%
   * - and M9 pairs every 10 um
     - 1.95%
   * - M7 every 5.4 um over the slices, M8 every 5.4 um, M9 pairs every 10 um
     - 1.44%
   * - the same with the cut pitch on the M2-to-M7 stacks
     - 1.44%
   * - the same with M7 every 2.7 um over the slices
     - 1.18%

The current reaches the slices' M6 straps through M7, so the M7 pitch over the slices and the M8
pitch set most of the drop. The grid takes M7 every 5.4 um over the slices, M8 pairs every 5.4 um and
M9 pairs every 10 um (1.44%), and leaves M7 at 2.7 um unused, because M7 is the only layer over the
slices for the spine's signals. The M2-to-M7 stacks of the spine's rails take a cut pitch of 80 nm,
as the slices' M6-to-M7 connection does. Without it pdngen's default via arrays gave 33,393 V6
spacing markers in ``top-run-3``.

Clock tree
----------

The first tree of this run balanced each slice's clock pin to the longest clock path of the slice's
timing model (486 ps at SS) and placed the pins at 238 to 256 ps, while the spine's registers stood
at a mean of 741.0 ps. The slice's registers lie a mean of 327 ps behind its pin (``slice-run-4``),
so the slices clocked about 160 ps ahead of the spine, and the hold repair after the tree found 5,897
endpoints, most of them spine registers fed from slice outputs, and inserted 5,621 buffers. The tree
script now delays each slice's pin until the pin's arrival plus 327 ps meets the spine's mean::

    clock: mean arrival clk 741.0 ps, axi_clk 72.7 ps
    clock: 20 delay buffers at the axi_clk root, mean arrival axi_clk 737.8 ps
    clock: 4 delay buffers at u_slice3/clk, registers at 743.9 ps against 741.0 ps
    clock: 4 delay buffers at u_slice1/clk, registers at 746.5 ps against 741.0 ps
    clock: 5 delay buffers at u_slice2/clk, registers at 740.2 ps against 741.0 ps
    clock: 5 delay buffers at u_slice0/clk, registers at 760.9 ps against 741.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-run-3
     - first tree
     - slices balanced
   * - hold endpoints before repair
     - not read
     - 5,897
     - 2,751
   * - hold buffers
     - 3,667
     - 5,621
     - 3,488
   * - setup after repair
     - +0.1 ps
     - +0.014 ps
     - +0.036 ps

The remaining hold repair is at the compute-array and L2 inputs, whose minimum input delay of zero
counts from the mean clock arrival, into ingress and fill registers clocked up to 120 ps later
through their clock gates. The scan data ports no longer bind: in an earlier tree of this build the
setup repair stopped at -107.9 ps on ``u_slice1/scan_in[7]``, where the hold buffers for the slice
model's 103 to 205 ps hold requirement at its scan inputs had to fit in one functional cycle. The
flow now gives those paths the shift clock's cycles, and the functional mode cuts them
(``scripts/check_scan_inputs.tcl`` shows that the scan inputs reach only scan flops' SI pins and the
slices' scan inputs).

The project's layout script read the database after the tree: 41,246 cells of the top's own, 25.2%
of the spine's free area, SLVT 1.6%, insertion delay 718.9 to 846.9 ps at SS over 8,912 registers
and 128.0 ps of skew on the placer's estimate.

Global route
------------

With M2 held back by 0.50 the request crossbar overflowed by one track in 34 places in an earlier
attempt, so the top keeps 0.40 on M2. The router kept 26 overflowed guides, spread over M2 to M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              565212        193864           34.30%             1 /  0 /  1
    M3              694341        321188           46.26%             1 /  0 /  1
    M4              747689        308967           41.32%             1 /  0 / 10
    M5              678387        262011           38.62%             0 /  1 /  6
    M6              524610        141884           27.05%             1 /  0 /  6
    M7              465455        111418           23.94%             0 /  1 /  2
    Total          3675694       1339332           36.44%             4 /  2 / 26

Detailed route
--------------

The detailed route took 1 hour 16 minutes on 10 threads (29.0 GB at its peak) and left 150
violations after its thirteen passes, against 2,382 after nine in ``top-run-3``::

    pass        0       1      2      3      4     5     6     7     8     9     10    11    12
    violations  27,423  9,414  8,474  1,742  942   656   555   458   404   342   232   181   150

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6     M7
    CutSpcTbl            0      0      2      0     10      0      0      0
    EOL                  0      0      0      0      0      7      0      4
    Metal Spacing        0      5      0      0      0     31      4      4
    Short                2     72      0      1      0      4      0      0
    eolKeepOut           0      0      0      0      0      2      0      2

Of the 79 shorts, 76 are signal wires against the VDD and VSS via stacks of the spine's rails, on
M3 in the request crossbar north of the keep-out (x 170 to 210 um, y 180 to 215 um). The padding and
the two tree changes had halved the first pass's violations at the same point of the pass (3,233
against about 11,700 at 60 to 80% in an earlier attempt with 5,621 hold buffers).

Finish
------

The final report's grid check found VDD and VSS each in one piece, now that the south row is gone.
Its own drop analysis, with the flow's default feed and power, gave 20.4 mV on VDD and 24.1 mV on
VSS; sign-off's analysis with the bump plan is the figure that counts.

On extracted wires the finished top missed setup by 491.9 ps and hold by 176.6 ps, with 4,605 pins
over the slew limit. The hold miss sits at the compute-array inputs of the ingress queues, whose
registers clock late through their gated trees. One entry's gated clock (port 1, entry 3) shows the
cause::

    16  100.6  13.9   21.3  433.9 ^ clkbuf_0_u_spine/g_port[1].u_ingress/entry_clk[3]/Y (BUFx24_ASAP7_75t_L)
    10   10.4  29.5  227.1  661.0 ^ clkbuf_4_13__f_u_spine/g_port[1].u_ingress/entry_clk[3]/Y (BUFx24_ASAP7_75t_L)

The tree builder drove the entry's 16 leaf buffers from one root buffer over an unbuffered H-tree of
wire that spans 71 by 34 um, because the placer, placing for wire length, spread the entry's registers
(about 130) along the request crossbar. The 100.6 fF net takes 227 ps at FF and 212 ps at SS, so the
entry's registers clock about 210 ps later than a buffered tree would clock them. The ECO stage cannot repair a clock net.
The next tree needs buffers at the branching points of the gated trees (a shorter
``CTS_BUF_DISTANCE`` or branching-point buffer distance for the top) or a tighter placement of each
entry's registers.

ECO stage
---------

The ECO stage's repair on extracted wires buffered 699 nets for slew, added 5,087 hold buffers and
resized 748 cells, which left setup at -4.2 ps on an ingress clock gate's enable and hold at -53.2 ps
at the same ingress registers, where more delay would have cost setup::

    eco before: setup -491.9 ps, hold -176.6 ps, setup TNS -130884.9 ps, 4605 slew, 0 capacitance
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco round 1: 10354 nets of new, resized or moved cells rerouted

The incremental global route of the 10,354 changed nets then stayed in the router's maze passes
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``) for over 40 minutes at the
default 50 congestion iterations, and for over 30 minutes in a second attempt at five. Both attempts
were stopped, so the top has no ECO stage in this run. It was finished by hand from its final
database, as in ``top-run-3``: the flow's GDS step merged the slice's final GDS, and the final
database, netlist, parasitics and SDC of the base variant were taken as the top's final views.

Sign-off
--------

``signoff run signoff/lsq_top.toml`` ran whole on the top finished by hand, with the slice views of
``slice-run-4`` published, on commit 4a847e6. The constraints of the scan data ports changed during
the run (see below), so its crossing and exception results mix two versions of the top's SDC::

    PASS  lock, rebuilt, placement, size, structure, design, equiv, coverage, parasitics, corners,
          bench, gatesim, power, rtl, constrained, sdc, mutants
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice3.scan_in[7] (clk)
    FAIL  grid         7 of 8 items passed (the pending row of top-run-3's south row no longer fails)
    FAIL  ir           2 of 3 items passed (the pending row of top-run-3's drop no longer fails)
    FAIL  exceptions   1 of 3 items passed
    OPEN  macros, electrical, slack, lvs, clocks, routing, drc, levels, record
    SIGNOFF FAIL lsq_top (not signed off): 18 passed; failed: crossings, grid, ir, exceptions; open:
    macros, routing, drc, lvs, slack, clocks, electrical, levels, record

The DRC deck found 6,128 judged markers in 10 rules over 195 of 975 windows, against 33,626 in
``top-run-3``: the 33,393 V6 spacing markers at the rails' via stacks are gone with the cut pitch, and
most of what is left is V1 enclosure by M2 and M3 corner spacing, the worst of it inside the
south-east slice's layout, the kinds that the slice's ECO reroute left.

The grid is in one piece and the static drop with the bump plan came to 1.00% on VDD (6.97 mV) and
1.40% on VSS (9.81 mV) against the top's 2%, from 3.87% in ``top-run-3``, so both pending rows were
removed. The comparison with the RTL passed at this level. LVS found 2 shorts instead of 209, one of
them VDD to VSS through two signal nets at a rail's via stack.

The functional mode's cut path from the ``scan_in`` ports made those ports asynchronous inputs in the
crossing check, which wants a listed scheme for each. A scan input is not a crossing, so the
functional mode now gives those ports the same nine-cycle setup and launch-edge hold that the flow
gives them, which keeps them synchronous, with the same written reason.

With that constraint, the two groups passed on the same database
(``signoff run signoff/lsq_top.toml --only crossings,exceptions``, commit 1cef202)::

    PASS  crossings    3 of 3 items passed, 81 s
    PASS  exceptions   3 of 3 items passed, 905 s

The project's checks on the final netlists passed: the scan shift simulation delivered all 40 chains
of the top with the slices' netlists in place (1,678 shift cycles), and the scan input check found the
40 ``scan_in`` ports reaching 8 spine scan flops and 32 slice scan inputs alone.
