First full pass: sign-off runs, the top's clock tree and routing
================================================================

These records cover the first full ``signoff run`` on the routed slice, the changes it called for, and
the top's clock tree, routing and GDS on the routed slice's views. Each record is kept as written with
the run, in a literal block. Figures that rest on the SRAMs' typical-only Liberty are estimates.

Slice: first full sign-off run
------------------------------

::

   Run: signoff run signoff/ocu_slice.toml -j 6 on the slice routed in slice run 5 (commit 03d3b75),
   with the sign-off configuration's minimum input delay already at -20 ps.

   Result: 19 passed; failed only on pending rows that nothing failed under (equiv, rtl, structure,
   crossings, drc, lvs); open: gatesim, ir, record.

   gatesim: every run failed from two of the four starts (seed2, ones) and passed from seed1:
     BENCH FAIL cycle 1: output valid or ready high in reset: cc_req_ready 1 cmd_ready 1 ... qr_valid 1
     %Error: ocu_cull_fanout.sv:84: Assertion failed in ocu_tb.dut.u_cull_fanout.g_credit[0].credit_count
   The bench's RTL, built by hand with the same Verilator options and +verilator+rand+reset+1, failed
   the same way, so the slice netlist was not the cause. Two causes:
   - A start with clk at 1 makes the bench's first write of 0 a falling edge at time 0, and the bench's
     cycle work (on falling edges) then judged the outputs before any rising edge had sampled the
     reset. The cycle work now waits for the first rising edge.
   - Four RTL assertions (credit count, verdict space, depth-result overflow, single retire) are
     qualified by their block's rst_n, which comes from the reset pipe's registers; from a random start
     those are 1 before the first reset reaches them, and the assertions judged random state. Each now
     also waits for a reset_seen flag that only assertions read (synthesis removes it).
   After both changes the hand-built RTL bench passed workload, random, reset, meet and predicate from
   seed1, seed2 and all ones, and the sign-off run's gatesim passed 24 of 24 on the slice.

   ir: 1.64% VDD / 1.48% VSS at the register file's supply terminal, against 0.75%.

Slice: power grid over the macros, and the second full run
----------------------------------------------------------

::

   Change (flow/slice/pdn.tcl): macro grids with M5 straps of their own, 1.08 um apart over the
   register file and 2.7 um apart over the banks, joined to the M4 rails and the M6 straps. pdngen
   warns (PDN-0110) at 220 places where a macro-grid strap meets a rail end at the macro's edge.

   Run: make slice-handoff from synthesis (RTL with the assertion change, min input -20 ps), then
   signoff run signoff/ocu_slice.toml -j 6 --record (build/signoff/ocu_slice).

   Result: gatesim, equiv, rtl, structure, crossings, drc, lvs pass; ir passes:
     drop/VDD: 0.74843 % (at most 0.75), 5.24 mV at clkbuf_sram_0 (64.368, 34.83)
     drop/VSS: 0.72529 % (at most 0.75), 5.08 mV at clkbuf_sram_0 (64.368, 34.56)
   The worst point moved from the register file to a bank's clock buffer; the margin is 0.002 points.
   setup +56.4 ps (SS), hold +12.1 ps (FF), power 41.9 mW (TT), 13,986 cells after synthesis.

   New miss, electrical:
     slew/func/SS: 13 pins over; worst u_summary_update/entry_data[1][20]$_DFFE_PP_/SE 0.326 ns
     (at most 0.32); at FF 18 pins, 0.3296 ns
   These are scan-enable pins: repair_design ran without margin at global route, and routing added the
   rest. Change: repair_design -slew_margin 10 -cap_margin 10 at global route (both levels); the slice
   is routed again from global route.

Slice: third full run
---------------------

