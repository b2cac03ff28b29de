source flow/libraries.tcl

set build $::env(FLOW_BUILD)/ocu_cluster
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps where rows are (the slices block M1 to M6), M7 across the die, and an
# M8 and M9 mesh whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0

# M8 carries the supply across from the pad columns, 40 um apart, and was most of the drop at the
# slices with 1.6 um straps on a 20 um pitch (top grid record in runs/): it now has the widest straps
# the deck allows (2.0 um) at the 1.0 um spacing that wide straps need. M9 keeps the straps under the
# supply points at x = 8.48 + 40k (VDD) and 26.08 + 40k (VSS), with one more pair between them.
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.0 -offset 5.0

# the deck wants wider via spacing above M6 than pdngen's default arrays give
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the slices, M7 straps twice as dense as the core's cross every M6 supply pin of the slice
# (5.4 um apart), so that each slice's 42 mW enter at twice the via arrays. The top routes little on
# M7 (4% of its tracks in the first full pass).
define_pdn_grid -name slices -macro -cells ocu_slice -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
