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

![Top level after placement: four slices in mirrored pairs, the spine between them, the monitor keep-out one third up the spine](runs/top_placed.png)

The picture is the placed top level of run `top-trial-1` (see `runs/`), with the slices drawn as
their abstracts.

## Status

The design is **not signed off**. Both levels have been placed at the real clock, and CI passes on a
clean checkout (`ci-1`, last on commit 8566356). Routing, GDS, the whole sign-off runs, IR drop and flat timing on extracted
parasitics are still open, and the RTL is not frozen. The figures below come from the runs named,
each recorded in `runs/`; the bench figures are from commit d9914c3.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.111 ns | slice: +3.5 ps at global placement; 0.0 ps after repair at detailed placement and -0.9 ps after the clock tree on an earlier RTL; top: 0.0 ps after repair at placement | `slice-ci-1`, `slice-trial-1`, `top-trial-1` |
| hold at FF | 0 ps | slice +9.6 ps after the clock tree; top not yet valid | `slice-trial-1` |
| load throughput, random cache hits on four ports | at least 2.4 a cycle | 2.734 | `ci-1`, bench `test=workload` |
| cache-hit load latency, farthest slice | at most 11 cycles | 7 | `ci-1`, bench `test=latency` |
| arrival stage in one cycle | one cycle | one cycle by construction; the worst placed path ends there | `slice-trial-1` |
| slice utilisation | 53% | 48.3% placed, 53.3% after the clock tree, on 150.0 x 110.6 um | `slice-ci-1`, `slice-trial-1` |
| outline ratio | about 1.6:1 | 370.1 x 229.2 um, 1.61:1 | `top-ci-1` |
| channels | at most 10 um | 7.85 um between north and south slices | `top-ci-1` |
| pins on the spine-facing edge only | slice east edge | 507 of 507 on the east edge, M4 and M6 | `ci-1` |
| monitor keep-out | no cells, no M1 to M5 | 0 cells over the 29 x 29 um box; placement and routing blockages in place | `top-trial-1`, `ci-1` |
| SLVT share | at most 25% | 0.7% of slice cells, 0.3% of spine cells | `slice-trial-1`, `top-trial-1` |
| static IR drop | 3% per rail (1% slice, 2% top) | not measured | open |
| cells, placed | about 110,000 | about 190,000 estimated (slice 38,972 after the clock tree, spine 35,535 placed) | `slice-trial-1`, `top-trial-1` |
| line and branch coverage | 90% | top 99.8% and 99.7%, slice 99.6% and 99.5% | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | passed | `ci-1` |

The cell count is well over the requirement's estimate. The specification's section on sizes gives
the reasons (the flip-flop predictor, the 16-to-1 crossbar payload, the response buffers that the
credit loops need, and the scan hold buffers that the clock tree's gated branches call for), and no
function was added or removed to move it. The layout runs so far used RTL that was not yet final
(see each record), so the placed figures will move with the next full run.

## Using the repository

The tools are those installed on the build machine: `signoff` (the project's sign-off, which alone
decides SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7
platform, Verilator, Icarus Verilog, OpenSTA and KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (about 15 minutes on 14 threads) |
| `make slice-place`, `make top-place` | each level through placement; later stages are `-cts`, `-route`, `-finish` |
| `make slice-views`, `make publish-views` | write the slice's abstract and timing models, and copy them to `views/` |
| `make model` | the Murphi models of the block messages and of the slice pipeline |
| `make bench` | the testbench on the RTL through `signoff` |
| `make signoff` | every level to GDS and the whole sign-off runs |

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