::

   Run: make slice-handoff from global route with the slew margin, then signoff run in full
   (build/signoff/ocu_slice), 6 threads.

   Result: SIGNOFF PASS ocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults. electrical passes (no pin over 0.32 ns), ir 0.748% / 0.725% (estimate: the SRAMs' power is
   their Liberty's only), setup +49.2 ps at SS, hold +11.9 ps at FF, 41.9 mW at TT, 13,986 cells after
   synthesis, 1,952.3 um2 of cells. Flops at 248.2 ps mean insertion at SS (spread 27.2 ps), 147.2 ps
   at FF (20.7 ps); hold buffers 4.90% of cell area, SLVT 24.5% of cells (flow's final report).

Top: first clock tree and global route
--------------------------------------

::

   Run: make cluster-gds on the routed slice's views, 8 threads, outboard strips 4 um (commit a9961e2).

   Tool lines (flow/cluster/cts.tcl):
     clock: 664 boundary registers belong to one slice, 53 to several
     clock: tap north has 1685 sinks ... tap gap_w has 905 sinks, tap gap_e has 509 sinks
     clock: slice 0..3 clock pin at 164.5, 164.9, 164.5, 164.9 ps (SS)
     clock: spine registers' target 412.7 ps at SS      (pins' mean + the slice's 248 ps)
     clock balance: 652 pad buffers
     flop clock at ss: 5798 pins, mean 408.7 ps, 396.8 to 427.4 ps, spread 30.5 ps
     [INFO RSZ-0032] Inserted 3513 hold buffers.
   Global route then stopped:
     [INFO DPL-0034] Detailed placement failed on the following 5 instances:
     [INFO DPL-0035]  u_dr1_port/skid_data\[110\]$_DFF_P_ ... input225, input226
     [ERROR DPL-0036] Detailed placement failed.

   Diagnosis. The west strip held 2,593 cells in its southern half at 55% of its 4.1 um width, but
   the slices' 1 um halo leaves only 3.1 um of rows there, about 73% to 88% in the busiest 10 um
   bins, and the repair at global route (now with a slew margin) found no room for its buffers.

   Fix. Outboard strips of 6 um (flow/cluster/floorplan.tcl); die 191.088 x 228.150 um.

Top: the tree on the wider strips
---------------------------------

::

   Run: make cluster-gds from the floorplan, 8 threads (commit 4dfae51). The tree step stopped with
   DPL-0036 on 334 instances after 5,343 hold buffers; before repair:
     flop clock at ss: 5798 pins, mean 412.0 ps, 397.8 to 533.0 ps, spread 135.2 ps

   Diagnosis (scratch session on the balanced tree, latest sink traced to the port):
     533.0 u_dr0_port/skid_data[14]/CLK: clkbuf_leaf_81_clk_tap_gap_w (BUFx8 @3.2 224.4, out 533)
       <- clkbuf_3_5_1_clk_tap_gap_w (BUFx12 @84.9 106.1, fanout 18, out 306) <- ... <- clk_tap_gap_w
   The west gap tap's sinks included spine cells that the placer had put in the rows between the
   two west slices (x 7 to 84 um), so the tree builder's trunk for the gap tap ran back to the
   spine, and one of its buffers drove 18 leaves up to 120 um away along the strip.
   With that fixed, the balanced tree still spread 66.4 ps at SS: eight cull-merge registers at
   358.3 ps sat on a net beside tree buffers whose subtrees were already at the target, so no pad
   could go above them.

   Fix (flow/cluster/cts.tcl). Only cells in the outboard strips go to the gap taps; the rest go
   to the north or south tap. Sinks that share a net with tree buffers get pads of their own.
   Balanced before repair: spread 27.3 ps at SS (397.3 to 424.6 ps, mean 409.1 ps), 24.7 ps at FF.
   The tree step then inserted 2,868 hold buffers (3.74% of cell area after the step). Of the
   1,044 hold violators before repair, 827 are port inputs with zero minimum delay at the mean
   arrival: the early derate on the launch side and the late derate on the capture side of about
   250 ps of tree give 25 ps, with 8 ps of uncertainty and the flop's hold, about 37 ps each.

Top: first routed database and its first full sign-off run (run T3)
--------------------------------------------------------------------

::

   Run: make cluster-gds from the tree (commit f592206), 8 threads; then signoff run
   signoff/ocu_cluster.toml -j 8 (build/signoff/ocu_cluster).

   Flow figures (final, extracted): setup +18.1 ps at SS, hold +2.0 ps at SS and -5.8 ps at FF
   (TNS -21.6 ps); spine flops at 424.0 ps mean at SS (398.6 to 450.5 ps), slice clock pins at
   181.0 to 181.2 ps; 33,332 cells, hold buffers 6.20% of cell area, SLVT 19.0% of cells. Detailed
   routing went from 9,459 violations after the first pass to 0 in 6 iterations (about 25 min).

   Sign-off: 10 passed; drc, lvs, routing, grid, macros, placement, antenna, corners and levels
   failed only on pending rows that nothing failed under. Misses:
   - rtl, equiv, structure, crossings, gatesim, power, ir: the netlist did not read:
       final.v:33488: ERROR: Cannot add cell `\clk_h_slice0' because a signal with the same name
       was already created
     The tree script gave nets the names of the buffers that drive them. parasitics missed the same
     nets (12 of 34,141 loaded nets unannotated).
   - electrical: 14 pins over 0.32 ns at SS, worst u_predicate/u_retire/place2196/A 0.3895 ns;
     at FF six scan-enable pins at 0.3224 ns.
   - slack: hold -5.8 ps at FF, 7 endpoints, all scan-in pins (QN to SI across two branches).
   - clocks: clock-pin slew 102.24 ps at TT (limit 60 ps) at u_reset_pipe/slice0_reset_n, 7 pins.
     A leaf of slice 0's branch (BUFx12, 10 registers) reached from y = 56 to 142 um: the boundary
     registers of slice 0 that the placer had put beside slice 1 still hung on slice 0's branch.

   Fixes. Nets of the tree script are named clknet_*. A boundary register joins its slice's branch
   only where it stands level with the slice; sinks more than 25 um from their leaf driver get a
   BUFx4 beside them for each 20 um group; the tree builder's clusters are at most 20 um across;
   pads that drive sinks are BUFx4 at the sinks' centre. Placement estimate after these: largest
   clock-pin slew 47.8 ps (was 86.3 ps), spread 31.7 ps at SS and 20.7 ps at FF. A new ECO stage
   (flow/eco.tcl, make cluster-eco) repairs slew and hold on the routed top's extracted parasitics
   with the routed cells locked and routes the touched nets again; on this run's database it added
   49 hold buffers and routed 98 nets.

Top: the second routed database (run T4) and the ECO stage
----------------------------------------------------------

::

   Run: make cluster-gds from the tree (commit bd0bb60), 6 threads.

   Tree step: 23 buffers beside far sinks, 801 pad buffers and 41 pads ahead of sinks; before
   repair, spread 31.7 ps at SS and 20.7 ps at FF, largest clock-pin slew 47.8 ps; 2,928 hold buffers.
   Global route: no overflow; setup +13.9 ps at SS after repair. Detailed route: 9,535 violations
   after the first pass, 833, 507, 5, 0 (about 45 minutes with 6 threads).
   Routed and extracted (flow's report): setup +11.7 ps at SS, hold +30.1 ps at SS and +9.9 ps at FF;
   spine flops 423.2 ps mean at SS (403.5 to 439.5 ps); largest clock-pin slew 48.9 ps; hold buffers
   6.71% of cell area.

   Flat timing on this routed database (make flat-timing with MEASURE_CLUSTER_DB set to it, both
   levels' netlists, each slice's SPEF by -path): setup +11.7 ps (SS) and +163.9 ps (FF), hold
   +30.3 ps (SS) and +9.7 ps (FF) in func; hold +30.3 / +9.9 ps in shift. Flat clock report: skew
   89.4 ps at SS (SRAM pin of u_slice3 at 350.1 ps to a spine flop at 439.5 ps) and 57.8 ps at FF,
   largest insertion 439.5 ps; slice clock pins at 169.5 to 172.5 ps (SS) and 103.8 to 106.8 ps (FF).

   ECO stage (make cluster-eco): repair_design found 43 slew violations with its 10% margin, resized
   5 cells and inserted 21 buffers; no hold violation. Its detailed route reran every net (2,182
   violations after the first pass, 995 after the second) and then stopped:
     [ERROR DRT-1231] Pin u_predicate/u_retire/entry_slot\[154\]$_DFFE_PP_/SI does not have access point
   on a net that the ECO had not touched. The stage is left out of the chain to cluster-final, and the
   top's final database is the routed one. The sign-off command's notes on closing describe the cure
   (destroy that net's wires too and route again); it was not tried in this pass.

Top: full sign-off run on run T4, and the project's own checks
--------------------------------------------------------------

::

   Run: signoff run signoff/ocu_cluster.toml -j 12 --record (build/signoff/ocu_cluster), on the final
   database made from run T4's routed one; then make clock-report, flat-timing, cell-shares, scan-sim
   and check-floorplan on the final databases of both levels.

   Sign-off: 18 passed (lock, placement, grid, size, design, macros, corners, bench, coverage,
   routing, lvs, exceptions, constrained, sdc, mutants, drc, levels, goals); gatesim, equiv, rtl,
   structure, crossings, power, parasitics, slack, clocks and record failed only on pending rows that
   nothing failed under. setup +10.2 ps, hold +9.9 ps, 180.8 mW at TT. Open:
     fail slew/func/SS: 36 pins over; worst u_predicate/u_fe_out/place2457/A 0.3659 ns (at most 0.32)
     fail drop/VDD: 3.5221 % (at most 2.25), 24.7 mV at u_slice2 (145.368, 172.317)
     fail drop/VSS: 3.0893 % (at most 2.25), 21.6 mV at u_slice0 (45.576, 171.933)
   The drop is taken with each slice at its own run's 41.9 mW and the top fed at its 30 pads a rail;
   the plan estimated 2.1%. The worst points are at the northern slices' supply pins.

   Own checks:
     clock-report  CLOCK PASS SS and FF: skew 89.4 ps (SS) and 57.8 ps (FF), largest insertion 439.5 ps
     cell-shares   SHARES PASS: hold buffers 4.90% (slice) and 6.71% (top), SLVT 24.51% and 18.65%
     scan-sim      20 chains flushed on the final netlists, 20 passed
     check-floorplan  passed; 10.008 um between the slices of each column
     flat-timing   setup and hold met in both modes at SS and FF (func: +11.7 ps setup at SS, +9.7 ps
                   hold at FF); 190 budget lines fail: minimum output delay outside the slice down to
                   -20.9 ps (rc_count of every slice, cull_credit), maximum delay outside the slice on
                   the scan ports in the func mode up to 675 ps against 600 ps, and the north slices'
                   clock pins at 106.8 ps at FF against 99 to 105 ps.

   Each own check's fault target was run on these final databases and failed as it should:
     scan-sim-fault: the broken chains were reported
     cell-shares-fault: both shares were reported
     clock-report-fault: the open clock pin was reported
     flat-timing-fault: the loaded net was reported
     reset-sim-fault: the unreset credit counters were reported
   Not run on this database: the ECO stage (stopped with DRT-1231 on run T4's routed database). make
   signoff was not run end to end from a clean checkout; each of its steps was run on its own as
   listed above.
