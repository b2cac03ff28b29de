Release 1.0
===========

Release 1.0 of Llandovery-OCU is commit 1594d1e. It was built by run R3, one ``make signoff`` from a clean
clone of that commit with an empty ``build/``, an empty HOME and ``FLOW_THREADS=6 SIGNOFF_CORES=6``, and
its hand-off views by ``make handoff`` on the same build. The runs are recorded in *Release runs R0 to R9*, and the tables of
flat timing and the clock in *Flat timing and clock tables, run R3*. Figures that rest on the SRAMs'
typical-only Liberty or power are estimates.

Signed off
----------

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT PASS func SS / func FF / shift SS / shift FF
   CLOCK PASS func SS / func FF / shift SS / shift FF
   SHARES PASS
   RESET PASS
   scan checks: 4 passed, 0 failed (slice); 20 passed, 0 failed (top)
   floorplan and scan checks: 1327 passed, 0 failed

Both levels are signed off: ``signoff run`` gave SIGNOFF PASS for ``ocu_slice`` and for ``ocu_cluster`` in
the run, and every check of the project's own passed.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS (ps)
     - +36.2
     - +15.9
   * - hold at FF (ps)
     - +12.6
     - +10.0
   * - static drop, VDD / VSS
     - 0.463% / 0.450% (limit 0.75%)
     - 1.521% / 1.347% (limit 2.25%)
   * - worst slew at SS (ns, limit 0.32)
     - 0.2503
     - 0.3107
   * - power at TT (mW)
     - 41.9
     - 180.9
   * - die (um2)
     - 8,175.5
     - 43,596.7
   * - cells after synthesis / placed
     - 13,986 / 14,900
     - 27,451 / 34,230
   * - DRC (judged rules), routing violations
     - 0, 0
     - 0, 0

The project's own checks on the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, SS and FF, both modes
     - setup +15.9 ps at SS, hold +10.6 ps at FF; every crossing class of every slice met, worst hold
       +29.9 ps at FF
   * - slice budgets in the four placed contexts
     - every port budget met, smallest margin 4.4 ps; slice clock pins 168.3 to 170.5 ps at SS and
       104.6 to 106.4 ps at FF
   * - flat clock report
     - skew 80.3 ps at SS and 49.8 ps at FF (limit 100), largest insertion 430.6 ps (limit 595)
   * - cell shares
     - hold buffers 4.74% (slice) and 6.46% (top) of the cell area, SLVT 24.54% and 18.51% of the cells
   * - reset simulation, four-state
     - pass
   * - scan shift simulation of the final netlists
     - all 20 chains
   * - floorplan and scan check
     - 1,327 items

Hand-off
--------

``make handoff`` wrote both levels' views to ``build/handoff`` with a manifest of each file's size and
SHA-256 and the commit: the routed databases, GDS with the SRAMs as empty cells, LEF, Liberty at SS, TT
and FF, the netlist with scan, SPEF for each corner and the SDC of each mode, the slice's SDC being its
budget. *Integration notes* gives the slice budgets with the figures of each placed context, the flat
clock report, the crossings between the slices and the spine, the coarse-cull port, the SRAM clock pins
and the pipelines, all from run R3.

Listed and open
---------------

``signoff/pending`` is empty: nothing that the sign-off command or the project's checks judge is open.
These are open besides:

- The ECO stage's repair path with new or resized cells stopped on new layout markers (corner spacing
  to held wires) in every attempt on run T4's routed top. Swaps of threshold flavour in place, which run
  R3 needed once, pass (*ECO stage on the routed top*). Clean builds made later reach that path, and
  commit ed5a204 replaced its route (section Rebuilding release 1.0 below).
- The top's global route can stop in repair_design's own legalisation on a repeater placed over a slice.
  The stage then legalises with a longer reach and repairs again, a path seen only as far as global route.
- Detailed routing took one long spine path 47 ps below its global-route slack in run R1. The path runs
  through retire logic that placement put in the east outboard strip, which nothing keeps the spine's
  logic out of.
- The skew and the SRAM figures rest on the SRAMs' typical-only Liberty and are estimates.

Release mode
------------

The sign-off command's release mode was run later on a byte copy of run R3's build, from a working
checkout whose release 1.0 sources, constraints, flow scripts and sign-off configurations are those of
1594d1e. It gave the same verdicts as the run itself:

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In release mode the mutant bars count the design's own bench alone, and both levels met them. No
sign-off run judged the 1.0 ECO stage's repair path with a route, since run R3 did not need one.

Rebuilding release 1.0
----------------------

