# Cell count by unit

# Take the flat netlist and the cell LEFs
set netlist [lindex $argv 0]
set lefs [lrange $argv 1 end]

# Read cell sizes
set area [dict create]
set current ""
foreach lef $lefs {
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
            set current [expr {$kind eq "MACRO" ? $name : ""}]
        }
        if {$current ne "" && [regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set area $current [expr {$width * $height}]
        }
    }
    close $channel
}

# Count cells by top-level instance, the first part of their flat name
set counts [dict create]
set keys {cells registers clock_gates macros logic area}
proc add {unit key value} {
    global counts keys
    if {![dict exists $counts $unit]} {
        foreach name $keys { dict set counts $unit $name 0 }
    }
    dict set counts $unit $key [expr {[dict get $counts $unit $key] + $value}]
}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} continue
    if {![dict exists $area $master]} continue
    set name [string trimleft $name \\]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top level)"}]
    set kind [expr {[string match *fakeram* $master] ? "macros"
        : [regexp {^(DFF|SDF|DHL|DLL)} $master] ? "registers"
        : [string match ICG* $master] ? "clock_gates" : "logic"}]
    add $unit cells 1
    add $unit $kind 1
    add $unit area [dict get $area $master]
}
close $channel

# Print the table, arrays of instances summed as one line each
set groups [dict create]
dict for {unit entry} $counts {
    regsub {\[[0-9]+\]$} $unit {[*]} group
    dict lappend groups $group $unit
}
set format "%-16s %6s %8s %9s %10s %11s %7s"
puts [format $format Unit Copies Cells Registers "Clock gates" "Area (um2)" Macros]
foreach key $keys { dict set total $key 0 }
foreach group [lsort [dict keys $groups]] {
    foreach key $keys { dict set sums $key 0 }
    foreach unit [dict get $groups $group] {
        foreach key $keys {
            set value [dict get $counts $unit $key]
            dict set sums $key [expr {[dict get $sums $key] + $value}]
            dict set total $key [expr {[dict get $total $key] + $value}]
        }
    }
    set copies [llength [dict get $groups $group]]
    puts [format $format $group $copies [dict get $sums cells] [dict get $sums registers] \
        [dict get $sums clock_gates] [format %.1f [dict get $sums area]] [dict get $sums macros]]
}
puts [format $format Total "" [dict get $total cells] [dict get $total registers] \
    [dict get $total clock_gates] [format %.1f [dict get $total area]] [dict get $total macros]]
