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

![The routed top level: four slices in mirrored pairs, the spine between them, the monitor keep-out one third up the spine](runs/top_route.png)

The picture is the floorplan of the routed top level of release 2.0 from its release run `release-8`
(see `runs/`): slice outlines, the memories inside them, the spine's M7 strap pairs, the monitor
keep-out and the spare-cell groups over the placed cells, drawn from its databases and GDS by
`scripts/layout_geometry.py` and `scripts/layout_picture.py`; `runs/slice_route.png` is the slice of
the same run.

## Status

**Release 2.0 is built and both levels give SIGNOFF PASS in its release run, also under
`--release`; its metal-only trial on the routed top and its hand-off are not yet done.** It is a base-layer revision built whole from its RTL: the
counters `OPERATIONS` and `CYCLES` are part of the RTL and the bench, and both levels carry
spare-cell groups (36 in the slice, 45 in the spine) for later fixes in metal only, as the
specification's section Spare cells plans them and its review (SP-1 to SP-8) corrected them. Its
release run `release-8` started at commit 725fd7b from a clean checkout and an empty build folder and
went on across two working sessions in the same build folder, at 73046ab and 1f06c56, whose changes
touch only the ECO stages (the route after a pin without access points, and a second ECO pass at the
top). On its final databases both levels give SIGNOFF PASS, with `--record` and under `--release`. Flat
timing across both levels passes in every mode and corner, with hold judged at SS as well as at FF
(hold at SS +5.9 ps in `func`, +6.8 ps in `shift`), and the project's scan shift, scan input, layout,
spare, reset and counter wrap checks pass. Not yet run on this release: the metal-only trial on the
routed top and `make handoff`. The run took longer than six hours. CI passes (`ci-15`). The table gives release 2.0's
figures from `release-8` (commit 1f06c56) where it has them, and release 1.2's where it does not.

