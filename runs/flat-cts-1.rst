flat-cts-1: flat timing after both clock trees
==============================================

The project's flat timing script linked the top level of ``top-trial-2`` (after its clock tree,
built against the slice views of that stage) with four copies of the slice of ``slice-run-2`` (after
its clock tree), each read from its netlist and not from its timing model. Neither level was routed,
so the parasitics are the placer's estimate written by ``scripts/write_netlist.tcl`` for each level,
with the clock wires on M5 as both flows estimate them, and 2,464 drivers had none. The figures are
therefore estimates. Every clock is propagated through both trees.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst slack
     - total negative slack
     - spine to slice, worst copy
     - slice to spine, worst copy
   * - func, SS, setup
     - -63.1 ps
     - -5,458 ps
     - +316.9 ps (``u_slice3``)
     - +299.8 ps (``u_slice1``)
   * - func, FF, hold
     - -41.1 ps
     - -70,599 ps
     - +96.1 ps (``u_slice2``)
     - -12.5 ps (``u_slice3``)
   * - shift, SS, setup
     - +5,491 ps
     - 0
     - above 9 ns
     - above 9 ns
   * - shift, FF, hold
     - -112.4 ps
     - -5,989 ps
     - +96.1 ps
     - -12.5 ps

Three things miss. First, the arrival stage inside each slice misses setup by up to 63 ps, where
the slice's own run met it (+3.7 ps after its tree, +2.3 ps at global route). The worst path starts
at ``u_queue/replay_valid_q``, whose output carries 33.7 fF here and slews 376 ps. The difference
between the two estimates has not been traced yet, and the extracted run will decide it.

Second, hold misses at the top's inputs (``req3_addr[25]`` into an ingress entry, -41.1 ps) and on
the AXI reset's crossing into the core domain in shift mode (-112.4 ps). The top's ports are timed
against the register nearest the mean clock arrival. In the top's own run that mean covers the
spine's registers only, while here it covers the slices' registers as well, which stand 100 to
250 ps earlier, so the inputs are held to an earlier edge. The specification's budgets are stated
against the mean arrival at the registers, so the flat reading is the one that counts.

Third, slice-to-spine hold misses by up to 12.5 ps on the store arrival report into the tracker
(``e4_token_q`` to ``arr_slot``), although the top's repair, which reads the slice's fast timing
model, met it. This is the slice port budget that the first flat run on extracted parasitics is to
revise: the slice's outputs need a hold requirement of their own instead of the present zero, so
that the slice holds its outputs long enough for the spine's later registers.

The budget file was not revised from this run, because its parasitics are an estimate.
