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

Both levels are routed to GDS at 1.0 GHz (`make slice-handoff`, `make cluster-gds`), and the sign-off
command has been run in full on both. The slice is signed off on its own (**SIGNOFF PASS ocu_slice**,
run of commit STATUS_SLICE_COMMIT). The top is **not signed off**: its misses are listed in
`signoff/pending` and below. The RTL is frozen at commit FREEZE_COMMIT (see *Design plan*, RTL freeze).
Figures come from the runs named in each row; those that rest on the SRAMs' typical-only Liberty or
power are estimates.

TARGETS_TABLE

## Tools

The project needs the machine's EDA tools as installed: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3, and `rumur` for `make model` (Debian package rumur),
with the ASAP7 platform of OpenROAD-flow-scripts.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the slice's flow through global placement
with its checks, the floorplan and scan check (which routes the slice to its hand-off views, since the
top is placed on them), and `signoff run --early` on both placed levels. It took 37 minutes on this
machine.

| command | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, `signoff run` in full on the slice and then on the top, and the project's own checks; fails if any of them fails |
| `make slice-handoff` | the slice from synthesis to its routed database, GDS and hand-off views (LEF, one Liberty per corner) |
| `make cluster-gds` | the top from synthesis through clock tree, routing, the ECO stage and GDS, on the slice's views |
| `make ci` | what CI runs |
| `make model`, `make model-seeds` | the Murphi protocol models, and the planted faults that must fail them |
| `make scan-sim`, `make scan-sim-fault` | the scan shift simulation of the final netlists through all 20 chains, and a broken chain that must fail it |
| `make check-floorplan`, `make check-floorplan-fault` | the floorplan and scan check, and a turned bank that must fail it |
| `make flat-timing`, `make clock-report`, `make cell-shares`, `make reset-sim` | the project's own measurements on the final databases, each with a `-fault` target that must fail |
| `make images`, `make excerpts` | the GDS pictures and worst-path excerpts committed in `runs/` |

Each flow stage saves a database and reruns only when the content of its inputs changes
(`flow/stage.sh`). Runs are pinned to `FLOW_THREADS` (default 6) threads. Build output goes to `build/`,
which may be a link to a cache folder.
