First synthesis and the lane count
==================================

The first synthesis of ``ocu_slice`` (ORFS, ASAP7, slow corner, LVT, RVT and SLVT, adder map off,
``-noabc``) gave 14,190 cells: 14,185 standard cells and the 5 macros, with 1,840 flops and 1,746.55 um2
of standard cells. The current RTL (commit 0ba3dca) synthesizes to 13,974 cells with 1,838 flops.

``CULL_LANES`` is already at 8, the largest accepted value, and the slice stays far below the 24,000 cells
first planned, as review finding R10 expected. The lanes therefore stay at 8, the planned size of the
slice is corrected to the measured count, and the outline was sized from it (76.464 x 106.920 um at 52.0%
by the plan's measure). No logic was added to reach a size.

The spine (``ocu_cluster`` with the four slices as black boxes) synthesizes to 27,924 cells and
3,861 um2, with 5,790 flops and 32 clock gates, against 16,000 planned. The retire queue with its 64-entry
search, the 1,024 visibility bits and the verdict FIFOs are most of it. The planned size of the spine is
corrected to the measured count in the same way.

::

      13974 4.71E+03 ocu_slice
   Chip area for top module '\ocu_slice': 4706.925960
      27924 3.86E+03 cells
   Chip area for top module '\ocu_cluster': 3861.308880
