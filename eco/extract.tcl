# parasitics of a routed level for the recovery's timing sessions
# The router's own extraction reads clock and signal nets up to 12 ps kinder at an endpoint than sign-off's
# extraction of the same layout, so these sessions take their parasitics from OpenROAD's extractor with
# the kit's rules, as sign-off does.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(INPUT_DEF)

# The technology LEF gives the vias no resistance. The kit's wire values give each cut its own.
source $::env(SET_RC_TCL)
foreach layer {V1 V4 V6 V8} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
        error "extraction: $layer has no resistance"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUTPUT_SPEF)
