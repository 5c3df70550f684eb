# Global placement

source flow/common.tcl
load_stage 2_2_scan_swap

# Place for timing and for room to route the crossbar
global_placement -timing_driven -routability_driven -density 0.70

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global_place
