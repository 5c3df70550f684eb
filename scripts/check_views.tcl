# Netlist, parasitics and constraints check

source flow/platform.tcl
set check_name check_views
source scripts/check_common.tcl

# Check that each mode's constraints stand alone, name no driving cell and
# set the mode's scan enable
set modes {func shift}
set scan_enable {func 0 shift 1}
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
    set cased [regexp -line "^set_case_analysis $value \\\[get_ports \\{scan_en\\}\\\]" $sdc]
    result $cased "$name is the $mode mode: scan_en held at $value"
}

# Check the port budgets of the functional mode against the targets, in ps
set budgets {
    {^(res_c|seq_start)} input 400
    {^opd_c} output 450
    {^ring_in_} input 650
    {^ring_out_} output 650
    {^ctl_(req|write|addr|wdata)} input 4000
    {^ctl_(ack|err|rdata|irq)} output 4000
}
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
                if {$direction ne $wanted_direction || $value != $budget} {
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
        400 ps in, operands 450 ps out, ring 650 ps each way, control 4 ns each way; [dict size $budgeted] ports,\
        [llength $wrong] differ[examples $wrong], [llength $unbudgeted] without a budget[examples $unbudgeted]"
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
