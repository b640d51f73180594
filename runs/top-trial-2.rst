top-trial-2: first clock tree and global route of the top level
================================================================

The top level was placed again from the RTL frozen at 2c52b51, with the scan stitching that removes
the RTL's tie cell and port buffer behind each spine ``scan_out`` port, and then taken through the
clock tree and global routing. Two runs decided something.

Clock tree against the placed views
-----------------------------------

The first tree was built against the slice views in ``views/`` at the time, which had been written
from the placed slice with no clock tree. Their ``clk`` pin carried the whole unbuffered clock net::

    pin("clk") {
      capacitance : 1251.1786;

With 1.25 pF on each slice pin, the macro branch reached the slices at 1.00 to 1.07 ns, the register
tree was balanced to that plus the model's 378 ps of insertion, and the post-tree script found the
spine's registers at a mean of 1,464 ps::

    clock: mean arrival clk 1463.8 ps, axi_clk 69.8 ps

The run was stopped there. Views written from the slice after its own tree (``slice-run-2``, stage
``4_cts``) give a pin of 15 fF and 205 to 369 ps of insertion at SS.

Clock tree against the slice's tree views
-----------------------------------------

With those views the spine's registers came to a mean of 604 ps at SS and the slices' pins to
137 ps at FF. The script that gives ``axi_clk`` the insertion delay of ``clk`` (DR-12) added 16
delay buffers at its root::

    clock: mean arrival clk 604.3 ps, axi_clk 69.8 ps
    clock: 16 delay buffers at the axi_clk root, mean arrival axi_clk 601.8 ps

Setup closed after the tree (+0.8 ps), and hold repair at a 10 ps margin inserted 5,532 buffers,
most of them on the L2 fill inputs and on the slice-to-arbiter paths::

    0 |  0 |  0 | 0 | +0.0% | -117.280 | -150230.875 | u_spine/u_l2_arbiter/fill_data[60]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5532 hold buffers.

Two causes were found. The register tree's branch to the L2 registers at the south edge ran 81 um
from its parent across the keep-out band, and its leaf buffer took 104 ps at FF, so those registers
were the tree's latest (422 ps against a mean of about 360 ps). The slice model's own clock paths
also spread from 131 to 258 ps at FF, so slice outputs launched from its early registers reach the
spine's late ones with little delay. The next run sets a buffer distance of 50 um on the tree and a
hold margin of 5 ps.

Global route
------------

Global routing overflowed. At the fifth congestion pass 12,351 tiles were over capacity, 10,000 of
them for vertical tracks, with a total overflow of 73,275. Summed over 20 um squares, the worst were
over and beside the monitor keep-out (x 160 to 200 um, y 60 to 100 um) and at the north edge behind
the 855 compute-array pins (x 140 to 220 um, y 180 to 220 um)::

    (180, 180) 9607    (180, 60) 8472    (180, 80) 8149    (160, 180) 7471    (160, 60) 6500

The placement had gathered the spine's cells at the placer's density of 0.60, although they fill only
about a third of the spine, and the M7 straps with their stacked vias down to M2 take about a quarter
of M3, M5 and M7 in the spine (the router's derated resources: M3 25.8%, M5 26.1%, M7 32.2%).

The second run placed the spine at a density of 0.45, with a clock-tree buffer distance of 50 um and
a hold margin of 5 ps. Setup closed after the tree (+0.2 ps), hold repair inserted 4,118 buffers,
and the project's layout script read 41,581 cells of the spine's own and 193 ps of skew among the
spine's registers at SS (582 to 775 ps of insertion). Global routing overflowed nearly as before::

    total overflow 67926, 10351 tiles
    (160, 60) 10014    (140, 180) 7042    (200, 180) 6690    (160, 200) 5780    (180, 180) 5700

The nets named in the overflowed tiles show the cause. Beside and over the keep-out, 17,677 of the
entries are nets of the L2 arbiter, which collects the drain, miss and fill traffic of all four
slices (about 850 signals) at the south edge, so all of it passes the keep-out band. At the north,
79,671 entries belong to the request crossbar and 46,940 to the ingress queues: the 2,000 bits of the
sixteen ingress entries run into the crossbar's selects there. Over the keep-out only M6 and M7 are
open, and 1,068 of the band's overflowed tiles had a capacity of 6 tracks.

The spreading did not help, so the fix lies in the floorplan. The L2 arbiter's collection logic
belongs north of the keep-out beside the slices' pin clusters, so that only the 182 bits of the L2
channels pass it, and the north needs either more vertical tracks (fewer M7 straps in the spine, or
a wider spine) or the request selects split so that their inputs do not all meet in one place. A
wider spine changes the slice's outline and the design review's figures, so it is a change to the
plan that needs the same review. The run was stopped during the extra global-route passes, which
the router repeated as it took the non-default rules off clock nets one by one.

Not run: detailed routing, extraction and sign-off.
