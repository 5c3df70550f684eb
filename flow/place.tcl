# Placement repair

source flow/common.tcl
load_stage 3_2_scan_stitch

# Buffer every switching port, scan ports included now that they are stitched
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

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
