# Timing of the new paths of an ECO, one corner a session

# Reads the ECO's routed layout and extracted wires at one corner in the
# functional mode, with the block's constraints and the ECO's own. With
# ECO_REPORT_FREE=1 the ECO's own constraints are left out, so that new
# registers which they hold constant are timed as data, and the control
# reset's path to the outputs gets the one control period that the host
# gives it. For each net that the ECO created, the worst path through it to
# each kind of endpoint is written: SRAM clock gate enables, other clock
# gate enables, registers and output ports.
source flow/platform.tcl
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set corner $::env(REPORT_CORNER)
set free [expr {[info exists ::env(ECO_REPORT_FREE)] && $::env(ECO_REPORT_FREE) eq "1"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs [string toupper $corner]] { read_liberty $lib }
read_db $eco_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc flow/opn.sdc
set own_sdc eco/$eco_name/opn_eco.sdc
if {$free} {
    set_max_delay [get_property [get_clocks ctl_clk] period] -from [get_ports ctl_rst_n] \
        -to [get_ports {ctl_ack ctl_err ctl_irq}]
} elseif {[file exists $own_sdc]} {
    read_sdc $own_sdc
}
source flow/routing.tcl
read_spef $eco_dir/final.spef

set delay [expr {$corner eq "ss" ? "max" : "min"}]
set sram_gates [get_pins -quiet *u_sram.u_clock_gate.u_icg/ENA]
set all_gates [get_pins -quiet */ENA]
set other_gates {}
foreach pin $all_gates {
    if {[lsearch -exact $sram_gates $pin] < 0} {
        lappend other_gates $pin
    }
}
set ports [get_ports {ctl_ack ctl_err ctl_irq}]
set registers [all_registers -data_pins]

proc worst {net targets} {
    if {![llength $targets]} {
        return "-"
    }
    set paths [find_timing_paths -through $net -to $targets -path_delay $::delay -group_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    set path [lindex $paths 0]
    return [format "%.1f %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

puts "eco_report: $eco_name $corner [expr {$free ? {free} : {as signed off}}], $delay slack in ps and endpoint"
foreach net [get_nets eco_${eco_name}_*] {
    set name [get_full_name $net]
    puts "eco_report: net $name"
    puts "eco_report:   sram_gate [worst $net $sram_gates]"
    puts "eco_report:   clock_gate [worst $net $other_gates]"
    puts "eco_report:   register [worst $net $registers]"
    puts "eco_report:   port [worst $net $ports]"
}
report_worst_slack -$delay
