release-2
=========

The release run again, ``make -j2 signoff`` on a clean clone of commit 44199fb with an empty build
folder, the slice on 6 threads and the top on 8. It started at 14:33 UTC. Both levels were through
global routing after 22 minutes, which shows the flow's make running its steps in order under the
outer ``-j2``. The slice was final at 15:47, the top at 16:38, and both whole sign-off runs had ended
by 17:11. The flat timing and the project's own checks followed, and ``make`` ended at 17:35 with
status 2 after 3 h 02 min, failing on the top's sign-off and on flat hold. The scan shift through
every chain of both levels, the scan input structure, the layout figures and the four-state reset
check passed on these databases.

Slice
-----

The slice repeated ``slice-run-8`` exactly: the same netlist, the same ECO lines, and views equal
byte for byte to the committed ones::

    eco after round 2: setup 3.8 ps, hold 6.2 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance
    SIGNOFF PASS lsq_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Top
---

This was the first detailed route of the spine's strap columns (commit fd5c3b0) and of the new rule
for the clock pins' delay buffers (commit 7bd5ca5). Sign-off gave::

    FAIL  slack   hold/func/FF: -0.006404 ns (at least 0), req1_token[7] to u_spine/g_port[1].u_ingress/g_entry[3].stored_token[7]$_DFF_P_/D; 51 of 18915 endpoints miss
    OPEN  lvs     wells: 731 n-wells reach no tap (fill every row): 203.769,187.11 um, ...
    FAIL  clocks  slew/func/TT: 89.159 ps (at most 60), u_spine/g_port[0].u_ingress/g_entry[2].stored_addr[3]$_DFF_P_/CLK; 128 of 8928 pins over
    OPEN  routing rules/Metal_Spacing/M6: 1 ... inst:u_slice0 and slice_drain_data[1] at 140.724 136.780 um
    FAIL  record  wire_length_um: 6.26e+05, recorded as 6.0831e+05 (within 1.22e+04)
    SIGNOFF FAIL lsq_top (not signed off): 25 passed; failed: slack, clocks, record; open: routing, lvs

The columns did what they were for. LVS found no short, and the router no marker at the spine's strap
via stacks. They brought three new faults:

- The columns are hard placement blockages, so the fill step leaves them empty, and each row is cut
  into pieces of less than a strap pitch. 731 pieces have no tap cell, and their n-wells reach no
  tap. Taps or fill in every column are needed before the columns can stand.
- The tree was clustered differently on the new placement (``top-trial-5``), and the gated subtrees
  of the ingress entries reached 89 ps of clock slew at TT on 128 register pins, against 60.
- The router left a spacing and an end-of-line marker on M6 where a via from M7 to M6 stands 28 nm
  outside u_slice0's east edge, 1 nm from the abstract's M6 obstruction. The ECO's reroute left it
  after 10 passes.

The hold miss has a cause of its own, which the strap columns only uncovered. The ECO stage read the
tree stage's SDC, whose port budgets name the register that stood nearest the mean arrival on the
placer's wire estimate (``g_port[2].u_ingress/g_entry[2].stored_data[8]``). Sign-off measures the
mean on the extracted tree and named ``u_l2_arbiter/g_slice[3].g_drain[2].stored_addr[15]``, 7.8 ps
earlier at FF, so the ECO repaired hold to +1.4 ps on north-port paths that sign-off read at
-6.4 ps. The top's ECO now loads the extracted wires before the project's SDC, as the slice's views
do (commit 3067900). Tried on this run's routed top, the stage then read hold at -9.4 ps and setup
at -13.3 ps before its repair, against -13.8 ps and -28.5 ps with the old SDC. That trial was
stopped by the kernel's out-of-memory killer in its detailed route (27 GB, beside this run's top
sign-off), so it gave no result after repair.

Flat timing of these databases, every loaded driver annotated:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst slack
     - path
   * - ``func`` at SS, setup
     - +1.6 ps
     - ``u_l2_arbiter/g_slice[2].drain_valid[1]`` to ``l2_req_addr[7]``
   * - ``func`` at FF, hold
     - -11.9 ps
     - ``req1_token[7]`` to ``g_port[1].u_ingress/g_entry[3].stored_token[7]``
   * - ``shift`` at SS, setup
     - +5,396.6 ps
     - ``l2_req_ready`` to ``u_l2_arbiter/u_out_gate/u_icg/ENA``
   * - ``shift`` at FF, hold
     - -1.5 ps
     - ``u_slice0/u_queue/evt_overflow`` to ``u_commit_seq/report_overflow[0]``

Since the columns need more than one fix and the session had about three hours left, the floorplan
and the tree step went back to those of ``top-run-6``, which passed every check but the strap via
stacks, and the top was built again from its floorplan in ``release-3``.
