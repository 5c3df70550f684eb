# Clock insertion delay and skew

# One corner a session, so that every arrival is that corner's own
source flow/common.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/routing.tcl

# Time on the extracted wires where the stage left them, else on estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

# Latency midway between the early and the late arrival of the rising edge
proc midway_latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    expr {($late + $early) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Measure registers, SRAM clock pins and clock gates of each clock apart
set out [open $::env(CLOCK_OUT) a]
foreach clock {clk ctl_clk} {
    set registers {}
    set macros {}
    set gates {}
    set slew 0.0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set latency [midway_latency $pin]
        if {$cell eq $macro_name} {
            lappend macros $latency
        } elseif {[string match ICG* $cell]} {
            lappend gates $latency
        } else {
            lappend registers $latency
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    lassign [summary $registers] low mean high
    set line [format "%-8s %-8s %-9s %6d %7.1f %7.1f %7.1f %6.1f %6.1f" $corner $clock $wires \
        [llength $registers] $low $mean $high [expr {$high - $low}] $slew]
    if {[llength $macros]} {
        lassign [summary $macros] macro_low macro_mean macro_high
        append line [format "   SRAM %d at %.1f to %.1f" [llength $macros] $macro_low $macro_high]
    }
    puts "clock_report: $line"
    puts $out $line
}
close $out
