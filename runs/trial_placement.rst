Trial placement of both levels
==============================

Both levels were placed at 1.0 GHz from commit 0ba3dca with ``make cluster-place`` (the slice first, then
the top on the slice's placed abstract). Placement timing uses ideal clocks, so the figures are estimates
that the clock tree will move. The SRAM figures rest on their typical-only Liberty and are estimates too.

.. list-table::
   :header-rows: 1

   * - figure
     - ocu_slice
     - ocu_cluster
   * - die (um)
     - 76.464 x 106.920
     - 187.200 x 228.150
   * - utilization by the plan's measure
     - 52.0% at floorplan, 50.2% placed
     - 56.1% placed
   * - cells besides macros and taps
     - 13,226 (1,838 SDFH, 825 buffers)
     - 28,058 (5,790 SDFH, 1,960 buffers, 32 clock gates)
   * - SLVT share of cells
     - 25.4%
     - 23.5%
   * - setup WNS at SS, flow SDC
     - +35.3 ps
     - +2.0 ps
   * - setup WNS at SS, functional mode
     - +86.0 ps
     - +88.0 ps
   * - hold WNS at FF
     - -14.9 ps
     - +0.3 ps

The worst setup paths of the flow's SDC start at ``scan_en``, which the flow leaves free so that shift
paths get hold repair; in both sign-off modes it is held constant. With ``scan_en`` held low the slice's
worst path runs from the update buffer's entry valid bits through the drain selection and the bank
crossbar to a bank's chip enable::

   u_bank3/u_ram/ce_in (fakeram_256x64)  920.00  834.05   85.95 (MET)
       99.1 v u_summary_update/entry_valid[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      420.8 ^ u_bank_xbar/_1772_/Y (AND3x1_ASAP7_75t_R)
      661.8 v u_cull_in/_3886_/Y (AND3x1_ASAP7_75t_SL)
      834.0 v u_bank3/u_ram/ce_in (fakeram_256x64)

Clocking the SRAMs 50 ps early, as planned, takes that slack to about +36 ps, so this path is the first
to watch after the clock tree. The top's worst functional path carries the raw ``rst_n`` to the
depth-result port register of slice 3 (+88.0 ps).

The slice's hold misses are all at input ports, whose minimum delay of -15 ps carries the clock offset
between the levels; hold repair has not run yet. Global routing was not run; the placer's routing
estimate used 22% of the resources at each level with no overflow.

Not checked in this run: clock tree, routing, DRC, IR drop, the flat timing across both levels.
