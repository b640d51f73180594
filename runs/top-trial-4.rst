top-trial-4
===========

Two builds of the top level through global routing (``make top-grt``) on 8 threads, against the slice
views of ``slice-run-7``, to judge a fix for the setup miss of ``top-run-5`` at an ingress entry's
clock gate before the top is built again in full.

Cause
-----

In ``top-run-5`` the enable of ``u_spine/g_port[1].u_ingress/g_entry[2].u_gate/u_icg`` missed setup
at SS by 10.6 ps in sign-off. ``req1_valid`` arrives 555 ps into the cycle and passed an inverter and
two OR3 gates to the enable, while the gate's clock pin, at the root of the entry's gated subtree,
is clocked at 224 ps against 551 ps at the registers behind it. The repair cannot size the gate
(``ICG*`` is kept from synthesis and repair) and cannot restructure the logic.

First build (commit 37615cd)
----------------------------

The entry of the next write was chosen a cycle ahead, so that ``req_valid`` met the choice in one
NAND2 and an inverter. The repair on global-route parasitics still left the enable short::

    final |       0 |      20 |       12 |      0 |     2 |    +0.0% |   -5.734 |   -68379.2 |       -9.1 |      2 | u_spine/g_port\[2\].u_ingress/g_entry\[3\].u_gate/u_icg/ENA

On the placer's estimate the path read -9.3 ps: 54.8 ps from the port into its buffer's wire, 26.5
ps through the buffer, 37.9 ps through the two gates, with the gate's clock pin at 232.7 ps against
566.9 ps at the registers. One level of logic is still too much there.

Second build (commit 748a81f)
-----------------------------

The chosen entry's gate is now enabled by the registered choice alone, and the entry captures the
pins in every cycle until it is written. Global routing and its repair then met setup::

    Total          4254027       1052463           24.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 701267 um
    final |       0 |      18 |        2 |      0 |     1 |    +0.0% |    0.056 |   -68387.2 |        0.0 |      0 | u_spine/u_l2_arbiter/l2_req_data\[20\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure at global routing
     - ``top-run-5``
     - first build
     - second build
   * - setup at SS, flow's reading
     - -11.1 ps
     - -5.7 ps
     - +0.06 ps
   * - worst endpoint
     - ingress clock gate enable
     - ingress clock gate enable
     - L2 request data
   * - overflow
     - 0
     - 0
     - 0
   * - hold buffers after the tree, at global routing
     - 2,433, 253
     - 2,296, 1
     - 1,985, 386

The nearest paths left are from ``req*_token[7:5]`` through the slot's next state into the ingress
``candidate`` registers, within a few ps on the placer's estimate. The top's ECO stage now repairs
setup to 3 ps for them. Neither build was routed in detail, and neither was judged by sign-off.
