# Llandovery-OCU

Llandovery-OCU is the occlusion-query and predicated early-cull cluster of a GPU, built in ASAP7 for
1.0 GHz at the slow corner. It answers coarse-cull requests from the rasterizer against per-tile depth
summaries, counts depth-passing samples for 64 occlusion queries, retires the queries in order and
decides predicated draws, speculatively where the query is still in flight. The block is hardened on two
levels: four mirrored copies of the slice partition `ocu_slice` (five SRAMs each) around the spine logic
of the top `ocu_cluster`, 20 SRAMs in all.

![routed cluster](runs/ocu_cluster_final.png)

The specification is in `doc/` (reStructuredText): *Interface and behaviour* (`doc/interface.rst`), the
*Design plan* with floorplan and clocking (`doc/plan.rst`), the *Design review* table and the
*Integration notes*. Runs and their records are in `runs/`.

## Status

Both levels are routed to GDS at 1.0 GHz (`make slice-handoff`, `make cluster-gds`), and the sign-off
command has been run in full on both. The slice is signed off on its own (**SIGNOFF PASS ocu_slice**,
signoff run on the slice built at commit 4dfae51). The top is **not signed off**: its misses are listed in
`signoff/pending` and below. The RTL is frozen at commit a9961e2 (see *Design plan*, RTL freeze).
Figures come from the runs named in each row; those that rest on the SRAMs' typical-only Liberty or
power are estimates. `make signoff` has not been run end to end from a clean checkout; each of its steps
was run on its own on the databases named below.

The top's figures come from run T4 (flow of commit bd0bb60, final database from its routed one, see
runs/full_pass.rst), measured by `signoff run` and by `make flat-timing`, `make clock-report` and
`make cell-shares` on the final databases of both levels.

| target (the specification's) | measured | from |
|---|---|---|
| cull rate, conflict-free requests every cycle, at least 99% | 100% | bench `+test=workload` |
| sample rate, four links every cycle, at least 99% | 99.7% | bench `+test=workload` |
| request to verdict, at most 8 cycles | 7 | bench `+test=workload` |
| cull rate with updates on every beat, at least 40% | 51.1% | bench `+test=workload` |
| latency with updates on every beat, at most 32 cycles | 18 | bench `+test=workload` |
| setup and hold met flat with extracted parasitics, SS and FF, every mode | met: setup +11.7 ps (SS), hold +9.7 ps (FF, func) and +9.9 ps (FF, shift); sign-off alone: slice +49.2 / +11.9 ps, top +10.2 / +9.9 ps (estimates at the SRAMs) | `make flat-timing`, `signoff run` |
| skew 100 ps across both levels, SRAM pins included | 89.4 ps at SS, 57.8 ps at FF (estimate: SRAM views are typical only) | `make clock-report` |
| insertion delay at most 595 ps | 439.5 ps at SS, 266.8 ps at FF | `make clock-report` |
| hold buffers under 10% of cell area | 4.90% slice, 6.71% top | `make cell-shares` |
| SLVT at most 35% of cells | 24.51% slice, 18.65% top | `make cell-shares` |
| static IR drop 3% per rail (0.75% slice, 2.25% top) | **missed**: slice 0.748% VDD / 0.725% VSS, top 3.52% VDD / 3.09% VSS at the slices' supply pins (estimates: SRAM power from Liberty only) | `signoff run` (ir) |
| slew, capacitance and fanout within Liberty's limits | slice met; **top missed**: 36 pins over 0.32 ns at SS, worst 0.366 ns | `signoff run` (electrical) |
| slice budgets met in all four placed contexts | **missed**: minimum output delay outside the slice to -20.9 ps against 0 ps (rc_count, cull_credit), scan ports over 600 ps in the func mode, north slice clock pins 106.8 ps at FF against 99 to 105 ps | `make flat-timing` |
| slice outline 1.4 : 1 at 52% starting utilization | 52.0% at floorplan | `make check-floorplan` |
| channels between slices at most 12 um | 10.0 um | `make check-floorplan` |
| coverage (the sign-off command's bar, 90%) | 100% of lines and branches at both levels | `signoff run` (coverage), in CI |

Other sign-off results: at both levels drc, lvs, routing, grid, placement, macros, gatesim (RTL and
final netlists from four starts), equiv, rtl, crossings, clocks, corners, parasitics and mutants pass;
the top's levels check passes on the slice's run. The power estimate is 41.9 mW a slice and 180.8 mW
for the cluster at TT. Closed besides: the specification and review table, the protocol models
(`make model`), the scan shift simulation of the final netlists through all 20 chains (`make scan-sim`),
the four-state reset simulation (`make reset-sim`) and the floorplan and scan check. Open: the misses
above, and the ECO stage (`make cluster-eco`), which is scripted but not yet in the chain to
`cluster-final` (run record *ECO stage on the routed top*).

## Tools

The project needs the machine's EDA tools as installed: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3, and `rumur` for `make model` (Debian package rumur),
with the ASAP7 platform of OpenROAD-flow-scripts.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the slice's flow through global placement
with its checks, the floorplan and scan check, the hand-off manifest's fault case, and `signoff run
--early` on both placed levels. CI routes nothing. It sets `SLICE_VIEW_SOURCE=placed`, so the top is
placed on views of the placed slice (abstract LEF and one Liberty per corner with estimated parasitics,
from `make slice-placed-views`), which are kept in `build/flow/ocu_slice/placed_views` apart from the
hand-off views. Every other target uses the routed slice's hand-off views. The top's stages rerun when
the view source changes, because their digests include the paths of the views. CI took about 17 minutes
on this machine, from a clean clone of commit 1caac7a (37 minutes while it still routed the slice).

| command | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, `signoff run` in full on the slice and then on the top, and the project's own checks; fails if any of them fails |
| `make slice-handoff` | the slice from synthesis to its routed database, GDS and hand-off views (LEF, one Liberty per corner) |
| `make cluster-gds` | the top from synthesis through clock tree, routing, the ECO stage and GDS, on the slice's views |
| `make handoff` | both levels' database, GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode in `build/handoff`, with a manifest (`make handoff-files` alone builds them from existing final files) |
| `make ci` | what CI runs, with the top on the placed slice's views |
| `make model`, `make model-seeds` | the Murphi protocol models, and the planted faults that must fail them |
| `make scan-sim`, `make scan-sim-fault` | the scan shift simulation of the final netlists through all 20 chains, and a broken chain that must fail it |
| `make check-floorplan`, `make check-floorplan-fault` | the floorplan and scan check, and a turned bank that must fail it |
| `make flat-timing`, `make clock-report`, `make cell-shares`, `make reset-sim` | the project's own measurements on the final databases, each with a `-fault` target that must fail |
| `make images`, `make excerpts` | the GDS pictures and worst-path excerpts committed in `runs/` |

Each flow stage saves a database and reruns only when the content of its inputs changes
(`flow/stage.sh`). Runs are pinned to `FLOW_THREADS` (default 6) threads. Build output goes to `build/`,
which may be a link to a cache folder.
