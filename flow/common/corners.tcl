# corners of a timing session
# SS reads SLOW_LIB_FILES and FF reads FAST_LIB_FILES. The wire values are read again once the libraries
# have set the units. A session with one corner sees exactly what sign-off sees at that corner, including
# the register that the port budgets count from.
proc read_corners {args} {
    define_corners {*}$args
    foreach corner $args {
        foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    source $::env(SET_RC_TCL)
}

# constraints of a design whose clock tree is built
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
