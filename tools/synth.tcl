proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "required"} { error "synthesis: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP required]
set out [setting SYNTH_OUT required]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 8]

# libraries
foreach lib [setting SYNTH_LIBS required] { read_liberty $lib }
foreach lib [setting SYNTH_EXTRA_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# Every flop must have a scan twin of the same output polarity for the swap after the floorplan.
# DFFHQNx1-3 map onto SDFHx1-3; DFFHQx4 has Q where SDFHx4 has QN, so it is barred with the rest.
set_dont_use {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set extra [setting SYNTH_DONT_USE]
if {[llength $extra]} { set_dont_use $extra }
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# design
foreach box [setting SYNTH_BLACKBOXES] { read_rtl -blackbox $box }
foreach dir [setting SYNTH_INCLUDES] { read_rtl -include $dir }
read_rtl -top $top -unit_per_file -ignore_assertions {*}[setting SYNTH_RTL required]
set keep [setting SYNTH_KEEP]
if {[llength $keep]} { set_keep_hierarchy -ports {*}$keep }

# registers stay as written, so that sign-off and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC required]

file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist $out/1_synth.v
write_reference $out/1_synth_ref.v
report_results > $out/1_synth_results.rpt
report_cell_usage > $out/1_synth_cells.rpt
report_cell_usage -flat > $out/1_synth_cells_flat.rpt
report_checks -path_count 20 > $out/1_synth_paths.rpt
report_estimate -path_count 4 > $out/1_synth_estimate.rpt
report_self_check > $out/1_synth_self_check.rpt
