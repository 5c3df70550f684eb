# Netlist, parasitics and constraints check

source flow/platform.tcl
set check_name check_views
source scripts/check_common.tcl

# Check that each mode's constraints stand alone, name no driving cell, hold
# scan_en at 0 in func and leave it free in shift, where its setup is timed
set modes {func shift}
set scan_enable {func 0 shift free}
foreach mode $modes {
    set name opn_$mode.sdc
    if {![file exists $view_dir/$name]} {
        result 0 "$name stands alone: the file is missing"
        continue
    }
    set sdc [read_text $view_dir/$name]
    set drivers [regexp -all -line {^set_driving_cell } $sdc]
    set sourced [regexp -all -line {^\s*source } $sdc]
    result [expr {!$drivers && !$sourced}] "$name stands alone: $drivers driving cells, $sourced sourced files"
    set value [dict get $scan_enable $mode]
    if {$value eq "free"} {
        set free [expr {![regexp -line {^set_case_analysis \S+ \[get_ports \{scan_en\}\]} $sdc]}]
        result $free "$name is the $mode mode: scan_en left free"
        set held [regexp -line {^set_case_analysis 1 \[get_ports \{test_mode\}\]} $sdc]
        result $held "$name is the $mode mode: test_mode held at 1"
    } else {
        set cased [regexp -line "^set_case_analysis $value \\\[get_ports \\{scan_en\\}\\\]" $sdc]
        result $cased "$name is the $mode mode: scan_en held at $value"
    }
}

# Take the grade's period, port budgets and bounds from its constraints
if {[catch {grade_settings $grade} settings]} {
    result 0 "grade $grade settings from flow/opn.sdc: $settings"
    finish
}
dict with settings {}
puts "$check_name: grade $grade from flow/opn.sdc: clk $func_period ps, ctl_clk $control_period ps, results and\
    strobe $func_result_delay ps in, operands $func_operand_delay ps out, ring $func_ring_delay ps each way,\
    control $control_delay ps each way"

# Check the port budgets of the functional mode against the grade's, in ps
set budgets [list \
    {^(res_c|seq_start)} input $func_result_delay \
    {^opd_c} output $func_operand_delay \
    {^ring_in_} input $func_ring_delay \
    {^ring_out_} output $func_ring_delay \
    {^ctl_(req|write|addr|wdata)} input $control_delay \
    {^ctl_(ack|err|rdata|irq)} output $control_delay]
set ports [netlist_ports $view_dir/opn.v]
puts "$check_name: opn.v declares [dict size $ports] port bits"
if {[file exists $view_dir/opn_func.sdc]} {
    set budgeted [dict create]
    set wrong {}
    foreach command [sdc_commands $view_dir/opn_func.sdc] {
        if {![regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{(\S+)\}\]$} $command -> direction value port]} {
            continue
        }
        foreach {pattern wanted_direction budget} $budgets {
            if {[regexp $pattern $port]} {
                dict set budgeted $port 1
                if {$direction ne $wanted_direction || abs($value - $budget) > 0.001} {
                    lappend wrong "$port $direction $value"
                }
            }
        }
    }
    set unbudgeted {}
    foreach port [dict keys $ports] {
        foreach {pattern wanted_direction budget} $budgets {
            if {[regexp $pattern $port] && ![dict exists $budgeted $port]} {
                lappend unbudgeted $port
            }
        }
    }
    result [expr {![llength $wrong] && ![llength $unbudgeted]}] "opn_func.sdc port budgets: results and strobe\
        $func_result_delay ps in, operands $func_operand_delay ps out, ring $func_ring_delay ps each way, control\
        $control_delay ps each way; [dict size $budgeted] ports, [llength $wrong] differ[examples $wrong],\
        [llength $unbudgeted] without a budget[examples $unbudgeted]"

    # Check the clock periods, and the bounds of one core period on the
    # resets and the crossings
    set periods [dict create]
    set bounds [dict create]
    foreach command [sdc_commands $view_dir/opn_func.sdc] {
        if {[regexp {^create_clock -name (\S+) -period (\S+) } $command -> clock period]} {
            dict set periods $clock $period
        }
        if {![regexp {^set_max_delay (.*) (\S+)$} $command -> options value]} {
            continue
        }
        set targets ""
        regexp {^(.*) -to (.*)$} $options -> options targets
        set from [lmap {match name} [regexp -all -inline {get_(?:ports|clocks) \{(\S+)\}} $options] { set name }]
        set to [lmap {match name} [regexp -all -inline {get_(?:ports|clocks) \{(\S+)\}} $targets] { set name }]
        foreach name $from {
            dict set bounds [expr {[llength $to] ? "$name to [join $to /]" : $name}] $value
        }
    }
    set wrong {}
    foreach {clock wanted} [list clk $func_period ctl_clk $control_period] {
        if {![dict exists $periods $clock]} {
            lappend wrong "$clock none"
        } elseif {abs([dict get $periods $clock] - $wanted) > 0.001} {
            lappend wrong "$clock [dict get $periods $clock]"
        }
    }
    result [expr {![llength $wrong]}] "opn_func.sdc clock periods: clk $func_period ps, ctl_clk $control_period ps;\
        [llength $wrong] differ[examples $wrong]"
    set wrong {}
    set missing {}
    foreach name {rst_n ctl_rst_n {clk to ctl_clk} {ctl_clk to clk}} {
        if {![dict exists $bounds $name]} {
            lappend missing $name
        } elseif {abs([dict get $bounds $name] - $func_period) > 0.001} {
            lappend wrong "$name [dict get $bounds $name]"
        }
    }
    result [expr {![llength $wrong] && ![llength $missing]}] "opn_func.sdc bounds of one core period,\
        $func_period ps, on rst_n, ctl_rst_n and both crossings: [dict size $bounds] bounds, [llength $wrong]\
        differ[examples $wrong], [llength $missing] missing[examples $missing]"
}

