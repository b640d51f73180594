# Estella-LSQ

Estella-LSQ is the load-store queue and L1 data cache of one compute array in a dataflow spatial
accelerator. Four identical slices each hold a share of the queue and an 8 KB two-way write-through
bank, and a central spine connects them to the compute array's four memory ports and block control
in the north, and to L2 and the AXI4-Lite registers in the south. Operations are interleaved across
the slices on line address, and program order is checked in the owning slice from each operation's
8-bit token, following the address-interleaved data tiles of *Distributed Selective Re-Execution for
EDGE Architectures* (section 3.3). The design is built in ASAP7 for 0.9 GHz as two levels: the slice
(`lsq_slice`, 7 SRAM macros) is hardened once and placed four times in mirrored pairs beside the
spine, which is the top level's own logic (`lsq_top`).

![Top level after its clock tree: four slices in mirrored pairs, the spine between them, the monitor keep-out one third up the spine](runs/top_cts.png)

The picture is the top level of run `top-run-4` after its clock tree (see `runs/`), with the slices
drawn as their abstracts.

## Status

The design is **not signed off**. Both levels were built again from an empty build folder on commit
b1a1376 and the commits up to 4c3ca06 (`slice-run-4`, `top-run-4`), and both have a routed database, a
GDS and a whole sign-off run on record. The slice routed clean in five passes, but its ECO stage made
it worse: the reroute of the changed nets stopped twice on a pin without access points (`DRT-1231`)
and ended after two passes with 898 violations, and the slice's sign-off run is open (every miss on the pending list) on timing (-649.3 ps on
fill paths into a data macro and on the arrival stage's long wires), slew, clock skew and slew, DRC,
routing, LVS and the comparison with the RTL. The top now takes a denser M7, M8 and M9 grid, padded cells and the slices' clocks
balanced with the spine's (hold buffers after the tree 3,488 instead of 5,621), and its detailed route
left 150 violations after thirteen passes, against 2,382 after nine before. Its ECO stage stopped in
the incremental global route, so the top was finished by hand from its routed database and fails
sign-off mainly on the ingress queues' gated clocks, whose unbuffered H-trees of wire clock those
registers some 210 ps late. Flat timing of both levels on extracted wires keeps every spine-to-slice
and slice-to-spine setup path above +130 ps and every spine-to-slice hold path above +27 ps, while
slice-to-spine hold misses by up to 39.8 ps (`flat-route-2`). The RTL is frozen at commit 2c52b51, and
CI passes on a clean checkout (`ci-4`, last on commit b1fd4c3). Every figure rests on the memories'
typical-only views, and figures before extraction on the placer's or the global router's estimate, so
they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.111 ns | slice -649.3 ps in sign-off after its ECO stage (328 of 11,804 endpoints); top -491.9 ps in sign-off, without its ECO stage (671 of 18,846 endpoints, ingress queues to the request crossbar); flat on extracted wires at least +130.4 ps on every spine-to-slice and slice-to-spine path | `slice-run-4`, `top-run-4`, `flat-route-2` |
| hold at FF | 0 ps | slice -83.5 ps in sign-off (3 endpoints at a data macro's write data); top -171.9 ps in sign-off at the ingress inputs; flat -192.3 ps at the top's inputs, -39.8 ps slice to spine, at least +27.9 ps spine to slice | `slice-run-4`, `top-run-4`, `flat-route-2` |
| load throughput, random cache hits on four ports | at least 2.4 a cycle | 2.734 | bench `test=workload` |
| cache-hit load latency, farthest slice | at most 11 cycles | 7 | bench `test=latency` |
| arrival stage in one cycle | one cycle | one cycle by construction | RTL |
| slice utilisation | 53% | 52.5% after the ECO stage, on 140.7 x 117.9 um | `slice-run-4` |
| outline ratio | about 1.6:1 | 389.4 x 243.8 um, 1.60:1 | `top-run-4`, `ci-4` |
| channels | at most 10 um | 7.85 um between north and south slices | `top-run-4` |
| pins on the spine-facing edge only | slice east edge | 507 of 507 on the east edge, M4 and M6 | `ci-4` |
| monitor keep-out | no cells, no M1 to M5 | 0 cells over the 29 x 29 um box; placement and routing blockages in place | `top-run-4` |
| SLVT share | at most 25% | 1.2% of slice cells after the ECO stage, 1.6% of spine cells | `slice-run-4`, `top-run-4` |
| static IR drop | 3% per rail (1% slice, 2% top) | slice VDD 0.67% (4.7 mV) and VSS 0.66% in sign-off; top VDD 1.00% (7.0 mV) and VSS 1.40% (9.8 mV) with the bump plan, so at most 2.07% on one rail across both levels | `slice-run-4`, `top-run-4` |
| cells | about 110,000 | about 188,700 (4 x 36,869 in the slices after their ECO stage, 41,246 in the spine after its tree) | `slice-run-4`, `top-run-4` |
| line and branch coverage | 90% | top 99.8% and 99.7%, slice 99.6% and 99.5% | signoff `coverage` |
| scan shift through every chain | every chain | 40 of 40 chains deliver on the final netlists of both levels, and 8 of 8 in the slice alone; the scan inputs reach only scan flops and the slices' scan inputs | `slice-run-4`, `top-run-4` |
| mutants | sign-off's bar | passed; 3 survivors, which the specification explains | signoff `mutants` |

The cell count is well over the requirement's estimate. The specification's section on sizes gives
the reasons (the flip-flop predictor, the 16-to-1 crossbar payload, the response buffers that the
credit loops need, and the hold buffers that the clock trees call for), and no function was added or
removed to move it.

Open, in `signoff/pending` with their figures and causes: the sign-off misses of both levels and the
flat hold across the slices' outputs. The next runs buffer the top's gated clock trees at their
branching points, give the slice's `test_mode` the flow's multicycle as `scan_en` has, fix the
arrival stage's long wires at placement, take the ECO stage's reroute to a clean end before it runs
a second round, and rebuild the top against the views now committed.

## Using the repository

The tools are those installed on the build machine: `signoff` (the project's sign-off, which alone
decides SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7
platform, Verilator, Icarus Verilog, OpenSTA and KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (about 15 minutes on 14 threads) |
| `make slice-place`, `make top-place` | each level through placement; later stages are `-cts`, `-route`, `-finish` and `-eco`, the scripted ECO on the routed database (design, hold and setup repair, then a reroute of the changed nets) |
| `make slice-views`, `make publish-views` | write the slice's abstract and timing models, and copy them to `views/` |
| `make model` | the Murphi models of the block messages and of the slice pipeline |
| `make bench` | the testbench on the RTL through `signoff` |
| `make signoff` | every level to GDS, the whole sign-off runs, then the project's flat timing, scan shift, layout and reset checks on the final databases |
| `make check-flat-timing FLAT_MODE=func FLAT_CORNER=SS` | flat timing of both levels in one mode and corner |
| `make check-scan-shift`, `make check-scan-inputs`, `make check-layout`, `make check-reset-x` | the project's scan shift, scan input structure, layout figures and four-state reset checks (`CHECKS_STAGE` names the database) |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lsq_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models (`make model`) |
| `models/` | simulation models of macros and cells that the kit lacks or models wrongly |
| `constraints/` | SDC by level and mode, and the slice's port budgets |
| `flow/` | the Tcl flow: setup, floorplan, macros, grid, scan and clock scripts per level |
| `scripts/` | the project's own checks and CI |
| `views/` | the slice's committed abstract and timing models (generated) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | the table of runs and a record of each run that decided something |