Clean builds of release 1.0's scripts made later on the same machine no longer give run R3's databases.
From the slice's placement on, runs R4 to R6 and a clean clone of 1594d1e itself built another slice,
equal between those runs, although the input digests of the stages are run R3's (*Release runs R0 to
R7*, Repeatability). The cause was not found. On the top built from that slice, detailed routing left
setup -26.3 ps at SS and six pins over the slew limit, and the top's ECO stage then needed its repair
path with new cells and stopped on 16 new markers. Commit ed5a204 routes the changed nets of that stage
with release 1.1's route procedure, and the path that run R3 took is unchanged. On run R6's build the
stage then added 10 buffers and 8 swaps with no new marker, and release 1.0 passed again: SIGNOFF PASS
for both levels, in normal and in release mode, and every own check (setup +1.8 ps at SS and hold
+11.7 ps at FF at the top, flat setup +0.3 ps). Run R7, a clean clone of 351a308, rebuilt run R6's
slice and release 1.0 top byte for byte and passed the same way. Release 1.0 stays commit 1594d1e with
run R3's figures.

Release 1.1
===========

Release 1.1 is commit 351a308. It adds ``speculate_disable``, bit 2 of configuration register 0x0
(*Interface and behaviour*, sections Configuration registers and Predicated draws), as a functional ECO
on release 1.0's final top. The frozen RTL and constraints of release 1.0 are unchanged, and its flow
scripts too apart from the route of the top's ECO stage (above). The change is the RTL and bench patches
in ``eco/`` and the ECO stage on the final top (section How release 1.1 was built). The slices are
untouched. ``make signoff`` builds release 1.0 as before, then the ECO, and runs ``signoff run`` on the
slice, the release 1.0 top, the changed top (``ocu_cluster_eco``) and the release 1.0 bench on the
patched RTL (``ocu_cluster_eco_bench_1_0``), and the project's own checks on both tops.

Release run R7 is one ``make signoff`` from a clean clone of 351a308 with an empty ``build/``, an empty
HOME and ``FLOW_THREADS=6 SIGNOFF_CORES=6`` (3 h 3 min, exit status 0; *Release runs R0 to R9*). It gave:

::

   SIGNOFF PASS ocu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ocu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL ocu_cluster_eco_bench_1_0 (not signed off): 2 passed; open: bench

and every own check passed on both tops: flat timing in both modes at SS and FF with the slice budgets
in all four placed contexts, the clock report, the cell shares, the reset and scan simulations and the
floorplan and scan check. ``make eco-handoff`` on the same build wrote the 24 views with the changed top
and their manifest (commit 351a3085765a, working tree clean). The figures below come from run R7; the
trial 5 column (a copy of run R3's build) is from *Release 1.1 ECO on the final top*. Figures that rest on
the SRAMs' typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 5 (run R3's top)
     - run R7
   * - cells added / resized / moved / removed
     - 20 / 0 / 0 / 0
     - 18 / 0 / 0 / 0 (4 registers, 13 gates, 1 hold buffer)
   * - nets routed again
     - 41
     - 38, every other wire (35,736) held word for word
   * - router markers in the changed region, before and after
     - 158 / 158
     - 239 / 239
   * - setup at SS / hold at FF of the release 1.0 top, sign-off (ps)
     - +15.9 / +10.0
     - +1.8 / +11.7
   * - setup at SS / hold at FF after the change, ECO stage on the layout's extraction (ps)
     - +15.9 / +5.1
     - +1.8 / +2.6
   * - setup at SS / hold at FF after the change, sign-off (ps)
     - +15.9 / +5.1
     - +1.9 / +2.6
   * - flat setup at SS / hold at FF after the change (ps)
     - +15.9 / +5.1
     - +0.9 / +2.3
   * - smallest slice budget margin, changed top (ps)
     - 
     - 0.2 (``cull_credit`` minimum output delay of u_slice0)
   * - worst crossing hold, skew at SS / FF, largest insertion (ps)
     - 
     - +25.3; 72.2 / 47.4; 424.8
   * - hold buffers / SLVT, top
     - 6.46% / 18.50%
     - 7.48% / 18.04%

The ECO stage started at run R7's release 1.0 final top. After the edit, on the release 1.0 sign-off
extraction with estimates under the new nets, it read setup +1.1 ps at SS and hold -20.9 ps at FF (on
the new scan links); hold repair and one buffer took hold to +4.5 ps at FF, and after the route the
changed layout's own extraction gave setup +1.8 ps at SS and hold +2.6 ps at FF. The route kept a track away from the held wires of the 172 nets on
setup paths with less than 20 ps at SS (255 guards on M4 and above), which cured the flat miss of run R6
(*Release 1.1 ECO on the final top*, trial G1). The changed top equals trial G1's byte for byte.

``signoff run --release`` on run R7's build gave SIGNOFF PASS ``ocu_slice`` (29 passed), SIGNOFF PASS
``ocu_cluster`` (30 passed) and SIGNOFF PASS ``ocu_cluster_eco`` (31 passed), the changed top with the
mutant bars met by the patched bench alone (survivors 7, 29 and 94, as for release 1.0, *Mutants and
their survivors*). The configuration of the release 1.0 bench on the patched RTL holds the bench only
and cannot run in release mode.

