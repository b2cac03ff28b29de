Runs
====

Every run that decided something has a short record below. The figures come from the flow's own reports
(``build/flow/NAME/reports/6_place_summary.txt`` and ``6_setup_ss.rpt``) unless a record says otherwise.
Placement timing uses ideal clocks and placement parasitics, with the SRAMs' typical-only Liberty, so its
slack figures are estimates. Setup is at SS and hold at FF, both with the flow's SDC, in which ``scan_en``
is left free.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis
     - before 0ba3dca
     - ocu_slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,746.6 (14,190 cells)
   * - trial placement
     - 0ba3dca
     - ocu_slice
     - detailed placement
     - +35.3
     - 0
     - -14.9
     - none at the global-route estimate
     - not routed
     - 1,795.9
   * - trial placement
     - 0ba3dca
     - ocu_cluster
     - detailed placement
     - +2.0
     - 0
     - +0.3
     - none at the global-route estimate
     - not routed
     - 4,278.9
   * - stitched placement (CI)
     - 689f5e8
     - ocu_slice
     - detailed placement
     - +21.1
     - 0
     - -24.9
     - none at the global-route estimate
     - not routed
     - 1,796.8
   * - stitched placement (CI)
     - 689f5e8
     - ocu_cluster
     - detailed placement
     - +4.5
     - 0
     - -9.9
     - none at the global-route estimate
     - not routed
     - 4,146.7
   * - routed slice (run 5)
     - RTL of 7b7b476
     - ocu_slice
     - hand-off views, signoff timing and layout
     - +47.2
     - 0
     - +9.5
     - 0
     - 0 (router); decks not run
     - 1,950.4

   * - slice, full pass (run 8)
     - 4dfae51
     - ocu_slice
     - hand-off views, signoff run in full: SIGNOFF PASS
     - +49.2
     - 0
     - +11.9
     - 0
     - 0 (router and decks)
     - 1,952.3
   * - top, first clock tree (run T1)
     - a9961e2
     - ocu_cluster
     - global route: stopped (DPL-0036 in the 4 um strip)
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - top, wider strips (run T2)
     - 4dfae51
     - ocu_cluster
     - clock tree: stopped (DPL-0036 after 5,343 hold buffers; tree spread 135 ps)
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - top, first routed (run T3)
     - f592206
     - ocu_cluster
     - GDS, signoff run in full: netlist unreadable (name clash), slew, clock slew, hold -5.8 ps
     - +18.1
     - 0
     - -5.8
     - 0
     - 0 (router); decks pass
     - 4,702.2
   * - top, second routed (run T4)
     - bd0bb60
     - ocu_cluster
     - GDS, signoff run in full: misses in ir and electrical only
     - +10.2
     - 0
     - +9.9
     - 0
     - 0 (router and decks)
     - 4,739.1
   * - slice, M5 straps 2.7 um apart
     - 6aeb8e8
     - ocu_slice
     - GDS, signoff run in full: SIGNOFF PASS, drop 0.463%
     - +40.9
     - 0
     - +6.3
     - 0
     - 0 (router and decks)
     - 1,951.9
   * - end-to-end sign-off run E1, slice
     - cc35a6c
     - ocu_slice
     - ``make signoff`` from a clean clone: SIGNOFF PASS
     - +36.2 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0 (router and decks)
     - 1,951.3
   * - end-to-end sign-off run E1, top
     - cc35a6c
     - ocu_cluster
     - ``make signoff`` from a clean clone; SIGNOFF PASS in a ``--record`` run on the same build; flat
       slice budgets missed
     - +2.6
     - 0
     - +10.2
     - 0
     - 0 (router and decks)
     - 4,804.9
   * - release run R0, both levels
     - 518f5f2
     - ocu_slice, ocu_cluster
     - ``make signoff`` from a clean clone: SIGNOFF PASS at both levels; flat slice budgets missed;
       databases equal to run E1's
     - +36.2 / +2.6 (sign-off)
     - 0
     - +12.6 / +10.2 (sign-off)
     - 0
     - 0 (router and decks)
     - 1,951.3 / 4,804.9
   * - release run R1, top
     - 398c07a
     - ocu_cluster
     - ECO: stopped on 31 new layout markers after detailed routing left -24.7 ps of setup
     - -24.7
     - -24.7
     - +9.5
     - 0
     - 0 (router)
     - 4,790.4
   * - release run R2, top
     - 689b082
     - ocu_cluster
     - global route: stopped, superseded
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - release run R1 continued, both levels
     - 1594d1e
     - ocu_slice, ocu_cluster
     - ``make signoff`` on run R1's build: SIGNOFF PASS at both levels, every own check passes
     - +36.2 / +15.9 (sign-off)
     - 0
     - +12.6 / +10.0 (sign-off)
     - 0
     - 0 (router and decks)
     - 1,951.3 / 4,790.4
   * - release run R3, both levels
     - 1594d1e
     - ocu_slice, ocu_cluster
     - ``make signoff`` from a clean clone: SIGNOFF PASS at both levels, every own check passes; release
       1.0
     - +36.2 / +15.9 (sign-off)
     - 0
     - +12.6 / +10.0 (sign-off)
     - 0
     - 0 (router and decks)
     - 1,951.3 / 4,790.4
   * - ECO route, stand-in run 6
     - after 10b4c8c
     - ocu_cluster
     - a stand-in edit of 14 cells: 31 changed nets routed in 2 rounds, every other wire held, fill
       placed again
     - not measured
     - not measured
     - not measured
     - 
     - 0 new router markers in the changed region; sign-off routing and drc pass
     - 
   * - release 1.1 ECO, trial 3
     - 5f36f4b
     - ocu_cluster_eco
     - ECO stage on a copy of run R3's build: 19 cells added, 40 nets routed, no new router marker
     - +15.9
     - 0
     - +2.0
     - 
     - 0 new in the changed region
     - 
   * - release 1.1 ECO, trial 5
     - fc9f178
     - ocu_cluster_eco
     - ECO stage and sign-off on a copy of run R3's build: 20 cells added, 41 nets routed; every own
       check passes
     - +15.9 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 
     - 0 new in the changed region; 0 (decks)
     - 4,793.0

   * - release run R6, release 1.0 part
     - f46b3b8, continued at ed5a204
     - ocu_slice, ocu_cluster
     - clean clone, stopped in the top ECO stage on 16 new markers; continued with the new ECO route:
       10 buffers and 8 swaps, no new marker; SIGNOFF PASS at both levels, every own check passes
     - +40.9 / +1.8 (sign-off)
     - 0
     - +6.3 / +11.7 (sign-off)
     - 0
     - 0 (router and decks)
     - 1,951.9 / 4,840.2
   * - release run R6, release 1.1 part
     - ed5a204
     - ocu_cluster_eco
     - ECO stage: 18 cells added, 38 nets routed, no new router marker; SIGNOFF PASS; flat timing misses
       by 0.1 ps at SS
     - +0.9 (sign-off), -0.1 (flat)
     - -0.1 (flat)
     - +2.6 (sign-off)
     - 0
     - 0 new in the changed region; 0 (decks)
     - 4,842.7
   * - release 1.1 ECO, trial G1
     - 351a308
     - ocu_cluster_eco
     - ECO stage on a copy of run R6's build with guards around 172 near-critical held nets; sign-off
       and flat timing pass
     - +1.9 (sign-off), +0.9 (flat)
     - 0
     - +2.6 (sign-off), +2.3 (flat)
     - 0
     - 0 new in the changed region; 0 (decks)
     - 4,842.7
   * - release run R7, release 1.0 part
     - 351a308
     - ocu_slice, ocu_cluster
     - clean clone; every database of both levels equals run R6's; SIGNOFF PASS at both levels, also
       with --release; every own check passes
     - +40.9 / +1.8 (sign-off)
     - 0
     - +6.3 / +11.7 (sign-off)
     - 0
     - 0 (router and decks)
     - 1,951.9 / 4,840.2
   * - release run R7, release 1.1 part
     - 351a308
     - ocu_cluster_eco
     - ECO stage: 18 cells added, 38 nets routed, no new router marker; SIGNOFF PASS; every own check
       passes; hand-off written
     - +1.9 (sign-off), +0.9 (flat)
     - 0
     - +2.6 (sign-off), +2.3 (flat)
     - 0
     - 0 new in the changed region; 0 (decks)
     - 4,842.7

   * - trial T8, both levels
     - 5a267b7
     - ocu_slice, ocu_cluster
     - ``make signoff`` from a clean clone: release 1.1's RTL with the repaired constraints; every timing
       and constraint check passes, record fails on the new figures
     - +36.2 / +21.4 (flow)
     - 0
     - +12.3 / +7.2 (flow)
     - 0
     - 0 (router)
     - 
   * - run R8, both levels
     - 23a3ada
     - ocu_slice, ocu_cluster
     - ``make signoff`` from a clean clone of the repaired RTL: not signed off; outline goals, the slice's
       rtl register pairing and flat timing (-4.3 ps, FF clock pins 0.1 ps late) missed
     - +21.9 / +15.0 (sign-off), -4.3 (flat)
     - 0
     - +8.7 / +8.9 (sign-off), +8.7 (flat)
     - 0
     - 0 (router and decks)
     - 1,977.4 / 4,795.0
   * - run R9, first pass of the top
     - a80a5b1
     - ocu_cluster
     - clock tree: spine flops 357.2 to 486.7 ps at SS, a clock gate's flops spread over 134 um; stopped in
       global routing
     - +40.8 (tree stage)
     - 0
     - +9.5 (tree stage)
     -
     -
     - 4,653.8 (tree stage)
   * - run R9, both levels
     - a80a5b1 (slice), 08e3af2 (top)
     - ocu_slice, ocu_cluster
     - SIGNOFF PASS at both levels (record runs at e6d3ff7 and 7ab74c5); flat timing misses the FF window
       of three slice clock pins by up to 1.2 ps
     - +34.5 / +26.6 (sign-off), +25.2 (flat)
     - 0
     - +9.1 / +7.6 (sign-off), +7.7 (flat)
     - 0
     - 0 (router and decks)
     - 1,963.0 / 4,845.4

.. toctree::

   first_synthesis
   trial_placement
   update_visibility
   stitched_placement
   slice_routing
   full_pass
   eco_stage
   eco_route
   eco_release_1_1
   measure_tables_t4
   power_grid
   signoff_e2e
   measure_tables_e1
   release_runs
   measure_tables_r3
   measure_tables_r8
   measure_tables_r9
   mutants
