# Detailed routing

source flow/common.tcl
source flow/corners.tcl
load_built_stage 5_1_global_route

# Route signals and clocks on M2 to M7, the top layer that the block keeps
set drc_report $flow_dir/5_2_route.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# Count the router's markers left in its report
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
puts "route: $violations router violations"

# Check the antenna rules. ASAP7 has none, and no diode cell to repair with.
set antennas [check_antennas]
puts "route: $antennas antenna violations"
save_stage 5_2_route
if {$violations > 0 || $antennas > 0} {
    error "route: violations left"
}
