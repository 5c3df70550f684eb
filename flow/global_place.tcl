# Global placement

source flow/common.tcl
load_stage 2_2_scan_swap

# Another outline may add placement regions first
if {[info exists place_setup]} {
    source $place_setup
}

# Place for timing and for room to route the crossbar
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global_place