foreach lib $slow_libs { read_liberty $lib }

# Time each mode on a freshly linked netlist. Reading the netlist again is
# the only way to clear the constraints of the mode before.
foreach mode $modes {
    puts "$check_name: $mode mode at SS"

    # Link the netlist against the cell libraries
    sta::redirect_string_begin
    set link_failed [catch {read_verilog $view_dir/opn.v; link_design opn} message]
    set messages [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    if {$link_failed} {
        lappend problems $message
    }
    if {[llength $problems]} {
        result 0 "opn.v links against the cell libraries:[examples $problems 3]"
        break
    }
    result 1 "opn.v links against the cell libraries: [llength [get_cells *]] instances"

    # Read the constraints and list every warning, such as an unmatched object
    sta::redirect_string_begin
    set read_failed [catch {read_sdc $view_dir/opn_$mode.sdc} message]
    set messages [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {$read_failed} {
        lappend warnings $message
    }
    result [expr {![llength $warnings]}] \
        "$mode mode: opn_$mode.sdc reads on opn.v with [llength $warnings] warnings[examples $warnings 3]"
    if {$read_failed} {
        continue
    }

    # Read the parasitics
    sta::redirect_string_begin
    set read_failed [catch {read_spef $view_dir/opn.spef} message]
    set messages [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {$read_failed} {
        lappend warnings $message
    }
    result [expr {![llength $warnings]}] \
        "$mode mode: opn.spef reads with [llength $warnings] warnings[examples $warnings 3]"

    # Time setup and hold, and list the worst path of each
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    report_checks -path_delay min_max -digits 1
    result [expr {$setup >= 0 && $hold >= 0}] \
        [format "$mode mode: report_checks at SS, worst setup slack %.1f ps, hold %.1f ps" $setup $hold]

    if {$mode ne "func"} {
        continue
    }

    # Require case analysis on every register that flow/unscanned.txt keeps
    # out of the chains, which the layout's constraints hold constant
    set patterns {}
    foreach line [split [read_text flow/unscanned.txt] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend patterns $line
        }
    }
    set cased [dict create]
    foreach command [sdc_commands $view_dir/opn_func.sdc] {
        if {[regexp {^set_case_analysis \S+ \[get_pins \{(\S+)/[^/]+\}\]$} $command -> instance]} {
            dict set cased $instance 1
        }
    }
    set listed 0
    set loose {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr listed
                if {![dict exists $cased $name]} {
                    lappend loose $name
                }
                break
            }
        }
    }
    result [expr {![llength $loose]}] "opn_func.sdc holds the unscanned registers constant: $listed registers of\
        flow/unscanned.txt in opn.v, [llength $loose] without case analysis[examples $loose]"

    # Allow an unannotated driver only where its net has no load, which is
    # the case for the carry outputs of full adders whose sum alone is used
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    set partial 0
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    set loaded {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $driver]]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
            lappend loaded $driver
        }
    }
    result [expr {![llength $loaded] && !$partial}] \
        "opn.spef annotates every loaded net: $unannotated unannotated drivers, [llength $loaded] of them\
        loaded[examples $loaded], $partial partly annotated"

    # Record the clock arrival at each reference pin and the slack of every
    # port bit, which the timing model check compares against
    set arrivals [dict create]
    foreach command [sdc_commands $view_dir/opn_func.sdc] {
        if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
                $command -> clock reference]} {
            dict set arrivals $clock $reference
        }
    }
    set record [open $view_dir/check_ss_ports.txt w]
    dict for {clock reference} $arrivals {
        set pin [get_pins $reference]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $record [list arrival $clock $late $early]
        puts [format "$check_name: %s arrives at %s at %.1f ps late, %.1f ps early" $clock $reference $late $early]
    }
    foreach port [get_ports *] {
        puts $record [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $record
}

finish
