Placement with stitched scan chains
===================================

``bash .ci/run`` on a clean clone of commit 689f5e8 placed both levels with the scan chains stitched after
global placement (four chains a slice of 460 and 459 flops, four spine chains of 1,448 and 1,447 flops).
The figures are estimates from ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement (0ba3dca)
     - stitched (689f5e8)
   * - slice setup WNS at SS
     - +35.3 ps
     - +21.1 ps
   * - slice hold WNS at FF
     - -14.9 ps
     - -24.9 ps
   * - top setup WNS at SS
     - +2.0 ps
     - +4.5 ps
   * - top hold WNS at FF
     - +0.3 ps
     - -9.9 ps

The stitch adds short flop-to-flop scan paths, which is where the new hold misses at FF lie; hold
repair after the clock tree takes them, since the flow leaves ``scan_en`` free. The top's worst setup
paths before repair ran from ``scan_en`` to the depth-result port registers (WNS -100.9 ps over 2,489
endpoints at the start of repair), which the repair closed to +4.5 ps. The floorplan and scan check passed
all 1,327 of its items, and ``signoff run --early`` passed at both levels.

.. image:: ocu_slice_place.png
   :width: 40%

.. image:: ocu_cluster_place.png
   :width: 50%
