source $::env(FLOW_COMMON)/open.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 straps and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# cuts between M8 and M9 at the default pitch break the spacing rule in the merged GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles end in M6 straps, which the M7 straps cross
define_pdn_grid -name tiles -macro -cells {moe_tile} -voltage_domains CORE
# default M6 to M7 cut arrays stand 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins run east-west on M4, parallel to M6, so M5 and M6 straps lead up to M7
define_pdn_grid -name srams -macro -cells {fakeram7_.* fakeregfile_.*} -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 5.4 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

source $::env(FLOW_COMMON)/checks.tcl
check_supplies {VDD VSS}
write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def
