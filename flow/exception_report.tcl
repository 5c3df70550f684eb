# Endpoints under each timing exception

source flow/common.tcl
set mode $::env(REPORT_MODE)
set ::SIGNOFF_MODE $mode
read_views
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/routing.tcl
estimate_parasitics -placement

# Count the distinct endpoints of the paths that a report selects
proc endpoints {args} {
    set path $::flow_dir/exceptions_${::mode}_paths.txt
    report_checks {*}$args -group_path_count 1000000 -endpoint_path_count 1 -format end > $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} {
            dict set names $name 1
        }
    }
    return [dict size $names]
}

set report [open $flow_dir/exceptions_$mode.txt w]
proc line {exception count} {
    set text [format "%-6s %-52s %6s" $::mode $exception $count]
    puts $text
    puts $::report $text
}
line "timed endpoints" [endpoints -path_delay max]

# The bounds are one core period of the mode
set bound [expr {round([get_property [get_clocks clk] period])}]

# Resets bounded by one core period, hold left out
if {$mode eq "func"} {
    foreach port {rst_n ctl_rst_n} {
        line "max_delay $bound, false_path -hold -from $port" [endpoints -path_delay max -from [get_ports $port]]
    }
}

# Crossings between the asynchronous clocks
foreach {from to} {ctl_clk clk clk ctl_clk} {
    line "max_delay $bound, false_path -hold $from to $to" \
        [endpoints -path_delay max -from [get_clocks $from] -to [get_clocks $to]]
}
close $report
