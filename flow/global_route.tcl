# Global routing and timing repair

source flow/common.tcl
source flow/corners.tcl
load_built_stage 4_cts

# Route on the grid, where overflow stops the stage
global_route -verbose -congestion_report_file $flow_dir/5_1_global_route.congestion.rpt

# Time on the routes
estimate_parasitics -global_routing
puts "global_route: routed"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair what the routes changed, and route the repaired nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/5_1_global_route.congestion.rpt

# Report the repaired routes
estimate_parasitics -global_routing
puts "global_route: repaired"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 5_1_global_route
