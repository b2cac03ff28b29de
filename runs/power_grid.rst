Power grid runs
===============

The static drop budget is 0.75% in the slice and 2.25% in the top (*Design plan*, section Power grid and
static IR drop). The first full pass met the slice's share by 0.002 points and missed the top's by 1.3
points. These records cover the change to both grids. The sign-off figures come from the sign-off
command's IR check; the layer shares come from the project's own grid analysis
(``flow/cluster/ir_layers.tcl``, ``make cluster-grid-ir``), which solves the same grid with the upper
layers made nearly ideal in turn. That analysis reproduced the sign-off figure of the first routed top
to 0.1 mV (24.72 mV against 24.66 mV).

Slice
-----

::

   Before (first full pass, slice grid with M5 straps 5.4 um apart):
     drop/VDD 0.74843 % (at most 0.75), 5.24 mV at clkbuf_sram_0 (64.368, 34.83)
     drop/VSS 0.72529 % (at most 0.75), 5.08 mV at clkbuf_sram_0 (64.368, 34.56)

   Layer shares on that routed slice: OpenROAD's analyze_power_grid in a scratch session, with the
   instance powers and layer resistances of the sign-off run's IR check and one group of layers at
   1e-4 ohm (VDD, worst point):
     as built                     5.24 mV
     M1, V1 and M2 ideal          3.24 mV   (rails: 2.0 mV)
     V2 to V4 ideal               4.03 mV   (via stacks M2 to M5: 1.2 mV)
     M5 and V5 ideal              4.94 mV   (M5: 0.3 mV)
     M6 ideal                     5.24 mV

   Change (flow/slice/pdn.tcl): core M5 straps on a 2.7 um pitch (5.4 um before). The routed slice
   used 13% of its M5 tracks, and the rails and stacks shrink with the distance between straps.

   After (make slice-handoff at 6aeb8e8, signoff run signoff/ocu_slice.toml -j 4):
     drop/VDD 0.46314 % (at most 0.75), 3.24 mV at u_sample_count/u_qcnt/u_rf (71.14, 22.56)
     drop/VSS 0.45014 % (at most 0.75), 3.15 mV at u_sample_count/u_qcnt/u_rf (71.14, 22.56)
     SIGNOFF PASS ocu_slice: 29 passed; setup +40.9 ps at SS, hold +6.3 ps at FF, 41.92 mW

Top
---

::

   Before (run T4, first full pass): M7 0.544 um on a 10.8 um pitch everywhere, M8 and M9 1.6 um on a
   20 um pitch.
     drop/VDD 3.5221 % (at most 2.25), 24.7 mV at u_slice2 (145.368, 172.317)
     drop/VSS 3.0893 % (at most 2.25), 21.6 mV at u_slice0 (45.576, 171.933)

   Layer shares on the routed top of run T4 (VDD, slices at 41.9 mW, spine 13.2 mW by cell area):
     as built                          24.72 mV  3.53 %
     M9 and V8 ideal                   21.86 mV             (M9: 2.9 mV)
     and M8, V7 ideal                  11.22 mV             (M8 and the M7-M8 vias: 10.6 mV)
     and M7, V6 ideal                   5.39 mV             (M7 and the M6-M7 vias: 5.8 mV)
   The rest lies in the slices' M6 pins as their abstract gives them. M8 carries the current sideways
   from the pad columns, 40 um apart, and was the largest share.

   Change (flow/cluster/pdn.tcl): M8 straps 1.96 um on a 6 um pitch (the deck's largest width at the
   1.0 um spacing of wide straps), M9 on a 10 um pitch, and over each slice a macro grid of M7 straps on
   a 5.4 um pitch joined to M8. Supply points unchanged.

   Grid alone, before placement (make cluster-grid-ir at 6aeb8e8, slices at 41.9 mW, no spine power):
     grid               VDD                     VSS
     T4 grid            24.49 mV  3.50 %        21.44 mV  3.06 %
     new grid           10.60 mV  1.51 %         9.35 mV  1.34 %
   New grid, VDD: M9 ideal 9.38 mV, and M8 ideal 5.28 mV, and M7 ideal 4.22 mV.

   Straps and via cuts of VDD on the whole top:
     layer     T4 grid     new grid
     M7        3,964 um     6,836 um
     M8        2,041 um     6,866 um
     M9        4,520 um     8,588 um
     V6       21,168       36,456
     V7       29,106      204,750
     V8       21,560      167,314

   pdngen warns (PDN-0110) at 14 places where a spine M6 strap ends against a slice's halo without an
   M7 strap above it.
