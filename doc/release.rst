Release 1.0
===========

Release 1.0 of Llandovery-OCU is commit 1594d1e. It was built by run R3, one ``make signoff`` from a clean
clone of that commit with an empty ``build/``, an empty HOME and ``FLOW_THREADS=6 SIGNOFF_CORES=6``, and
its hand-off views by ``make handoff`` on the same build. The commits that follow it change
documentation and run records only. The runs are recorded in *Release runs R0 to R3*, and the tables of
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

- The ECO stage's repair path with new or resized cells stops on new layout markers (corner spacing
  to held wires) in every attempt on run T4's routed top, so a future run whose routed top needs such a
  repair stops there. Swaps of threshold flavour in place, which run R3 needed once, pass (*ECO stage on
  the routed top*).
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

Release 1.1 (in progress)
=========================

Release 1.1 adds ``speculate_disable``, bit 2 of configuration register 0x0 (*Interface and behaviour*,
sections Configuration registers and Predicated draws), as a functional ECO on release 1.0's final top.
The frozen RTL, constraints and flow scripts of release 1.0 are unchanged, and ``make`` still rebuilds
it. The change is the RTL and bench patches in ``eco/`` and the ECO stage on the final top (*Design
plan*, section Release 1.1). The slices are untouched. ``make signoff`` builds release 1.0 as before,
then the ECO, and runs ``signoff run`` on the slice, the release 1.0 top, the changed top
(``ocu_cluster_eco``) and the release 1.0 bench on the patched RTL (``ocu_cluster_eco_bench_1_0``), and
the project's own checks on both tops.

Release 1.1 has no release run yet. The figures below come from trial 5 of the ECO stage on a copy of
run R3's build (*Release 1.1 ECO on the final top*), with the stage's scripts as committed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 final top
     - changed top (trial 5)
   * - cells added / resized / moved / removed
     -
     - 20 / 0 / 0 / 0 (4 registers, 13 gates, 3 hold buffers)
   * - nets routed again
     -
     - 41, every other wire held word for word
   * - router markers in the changed region
     - 158
     - 158, none new
   * - setup at SS / hold at FF, sign-off (ps)
     - +15.9 / +10.0
     - +15.9 / +5.1
   * - setup at SS / hold at FF, flat (ps)
     - +15.9 / +10.6
     - +15.9 / +5.1
   * - static drop, VDD / VSS
     - 1.521% / 1.347%
     - 1.521% / 1.347%
   * - hold buffers / SLVT, top
     - 6.46% / 18.51%
     - 6.46% / 18.50%

On trial 5 the changed top's sign-off configuration, as committed, gave **SIGNOFF PASS
ocu_cluster_eco** (30 checks passed; antenna, rebuilt, faults and record not applicable), with
coverage at 100% of lines and branches and mutants at 93.3% and 95% by the patched bench alone. Every
own check passed on the changed top: flat timing with the slice budgets in all four placed contexts,
the clock report, the cell shares, the reset and scan simulations and the floorplan and scan check.
``signoff run --release`` on the same layout gave **SIGNOFF PASS ocu_cluster_eco: 31 passed** (record
compared this time). The configuration of the release 1.0 bench on the patched RTL cannot be run in
release mode, which runs every check, since it holds the bench only. ``make eco-handoff`` on the same
build wrote the 24 views with the changed top in place of release 1.0's, and their manifest. This is a
trial on a copy of run R3's build, not a release run.

``make signoff`` was then run once on that build at commit 89e807e, which found every release 1.0 stage
up to date and ran the ECO stage again, because its script had changed: the same 20 cells, 41 nets and
slack as trial 5. It ended with exit status 0 and gave SIGNOFF PASS for ``ocu_slice`` (29 checks),
``ocu_cluster`` (30) and ``ocu_cluster_eco`` (31), the release 1.0 bench on the patched RTL open on its
7 listed runs, and every own check passing on both tops. This shows the order of the steps of ``make
signoff``. It is not a clean build.

Listed and open:

- Seven of the twelve runs of the release 1.0 bench fail on the patched RTL, and stand in
  ``signoff/pending``. The bench writes random values to bits 31:2 of register 0x0, which release 1.0
  ignores, so it turns speculation off in release 1.1. This is the behaviour that the amended
  specification requires, and the review finding that the unchanged bench would pass (E3) did not hold
  for these runs.
- The hold slack at FF fell from +10.0 to +5.1 ps. The worst path is the new scan link from
  ``d1_speculate_disable`` into ``occupied[23]``.
- A release run from a clean clone, ``make eco-handoff`` on its build, and ``signoff run --release``
  on the changed top from that run are still to be made.
