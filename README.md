# Llandovery-OCU

Llandovery-OCU is the occlusion-query and predicated early-cull cluster of a GPU, built in ASAP7 for
1.0 GHz at the slow corner. It answers coarse-cull requests from the rasterizer against per-tile depth
summaries, counts depth-passing samples for 64 occlusion queries, retires the queries in order and
decides predicated draws, speculatively where the query is still in flight. The block is hardened on two
levels: four mirrored copies of the slice partition `ocu_slice` (five SRAMs each) around the spine logic
of the top `ocu_cluster`, 20 SRAMs in all.

![routed cluster below M7](runs/ocu_cluster_eco_final.png)

The routed cluster of release run R7's changed top (release 1.1, commit 351a308), drawn from its GDS
with V6 to M9 left out: the cells and the signal routing on M1 to M6 of the four slices around the spine,
with the slices' M5 and M6 straps. The top's own signals on M7 and the M7 to M9 power straps over the die
are not drawn (`runs/ocu_cluster_final.png` shows the whole GDS of release run R3).

The specification is in `doc/` (reStructuredText): *Interface and behaviour* (`doc/interface.rst`), the
*Design plan* with floorplan and clocking (`doc/plan.rst`), the *Design review* table and the
*Integration notes*. Runs and their records are in `runs/`.

## Status

