# Timing of the routed block by mode and corner

# One mode and one corner a session, on the extracted wires, as sign-off times
source flow/common.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }

# The grade is timed in OpenROAD from its DEF, as sign-off times it, so that
# the port budgets count from the same reference register
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} {
    read_def $::env(ROUTED_DEF)
} else {
    read_db $flow_dir/final.odb
}

# Read the extracted wires ahead of the constraints, whose port budgets take
# their reference register from the clock arrivals
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
source flow/routing.tcl

# Print the figures and write the worst paths
set name final.$mode.$corner
puts "final_report: $mode $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/$name.paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $flow_dir/$name.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/$name.paths.txt
