# Trial global route

source flow/common.tcl
load_stage 3_place

# Route on the grid and keep the overflow report
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/3_place.congestion.rpt

# Time on the routed estimates
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
