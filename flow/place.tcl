# Placement repair

source flow/common.tcl
load_stage 3_2_scan_stitch

# Buffer every switching port, scan ports included now that they are stitched
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Put a buffer between the reset and scan enable pins and any register or
# gate that they still feed. Timing-driven global placement may have
# rebuffered them, and buffer_ports passes over a pin that already drives a
# buffer.
set block [ord::get_db_block]
set pin_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach pin_name {rst_n ctl_rst_n scan_en} {
    set pin_net [$block findNet $pin_name]
    set pin_loads {}
    foreach iterm [$pin_net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pin_loads $iterm
        }
    }
    if {[llength $pin_loads] == 0} {
        continue
    }
    set pin_buffer [odb::dbInst_create $block $pin_buffer_master pin_buffer_$pin_name]
    set buffered_net [odb::dbNet_create $block pin_buffer_${pin_name}_out]
    foreach iterm $pin_loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$pin_buffer findITerm A] connect $pin_net
    [$pin_buffer findITerm Y] connect $buffered_net
    lassign [[[lindex $pin_loads 0] getInst] getLocation] load_x load_y
    $pin_buffer setLocation $load_x $load_y
    $pin_buffer setPlacementStatus PLACED
    puts "place: pin $pin_name buffered for [llength $pin_loads] loads"
}

# Keep the pin nets of the resets and scan_en as they are. The repairs time
# their paths with test mode free and would otherwise rebuffer them, leaving a
# register or gate on the pin without its buffer.
set_dont_touch [get_nets {rst_n ctl_rst_n scan_en}]

# Repair slew, capacitance and fanout, then legalize. The scan enable and test
# mode nets are constant under the functional case analysis, and they too get
# buffer trees.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report the worst paths
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $flow_dir/3_place.endpoints.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 1 > $flow_dir/3_place.paths.txt
report_design_area
save_stage 3_place
