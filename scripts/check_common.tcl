# Shared procedures of the view checks

set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
set failures 0

# Grade whose constraints the views are read against
set grade 1000
foreach name {VIEW_GRADE OPN_GRADE} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set grade $::env($name)
        break
    }
}

proc result {ok text} {
    if {$ok} {
        puts "$::check_name: PASS $text"
    } else {
        puts "$::check_name: FAIL $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "$::check_name: FAIL, $::failures checks failed"
        exit 1
    }
    puts "$::check_name: PASS"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A few of the names, in parentheses, or nothing for an empty list
proc examples {names {count 4}} {
    if {![llength $names]} {
        return ""
    }
    set shown [join [lrange $names 0 [expr {$count - 1}]] ", "]
    if {[llength $names] > $count} {
        append shown ", ..."
    }
    return " ($shown)"
}

# Read the port declarations of the netlist, which come before its first wire
proc netlist_declarations {path} {
    set declarations {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    return $declarations
}

# Port bits of the netlist and their directions
proc netlist_ports {path} {
    set ports [dict create]
    foreach declaration [netlist_declarations $path] {
        lassign $declaration direction range name
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range -> msb lsb
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

# Join the continued lines of an SDC file
proc sdc_commands {path} {
    return [split [string map [list "\\\n" " "] [read_text $path]] \n]
}

# Clock of every port from the port delays, and the port of every clock
proc sdc_port_clocks {commands} {
    set clocks [dict create]
    foreach command $commands {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
                $command -> direction clock port]} {
            dict set clocks $port $clock
        }
    }
    return $clocks
}

proc sdc_clock_ports {commands} {
    set ports [dict create]
    foreach command $commands {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $command -> clock port]} {
            dict set ports $clock $port
        }
    }
    return $ports
}

# Core period, port budgets and bounds of the functional mode of a grade,
# in ps, as the block's constraints set them. The file runs in a safe
# interpreter in which every design command does nothing. A change's own
# constraints, which views of a change find appended to the file, stop on
# the registers that they cannot find there, so an error counts only if it
# comes before the settings are made.
proc grade_settings {grade {path flow/opn.sdc}} {
    set sdc [interp create -safe]
    interp eval $sdc {proc unknown {args} { return "" }}
    interp eval $sdc [list set ::OPN_GRADE $grade]
    interp eval $sdc [list set ::SIGNOFF_MODE func]
    set failed [catch {interp eval $sdc [read_text $path]} message]
    set settings [dict create]
    foreach name {func_period func_result_delay func_operand_delay func_ring_delay control_period control_delay} {
        if {![interp eval $sdc [list info exists $name]]} {
            interp delete $sdc
            error "$path sets no $name for grade $grade[expr {$failed ? " ($message)" : ""}]"
        }
        dict set settings $name [interp eval $sdc [list set $name]]
    }
    interp delete $sdc
    return $settings
}
