# Llandovery-OCU

Llandovery-OCU is the occlusion-query and predicated early-cull cluster of a GPU, built in ASAP7 for
1.0 GHz at the slow corner. It answers coarse-cull requests from the rasterizer against per-tile depth
summaries, counts depth-passing samples for 64 occlusion queries, retires the queries in order and
decides predicated draws, speculatively where the query is still in flight. The block is hardened on two
levels: four mirrored copies of the slice partition `ocu_slice` (five SRAMs each) around the spine logic
of the top `ocu_cluster`, 20 SRAMs in all.

![routed cluster below M7](runs/ocu_cluster_final.png)

The routed cluster of run R9 (slice of commit a80a5b1, top of commit 08e3af2), drawn from its GDS with V6
to M9 left out: the cells and the signal routing on M1 to M6 of the four slices around the spine, with
the slices' M5 and M6 straps. The top's own signals on M7 and the M7 to M9 power straps over the die are
not drawn.

The specification is in `doc/` (reStructuredText): *Interface and behaviour* (`doc/interface.rst`), the
*Design plan* with floorplan and clocking (`doc/plan.rst`), the *Design review* table and the
*Integration notes*. Runs and their records are in `runs/`.

## Status

Both levels of run R9 are signed off: `signoff run --record` on run R9's build gave SIGNOFF PASS for
`ocu_slice` (commit e6d3ff7) and for `ocu_cluster` (commit 7ab74c5). One budget of the design plan that
the project's own flat timing checks is missed, and is listed in `signoff/pending`: three of the four
slice clock pins arrive at 109.1 to 110.2 ps at FF, up to 1.2 ps after their window of 103 to 109 ps.
Every path, crossing and port budget is met flat. The sign-off command's release mode (`signoff run
--release`) passed both levels on the same build at commit ae5d135. No release was made from run R9,
because of the listed miss, and no hand-off was written from it.

The design carries these repairs, from commit 23a3ada on:

- a query result waits for the kind 2 verdicts and replays on `fe_` that carry its sequence number, and a
  result waiting for `qr_` keeps its sequence number taken;
- a sample beat that arrives after its slot's end beat and before the QUERY_END is counted with that
  query, wherever it waits in the spine or the slice;
- the shift SDCs leave `scan_en` free at the level's shift budget, so the flops behind the clock gates are
  timed, and the SRAMs' 10% guard applies to their setup and hold checks.

Release 1.1's `speculate_disable` is part of the RTL, so both levels were built anew. The bench has a
front-end checker in every run and a directed part for each repair, each seen to fail on the RTL before
its repair, and the protocol models check the new order (`make model`). The RTL is frozen at commit
23a3ada (*Design plan*, RTL freeze).

Run R9 (runs/release_runs.rst) built the slice from a clean clone of commit a80a5b1 and the top in the
same build at commit 08e3af2, from its clock tree stage on. Against run R8 it holds the slice outline at
its size from RTL freeze, maps the slice's register arrays one register a word before synthesis (the
`rtl` check passes now), drives the H from a BUFx12f root, repeats the scan inputs of the
northern slices beside their pins (the scan input path that missed flat by 4.3 ps has 80.4 ps), and
gives a clock gate a copy beside each group of its flops that the placer spread out (skew 79.1 ps, run
R8 97.3 ps). The routed H came out slower than run R8's, so the root's gain did not reach the FF window.

Release 1.1 stays commit 351a308, signed off by run R7; its ECO (patches, stage script and sign-off
configurations in `eco/`) is outside the build and CI and runs at commit 7208292. Release 1.0 stays
commit 1594d1e, signed off by run R3 (*Release 1.0* and *Release 1.1* in `doc/`). Figures that rest on
the SRAMs' typical-only Liberty or power are estimates.

The figures below come from run R9, measured by `signoff run` and by the project's own checks on the
final databases of both levels; the bench figures come from the sign-off command's bench runs.

| target (the specification's) | measured | from |
|---|---|---|
| cull rate, conflict-free requests every cycle, at least 99% | 100% | bench `+test=workload` |
| sample rate, four links every cycle and a query ending about every 250 cycles, at least 99% | 99.7% | bench `+test=workload` |
| request to verdict, at most 8 cycles | 7 | bench `+test=workload` |
| cull rate with updates on every beat, at least 40% | 51.1% | bench `+test=workload` |
| latency with updates on every beat, at most 32 cycles | 18 | bench `+test=workload` |
| setup and hold met flat with extracted parasitics, SS and FF, every mode | met: setup +25.2 ps (SS), hold +7.7 ps (FF); sign-off alone: slice +34.5 / +9.1 ps, top +26.6 / +7.6 ps (estimates at the SRAMs) | `make flat-timing`, `signoff run` |
| hold between the slices and the spine | met in every crossing class of every slice, worst +37.4 ps at FF | `make flat-timing` |
| skew 100 ps across both levels, SRAM pins included | 79.1 ps at SS, 54.2 ps at FF (estimate: SRAM views are typical only) | `make clock-report` |
| insertion delay at most 595 ps | 433.5 ps at SS, 268.5 ps at FF | `make clock-report` |
| hold buffers under 10% of cell area | 4.76% slice, 5.67% top | `make cell-shares` |
| SLVT at most 35% of cells | 24.06% slice, 23.14% top | `make cell-shares` |
| static IR drop 3% per rail (0.75% slice, 2.25% top) | slice 0.463%, top 1.522%, worst rail (estimates: SRAM power from Liberty only) | `signoff run` (ir) |
| slew, capacitance and fanout within Liberty's limits | met at both levels | `signoff run` (electrical) |
| slice budgets met in all four placed contexts | **missed** at the FF clock pins: every port budget met in every context, smallest margin 3.9 ps (`dr_ready`); slice clock pins 173.5 to 174.9 ps at SS (window 165 to 175) and 109.0 to 110.2 ps at FF (window 103 to 109) | `make flat-timing` |
| slice outline 1.4 : 1 at 52% starting utilization | held at its size from RTL freeze, 52.2% at floorplan for the current synthesis; die 8,175.5 um2 against the goal of 8,176 | `make check-floorplan`, `signoff run` (goals) |
| top outline | 43,596.7 um2 against the goal of 43,600 | `signoff run` (goals) |
| channels between slices at most 12 um | 10.0 um | `make check-floorplan` |
| coverage (the sign-off command's bar, 90%) | 100% of lines and branches at both levels | `signoff run` (coverage), in CI |

Power at TT is 41.9 mW a slice and 181.2 mW for the cluster. The top's ECO stage found nothing to repair.
The scan shift simulation of the final netlists, the four-state reset simulation, the cell shares, the
flat clock report and the floorplan and scan check pass.

Size against the requirements' estimate of about 112,000 cells (24,000 a slice and 16,000 in the
spine), from run R9:

| level | estimate | after synthesis | placed, fill and taps aside |
|---|---|---|---|
| slice (each) | 24,000 | 14,043 | 15,051 |
| spine | 16,000 | 27,425 | 34,011 |
| cluster | 112,000 | 83,597 | 94,215 |

The slice's units need fewer cells at 8 lanes than the estimate assumed (*Design review*, R10). The spine
is larger than estimated: it has 5,810 registers, among them the retire queue, the 1,024 visibility bits
and the depth-result port registers. The placed counts add the clock trees, the hold buffers (1,282 a
slice, 3,766 in the spine), the 91 clock gate copies and the repeaters. No logic was added or removed to reach a size.

Open:
- the FF window of the slice clock pins (above): the H's routed delay differs from run to run by more
  than the window's margin (from the tree stage's estimate to flat timing +3.1 ps in run R8 and +9.9 ps
  in run R9), so the H's wires need routing that is held from run to run, or faster branch buffers
  chosen on the routed H (a BUFx12f in each of the four branches took 5.0 ps at SS and 3.0 ps at FF
  off the pins of run R8's routed top);
- margins are thin: the smallest slice port budget margin is 3.9 ps (`dr_ready` of u_slice2), and hold at
  FF is +7.6 ps at the top;
- clean builds no longer repeat run R3's slice placement (runs R4 to R7);
- global route on the top: repair_design can stop in its own legalisation (DPL-0036) on a repeater that
  it puts over a slice. No release run met it. The stage then legalises with a longer reach and runs
  the repair again; this path was seen in a partial run only (runs/signoff_e2e.rst);
- the spine's logic is not kept out of the outboard strips and the column gaps; the clock gate copies
  mend the clock of the visibility flops that the placer puts there, not their placement;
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
the view source changes, because their digests include the paths of the views. CI took 20.7 minutes
on a clean clone of commit ae5d135 with an empty HOME while sign-off runs shared the machine, and 21.2
minutes on 69a4b88 while run R9's top was routed beside it.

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
