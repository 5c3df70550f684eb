# Clock trees and timing repair

source flow/common.tcl
source flow/corners.tcl
read_corner_views
read_db $flow_dir/3_place.odb
read_sdc $repair_sdc
source flow/routing.tcl

# Build both trees from LVT buffers. The SRAM clock pins hang behind their
# own clock gates, whose clock pins are sinks of the register tree like those
# of every other gate, so the SRAMs share its insertion delay. The clock nets
# get no non-default rule, because sign-off reads the DEF with the kit's full
# stack, where a rule that names no M8 and M9 does not parse.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
    {*}$cts_options

# Take the port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $repair_sdc
estimate_parasitics -placement
puts "cts: tree built"
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Report the repaired tree and paths
estimate_parasitics -placement
puts "cts: repaired"
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/4_cts.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $flow_dir/4_cts.paths.txt
report_design_area
save_stage 4_cts
