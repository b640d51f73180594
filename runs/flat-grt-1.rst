flat-grt-1: flat timing with hold at SS, ahead of the top's detailed route
=========================================================================

The flat timing script of commit 007d3a6, which judges setup and hold in the SS session and hold in
the FF session, linked four copies of the final slice of ``release-8`` (after its ECO stage, with its
extracted parasitics) with the top of ``release-8`` at global routing (after its clock tree, hold
repair and repair at global routing). The top was not yet routed, so its parasitics are the placer's
estimate written by ``scripts/write_netlist.tcl`` from ``5_1_grt.odb``, with the clock wires on M5 as
the flow estimates them. The figures are therefore estimates for the top's side of every path. Each
session ran on one thread (4 min 39 s and 2.7 GB for ``func`` at SS). Every driver with a load has
parasitics::

    annotation: 5079 drivers without parasitics, 5079 of them without a load; 0 with loads; 0 partially annotated

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup
     - worst hold
     - hold, spine to slice, worst copy
     - hold, slice to spine, worst copy
   * - ``func``, SS
     - +3.4 ps (inside ``u_slice0``, ``u_input/head_valid_q`` to ``u_queue/e3_select_q[28]``)
     - +5.7 ps (``scan_in[39]`` to ``u_spine/u_axi_regs/s_axi_rdata[8]``, SI)
     - +91.0 ps (``u_slice2``)
     - +15.1 ps (``u_slice3``)
   * - ``func``, FF
     - not judged
     - +4.3 ps (``u_spine/u_commit_seq/dispatch_mask[19]`` to ``u_store_tracker/g_slot[1].stored_mask[19]``)
     - +26.8 ps (``u_slice2``)
     - +11.9 ps (``u_slice3``)
   * - ``shift``, SS
     - +5,366.0 ps
     - +6.9 ps (``scan_in[39]`` to ``u_spine/u_axi_regs/s_axi_rdata[8]``, SI)
     - +91.0 ps (``u_slice2``)
     - +20.4 ps (``u_slice1``)
   * - ``shift``, FF
     - not judged
     - +5.4 ps (``u_spine/u_commit_seq/candidate_hash[11]`` to ``u_response_xbar/g_slice[2].stale[0]``, SI)
     - +26.8 ps (``u_slice2``)
     - +17.0 ps (``u_slice3``)

All four sessions pass. On this layout hold at SS is not the binding corner across the slice
boundary: the slice-to-spine paths keep 15.1 ps at SS against 11.9 ps at FF. The worst hold at SS is on
the top's own scan input into the AXI registers, a path that the top's sign-off also times. No
change to the layout follows from these figures, so ``release-8`` goes on as started. The figures
on the final databases of both levels come from that run.

Before it judged hold at SS, the same script was seen to fail on a bad input: with the core
clock's hold uncertainty raised from 8 to 400 ps (``make check-cases-flat_timing_hold_uncertainty``,
on the placed netlists of ``release-8``) it gave::

    worst hold slack: -379.4 ps
    FAIL flat timing: hold slack -379.4 ps at SS

and no setup failure, while the short-period case still fails setup (-310.4 ps at SS).
