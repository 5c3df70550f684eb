# Slack by path class

# One stage at the slow corner a session, setup in the functional mode. The
# placed stage is timed with ideal clocks, later ones with the built tree;
# the global route stage on its routes and the final stage on its extracted
# wires.
source flow/common.tcl
set stage $::env(CLASS_STAGE)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} {
    read_def $::env(ROUTED_DEF)
} else {
    read_db $flow_dir/$stage.odb
}
source flow/routing.tcl

# Read the extracted wires of the final stage ahead of the constraints,
# whose port budgets take their reference register from the clock arrivals
if {$stage eq "final"} {
    read_spef $flow_dir/final.spef
    set wires "extracted wires"
}
if {$stage ni {3_1_global_place 3_2_scan_stitch 3_place}} {
    set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# Estimate the wires of earlier stages as the flow does
if {[string match 5_1_* $stage]} {
    global_route
    estimate_parasitics -global_routing
    set wires "global routes"
} elseif {$stage ne "final"} {
    estimate_parasitics -placement
    set wires "placement estimates"
}

# Name each class by its start and end points
set srams [get_cells -quiet -hierarchical *u_ram]
set classes [list \
    "ring tag compare into E valid" [list -to [get_pins -quiet u_ring.ext_valid_q*/D]] \
    "ring_in_* into E and S" [list -from [get_ports ring_in_*]] \
    "ring_out_* ports" [list -to [get_ports ring_out_*]] \
    "res_* and seq_start into R1" [list -from [get_ports {res_* seq_start}]] \
    "opd_* ports" [list -to [get_ports opd_*]] \
    "command registers" [list -to [get_pins -quiet g_table*u_table.cmd*/D]] \
    "SRAM read" [list -from $srams] \
    "SRAM inputs" [list -to $srams] \
    "crossbar R1 to X" [list -from [get_cells -quiet u_result_in.g_port*data*] -to [get_pins -quiet u_xbar.g_lane*data*/D]] \
    "crossbar selects to X" [list -from [get_cells -quiet u_xbar.g_lane*sel_q*] -to [get_pins -quiet u_xbar.g_lane*/D]] \
    "X to O" [list -from [get_cells -quiet u_xbar.g_lane*] -to [get_pins -quiet g_rf*u_regfile.opd_*/D]] \
    "control to core crossing" [list -from [get_clocks ctl_clk] -to [get_clocks clk]] \
    "core to control crossing" [list -from [get_clocks clk] -to [get_clocks ctl_clk]] \
    "reset pins" [list -from [get_ports {rst_n ctl_rst_n}]] \
    "every path" {}]

# Print the worst path of each class
puts "class_report: $stage, slow corner, setup in ps, on $wires"
foreach {name selection} $classes {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "class_report: no path for class $name"
    }
    set path [lindex $paths 0]
    puts [format "class_report: %-28s %8.1f  %s" $name [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
