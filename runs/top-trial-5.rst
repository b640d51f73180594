top-trial-5
===========

The top level through global routing (``make top-grt``) on 8 threads, on commit d8ef02a, against the
slice views of ``slice-run-8``, to judge the floorplan with a column around each of the spine's seven
strap pairs kept free of cells (commit fd5c3b0) and the tree step that keeps a delay buffer at a
clock pin only where it brings the registers nearer (commit 7bd5ca5), before a routed run.

The tree step put no delay buffer at any slice's clock pin and 16 at the ``axi_clk`` root::

    clock: mean arrival clk 601.1 ps, axi_clk 80.5 ps
    clock: 16 delay buffers at the axi_clk root, mean arrival axi_clk 613.0 ps
    clock: 0 delay buffers at u_slice3/clk, registers at 597.1 ps against 601.1 ps
    clock: 0 delay buffers at u_slice1/clk, registers at 610.1 ps against 601.1 ps
    clock: 0 delay buffers at u_slice2/clk, registers at 581.1 ps against 601.1 ps
    clock: 0 delay buffers at u_slice0/clk, registers at 589.0 ps against 601.1 ps

Global routing ended without overflow, and its repair met setup::

    Total          4254993       1079407           25.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 717306 um
    final |       2 |     117 |       18 |      0 |     5 |    +0.0% |    1.239 |   -70421.3 |        0.0 |      0 | u_spine/g_port\[2\].u_ingress/candidate\[12\]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-run-6``
     - ``top-trial-5``
   * - spine's mean clock arrival at SS, placement estimate
     - 551.7 ps
     - 601.1 ps
   * - slices' registers against it
     - -5.1 to +45.4 ps
     - -20.0 to +9.0 ps
   * - hold buffers after the tree, at global routing
     - 2,206, 2
     - 830, 124
   * - setup at global routing, after repair
     - +4.2 ps
     - +1.2 ps
   * - wire length, overflow
     - 698,978 um, 0
     - 717,306 um, 0

The spine's tree is 49 ps longer. Its register tree has one buffer level more than in ``top-run-6``,
10 buffers from the root to a leaf against 9 (``CTS-0012`` and ``CTS-0013``). The tree's clustering
chose a cluster size of 20 and 128 clusters against 30 and 127 (``CTS-0206``), on a placement in which
the columns kept free for the straps moved the store tracker's mask registers from y 132 to 157 um down
to y 50 to 87 um, so the sinks spread over a taller area. No limit applies to insertion delay, and the
slices' registers stand within 20 ps of the spine's mean arrival without any delay buffer, so the
clustering was left to the tool. The hold buffers fell by about 1,250, which follows from the slices
no longer standing 45 ps late. The trial was not routed in detail and was not judged by
sign-off, so whether the columns clear the short and the two router markers of ``top-run-6`` is not
yet shown.
