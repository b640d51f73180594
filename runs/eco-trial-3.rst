eco-trial-3
===========

The counter ECO stage with the wrapper that destroys the wires around a pin without access points,
on the routed top of ``release-5``, on 8 threads. The route ended with 251 violations, and the run
was stopped before its second round.

The router stopped on the same scan enable pin as before, and with the wires of the 154 nets of the
cells within 2 um destroyed, it routed on. Its passes then stood still:

::

    eco: route stopped on u_spine/g_port\[3\].u_ingress/g_entry\[0\].stored_token\[0\]$_DFF_P_/SE without access points (DRT-1231), 154 nets of the cells around it routed again
    [INFO DRT-0199]   Number of violations = 6508.
    [INFO DRT-0199]   Number of violations = 633.
    [INFO DRT-0199]   Number of violations = 252.
    [INFO DRT-0199]   Number of violations = 251.
    eco: the router left 251 violations after 10 passes

Cause
-----

Of the 251, 129 were shorts and most of the rest end-of-line and spacing faults. Many of the shorts
joined clock nets of gated subtrees all over the spine to VDD or VSS on M3 at the strap via stacks,
far from any cell of the ECO:

::

    srcs: net:VSS net:clknet_3_6__leaf_u_spine\/u_l2_arbiter\/g_slice\[2\].g_drain\[1\].entry_clk
    srcs: net:VDD net:clknet_2_0__leaf_u_spine\/u_store_tracker\/g_slot\[3\].mask_clk

The start and stage databases showed why. 530 of the 849 cells removed were the clock tree's load
cells (``clkload*``), which drive nothing by design. The stage removed every cell without a load, so
it took them off their clock nets, and those nets were routed again, through the via stacks. It would
also have failed the frozen clock tree.

Fix
---

The stage removes only what the ECO left without a load: it starts from the old inputs of the
changed registers and walks back through their cones. 317 cells are now removed, the old read
multiplexer, its response decode and their buffers, and no clock net is touched (``eco-trial-4``).
