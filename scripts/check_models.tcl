# Timing model check

set check_name check_models
source scripts/check_common.tcl

# The model is written from tables at a few slews and loads, so its port
# slack may differ from the netlist's by a few picoseconds. The largest
# difference seen on the routed block was 14 ps (hold at ctl_req).
set tolerance 20

set ports [netlist_ports $view_dir/opn.v]
set commands [sdc_commands $view_dir/opn_func.sdc]
set port_clocks [sdc_port_clocks $commands]
set clock_ports [sdc_clock_ports $commands]

# Collect the static pins, and the pins under a path exception, from the
# functional constraints
set static {}
set no_hold {}
set excepted {}
foreach command $commands {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $command -> port]} {
        lappend static $port
    }
    if {[regexp {^set_(false_path|max_delay) } $command]} {
        foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $command] {
            lappend excepted $port
            if {[string match "set_false_path -hold*" $command]} {
                lappend no_hold $port
            }
        }
    }
}
set clock_pins [dict values $clock_ports]
puts "$check_name: clocks [join [dict keys $clock_ports] {, }], static pins [join $static {, }],\
    pins without hold [join $no_hold {, }]"

# Check one corner's model against the netlist's ports and the constraints
proc check_model {corner} {
    global view_dir ports port_clocks clock_ports static no_hold clock_pins
    set name opn_$corner.lib
    if {[catch {read_liberty $view_dir/$name} message]} {
        result 0 "$name reads: $message"
        return
    }
    set cell [get_lib_cells -quiet opn_$corner/opn]
    if {$cell eq ""} {
        result 0 "$name reads: no cell opn in library opn_$corner"
        return
    }

    # Compare pins and directions with the port bits
    set pins [dict create]
    foreach pin [get_lib_pins opn_$corner/opn/*] {
        if {![$pin is_bus]} {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
    }
    set missing {}
    set turned {}
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            lappend missing $port
        } elseif {[dict get $pins $port] ne $direction} {
            lappend turned $port
        }
    }
    set extra {}
    foreach pin [dict keys $pins] {
        if {![dict exists $ports $pin]} {
            lappend extra $pin
        }
    }
    result [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
        "$name pins match the netlist: [dict size $pins] pins for [dict size $ports] port bits,\
        missing [llength $missing][examples $missing], extra [llength $extra][examples $extra],\
        wrong direction [llength $turned][examples $turned]"

    # Check the arcs of every port against the clock of its port delay
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        # Clock tree insertion arcs have no related pin
        set from [$arc_set from]
        if {$from ne "NULL"} {
            dict lappend arcs "[get_name [$arc_set to]] [$arc_set role]" [get_name $from]
        }
    }
    set unclocked {}
    set lacking {}
    set counts {setup 0 hold 0 output 0}
    dict for {port direction} $ports {
        if {$port in $clock_pins} {
            if {![dict exists $pins $port] || ![get_property [get_lib_pins opn_$corner/opn/$port] is_clock]} {
                lappend lacking "$port clock"
            }
            continue
        }
        if {$port in $static} {
            continue
        }
        if {![dict exists $port_clocks $port]} {
            lappend unclocked $port
            continue
        }
        set clock_pin [dict get $clock_ports [dict get $port_clocks $port]]
        if {$direction eq "input"} {
            set roles setup
            if {$port ni $no_hold} {
                lappend roles hold
            }
        } else {
            set roles {{Reg Clk to Q}}
        }
        foreach role $roles {
            set key [expr {$role eq "Reg Clk to Q" ? "output" : $role}]
            if {[dict exists $arcs "$port $role"] && $clock_pin in [dict get $arcs "$port $role"]} {
                dict incr counts $key
            } else {
                lappend lacking "$port $key"
            }
        }
    }
    result [expr {![llength $lacking] && ![llength $unclocked]}] \
        "$name arcs: [dict get $counts setup] inputs with setup and [dict get $counts hold] with hold,\
        [dict get $counts output] outputs with clock to output, from the clock of each port delay;\
        [llength $lacking] missing[examples $lacking], [llength $unclocked] ports\
        without a port delay[examples $unclocked]"
}

# Place the SS model alone in a top level, as the chip will, and give it the
# port delays of opn_func.sdc. Each delay counts from the clock arrival at
# the reference register, which the model does not contain, so that arrival
# is added to input delays and taken from output delays.
proc check_budgets {} {
    global view_dir commands static excepted clock_pins tolerance
    set record $view_dir/check_ss_ports.txt
    if {![file exists $record]} {
        result 0 "opn_ss.lib meets the budgets at SS: no clock arrivals from the netlist check"
        return
    }
    set arrival_late [dict create]
    set arrival_early [dict create]
    set netlist_slack [dict create]
    foreach line [split [read_text $record] \n] {
        switch -- [lindex $line 0] {
            arrival {
                dict set arrival_late [lindex $line 1] [lindex $line 2]
                dict set arrival_early [lindex $line 1] [lindex $line 3]
            }
            port {
                dict set netlist_slack [lindex $line 1] [lrange $line 2 3]
            }
        }
    }

    # Write the top level and its constraints
    set top $view_dir/check_model_top
    set declarations [netlist_declarations $view_dir/opn.v]
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set channel [open $top.v w]
    puts $channel "module opn_model_top ([join $names {, }]);"
    foreach declaration $declarations {
        puts $channel "  [join $declaration { }];"
    }
    puts $channel "  opn u_opn ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    set channel [open $top.sdc w]
    foreach command $commands {
        if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max )?-add_delay\
                -reference_pin \[get_pins \{\S+\}\] (.*)$} $command -> direction value clock bound objects]} {
            set bounds [expr {$bound eq "" ? {max min} : [string trim $bound " -"]}]
            foreach bound $bounds {
                set arrival [dict get [expr {$bound eq "max" ? $arrival_late : $arrival_early}] $clock]
                set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
                puts $channel [format "set_%s_delay %.3f -clock %s -%s -add_delay %s" $direction $delay $clock $bound $objects]
            }
        } elseif {![regexp {^(#|current_design)|get_(lib_cells|cells|pins|nets)|^\s*$} $command]} {
            # Keep what applies at the ports, and leave out what names the
            # block's own cells, pins and nets, which the model hides
            puts $channel $command
        }
    }
    close $channel

    # Time the model in the top level
    sta::redirect_string_begin
    set failed [catch {
        read_verilog $top.v
        link_design opn_model_top
        read_sdc $top.sdc
    } message]
    set messages [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    if {$failed} {
        lappend problems $message
    }
    set model ""
    if {!$failed} {
        set model [get_full_name [get_property [get_cells u_opn] liberty_cell]]
    }
    if {[llength $problems] || $model ne "opn_ss/opn"} {
        result 0 "opn_ss.lib meets the budgets at SS: the top level did not time ($model)[examples $problems 3]"
        return
    }

    # Hold every timed port to its budget, and to the netlist's slack
    worst_slack -max
    report_checks -path_delay min_max -digits 1
    set worst {setup {} hold {}}
    set short {}
    set differ {}
    set largest {0 {}}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_pins || $name in $static || ![dict exists $netlist_slack $name]} {
            continue
        }
        foreach check {setup hold} property {slack_max slack_min} reference [dict get $netlist_slack $name] {
            set slack [get_property $port $property]
            if {$slack eq "INF" || $reference eq "INF"} {
                continue
            }
            set current [dict get $worst $check]
            if {$current eq "" || $slack < [lindex $current 0]} {
                dict set worst $check [list $slack $name]
            }
            if {$slack < 0} {
                lappend short "$name $check"
            }
            set difference [expr {abs($slack - $reference)}]
            if {$name ni $excepted && $difference > [lindex $largest 0]} {
                set largest [list $difference "$name $check"]
            }
            if {$name ni $excepted && $difference > $tolerance} {
                lappend differ "$name $check"
            }
        }
    }
    lassign [dict get $worst setup] setup setup_port
    lassign [dict get $worst hold] hold hold_port
    result [expr {![llength $short]}] [format "opn_ss.lib meets the budgets of opn_func.sdc at SS: worst setup slack\
        %.1f ps (%s), hold %.1f ps (%s), short at %d ports%s" $setup $setup_port $hold $hold_port \
        [llength $short] [examples $short]]
    result [expr {![llength $differ]}] [format "opn_ss.lib agrees with the netlist within %d ps at every port\
        without an exception: largest difference %.1f ps (%s), beyond it at %d ports%s" $tolerance {*}$largest \
        [llength $differ] [examples $differ]]
}

# Time the SS model first. Each model read later takes over the corner's
# cells of the same name.
check_model ss
check_budgets
foreach corner {tt ff} {
    check_model $corner
}

# Compare the clock to output of the corners. A model written with several
# corners loaded carries the slow one's in every file.
proc fastest_output {path} {
    set fastest ""
    if {![file exists $path]} {
        return $fastest
    }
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
result [expr {$slow ne "" && $typical ne "" && $fast ne "" && $slow > $typical && $typical > $fast}] \
    "shortest clock to output falls from corner to corner: SS $slow ps, TT $typical ps, FF $fast ps"

finish
