source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

# Extraction takes the layer values of the wires, which are read once the libraries have set the units, so
# both corners are loaded as in the closed database's final stage.
read_corners SS FF

# the swaps, each onto a cell that still has the master it had when the swap was chosen
foreach swap [read_swaps $::env(SWAP_LIST) faster] {
    lassign $swap cell faster slower
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
}

check_placement -verbose
check_supplies {VDD VSS} 1

# The swaps keep every wire, so the database and the DEF are written as the closed ones were, before
# extraction.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
