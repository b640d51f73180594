eco-trial-4
===========

The counter ECO stage with the sweep that removes only what the ECO left without a load, on the
routed top of ``release-5``, on 8 threads (42 minutes), then ``signoff run
signoff/lsq_top_counters.toml`` on 8 threads and ``make eco-checks`` beside it.

The stage ran unattended to its database, GDS and netlist. Without the clock load cells the first
pass of the route left 1,920 violations instead of 5,435, the router found every pin, and both rounds
ended clean:

::

    eco: 774 cells added, 255 gates of the database reused, 36 register inputs reconnected
    eco: 317 cells removed that drive nothing
    [INFO RSZ-0032] Inserted 52 hold buffers.
    eco: the router left 0 violations after 10 passes
    eco after round 1: setup -9.1 ps, hold 4.0 ps, setup TNS -26.8 ps, 199 slew, 0 capacitance
    [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    eco: the router left 0 violations after 10 passes
    eco after round 2: setup 1.4 ps, hold 2.5 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

Sign-off passed every check that it reached before the run was stopped for the next trial: equiv
(the final netlist against the patched netlist, register by register), frozen (ports, pins, pin
order, outline, placement and clock tree, with 319 removed, 1 moved and 74 added flops listed),
structure, crossings, electrical, placement, grid and slack (setup +1.4 ps at SS, hold +3.5 ps at
FF). The project's flat timing of both levels failed:

::

    worst setup slack: -0.2 ps
    worst setup path: u_spine/u_l2_arbiter/g_slice[2].drain_valid[0]$_SDFF_PN0_/QN to u_spine/u_l2_arbiter/l2_req_addr[28]$_DFF_P_/D
    worst hold slack: 0.0 ps
    worst hold path: req2_valid to u_spine/g_port[2].u_ingress/accepted$_DFF_P_/D

Cause and fix
-------------

The stage repaired setup to 1 ps only, to leave release 1.1's paths alone, and its second round
left hold at 2.5 ps against its 8 ps margin. Sign-off, with its own extraction, read the L2 request
path at +2.5 ps, and flat timing, on the stage's extraction, at -0.2 ps. The new port flag of port 2
holds on a gate and a wire from the port buffer, which flat timing reads at 0.0 ps and sign-off at
+3.5 ps. The stage now repairs setup to 3 ps, as release 1.1's top ECO does, and takes a third round,
so that repair on routed wires gets its margins before the last reroute (``eco-trial-5``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-5``)
     - ``eco-trial-4``
   * - sign-off setup at SS
     - +1.6 ps
     - +1.4 ps
   * - sign-off hold at FF
     - +7.1 ps
     - +3.5 ps
   * - flat setup at SS, ``func``
     - +2.0 ps
     - -0.2 ps
   * - flat hold at FF, ``func``
     - +1.5 ps
     - 0.0 ps
