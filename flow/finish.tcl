# Fill, final views and extracted timing

source flow/common.tcl
source flow/corners.tcl
load_built_stage 5_3_eco

# Fill every gap in the rows, with fill of the neighbours' threshold voltage.
# Decap cells stay out, since cells added after routing must not come near
# the wires.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose

# Save the final views before extraction, the netlist without taps and fill
global_connect
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $flow_dir/final.v
puts "finish: wrote $flow_dir/final.odb, .def and .v"

# Extract the routed wires with the kit's rules, unless make extracts them
# apart, as sign-off does
if {[info exists ::env(ROUTED_SPEF)] && $::env(ROUTED_SPEF) ne ""} {
    puts "finish: wires extracted apart into $::env(ROUTED_SPEF)"
    exit 0
}
extract_routed $flow_dir/final.spef

# Report timing on the extracted wires at both corners
puts "finish: extracted"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
