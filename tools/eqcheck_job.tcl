# Equivalence job for eqcheck

# Take the netlist, the job folder, the synthesis stages and the libraries
lassign $argv netlist job_dir stages_dir
set libraries [lrange $argv 3 end]
file mkdir $job_dir/in

# Turn scan_out into a plain wire, since the reference has no scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
if {![regsub {,\s*scan_out\M} $header "" header]} {
    error "eqcheck_job: scan_out not among the ports of $netlist"
}
if {![regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $body "\n  wire \[15:0\] scan_out;" body]} {
    error "eqcheck_job: no declaration of scan_out in $netlist"
}
set channel [open $job_dir/in/net.v w]
puts -nonewline $channel $header$body
close $channel

# Hints from synthesis
file delete -force $job_dir/in/stages
file copy $stages_dir $job_dir/in/stages

# The job: scan held off, both clocks listed
set quoted [lmap library $libraries { format '%s' [file normalize $library] }]
set channel [open $job_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'opn'"
puts $channel "verilog_design2_top: 'opn'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'ctl_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: 8"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: 'report.json'"
close $channel
puts "eqcheck_job: wrote $job_dir/job.yaml"
