eco-trial-2
===========

The counter ECO stage with the ``command_seen`` fix of review row CR-3 and the router wrapper of
``eco-trial-1``, on the routed top of ``release-5``, on 8 threads. It was stopped in its second route.

The patched netlist now holds 108 changed registers, with both ``command_seen`` flops, which Yosys
names ``$_SDFF_PN1_`` for their new reset value. The stage renames the two flops of release 1.1 and
gives them the new cones, so 774 cells were added and 847 removed.

::

    eco: register renamed: u_spine/u_counters/command_seen\[0\]$_SDFF_PN0_ to u_spine/u_counters/command_seen\[0\]$_SDFF_PN1_
    eco: 774 cells added, 255 gates of the database reused, 36 register inputs reconnected
    eco: 847 cells removed that drive nothing
    [INFO DRT-0199]   Number of violations = 5435.
    [INFO DRT-0199]   Number of violations = 288.
    [ERROR DRT-1231] Pin u_spine/g_port\[3\].u_ingress/g_entry\[0\].stored_token\[0\]$_DFF_P_/SE does not have access point

The router stopped on the same pin in its third pass. That flop, its nets and its neighbours within
4 um are untouched by the ECO. With the wires of the flop's own nets destroyed, the route started
again (5,732 violations after its first pass), and the run was stopped there, since the access points
that the router can't find lie under the wires of neighbouring nets, which stay in place.

The wrapper now destroys the wires of every net of the cells within 2 um of the failing cell, so
that the router can route the pin and its neighbours afresh (``eco-trial-3``).
