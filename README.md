# Llandovery-OCU

Llandovery-OCU is the occlusion-query and predicated early-cull cluster of a GPU, built in ASAP7 for
1.0 GHz at the slow corner. It answers coarse-cull requests from the rasterizer against per-tile depth
summaries, counts depth-passing samples for 64 occlusion queries, retires the queries in order and
decides predicated draws, speculatively where the query is still in flight. The block is hardened on two
levels: four mirrored copies of the slice partition `ocu_slice` (five SRAMs each) around the spine logic
of the top `ocu_cluster`, 20 SRAMs in all.

![routed cluster below M7](runs/ocu_cluster_final.png)

The routed cluster of run R8 (commit 23a3ada), drawn from its GDS with V6 to M9 left out: the cells and
the signal routing on M1 to M6 of the four slices around the spine, with the slices' M5 and M6 straps. The
top's own signals on M7 and the M7 to M9 power straps over the die are not drawn.

The specification is in `doc/` (reStructuredText): *Interface and behaviour* (`doc/interface.rst`), the
*Design plan* with floorplan and clocking (`doc/plan.rst`), the *Design review* table and the
*Integration notes*. Runs and their records are in `runs/`.

## Status

The current design is not signed off. It carries these repairs, from commit 23a3ada on:

- a query result waits for the kind 2 verdicts and replays on `fe_` that carry its sequence number, and a
  result waiting for `qr_` keeps its sequence number taken;
- a sample beat that arrives after its slot's end beat and before the QUERY_END is counted with that
  query, wherever it waits in the spine or the slice;
- the shift SDCs leave `scan_en` free at the level's shift budget, so the flops behind the clock gates are
  timed, and the SRAMs' 10% guard applies to their setup and hold checks.

Release 1.1's `speculate_disable` is part of the RTL, so both levels were built anew. The bench has a
front-end checker in every run and a directed part for each repair, each seen to fail on the RTL before
its repair, and the protocol models check the new order (`make model`). The RTL is frozen at commit
23a3ada (*Design plan*, RTL freeze). No hand-off was written from the new layout.

Run R8 (runs/release_runs.rst) is one `make signoff` from a clean clone of commit 23a3ada. Its sign-off
runs pass every check of timing, clocks, constraints, layout, power and function at both levels, and
the netlist equivalence check, and miss these, each listed in `signoff/pending`:

- the slice's outline is 8,247.8 um2 against its goal of 8,176 (0.9% over), and the top's 43,935 against
  43,600: the repaired RTL synthesizes to 99 more slice cells, and the floorplan keeps the 52% starting
  utilization;
- the slice's `rtl` check reports 415 register next states as differing, with 327 registers unpaired,
  while it proves every output and macro input equal to the RTL and gatesim passes (cause not found);
- flat timing misses setup by 4.3 ps at SS in the functional mode on a scan input path (`scan_in[14]` to
  u_slice2), which is idle in that mode, and the clock pins of u_slice1 and u_slice3 arrive at 109.1 ps at
  FF, 0.1 ps after their window.

In run R8 the top's `levels` check failed with the slice's run, and `record` on the new figures at both
levels. `signoff run --record` on run R8's build at commit 5484653, with the rows above in
`signoff/pending`, renewed `runs/signoff.csv` and gave SIGNOFF OPEN for both levels: the slice open on
`rtl` and `goals`, the top on `goals` and on `levels`, which follows the slice. Release 1.1 stays commit
351a308, signed off by run R7; its ECO (patches, stage script and sign-off configurations in `eco/`) is
outside the build and CI and runs at commit 7208292. Release 1.0 stays commit 1594d1e, signed off by run
R3 (*Release 1.0* and *Release 1.1* in `doc/`). Figures that rest on the SRAMs' typical-only Liberty or
power are estimates.

The figures below come from run R8 (commit 23a3ada), measured by `signoff run` and by the project's own
checks on the final databases of both levels; the bench figures come from the sign-off command's bench
runs.

