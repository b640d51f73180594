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

The picture is the floorplan of the routed top level of release 1.2, the counter ECO's top from the
release run `release-6` (see `runs/`): slice outlines, the memories inside them, the spine's M7 strap
pairs and the monitor keep-out over the placed cells, drawn from its databases and GDS by
`scripts/layout_geometry.py` and `scripts/layout_picture.py`; `runs/slice_route.png` is the slice of
the same run.

## Status

**Release 1.1** is the design of commit 0590e1f, built by `make signoff` from a clean checkout and an
empty build folder in the release run `release-5` (3 h 14 min). It is **signed off**: `signoff`, the
installed sign-off command, which alone decides SIGNOFF PASS, gives

- `lsq_slice`: SIGNOFF PASS with 29 checks, also under `--release`;
- `lsq_top`: SIGNOFF PASS with 30 checks, also under `--release`.

The project's own checks pass on the same databases: flat timing of both levels on extracted wires,
every loaded driver annotated, at setup at SS and hold at FF in both modes, scan shift through all
40 chains, the scan inputs, the layout figures and the four-state reset check. `make handoff` built
the hand-off views from them. Release 1.0 (commit 57903f6, run `release-3`) left the top SIGNOFF OPEN
on a short and a spacing fault to VSS at the spine's strap via stacks, which release 1.1's ECO stage
clears.

**Release 1.2** is release 1.1 with the read-only counters `OPERATIONS` (0x028) and `CYCLES` (0x02C),
added as an ECO on the top's routed database. It is the design of commit bd40c92, built by `make release`
from a clean checkout and an empty build folder in the release run `release-6`; commit 584a9e4 builds it
again with `make release`. It is **signed off**:

- `lsq_slice`: SIGNOFF PASS with 29 checks, and with 30 under `--release`;
- `lsq_top_counters` (the ECO top): SIGNOFF PASS with 31 checks, and with 32 under `--release`, with
  859 cells added, 319 removed, 10 resized and 2 moved in its frozen check;