Listed and open:

- Seven of the twelve runs of the release 1.0 bench fail on the patched RTL, and stood in
  ``signoff/pending`` at commit 7208292. The bench writes random values to bits 31:2 of register 0x0, which release 1.0
  ignores, so it turns speculation off in release 1.1. This is the behaviour that the amended
  specification requires, and the review finding that the unchanged bench would pass (E3) did not hold
  for these runs.
- Margins are thin on the rebuilt layout: setup +1.9 ps at SS in sign-off and +0.9 ps flat, hold +2.6 ps
  at FF in sign-off and +2.3 ps flat, and a slice budget margin of 0.2 ps. The hold figure is on the new
  scan link from ``u_predicate/u_retire/answer_count[80]`` to ``draw_speculate_disable``.
- Release 1.0's scripts no longer rebuild run R3's databases on this machine (section Rebuilding
  release 1.0).
- The route keeps changed nets a track away from near-critical held wires on M4 and above only, and the
  stage judges the top alone with the slices as views; flat timing is judged by ``make eco-checks``
  after the stage.

How release 1.1 was built
-------------------------

From commit bff9d4b on, the bit is part of the RTL and the bench, and from 5a267b7 on the layout is built
from them (run R8 in *Release runs R0 to R9*, not signed off). The ECO of release 1.1 stays in ``eco/`` outside the build and CI: the patches
``eco/rtl.patch`` and ``eco/tb.patch``, the stage script ``eco/speculate_disable.tcl`` and the sign-off
configurations in ``eco/signoff``. They run at commit 7208292 with ``make eco-top``, ``make eco-gds``,
``make eco-checks`` and ``make eco-handoff`` there, which applied the patches to a copy of the RTL in
``build/eco/src`` and synthesized it with the top's own settings.

The netlist edit (``eco/speculate_disable.tcl``, ``make eco-top``) adds the bit's four registers
(*Design plan*, section Spine) as SDFH scan
flops, one in each of the spine's four chains after the nearest chain flop whose output feeds the next
scan input directly, which keeps the chains balanced to one flop. Each takes the clock leaf of the
release 1.0 register next to it in function, and the smallest scan-enable net within 10 um. Thirteen
gates make their next states and the new open-slot term from nets that the 1.0 netlist already has. The
edit is checked by the sign-off command's equivalence check against the synthesized patched RTL.

Fill is removed and the incremental global route starts before the edit, so that every net that the
edit or the repair builds or changes gets guides. The new cells are legalized with every other cell
locked. Hold, setup and slew are repaired on the release 1.0 sign-off run's extraction, with placement
estimates under the new nets, and only where the figures show a miss. Hold repair can stop short of
its 4 ps margin (RSZ-0064), so each endpoint still under the margin at FF then gets a buffer before its
load pin. The nets whose pins changed, and every net of a new cell, lose their wires, and every other
wire is held word for word. New cells with pin or obstruction shapes on M2 (the scan flops) are moved
to the nearest site within 5 um that no held wire crosses, and the changed nets are routed with the held
wires as obstructions, one routing session a round (*ECO route on the routed top*). The held wires of
nets on setup paths with less than 20 ps at SS (``ECO_GUARD_SLACK``) also get guards on M4 and above,
each rectangle grown by its layer's pitch, so that no changed net runs on the track beside them and adds
coupling to a path with little room. The router's markers
in the changed region must be those of release 1.0's final top. A new marker gets an obstruction on its
layer, and the changed nets that it names are routed again, for at most four rounds. Fill then goes
back into the gaps, and slack on the layout's own extraction must be met at SS and FF.

The patched bench keeps release 1.0's runs, with bit 2 of register 0x0 kept clear wherever release 1.0's
expectations apply, and lets ``random_config`` write it at random. Its run ``+test=speculate`` takes the
place of the second plain random run and holds the cases of the change: writes around waiting draws with
``fe_ready`` low, the bit set and cleared around the retire of queries with entries in the table, writes
in each cycle around a draw's decision and around a reset, and the workload with the bit set, which must
keep the cull and sample rates and show no kind 2 or 3 verdict. Each of its parts fails on the release 1.0
RTL.

The changed top's sign-off configuration (``eco/signoff/ocu_cluster_eco.toml``, in ``signoff/`` at that commit) includes the locked limits
of the top and runs the patched bench. Its [frozen] table starts at release 1.0's final top and keeps
the ports, pins, pin order, outline and the placement of every release 1.0 cell, and its goals bound the
cells added (25), resized, moved and removed (0) and the nets routed again (47), counted from the patch.
The release 1.0 bench runs unchanged on the patched RTL in a configuration of its own
(``signoff/ocu_cluster_eco_bench_1_0.toml``, design and bench only). ``make eco-checks`` runs the
project's own checks on the changed top, and ``make eco-handoff`` writes its hand-off views with the
slice's.
