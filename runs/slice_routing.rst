Slice clock tree, routing and its sign-off run
==============================================

These records cover the slice from its stitched placement to the routed database, GDS and hand-off
views (``make slice-handoff``), and the sign-off command's timing and layout groups on the result. The
text of each record is kept as written with the run, in a literal block. The SRAM figures rest on their
typical-only Liberty and are estimates.

Runs after placement
--------------------

::

   Runs of the slice after placement (6 threads, pinned). Figures from extraction read through a SPEF
   unless marked.
   
   run  stage reached   setup WNS SS  hold WNS FF  setup TNS SS  overflow  DRC  cell area   decided
   1    route           22.1          8.6          0             0         0    1914.6 um2  SPEF must be read back; clock estimate 11 ps late (record 03)
   2    route           19.2          6.3          0             0         0    1920.5 um2  pad nets clashed with pad names in the SPEF; hold margin 15 at global route
   3    route           3.9           10.7         0             0         0    1940.9 um2  fill needs every flavour's filler
   4    final           -8.8          9.3          -108.9        0         0    1951.5 um2  scan_en setup left out of flow repair (record 04)
   5    handoff         47.2          9.5          0             0         0    1950.4 um2  final; sign-off agrees to the digit (records 05, 06)
   Run 1 first printed 106.1 / -18.4 ps with no parasitics annotated. Runs 3 and 4 count the scan_en
   to SE paths that no sign-off mode has (run 3's 3.9 ps is one of them). Runs 4 and 5 are on the RTL
   after the popcount register change, which reran every stage from synthesis. Overflow is at global
   route, DRC is the detailed router's count; DRC and LVS decks were not run.

Slice clock tree, leaf balance and latency
------------------------------------------

::


   Run: scratch sessions on build/flow/ocu_slice/6_place.odb (before scan stitching), then flow/cts.tcl
   in build/route/trial and in make slice-cts. 6 threads, taskset -c 0-5.

   Tool lines (tree builder alone, SRAM clock pins taken off the net first):
     [INFO CTS-0010]  Clock net "clk" has 1838 sinks.
     [INFO CTS-0019]  Total number of sinks after clustering: 215.
     [INFO CTS-0012]     Minimum number of buffers in the clock path: 4.
     [INFO CTS-0207]  Dummy loads inserted 191
     flops ss: n 1838 min 159.8 mean 171.3 max 198.3 spread 38.5
     flops ff: n 1838 min 93.7 mean 104.1 max 129.7 spread 36.1
     (latency measured as the sign-off does: /opt/signoff/sdc.tcl, midway between early and late)

   Diagnosis. The late flops sit in the west strip (x 1 to 4 um) and north of the banks; the early ones
   beside the trunk east of the banks. Tracing the late sink up the tree:
     clkbuf_leaf_31_clk (BUFx8) at (2.2, 87.5) <- clkbuf_4_10_clk (BUFx12) at (33.0, 61.0), fanout 19
   The H-tree's branch points of the west half fall inside the west bank column; the tree builder moves
   them into the channel, so the last level drives 19 leaf buffers over up to 57 um of wire. Adding
   -distance_between_buffers 20 puts repeaters on the upper levels (depth 6) but leaves the last level as
   it was (spread 39.1 ps, mean 208.9 ps). -balance_levels changed nothing.

   Fix. Keep the tree builder's tree (-distance_between_buffers 20, no dummy loads) and balance it after:
   for each tree buffer the least shortfall of the sink groups below it against 250 ps is computed, and
   BUFx2 (LVT) pads go ahead of a buffer only where a whole step (22 ps) fits every branch below; leaves
   are rounded. Three passes with parasitics estimated again between them. A closed loop with
   estimation after each pad gave the same spread in 452 s instead of 15 s and was dropped; resizing the
   leaf buffers to fine-tune was tried and dropped (each resize moves the siblings on the same net).

                                      tree builder   after 3 pad passes (7_cts, placement estimates)
     flop mean at SS (ps)             207.2          244.5
     flop spread at SS (ps)           42.2           22.7
     flop mean / spread at FF (ps)    124.1 / 36.7   143.8 / 19.8
     pad buffers                      0              about 170
     largest clock-pin slew (ps)      25.4           49.7 (SS, SRAM branches included)

   The right-hand column is the first run on the stitched placement. The final run's figures, after
   the estimate was fitted to extraction (record 03), are in record 05: 252.1 ps mean and 26.9 ps spread
   at SS, 149.3 ps and 18.6 ps at FF, extracted.

   Open. The spread is above the planned 25 ps at SS and 15 ps at FF. The pad step of 22 ps, rounded at
   the leaves, and the estimate's scatter against extraction (sd about 3 ps) set that floor; a finer
   step would need a weaker delay cell than BUFx2, and the platform bars the HB cells (*xp*).

SRAM clock branches on the register tree
----------------------------------------

::


   Run: scratch sessions and flow/cts.tcl on the placed slice. Target: each SRAM clock pin 50 ps ahead
   of the flops' mean at SS (flop mean 241.7 ps -> 191.7 ps).

   First attempt: one BUFx4 per macro at the midpoint between the SRAM pin and the driver of a tree net
   chosen by distance and arrival, with 30 ps allowed for the buffer.
     sram u_bank0/u_ram/clk ss 250.9 ff 147.8
     sram u_sample_count/u_qcnt/u_rf/rclk ss 244.1 ff 134.0
     clkbuf_sram_0/Y (BUFx4_ASAP7_75t_L) cap 28.43 fF slew 101.07 ps delay 78.46 ps
   Diagnosis: the macro clock pin is 25 fF (0.025 pF in the fakeram Liberty), so a BUFx4 takes 78 ps
   and its 101 ps slew would break the 60 ps clock slew limit at TT.

   Second attempt: a BUFx12 3 um outside the macro edge on the pin's side, fed from the tree net directly.
   Every candidate came out 8 to 37 ps late, and after choosing, the flop spread rose from 18 to 67 ps:
     flops ss: n 1838 min 237.2 mean 264.2 max 304.1 spread 66.9
   Diagnosis: some chosen nets were driven by BUFx2 pads, and every tap hung up to 40 um of wire and a
   BUFx12 input on a tree net.

   Fix (flow/cts.tcl): the BUFx12 stays beside the macro pin and is fed by a BUFx4 placed at the driver of
   the tapped net, so the tree sees one small input. Only nets driven by the tree builder's BUFx12 are
   taps. The eight best-ranked taps (distance plus distance of the room from 70 ps) are each connected
   and timed, the latest one that is not more than 3 ps past the target is kept, and BUFx2 pads then
   bring the branch within half a pad of the target.

                             first attempt   final (7_cts, placement estimates)
     bank0 clk at SS / FF    250.9 / 147.8   197.0 / 112.7 (47.5 ps / 31.1 ps ahead of the flops)
     bank1                   -               193.2 / 110.1 (51.2 / 33.6)
     bank2                   -               187.1 / 106.6 (57.4 / 37.2)
     bank3                   -               199.9 / 113.2 (44.6 / 30.5)
     register file r/wclk    244.1 / 134.0   195.4 / 110.7 (49.1 / 33.1)
     flop spread at SS       66.9 (2nd)      22.7

   After the tree and hold repair no SRAM input needed a hold buffer: with the pins 31 to 37 ps early at
   FF, the flop-to-macro paths are long enough (the hold buffers went to the input ports and the scan
   chains).

Routed slack read without parasitics, and the clock estimate fitted to extraction
---------------------------------------------------------------------------------

::


   Run: first make slice-route (9 min, 0 violations), then scratch sessions on its 9_route.odb.

   Tool lines. The route stage read its slack right after extract_parasitics:
     ss: setup wns 106.1 ps; hold wns -16.5 ps, tns -492.9 ps
     ff: setup wns 197.6 ps; hold wns -18.4 ps, tns -742.3 ps
     flop clock at ss: 1838 pins, mean 188.7 ps, 166.2 to 208.0 ps, spread 41.8 ps
   report_parasitic_annotation in the same session:
     Found 14914 unannotated drivers.
     Net clknet_4_10__leaf_clk  Wire capacitance: 0.00

   Diagnosis. extract_parasitics fills the database only; the timer saw no wire at all, which made the
   long-wire leaves early and shortened every data path. The figures above were not those of the layout.

   Fix. The route and finish stages write the extraction as a SPEF and read it back for each corner
   (read_spef -corner), and the routed views read the same file. With it:
     Found 24 unannotated drivers.  (tie cells and port nets without a wire, see final_annotation.rpt)
     ss: setup wns 22.1 ps; hold wns 21.8 ps
     ff: setup wns 101.6 ps; hold wns 8.6 ps
     flop clock at ss: mean 231.0 ps, 220.6 to 243.0 ps, spread 22.4 ps
     flop clock at ff: mean 137.6 ps, 130.8 to 145.8 ps, spread 15.0 ps

   Second finding from the same data: the flop arrivals estimated at placement with M5's wire RC for the
   clock (19 ohm/um, 0.17 fF/um) lay 11.3 ps (sd 3.4 ps) after the extracted ones, so the tree balanced
   to 250 ps at placement landed at 231 ps. Estimating the same netlist with the capacitance lowered
   (the clock's root nets carry a double-spacing rule and run on M4 to M6):
     rc 0.0193 0.1716: error mean 11.3 sd 3.4
     rc 0.0193 0.12:   error mean -2.5 sd 2.8
     rc 0.0193 0.09:   error mean -10.7 sd 2.9
     rc 0.012 0.12:    error mean -6.3 sd 3.5
   flow/cts.tcl now estimates clock wires at 19 ohm/um and 0.12 fF/um, and the slice was rerun from the
   tree (see the next record for the figures).

Routed slice missing setup on scan_en paths that no sign-off mode has
---------------------------------------------------------------------

::


   Run: make slice-final after the RTL change of the sample counter's popcount register (every stage
   reran from synthesis), 6 threads.

   Tool lines (final.log, extracted parasitics):
     ss: setup wns -8.8 ps, tns -108.9 ps; hold wns 27.3 ps
     Startpoint: scan_en (input port clocked by clk)
     Endpoint: u_summary_update/entry_data[1][127]$_DFFE_PP_   -8.8 slack (VIOLATED)
         600.0  868.8 v input external delay
       57   71.6   62.0   41.3 1016.3 v place1400/Y (BUFx10_ASAP7_75t_SL)
       18   21.8   45.5  130.6 1146.9 v place1399/Y (BUFx6f_ASAP7_75t_SL)
     (all ten worst endpoints are SE pins fed from scan_en)
   And at the end of the tree stage, where repair_timing had to keep setup while fixing hold:
     ff: hold wns -14.7 ps, tns -49.5 ps

   Diagnosis. The flow reads the functional SDC with scan_en left free (::flow_scan_free), so that the
   shift paths get hold repair. The functional budget of 600 ps then also applies to scan_en's setup into
   every SE pin, a path that the sign-off never times: its functional mode holds scan_en at 0 by case
   analysis and its shift mode gives the port 4,500 ps of a 10 ns period. Without these paths the same
   database read:
     ss setup 52.3 ps (worst u_bank0/u_ram/addr_in[4]), hold 27.3 ps
     ff setup 237.1 ps, hold 9.3 ps (worst u_sample_count/rc_count[4]$_DFFE_PP_/SI)

   Fix. The tree, global route, detailed route and finish stages add, after reading the SDC,
   set_false_path -setup -from [get_ports scan_en], with the reason as a comment. Hold from scan_en is
   kept. The SDC is unchanged, so sign-off and the views see the constraints as committed.
   Figures after the rerun are in the next record.

Slice from the tree to GDS and views, final figures
---------------------------------------------------

::


   Run: taskset -c 0-5 make FLOW_THREADS=6 slice-handoff, on the stitched placement of the current RTL
   (6_place.odb of 09:17), after the fixes of records 01 to 04. Rerun once more with comment-only edits:
   every figure below came out the same to the digit.

   Judged at global route before detailed routing (8_global_route.log):
     Layer  Resource  Demand  Usage    Max H / Max V / Total Overflow
     M2     132353    42182   31.87%   0 / 0 / 0
     M3     175843    80747   45.92%   0 / 0 / 0
     M4     133806    17746   13.26%   0 / 0 / 0
     M5     161428    21375   13.24%   0 / 0 / 0
     M6     131942     6852    5.19%   0 / 0 / 0
     first route:   ss setup wns -6.0 ps, tns -33.3 ps; ff hold wns 1.0 ps
     after repair:  ss setup 12.2 ps, hold 36.0 ps; ff setup 248.6 ps, hold 13.3 ps
   No overflow and timing met on the routed estimates, so detailed routing was started.

   Detailed route (9_route.log): violations 4679, 539, 439, 15 and 0 after five passes, no antenna
   violation (the technology LEF has no antenna rules), every net routed.
     Total wire length = 99565 um, Total number of vias = 159151
     M2 20159 um, M3 47883 um, M4 14978 um, M5 12603 um, M6 3942 um, nothing above M6

   Final (final.log, extracted with the platform's rules, SPEF read for each corner):
     figure                                   tree stage   global route   final (extracted)
     setup WNS / TNS at SS (ps)               34.3 / 0     12.2 / 0       47.2 / 0
     hold WNS / TNS at FF (ps)                10.0 / 0     13.3 / 0       9.5 / 0
     hold WNS at SS (ps)                      30.5         36.0           26.7
     setup WNS at FF (ps)                     259.8        248.6          239.8
     flop clock mean / spread at SS (ps)      247.9 / 22.6 273.1 / 30.2*  252.1 / 26.9
     flop clock mean / spread at FF (ps)      145.0 / 18.9 160.3 / 26.7*  149.3 / 18.6
     SRAM pins ahead of flop mean, SS (ps)    46 to 60     49 to 64*      47 to 57
     SRAM pins ahead of flop mean, FF (ps)    30 to 38     32 to 41*      31 to 37
     SRAM pin insertion at SS (ps)            187 to 202   -              195 to 205
     largest clock-pin slew, SS (ps)          49.6         53.5           49.5 (15.8 at TT, sign-off)
     hold buffers (count, share of area)      858, 3.25 %  1249, 4.67 %   1249, 4.67 %
     SLVT share of cells                      24.8 %       24.1 %         24.1 %
     cell area (um2), utilization (plan's)    1921.9, 53.7 % 1950.4, 54.5 % 1950.4, 54.5 %
     (* global-route estimates use the platform's layer RC and overstate the clock; extraction is lower)
   Cells: 14,904 without taps and fill; pad buffers in the tree 279; clock branches of the SRAMs from
   clknet_2_2_0_clk (register file and banks 1 to 3) and clknet_1_0_0_clk (bank 0).

   Run times (6 threads, pinned): tree and repair 2 min 40 s to 3 min 30 s, global route with repair
   1 min 40 s, detailed route 9 min 40 s to 12 min (load of other jobs), fill and extraction 40 s, GDS
   20 s, LEF and three Liberty views 50 s. Whole slice-handoff from placement 15 min 45 s to 18 min.

   Views (build/flow/ocu_slice/handoff): ocu_slice.lef and ocu_slice_{SS,TT,FF}.lib, each Liberty
   written in its own session from final.odb and final.spef with the clock propagated. Clock to
   sv_valid at the smallest load: SS 387.3 ps, TT 282.5 ps, FF 223.7 ps (the latency of the slice's
   tree is inside the arcs). GDS: build/flow/ocu_slice/final.gds by KLayout with the platform's layer
   map, both SRAMs empty cells (GDS_ALLOW_EMPTY = fake.*), no orphan cell.

   Not met or not checked:
   - flop spread at SS 26.9 ps against the planned 25 ps (sign-off's port-register bound passes, 13.6 ps
     from the mean); the pad step of 22 ps and the estimate's error (sd about 3 ps) leave this.
   - flop spread at FF 18.6 ps against the planned 15 ps.
   - mean flop latency 252.1 ps at SS against the planned 250 ps (149.3 ps at FF against 150 ps).
   - DRC and LVS were not run (the brief's --only timing,layout); the GDS exists for them.

Sign-off of the routed slice, timing and layout groups
------------------------------------------------------

::


   Command: taskset -c 0-5 signoff run signoff/ocu_slice.toml --only timing,layout -j 6
     --out build/route/signoff_slice   (3 min 16 s)
   Inputs: build/flow/ocu_slice/final.odb and final.gds, as signoff/ocu_slice.toml names them.

   Verdict: SIGNOFF FAIL. Every item that judges the layout passes except the static IR drop. The other
   failures are all of one kind: "nothing fails under the pending row ocu_slice:CHECK: remove the row",
   for placement, macros, grid, routing, antenna, power, corners, parasitics, slack, clocks and
   electrical. Those pending rows date from the placed slice and must be removed.

   Passing items, with the sign-off's own figures:
     slack: setup func SS 47.2 ps (u_cull_in/fill[2] to u_bank0/u_ram/addr_in[4]), TT 185.8, FF 238.7;
            hold func SS 26.7 ps, TT 14.9 ps, FF 9.5 ps (u_sample_count/rc_count[8] QN to
            rc_count[4] SI, a scan path); shift mode setup SS 5185 ps, hold as in func
     clocks: 1843 clock pins on a built tree; port registers within 13.6 ps (SS), 9.4 ps (TT),
            9.1 ps (FF) of the mean, limit 50 ps, 0 of 233 over; clock-pin slew at TT 15.8 ps (limit 60)
            clock_latency 252.1 ps, clock_skew 26.9 ps
     routing: 0 violations, 0 opens of 15405 signal nets, 0 shorts, nothing above M6
     placement: utilisation_pct 65.0 (cells, taps and macros over the core), cell area 1950.4 um2
     power: 41.94 mW on the workload at TT (macros 35.85 mW by their Liberty), 100 % of pins annotated
     sdc, constrained, exceptions, corners, parasitics, electrical, macros, grid, antenna: pass

   Failing (open under the row "ocu_slice:ir no final database yet", which no longer describes it):
     drop/VDD: 1.6434 % (at most 0.75), 11.5 mV at u_sample_count/u_qcnt/u_rf (71.14, 22.56)
     drop/VSS: 1.4764 % (at most 0.75), 10.3 mV at u_sample_count/u_qcnt/u_rf (71.14, 22.56)
   Diagnosis from ir/VDD.voltage.csv: the worst point is the register file's own supply terminal;
   the worst standard cell (clkbuf_sram_0 and u_sample_count/u_qcnt/_2_ beside it, at 64.3, 33.8) sees
   3.96 mV, 0.57 %. The register file draws 5.5 mW by its Liberty at 1 GHz (instances.tsv) and sits in
   the south-east corner, where its M4 rails join only the M5 straps that cross its 8.36 um width (5.4 um
   pitch). The fix belongs to the power grid (denser M5 straps or an added strap layer over the
   register file in the macro grid of flow/slice/pdn.tcl), not to routing; it was not attempted here.

   Not run here: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
   crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record.

