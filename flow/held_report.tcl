# Held test mode registers timed as data

# The functional constraints hold the six registers of flow/unscanned.txt at
# 0 by case analysis, which a proof backs. This report leaves that out and
# times them as data at one corner a session, on the extracted wires: the
# worst path out of each to each kind of endpoint, and the worst path into
# it. The control reset's path to the outputs then gets the control period
# that the host gives it, as in the report of the scan exit change.
source flow/common.tcl
set corner $::env(REPORT_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs [string toupper $corner]] { read_liberty $lib }
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc flow/opn.sdc
set_max_delay [get_property [get_clocks ctl_clk] period] -from [get_ports ctl_rst_n] \
    -to [get_ports {ctl_ack ctl_err ctl_irq}]
source flow/routing.tcl
read_spef $flow_dir/final.spef

# Find the registers by the list
set patterns {}
set stream [open flow/unscanned.txt]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend patterns $line
    }
}
close $stream
set held {}
foreach pattern $patterns {
    lappend held {*}[get_cells -quiet $pattern]
}
if {[llength $held] != 4} {
    error "held_report: found [llength $held] of the 4 registers of flow/unscanned.txt"
}

# Group the endpoints by kind
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set sram_gates [get_pins -quiet *u_sram.u_clock_gate.u_icg/ENA]
set other_gates {}
foreach pin [get_pins -quiet */ENA] {
    if {[lsearch -exact $sram_gates $pin] < 0} {
        lappend other_gates $pin
    }
}
set ports [all_outputs]
set registers [all_registers -data_pins]

proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "-"
    }
    set path [lindex $paths 0]
    return [format "%.1f %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

# Print the worst path of each kind
puts "held_report: $corner, $delay slack in ps and endpoint"
foreach cell [lsort [lmap cell $held { get_full_name $cell }]] {
    set pin [get_pins $cell/QN]
    puts "held_report: register $cell"
    foreach {kind targets} [list sram_gate $sram_gates clock_gate $other_gates register $registers port $ports] {
        set result [expr {[llength $targets] ? [worst -through $pin -to $targets] : "-"}]
        puts "held_report:   $kind $result"
    }
    puts "held_report:   input [worst -to [get_pins $cell/D]]"
}