Release 1.1 is commit 351a308 (*Release 1.1* in `doc/`). It adds `speculate_disable` (bit 2 of
configuration register 0x0) as a functional ECO on release 1.0's final top: release 1.0's RTL and
constraints stay frozen (its flow scripts too, apart from the route of the top's ECO stage), and the
change is patches in `eco/` and a scripted ECO stage. One `make signoff` from a clean clone of that commit
(release run R7, runs/release_runs.rst, 3 h 3 min, exit status 0) builds release 1.0 and the ECO and gives
**SIGNOFF PASS ocu_slice**, **SIGNOFF PASS ocu_cluster** and **SIGNOFF PASS ocu_cluster_eco**, and every
one of the project's own checks passes on both tops. `signoff run --release` on that build gave SIGNOFF
PASS for ocu_slice, ocu_cluster and ocu_cluster_eco.
`make eco-handoff` wrote the 24 views with the changed top. Seven runs of the unchanged release 1.0 bench
fail on the patched RTL, as the amended specification requires, and stand in `signoff/pending`
(*Design review*, E6).

Figures of release 1.1, from run R7 at commit 351a308 (the changed top; the slice is release 1.0's):

| figure | run R7 |
|---|---|
| cells added / resized / moved / removed | 18 / 0 / 0 / 0 (4 registers, 13 gates, 1 hold buffer; goal at most 25 / 0 / 0 / 0) |
| nets routed again | 38 (goal at most 47); 35,736 other wires held word for word |
| router markers in the changed region | 239 before, 239 after |
| setup at SS / hold at FF, sign-off | +1.9 ps / +2.6 ps (release 1.0 top of the same build: +1.8 / +11.7 ps) |
| flat setup at SS / hold at FF | +0.9 ps / +2.3 ps, every slice budget met, smallest margin 0.2 ps |
| worst crossing hold | +25.3 ps |
| skew at SS / FF, largest insertion | 72.2 / 47.4 ps, 424.8 ps (estimates: SRAM views are typical only) |
| hold buffers / SLVT, top | 7.48% / 18.04% |

Clean builds of release 1.0's scripts made later no longer give run R3's databases: from the slice's
placement on they give another layout, equal between those builds (runs R4 to R7), for reasons not
found. Its routed top needs the ECO stage's repair path with new cells, and commit ed5a204 routes that
path with release 1.1's route procedure. Release 1.0 then passes on those builds too, with setup +1.8 ps
at the top (+0.3 ps flat). The ECO route keeps changed nets a track away from held wires on setup paths
with less than 20 ps (commit 351a308), which cured a flat miss of 0.1 ps in run R6.

Release 1.0 is commit 1594d1e (*Release 1.0* in `doc/`). One `make signoff` from a clean clone of that
commit (release run R3, runs/release_runs.rst) builds both levels from the RTL to GDS at 1.0 GHz and
gives **SIGNOFF PASS ocu_slice** and **SIGNOFF PASS ocu_cluster**, and every one of the project's own
checks passes: flat timing with the slice budgets in all four placed contexts, the flat clock report, the
cell shares, the reset and scan simulations, and the floorplan and scan check. Nothing of release 1.0
stands in `signoff/pending`, and `signoff run --release` on a copy of run R3's build gave SIGNOFF PASS
at both levels as well. The RTL is frozen at commit a9961e2 (see *Design plan*, RTL freeze). Figures that rest on the
SRAMs' typical-only Liberty or power are estimates.

The figures below come from release run R3 (commit 1594d1e), measured by `signoff run` and by the
project's own checks on the final databases of both levels; the bench figures come from the sign-off
command's bench runs.

| target (the specification's) | measured | from |
|---|---|---|
| cull rate, conflict-free requests every cycle, at least 99% | 100% | bench `+test=workload` |
| sample rate, four links every cycle, at least 99% | 99.7% | bench `+test=workload` |
| request to verdict, at most 8 cycles | 7 | bench `+test=workload` |
| cull rate with updates on every beat, at least 40% | 51.1% | bench `+test=workload` |
| latency with updates on every beat, at most 32 cycles | 18 | bench `+test=workload` |
| setup and hold met flat with extracted parasitics, SS and FF, every mode | met: setup +15.9 ps (SS), hold +10.6 ps (FF); sign-off alone: slice +36.2 / +12.6 ps, top +15.9 / +10.0 ps (estimates at the SRAMs) | `make flat-timing`, `signoff run` |
| hold between the slices and the spine | met in every crossing class of every slice, worst +29.9 ps at FF | `make flat-timing` |
| skew 100 ps across both levels, SRAM pins included | 80.3 ps at SS, 49.8 ps at FF (estimate: SRAM views are typical only) | `make clock-report` |
| insertion delay at most 595 ps | 430.6 ps at SS, 260.3 ps at FF | `make clock-report` |
| hold buffers under 10% of cell area | 4.74% slice, 6.46% top | `make cell-shares` |
| SLVT at most 35% of cells | 24.54% slice, 18.51% top | `make cell-shares` |
| static IR drop 3% per rail (0.75% slice, 2.25% top) | slice 0.463% VDD / 0.450% VSS, top 1.521% VDD / 1.347% VSS (estimates: SRAM power from Liberty only) | `signoff run` (ir) |
| slew, capacitance and fanout within Liberty's limits | met at both levels, worst slew 0.3107 ns at SS in the top (limit 0.32) | `signoff run` (electrical) |
| slice budgets met in all four placed contexts | met: every port budget in every context, smallest margin 4.4 ps (`dr_ready` of u_slice3, 445.6 against 450 ps); `rc_count` and `sv_data` minimum output delay at least +16.2 ps (budget 0); slice clock pins 168.3 to 170.5 ps at SS (window 165 to 175) and 104.6 to 106.4 ps at FF (window 103 to 109) | `make flat-timing` |
| slice outline 1.4 : 1 at 52% starting utilization | 52.0% at floorplan, die 8,175.5 um2 (goal 8,176) | `make check-floorplan`, `signoff run` (goals) |
| top outline | 43,597 um2 (goal 43,600) | `signoff run` (goals) |
| channels between slices at most 12 um | 10.0 um | `make check-floorplan` |
| coverage (the sign-off command's bar, 90%) | 100% of lines and branches at both levels | `signoff run` (coverage), in CI |

Other sign-off results in run R3: at both levels drc, lvs, routing, grid, placement, macros, gatesim (RTL
and final netlists from four starts), equiv, rtl, crossings, clocks, corners, parasitics, goals, record
and mutants pass, and the top's levels check passes on the slice's run. Power at TT is 41.9 mW a slice
and 180.9 mW for the cluster. The top's ECO stage repaired the one setup miss that detailed routing left
(-24.7 ps) with a threshold-flavour swap in place and routed nothing. Closed besides: the specification
and review table, the protocol models (`make model`), the scan shift simulation of the final netlists
through all 20 chains (`make scan-sim`), the four-state reset simulation (`make reset-sim`) and the
floorplan and scan check. Two clean builds of the same scripts at 6 threads (runs R0 and E1) gave byte-identical
databases, but builds made later differ from run R3's (see Status).

Size against the requirements' estimate of about 112,000 cells (24,000 a slice and 16,000 in the
spine), from run R3:

| level | estimate | after synthesis | placed, fill and taps aside |
|---|---|---|---|
| slice (each) | 24,000 | 13,986 | 14,900 |
| spine | 16,000 | 27,451 | 34,230 |
| cluster | 112,000 | 83,395 | 93,830 |

The slice's units need fewer cells at 8 lanes than the estimate assumed (*Design review*, R10). The spine
is larger than estimated: it has 5,798 registers, among them the retire queue, the 1,024 visibility bits
and the depth-result port registers. The placed counts add the clock trees, the hold buffers (1,268 a
slice, 4,247 in the spine) and the repeaters. No logic was added or removed to reach a size.

Open:
- margins are thin on the rebuilt layout: release 1.1's top has setup +1.9 ps (sign-off) and +0.9 ps
  (flat), hold +2.6 ps (sign-off), and a slice budget margin of 0.2 ps, in run R7;
- clean builds no longer repeat run R3's slice placement (see Status);
- seven runs of the release 1.0 bench on the patched RTL (E6, `signoff/pending`);
- global route on the top: repair_design can stop in its own legalisation (DPL-0036) on a repeater that
  it puts over a slice. No release run met it. The stage then legalises with a longer reach and runs
  the repair again; this path was seen in a partial run only (runs/signoff_e2e.rst);
- detailed routing moved one long spine path by -47 ps from global route in run R1 (it runs from the
  spine to the east outboard strip and back, through retire logic placed in the strip); the spine's
  logic is not kept out of the outboard strips.

## Tools

The project needs the machine's EDA tools as installed: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3, and `rumur` for `make model` (Debian package rumur),
with the ASAP7 platform of OpenROAD-flow-scripts.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks of both levels and of
the changed top of release 1.1 (`signoff run --only lock,design,bench,coverage,mutants`), the release 1.0
bench on the patched RTL (`--only lock,design,bench`), the slice's flow through global placement
with its checks, the floorplan and scan check, the hand-off manifest's fault case, and `signoff run
--early` on both placed levels. CI routes nothing. It sets `SLICE_VIEW_SOURCE=placed`, so the top is
placed on views of the placed slice (abstract LEF and one Liberty per corner with estimated parasitics,
from `make slice-placed-views`), which are kept in `build/flow/ocu_slice/placed_views` apart from the
hand-off views. Every other target uses the routed slice's hand-off views. The top's stages rerun when
the view source changes, because their digests include the paths of the views. CI took 27.8 minutes on a
clean clone of commit 8dd05e8 with an empty HOME while two sign-off runs shared the machine, 23.6 minutes on a
clean clone of commit 34b0557 with an empty HOME while a sign-off run shared the machine, 26 minutes on
f46b3b8 beside a release run, and 22.6 minutes on 1ee2798 with nothing else running. Before the function checks of release 1.1 were added it took 18.7 minutes on
1594d1e under a similar load and 15.2 minutes on 83c8053 with the machine to itself.

| command | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, `signoff run` in full on the slice and then on the top, the project's own checks, then release 1.1's ECO, `signoff run` on the changed top and the release 1.0 bench on the patched RTL, and the own checks on the changed top; fails if any of them fails |
| `make slice-handoff` | the slice from synthesis to its routed database, GDS and hand-off views (LEF, one Liberty per corner) |
| `make cluster-gds` | the top from synthesis through clock tree, routing, the ECO stage and GDS, on the slice's views |
| `make handoff` | both levels' database, GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode in `build/handoff`, with a manifest (`make handoff-files` alone builds them from existing final files) |
| `make ci` | what CI runs, with the top on the placed slice's views |
| `make eco-top`, `make eco-gds`, `make eco-checks`, `make eco-handoff` | release 1.1: the patched sources and their synthesis (`make eco-sources`, `make eco-synth`), the ECO stage on release 1.0's final top, its GDS, the own checks on the changed top, and the hand-off with the changed top |
| `make model`, `make model-seeds` | the Murphi protocol models, and the planted faults that must fail them |
| `make scan-sim`, `make scan-sim-fault` | the scan shift simulation of the final netlists through all 20 chains, and a broken chain that must fail it |
| `make check-floorplan`, `make check-floorplan-fault` | the floorplan and scan check, and a turned bank that must fail it |
| `make flat-timing`, `make clock-report`, `make cell-shares`, `make reset-sim` | the project's own measurements on the final databases, each with a `-fault` target that must fail |
| `make images`, `make excerpts` | the GDS pictures and worst-path excerpts committed in `runs/` |

Each flow stage saves a database and reruns only when the content of its inputs changes
(`flow/stage.sh`). Runs are pinned to `FLOW_THREADS` (default 6) threads. Build output goes to `build/`,
which may be a link to a cache folder.
