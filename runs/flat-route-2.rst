flat-route-2: flat timing after the slices' clocks were balanced
================================================================

The project's flat timing script linked the routed top level of ``top-run-4`` (finished by hand,
without its ECO stage) with four copies of the slice of ``slice-run-4`` after its ECO stage, each
read from its final netlist with its own extracted SPEF, under the top's constraints as they stood
in that run (``make check-flat-timing``). The top's SPEF left 2,340 drivers without parasitics, as
in ``flat-route-1`` (2,321), which has not been traced. Every clock is propagated through both
trees.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst slack
     - total negative slack
     - spine to slice, worst copy
     - slice to spine, worst copy
   * - func, SS, setup
     - -649.3 ps (inside ``u_slice0``)
     - -264,764 ps
     - +251.9 ps (``u_slice1``)
     - +130.4 ps (``u_slice2``)
   * - func, FF, hold
     - -192.3 ps (top input to an ingress register)
     - -108,696 ps
     - +27.9 ps (``u_slice0``)
     - -39.8 ps (``u_slice1``)
   * - shift, SS, setup
     - +5,347.8 ps
     - 0
     - +9,140.9 ps
     - +9,019.4 ps
   * - shift, FF, hold
     - -83.5 ps (inside ``u_slice0``)
     - -556.8 ps
     - +27.9 ps
     - -17.4 ps (``u_slice2``)

With the slices' clock pins delayed to the spine's mean arrival, the boundary's setup slack moved
from the slice side to the spine side, as it should: spine-to-slice paths gained about 90 ps and
slice-to-spine paths lost about 70 ps against ``flat-route-1``, and every boundary path still meets
setup by more than 130 ps. The slice-to-spine hold misses, 22.5 to 39.8 ps in the functional mode,
run from the slices' response registers (``rsp_data``, ``rsp_token``) into the response crossbar and,
in shift, from ``evt_token`` into the commit sequencer. The top's hold repair was made against the
slice model of ``slice-run-3``, and the top's ECO stage, which would repair against the new model,
did not run. The worst figures inside each level are those of the levels' own sign-off runs: the
slice's fill paths and arrival stage, and the ingress registers behind their late gated clocks.

The slice port budgets are not revised again. The budget was revised once, after ``flat-route-1``.
