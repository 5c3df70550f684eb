# Common stage set-up

source flow/platform.tcl
set flow_dir build/flow
set sdc_file flow/opn.sdc

# Take the speed grade and its build folder from make
set grade 1000
if {[info exists ::env(OPN_GRADE)] && $::env(OPN_GRADE) ne ""} {
    set grade $::env(OPN_GRADE)
}
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set flow_dir $::env(FLOW_DIR)
}
if {$grade != 1000} {
    source flow/grade_$grade.tcl
}

# Density of global placement, and options that another outline may add
set place_density 0.70
set place_options {}

# Take the outline of another part, which sets its own core and files
if {[info exists ::env(OPN_OUTLINE)] && $::env(OPN_OUTLINE) ne ""} {
    source flow/outline_$::env(OPN_OUTLINE).tcl
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    foreach lib $::slow_libs { read_liberty $lib }
    set_dont_use $::dont_use_cells
}

# Load a saved stage with constraints and parasitic settings
proc load_stage {name} {
    read_views
    read_db $::flow_dir/$name.odb
    read_sdc $::sdc_file
    source flow/routing.tcl
}

# Connect the supply pins of cells that the stage added, then save the
# database, the DEF and the netlist without taps
proc save_stage {name} {
    global_connect
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog -remove_cells $::tap_cell $::flow_dir/$name.v
    puts "stage: wrote $::flow_dir/$name.odb, .def and .v"
}