- `lsq_top` (release 1.1's top, built again in the same run): SIGNOFF PASS with 31 checks under `--release`.

The project's checks pass on the ECO top: flat timing in both modes, scan shift through all 40
chains, the scan inputs, the layout figures, the four-state reset check on the patched RTL, and the
counter wrap check, which loads each counter just below 2^32 through the scan chains and reads it
after the wrap. `make handoff` built the ECO top's views beside release 1.1's, 42 files each.

The release run did not meet its six-hour bound. This machine routes about 2.3 times slower than the
one of `release-5`, so building release 1.1's top alone took 4 h 50 min and the ECO stage after it
1 h 44 min, and the run was ended across two working sessions (5 h 55 min, stopped by the first
session's end, then 4 h 59 min in the same build folder). Every figure of the run equals those of
`release-5` and `eco-trial-5`. CI passes on a clean checkout with the ECO's function and constraint
checks (`ci-13`, on commit 2090b95).

`runs/signoff.csv` holds the figures that sign-off recorded on the databases of `release-6` for
`lsq_slice` and `lsq_top_counters`, and those of `release-5` for `lsq_top`, the same design, which `release-6`'s record check
matched. Every figure rests on the memories' typical-only views, so timing, power and IR figures are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| release 1.2 core clock, SS, OCV 5% | 1.111 ns | ECO top +5.0 ps in sign-off (release 1.1 +1.6); flat +3.8 ps in `func` (release 1.1 +2.0) and +5,227.1 ps in `shift` | `release-6` |
| release 1.2 hold at FF | 0 ps | ECO top +8.0 ps in sign-off (release 1.1 +7.1); flat +1.1 ps in `func` and `shift` (release 1.1 +1.5) | `release-6` |
| release 1.2 rate from `OPERATIONS` and `CYCLES` over AXI4-Lite | at least 2.4 a cycle | 2.733 (bench's own count 2.734) | ECO bench `test=workload`, `release-6` |
| release run, from an empty build folder | within six hours | not met: 4 h 50 min to release 1.1's top and 1 h 44 min for the ECO stage on this machine, ended across two sessions | `release-6` |
| release 1.2 cells added | at most 2,000 | 859 added (774 from the patched cones, 72 of them flops, and 85 repair buffers), 319 removed, 10 resized, 2 moved, 1,591 nets rerouted, in sign-off's frozen check | `release-6` |
| core clock, SS 0.63 V 100 C, OCV 5% | 1.111 ns | slice +3.8 ps and top +1.6 ps in sign-off; flat +2.0 ps in `func` and +5,372.8 ps in `shift` | `release-5` |
| hold at FF | 0 ps | slice +6.2 ps and top +7.1 ps in sign-off; flat +1.5 ps in `func` and `shift` (slice 2's overflow report into the commit sequencer) | `release-5` |
| clock slew at TT, port-register skew | 60 ps, 55.6 ps | slice 38.3 ps and 20.2 ps; top 43.5 ps and 42.4 ps | `release-5` |
| load throughput, random cache hits on four ports | at least 2.4 a cycle | 2.734 | bench `test=workload` |
| cache-hit load latency, farthest slice | at most 11 cycles | 7 | bench `test=latency` |
| arrival stage in one cycle | one cycle | worst setup slack at SS in sign-off on the arrival stage's endpoints (`u_queue/e3_*`) +3.9 ps | `release-5` |
| slice utilisation | 53% | 51.7% with the macros after the ECO stage, on 140.7 x 117.9 um (16,593 um2, goal at most 16,600) | `release-5` |
| outline ratio | about 1.6:1 | 389.4 x 243.8 um, 1.60:1 (94,951 um2, goal at most 95,000) | `release-5` |
| channels | at most 10 um | 7.85 um between north and south slices | `release-5` |
| pins on the spine-facing edge only | slice east edge | 507 of 507 on the east edge, M4 and M6 | `ci-5` |
| monitor keep-out | no cells, no M1 to M5 | 0 cells over the 29 x 29 um box; placement and routing blockages in place | `release-5` |
| SLVT share | at most 25% | 1.3% of slice cells, 0.6% of the spine's own | `release-5` |
| static IR drop | 3% per rail (1% slice, 2% top) | slice VDD 0.67%, VSS 0.66%; top VDD 1.20%, VSS 1.17% with the bump plan and the slices drawing their own run's power, so at most 1.87% on one rail across both levels | `release-5` |
| routing, DRC, LVS | clean | clean at both levels (sign-off's DRC on 195 of 975 windows; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck) | `release-5` |
| cells | about 110,000 | about 193,900 (4 x 37,705 in the slices and 43,054 of the spine's own, taps, buffers and memories included) | `release-5` |
| line and branch coverage | 90% | 100% and 100% at both levels | `release-5` |
| scan shift through every chain | every chain | 40 of 40 chains deliver on the final netlists of both levels, and 8 of 8 in the slice alone; the scan inputs reach only scan flops and the slices' scan inputs; no control output is unknown after either reset | `release-5` |
| mutants | sign-off's bar | passed at both levels; 2 survivors in the top's draw and 2 in the slice's, which the specification explains | `release-5` |

The cell count is well over the requirement's estimate. The specification's sections on sizes give
the reasons (the flip-flop predictor, the 16-to-1 crossbar payload, the response buffers that the
credit loops need, and the hold buffers that the clock trees call for) and the placed counts of each
level, and no function was added or removed to move it.

Open, in `signoff/pending` with its figure and cause: the placed cell count against the
requirement's estimate. Open without a pending row, since no sign-off check measures it: the release
run's six hours on this machine. `runs/release-6.rst` and `runs/release-5.rst` say what was run and
what was not.

## Using the repository

The tools are those installed on the build machine: `signoff` (the project's sign-off, which alone
decides SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7
platform, Verilator, Icarus Verilog, OpenSTA and KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (about 15 minutes on 14 threads) |
| `make slice-place`, `make top-place` | each level through placement; later stages are `-cts`, `-grt` (global routing with repair on its parasitics, where a run is judged before detailed routing), `-route`, `-finish` and `-eco`, the scripted ECO on the routed database (design, hold and setup repair, then a reroute of the changed nets) |
| `make slice-views`, `make publish-views` | write the slice's abstract and timing models, and copy them to `views/` |
| `make model` | the Murphi models of the block messages and of the slice pipeline |
| `make bench` | the testbench on the RTL through `signoff` |
| `make signoff` | every level to GDS, the whole sign-off runs, then the project's flat timing, scan shift, layout, reset and counter wrap checks on the final databases |
| `make check-flat-timing FLAT_MODE=func FLAT_CORNER=SS` | flat timing of both levels in one mode and corner |
| `make handoff` | the hand-off views of both levels, the slice's pin order and budgets, and the flat timing and IR reports, with a manifest, from the last sign-off run, in `build/handoff` |
| `make check-scan-shift`, `make check-scan-inputs`, `make check-layout`, `make check-reset-x` | the project's scan shift, scan input structure, layout figures and four-state reset checks (`CHECKS_STAGE` names the database) |
| `make check-counter-wrap` | a start value just below 2^32 loaded into a counter through the scan chains of a routed top, then read over AXI4-Lite after it wraps (`COUNTER_WRAP_TOP_DB`, `COUNTER_WRAP_COUNTERS`) |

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
