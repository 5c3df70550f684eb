# Hand-off view check

source flow/platform.tcl
set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "check_views: PASS $text"
    } else {
        puts "check_views: FAIL $text"
        incr ::failures
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Check that the constraints stand alone and name no driving cell
set sdc [read_text $view_dir/opn.sdc]
set drivers [regexp -all -line {^set_driving_cell } $sdc]
set sourced [regexp -all -line {^\s*source } $sdc]
result [expr {!$drivers && !$sourced}] "opn.sdc has $drivers driving cells and sources $sourced files"

# Time the netlist, parasitics and constraints as handed off, at the slow corner
foreach lib $slow_libs { read_liberty $lib }
read_verilog $view_dir/opn.v
link_design opn
read_sdc $view_dir/opn.sdc
read_spef $view_dir/opn.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
result [expr {$setup >= 0 && $hold >= 0}] [format "netlist, SPEF and SDC time at SS: setup %.1f ps, hold %.1f ps" $setup $hold]

# Collect the port bits, which get_ports lists without their buses
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "check_views: netlist has [llength $ports] port bits"

# Check each corner's model against the port bits
foreach corner {ss tt ff} {
    read_liberty $view_dir/opn_$corner.lib
    set pins {}
    foreach pin [get_lib_pins opn_$corner/opn/*] {
        if {![$pin is_bus]} {
            lappend pins [get_name $pin]
        }
    }
    set pins [lsort $pins]
    result [expr {$pins eq $ports}] "opn_$corner.lib has cell opn with the netlist's [llength $ports] port bits ([llength $pins] pins)"
}

# Check that every port bit is a LEF pin on the block's edge, and that VDD
# and VSS are M7 pins
set lef_pins {}
set off_edge {}
set name ""
foreach line [split [read_text $view_dir/opn.lef] \n] {
    set line [string trim $line]
    if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
        continue
    }
    if {[regexp {^PIN (\S+)$} $line -> name]} {
        set use SIGNAL
        set layers {}
        set shapes 0
        set touches 0
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^USE (\S+) ;} $line -> word]} {
        set use $word
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        incr shapes
        if {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height} {
            set touches 1
        }
    } elseif {$line eq "END $name"} {
        if {$use in {POWER GROUND}} {
            set layers [lsort -unique $layers]
            result [expr {$layers eq "M7"}] "supply pin $name has $shapes shapes on $layers"
        } else {
            lappend lef_pins $name
            if {!$touches} {
                lappend off_edge $name
            }
        }
        set name ""
    }
}
result [expr {[lsort $lef_pins] eq $ports}] "opn.lef has the netlist's port bits as pins ([llength $lef_pins] signal pins)"
result [expr {![llength $off_edge]}] "every signal pin of opn.lef lies on the block's edge ([llength $off_edge] do not)"

# Compare the clock to output of the corners. A model written with several
# corners loaded carries the slow one's in every file.
proc fastest_output {path} {
    set fastest ""
    set edge 0
    set table 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "*timing_type : rising_edge;*" $line]} {
            set edge 1
        } elseif {[string match "*timing_type :*" $line]} {
            set edge 0
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set table $edge
        } elseif {$table && [regexp {^\s*values\("([0-9.]+)} $line -> delay]} {
            if {$fastest eq "" || $delay < $fastest} {
                set fastest $delay
            }
            set table 0
        }
    }
    close $channel
    return $fastest
}
set delays {}
foreach corner {ss tt ff} {
    lappend delays [fastest_output $view_dir/opn_$corner.lib]
}
lassign $delays slow typical fast
result [expr {$slow > $typical && $typical > $fast}] "shortest clock to output: SS $slow ps, TT $typical ps, FF $fast ps"

if {$failures} {
    puts "check_views: FAIL, $failures checks failed"
    exit 1
}
puts "check_views: PASS"
