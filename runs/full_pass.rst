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