| target (the specification's) | measured | from |
|---|---|---|
| cull rate, conflict-free requests every cycle, at least 99% | 100% | bench `+test=workload` |
| sample rate, four links every cycle and a query ending about every 250 cycles, at least 99% | 99.7% | bench `+test=workload` |
| request to verdict, at most 8 cycles | 7 | bench `+test=workload` |
| cull rate with updates on every beat, at least 40% | 51.1% | bench `+test=workload` |
| latency with updates on every beat, at most 32 cycles | 18 | bench `+test=workload` |
| setup and hold met flat with extracted parasitics, SS and FF, every mode | **missed**: setup -4.3 ps at func SS on the idle scan input path of u_slice2, every other path met; hold +8.7 ps (FF); sign-off alone: slice +21.9 / +8.7 ps, top +15.0 / +8.9 ps (estimates at the SRAMs) | `make flat-timing`, `signoff run` |
| hold between the slices and the spine | met in every crossing class of every slice, worst +42.0 ps at FF | `make flat-timing` |
| skew 100 ps across both levels, SRAM pins included | 97.3 ps at SS, 61.3 ps at FF (estimate: SRAM views are typical only) | `make clock-report` |
| insertion delay at most 595 ps | 450.2 ps at SS, 274.2 ps at FF | `make clock-report` |
| hold buffers under 10% of cell area | 4.98% slice, 6.21% top | `make cell-shares` |
| SLVT at most 35% of cells | 24.76% slice, 23.00% top | `make cell-shares` |
| static IR drop 3% per rail (0.75% slice, 2.25% top) | slice 0.474%, top 1.496%, worst rail (estimates: SRAM power from Liberty only) | `signoff run` (ir) |
| slew, capacitance and fanout within Liberty's limits | met at both levels | `signoff run` (electrical) |
| slice budgets met in all four placed contexts | **missed** at the FF clock pins: every port budget met in every context, smallest margin 6.5 ps (`rc_valid`); slice clock pins 172.8 to 174.2 ps at SS (window 165 to 175) and 107.7 to 109.1 ps at FF (window 103 to 109) | `make flat-timing` |
| slice outline 1.4 : 1 at 52% starting utilization | 51.8% at floorplan; die 8,247.8 um2, **over** the goal of 8,176 | `make check-floorplan`, `signoff run` (goals) |
| top outline | 43,935 um2, **over** the goal of 43,600 | `signoff run` (goals) |
| channels between slices at most 12 um | 10.0 um | `make check-floorplan` |
| coverage (the sign-off command's bar, 90%) | 100% of lines and branches at both levels | `signoff run` (coverage), in CI |

Power at TT is 42.0 mW a slice and 181.0 mW for the cluster. The top's ECO stage added one buffer for two
pins 0.4 ps over the slew limit. The scan shift simulation of the final netlists, the four-state reset
simulation, the cell shares and the flat clock report pass.

Size against the requirements' estimate of about 112,000 cells (24,000 a slice and 16,000 in the
spine), from run R8:

| level | estimate | after synthesis | placed, fill and taps aside |
|---|---|---|---|
| slice (each) | 24,000 | 14,085 | 15,104 |
| spine | 16,000 | 27,425 | 33,991 |
| cluster | 112,000 | 83,765 | 94,407 |

The slice's units need fewer cells at 8 lanes than the estimate assumed (*Design review*, R10). The spine
is larger than estimated: it has 5,810 registers, among them the retire queue, the 1,024 visibility bits
and the depth-result port registers. The placed counts add the clock trees, the hold buffers (1,352 a
slice, 4,082 in the spine) and the repeaters. No logic was added or removed to reach a size.

Open:
- the misses of run R8 above; the next run needs a slice floorplan held to the outline goal, a stronger
  port buffer on the scan inputs and the top's tree aim at the slice clock pins derived again (trial T8,
  with the new constraints on release 1.1's RTL, missed those windows as well), and the `rtl` check's
  pairing needs a cause;
- margins are thin: skew 97.3 ps against 100 at SS, with the gated visibility flops the latest sinks
  now that the shift mode clocks them;
- clean builds no longer repeat run R3's slice placement (runs R4 to R7);
- global route on the top: repair_design can stop in its own legalisation (DPL-0036) on a repeater that
  it puts over a slice. No release run met it. The stage then legalises with a longer reach and runs
  the repair again; this path was seen in a partial run only (runs/signoff_e2e.rst);
- the spine's logic is not kept out of the outboard strips;
- the bench's command-path model frees a queue place when a result appears on `qr_`, not when it is
  accepted; the directed part `release_reuse` covers the rule;
- the driver rules on compare_greater and on the front end (*Design review*, Q2 to Q5) are stated, not
  checked by the cluster.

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
the view source changes, because their digests include the paths of the views. CI took 28.6 minutes
on a clean clone of commit fafe9b0 with an empty HOME while two sign-off runs shared the machine, and
27.8 minutes on 8dd05e8 under a similar load, when it still ran release 1.1's configurations.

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
