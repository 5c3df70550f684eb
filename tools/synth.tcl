# Synthesis of opn

# Take the output folder and the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/platform.tcl
set_thread_count 8

# Take the speed grade's or the outline's settings, where make names one
set synthesis_sdc_files {}
if {[info exists ::env(OPN_GRADE)] && $::env(OPN_GRADE) ni {"" 1000}} {
    source flow/grade_$::env(OPN_GRADE).tcl
}
if {[info exists ::env(OPN_OUTLINE)] && $::env(OPN_OUTLINE) ne ""} {
    source flow/outline_$::env(OPN_OUTLINE).tcl
}

# Read the slow corner, LVT first, and the layout views
read_liberty {*}$slow_libs
read_lef $tech_lef
read_lef {*}$cell_lefs $macro_lef
flow_source $layer_rc
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Keep every register of the source, in its own polarity. The crossbar's
# one-hot select copies are equal by design and would otherwise be joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit for the count, but optimise across the borders
set_keep_hierarchy -all -across

# Build for the functional mode
read_rtl -top opn {*}$rtl_files
read_sdc -read_dir /opt/signoff flow/opn.sdc
foreach file $synthesis_sdc_files {
    read_sdc $file
}
synthesize -stages $out_dir/1_synth_stages

# Write the netlist and reports
report_results > $out_dir/1_synth.results.txt
report_estimate > $out_dir/1_synth.estimate.txt
report_cell_usage > $out_dir/1_synth.cells.txt
report_checks -path_count 20 > $out_dir/1_synth.paths.txt
write_register_record -flat $out_dir/1_synth.registers.tsv
write_netlist -flat -paths $out_dir/1_synth.v
