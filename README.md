# Llandovery-OCU

Llandovery-OCU is the occlusion-query and predicated early-cull cluster of a GPU, built in ASAP7 for
1.0 GHz at the slow corner. It answers coarse-cull requests from the rasterizer against per-tile depth
summaries, counts depth-passing samples for 64 occlusion queries, retires the queries in order and
decides predicated draws, speculatively where the query is still in flight. The block is hardened on two
levels: four mirrored copies of the slice partition `ocu_slice` (five SRAMs each) around the spine logic
of the top `ocu_cluster`, 20 SRAMs in all.

![placed cluster](runs/ocu_cluster_place.png)

The specification is in `doc/` (reStructuredText): *Interface and behaviour* (`doc/interface.rst`), the
*Design plan* with floorplan and clocking (`doc/plan.rst`), the *Design review* table and the
*Integration notes*. Runs and their records are in `runs/`.

## Status

Both levels are placed at 1.0 GHz from the full RTL, with scan chains stitched; the bench passes at both
levels, mutants run in CI, and the protocol models pass. The slice is also routed, with its GDS and
hand-off views (`make slice-handoff`), and passes the sign-off command's timing and layout groups except
static IR drop. The design is **not signed off**: the top has no clock tree or routing yet and no full
`signoff run` has been made at either level, so the flat targets below are still open (see
`signoff/pending`). Figures come from commit 689f5e8 unless a row says
otherwise; placement figures rest on ideal clocks and the SRAMs' typical-only Liberty and are estimates.

| target (the specification's) | measured | from |
|---|---|---|
| cull rate, conflict-free requests every cycle, at least 99% | 100% | bench `+test=workload` |
| sample rate, four links every cycle, at least 99% | 99.7% | bench `+test=workload` |
| request to verdict, at most 8 cycles | 7 | bench `+test=workload` |
| cull rate with updates on every beat, at least 40% | 51.1% | bench `+test=workload` |
| latency with updates on every beat, at most 32 cycles | 18 | bench `+test=workload` |
| setup and hold met flat with extracted parasitics, SS and FF, every mode | open: the routed slice alone meets setup (+47.2 ps at SS) and hold (+9.5 ps at FF) in sign-off; the top is placed only (+4.5 ps at SS, estimate) | runs/slice_routing.rst, runs/stitched_placement.rst |
| skew 100 ps across both levels, SRAM pins included | open: no clock tree at the top; inside the slice the flops spread 26.9 ps at SS and the SRAM pins sit 47 to 57 ps early | runs/slice_routing.rst |
| insertion delay at most 595 ps | open: no clock tree at the top | |
| hold buffers under 10% of cell area | 4.67% in the routed slice; top not built | runs/slice_routing.rst |
| SLVT at most 35% of cells | 24.1% (routed slice), 23.5% (top, placed at 0ba3dca) | runs/slice_routing.rst, runs/trial_placement.rst |
| static IR drop 3% per rail (0.75% slice, 2.25% top) | missed in the slice: 1.64% VDD, 1.48% VSS at the register file; top not run | runs/slice_routing.rst |
| slice budgets met in all four placed contexts | open: the flat check exists (`make flat-timing`) and waits for routed databases | |
| slice utilization 52% at the start, by the plan's measure | 52.0% at floorplan | `make check-floorplan` |

Closed: the specification and review table, the protocol models (`make model`), the RTL of both levels,
the bench with its reference model (all 12 runs pass; coverage 100% of lines and branches, measured
outside CI), mutants at both levels in CI (survivors listed in runs/mutants.rst), scan stitching with
its shift simulation, the floorplan and scan check, and both levels placed. Open: the clock trees,
routing, GDS, the hand-off views from routed databases, the full sign-off runs and the project's flat
timing, clock report and IR figures.

## Tools

The project needs the machine's EDA tools as installed: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3, and `rumur` for `make model` (Debian package rumur),
with the ASAP7 platform of OpenROAD-flow-scripts.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks of both levels
(`signoff run --only lock,design,bench,mutants`), the slice's flow through global placement with its
checks, the floorplan and scan check, and `signoff run --early` on both levels.

| command | what it does |
|---|---|
| `make slice-place`, `make cluster-place` | synthesis, floorplan, power grid, scan swap and placement of each level |
| `make ci` | what CI runs |
| `make model`, `make model-seeds` | the Murphi protocol models, and the planted faults that must fail them |
| `make scan-sim`, `make scan-sim-fault` | the scan shift simulation through all 20 chains, and a broken chain that must fail it |
| `make check-floorplan`, `make check-floorplan-fault` | the floorplan and scan check, and a turned bank that must fail it |
| `make flat-timing`, `make clock-report`, `make cell-shares`, `make reset-sim` | the project's own measurements, each with a `-fault` target; flat timing and the clock report need routed databases |

Build output goes to `build/`, which may be a link to a cache folder.
