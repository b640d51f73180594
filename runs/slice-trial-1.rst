slice-trial-1: first placement of the slice at the real clock
==============================================================

The slice was synthesized at full size from a snapshot of its RTL taken before the slice's first
commit (68f38ce), so the figures are those of a near-final version of that RTL: the later changes
(stale bits in the request buffer, eight response credits) add a few hundred cells beside the
arrival stage. Synthesis with LVT and RVT cells, an empty adder map and no ABC gave 31,796 cells and
5,744 flip-flops, against the 24,000 placed cells of the plan, and the outline was sized from that
area: 150.0 by 110.6 um, against the plan's 135 by 102. A 145 by 108 um trial reached 56% after the
clock tree.

Detailed placement missed the clock by 57 ps::

    detailed place report_wns
    wns max -57.34
    detailed place report_tns
    tns max -10784.51

The worst path ran from the request buffer's head pointer (``u_input/head_q[1]``) through the
buffer's read multiplexer into the arrival stage's compare and the violation select
(``u_queue/e3_select_q[26]``), 24 cells and 1,042 ps of logic. Repair after detailed placement
closed it with 70 resizes, 63 of them to SLVT (0.7% of cells in SLVT at the end). Without SLVT the
same path was 313 ps short, which agrees with the plan's note that the arrival stage closes in LVT
and not in RVT.

After the clock tree, the post-tree repair reached +0.08 ps of setup slack, and hold repair inserted
5,840 buffers, nearly all on scan inputs::

    [INFO RSZ-0046] Found 3671 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5840 hold buffers.

The chains are stitched by location, across clock-gate branches whose arrivals differ by up to
209 ps, so many scan paths from one flop to the next need delay. Ordering the chains by clock-tree
leaf is the fix to try next. The project's layout script reads 53.3% utilisation with macros,
0.7% SLVT, and 282 to 359 ps of insertion delay at SS on this database, and the scan shift
simulation passes all eight chains (702 or 703 flops each, exact length and inversion).

Not run: global and detailed routing (a global route was started and stopped), antennas, DRC,
extraction and sign-off timing.
