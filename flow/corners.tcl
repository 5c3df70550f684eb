# Timing corners for repair

# Read the views at the slow corner, for setup, and at the fast corner, for
# hold, with the SRAM's typical view in both
proc read_corner_views {} {
    define_corners slow fast
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    set_dont_use $::dont_use_cells
}

# Load a stage behind the clock tree, timed with propagated clocks and port
# budgets from the mean clock arrival
proc load_built_stage {name {spef ""}} {
    read_corner_views
    read_db $::flow_dir/$name.odb

    # Annotate extracted wires ahead of the constraints, whose port budgets
    # take their reference register from the clock arrivals
    if {$spef ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
    set ::clock_tree_built 1
    read_sdc $::repair_sdc
    source flow/routing.tcl
}

set repair_sdc flow/repair.sdc

# Margins of the repairs, in ps: setup for what routing adds, hold for the
# difference between estimated and extracted wires
set setup_margin 20
set hold_margin 10

# Options that only the installed tool takes come from its own folder
set cts_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

# Extract the routed wires into a SPEF and time on it
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
