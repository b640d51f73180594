eco-trial-1
===========

The first run of the counter ECO stage (``make eco-top``) at commit 5ce641e's scripts, before the
``command_seen`` fix, on the routed top of ``release-5`` with its extracted wires, on 8 threads. It
was stopped in its detailed route.

What it showed
--------------

The cone import and the repair worked as planned. The patched netlist's cones of the 106 changed
registers held 1,078 gates. 255 of them were found in the database with the same function and input
nets and reused, and the buffers of the patched netlist were left out, so 769 cells were added, 72 of
them flops. 844 cells of release 1.1 then drove nothing (the old read multiplexer, its response
decode and their hold buffers) and were removed. The repair added 7 slew and 54 hold buffers and found
no setup violation at the stage's 1 ps margin.

::

    eco before: setup 2.0 ps, hold 7.7 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    eco: 769 cells added, 255 gates of the database reused, 34 register inputs reconnected
    eco: 844 cells removed that drive nothing
    eco: 769 new cells placed beside 14 strap columns kept free
    [INFO RSZ-0032] Inserted 54 hold buffers.
    [INFO RSZ-0098] No setup violations found
    eco round 1: 1157 nets of new, resized or moved cells rerouted

The router's first passes left 5,315 and then 326 violations. Its third pass stopped on a pin without
access points (DRT-1231) on a scan enable pin that the ECO had not touched, and the shared ECO script
then destroyed the wires of all 39,320 nets to route the whole top again:

::

    [ERROR DRT-1231] Pin u_spine/g_port\[3\].u_ingress/g_entry\[0\].stored_token\[0\]$_DFF_P_/SE does not have access point
    eco: wires of 39320 nets destroyed

Fix
---

A full reroute is no incremental ECO and takes about an hour at the top. The counter stage now wraps
the router. On DRT-1231 it destroys the wires of the failing cell's nets alone and routes again, up
to three times, as the tool notes advise. The run was stopped, and ``eco-trial-2`` runs the stage
with this wrapper and the ``command_seen`` fix of review row CR-3.