`signoff`, the installed sign-off command, alone decides SIGNOFF PASS. Every figure rests on the
memories' typical-only views, so timing, power and IR figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.111 ns | release 2.0: slice +3.4 ps, top +3.3 ps in sign-off; flat +3.4 ps in `func` and +5,370.9 ps in `shift` | `release-8` |
| hold at FF | 0 ps | release 2.0: slice +6.0 ps, top +8.0 ps in sign-off; flat +4.8 ps in `func` and +5.0 ps in `shift` | `release-8` |
| hold at SS | 0 ps | release 2.0: slice +15.4 ps, top +12.8 ps in sign-off (the top against the slices' timing models); flat +5.9 ps in `func` and +6.8 ps in `shift`, slice to spine at least +9.4 ps | `release-8` |
| rate from `OPERATIONS` and `CYCLES` over AXI4-Lite | at least 2.4 a cycle | 2.733 (bench's own count 2.734) | bench `test=workload` |
| clock slew at TT, port-register skew | 60 ps, 55.6 ps | release 2.0: slice 42.0 ps and 22.0 ps; top 42.6 ps and 32.9 ps | `release-8` |
| load throughput, random cache hits on four ports | at least 2.4 a cycle | 2.734 | bench `test=workload` |
| cache-hit load latency, farthest slice | at most 11 cycles | 7 | bench `test=latency` |
| arrival stage in one cycle | one cycle | worst setup slack at SS in sign-off on the arrival stage's endpoints (`u_queue/e3_*`) +3.9 ps | `release-5` |
| slice utilisation | 53% | 51.7% with the macros after the ECO stage, on 140.7 x 117.9 um (16,593 um2, goal at most 16,600) | `release-5` |
| outline ratio | about 1.6:1 | 389.4 x 243.8 um, 1.60:1 (94,951 um2, goal at most 95,000) | `release-5` |
| channels | at most 10 um | 7.85 um between north and south slices | `release-5` |
| pins on the spine-facing edge only | slice east edge | 507 of 507 on the east edge, M4 and M6 | `ci-5` |
| monitor keep-out | no cells, no M1 to M5 | 0 cells over the 29 x 29 um box; placement and routing blockages in place | `release-5` |
| SLVT share | at most 25% | release 2.0: 1.2% of slice cells, 0.8% of the top's own | `release-8` |
| static IR drop | 3% per rail (1% slice, 2% top) | slice VDD 0.67%, VSS 0.66%; top VDD 1.20%, VSS 1.17%, so at most 1.87% on one rail across both levels | `release-5` |
| routing, DRC, LVS | clean | clean at both levels (sign-off's DRC on 195 of 975 windows; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck) | `release-5` |
| cells | about 110,000 | about 193,900 (4 x 37,705 in the slices and 43,054 of the spine's own, taps, buffers and memories included) | `release-5` |
| line and branch coverage | 90% | 100% and 100% at both levels | `release-5` |
| scan shift through every chain | every chain | 40 of 40 chains deliver on the final netlists of both levels; no control output is unknown after either reset | `release-8` |
| mutants | sign-off's bar | passed at both levels | `release-8` |
| spare cells | about 1.5 to 2% of each level's logic cells, every logic cell within reach | slice 612 cells (1.88%), worst 44.9 um and 95th percentile 19.1 um to a group; spine 765 cells (2.19% at global placement), 26.9 um and 20.5 um, on the final databases | `release-8` |
| release run, from an empty build folder | within six hours | not met: release 1.2 took 4 h 50 min to the top's database, then 1 h 44 min of ECO stage; release 2.0's run spanned two working sessions | `release-6`, `release-8` |

The cell count is well over the requirement's estimate. The specification's sections on sizes give
the reasons (the flip-flop predictor, the 16-to-1 crossbar payload, the response buffers that the
credit loops need, and the hold buffers that the clock trees call for), and no function was added or
removed to move it. It stands in `signoff/pending` with its figure and cause.

## Releases

| release | commit | built by | state |
|---|---|---|---|
| 2.0 | 1f06c56 (run `release-8`, started at 725fd7b; `release-7` at d8ec0c0 ended unfinished) | `make signoff` | SIGNOFF PASS at both levels, also under `--release`; metal-only trial on the top and hand-off not yet done: counters in the RTL, spare cells in both levels |
| 1.2 | bd40c92 (run `release-6`); build it from 584a9e4 | `make release` in that commit | signed off: release 1.1 with the counter ECO on its routed top |
| 1.1 | 0590e1f (run `release-5`) | `make signoff` in that commit | signed off |
| 1.0 | 57903f6 (run `release-3`) | `make signoff` in that commit | not signed off: a short and a spacing fault to VSS at the spine's strap via stacks |

## Using the repository

The tools are those installed on the build machine: `signoff` (the project's sign-off, which alone
decides SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7
platform, Verilator, Icarus Verilog, OpenSTA and KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (about 15 minutes on 14 threads) |
| `make slice-place`, `make top-place` | each level through placement; later stages are `-cts`, `-grt` (global routing with repair on its parasitics, where a run is judged before detailed routing), `-route`, `-finish` and `-eco`, the scripted ECO on the routed database (design, hold and setup repair, then a reroute of the changed nets; at the top a second pass in a session of its own repairs what the first pass's reroute left) |
| `make slice-views`, `make publish-views` | write the slice's abstract and timing models, and copy them to `views/` |
| `make model` | the Murphi models of the block messages and of the slice pipeline |
| `make bench` | the testbench on the RTL through `signoff` |
| `make signoff` | every level to GDS, the whole sign-off runs, then the project's flat timing, scan shift, layout, reset and counter wrap checks on the final databases |
| `make check-flat-timing FLAT_MODE=func FLAT_CORNER=SS` | flat timing of both levels in one mode and corner |
| `make handoff` | the hand-off views of both levels, the slice's pin order and budgets, and the flat timing and IR reports, with a manifest, from the last sign-off run, in `build/handoff` |
| `make check-scan-shift`, `make check-scan-inputs`, `make check-layout`, `make check-reset-x` | the project's scan shift, scan input structure, layout figures and four-state reset checks (`CHECKS_STAGE` names the database) |
| `make check-spares` | the spare check of both levels: kinds, tied inputs, open outputs, clocks, places and the distance from every logic cell to a group (`SPARES_USED` lists the spares that an ECO used) |
| `make spare-trial` | the metal-only trial: a change built from spare cells on a copy of the routed top, then the spare check with the spares it used; `signoff run signoff/lsq_top_spare_trial.toml --only frozen` then holds its base layers |
| `make check-counter-wrap` | a start value just below 2^32 loaded into a counter through the scan chains of a routed top, then read over AXI4-Lite after it wraps (`COUNTER_WRAP_TOP_DB`, `COUNTER_WRAP_COUNTERS`) |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lsq_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models (`make model`) |
| `models/` | simulation models of macros and cells that the kit lacks or models wrongly |
| `constraints/` | SDC by level and mode, and the slice's port budgets |
| `flow/` | the Tcl flow: setup, floorplan, macros, grid, scan, spare and clock scripts per level |
| `scripts/` | the project's own checks and CI |
| `views/` | the slice's committed abstract and timing models (generated) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | the table of runs and a record of each run that decided something |
