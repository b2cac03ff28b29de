source flow/libraries.tcl

set build $::env(FLOW_BUILD)/ocu_slice
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 and M6, whose M6 straps are the supply pins. The M5 straps stand
# 2.7 um apart: with 5.4 um the routed slice read 0.748% against its 0.75%, of which 2.0 mV were lost
# in the M1 and M2 rails and 1.2 mV in the via stacks from M2 to M5 (slice grid record in runs/), and
# both shrink with the distance between straps. The routed slice used 13% of M5.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 supply rails join M5 straps of their own, closer than the core's 5.4 um: the
# register file draws about 5.5 mW over its 8.36 um width, and with the core's straps alone the
# drop at its supply terminal was 1.64% (slice routing record); the SRAM banks get a 2.7 um pitch
define_pdn_grid -name regfile -macro -cells {fakeregfile_64x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
define_pdn_grid -name banks -macro -cells {fakeram_256x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
