# Metal-only ECO on the spare cells

source flow/common.tcl
source flow/corners.tcl
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set reach_um [expr {[info exists ::env(ECO_REACH_UM)] ? $::env(ECO_REACH_UM) : 60}]
source $eco_dir/patch/plan.tcl

# Load the frozen layout with its constraints and parasitic settings
read_corner_views
read_db $start_db
set ::clock_tree_built 1
read_sdc $repair_sdc
source flow/routing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $dbu)}]

# Note every cell with its master and place, to show later that none changed
proc cell_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $record]
}
set cells_before [cell_record]

# Follow a clock net up through single-input cells to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# Find the free spares: a spare is free while its output is open
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_\d+_[a-z]+_\d+$} $name]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set kind [[$inst getMaster] getName]
    } else {
        set kind "flop:[clock_root [$clock_pin getNet]]"
    }
    dict lappend free $kind $inst
}
foreach kind [lsort [dict keys $free]] {
    puts "spare_eco: [llength [dict get $free $kind]] free $kind"
}

# Take for each cell of the plan the nearest free spare of its kind. A
# buffer may be any free spare buffer.
set buffer_master [lindex [lsearch -all -inline -glob [dict keys $free] BUF*] 0]
set assignments {}
set misses {}
set missed_kinds {}
foreach cell $eco_cells {
    if {[lindex $cell 0] eq "flop"} {
        lassign $cell kind register clock anchor pins
        set key "flop:$clock"
        set role "register $register"
    } else {
        lassign $cell kind master anchor pins
        set key [expr {$master eq "buf" ? $buffer_master : $master}]
        set role "gate $key"
    }
    lassign $anchor anchor_x anchor_y
    set best {}
    set best_distance {}
    if {[dict exists $free $key]} {
        foreach inst [dict get $free $key] {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
            if {$distance <= $reach && ($best eq {} || $distance < $best_distance)} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        lappend misses [format "%s near (%.1f, %.1f) um" $role [expr {$anchor_x / double($dbu)}] \
            [expr {$anchor_y / double($dbu)}]]
        dict incr missed_kinds $key
        continue
    }
    dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
    lappend assignments [list $best $role $pins $best_distance]
}

# Stop before any edit when the spares within reach do not hold the patch
if {[llength $misses]} {
    puts "spare_eco: FAIL [llength $misses] of [llength $eco_cells] cells find no free spare of their kind within $reach_um um"
    dict for {kind count} $missed_kinds {
        set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
        puts "spare_eco:   $count more $kind wanted, $left of them left elsewhere on the die"
    }
    foreach miss [lrange $misses 0 9] {
        puts "spare_eco:   $miss"
    }
    if {[llength $misses] > 10} {
        puts "spare_eco:   and [expr {[llength $misses] - 10}] more"
    }
    puts "spare_eco: the layout is left as it was, and nothing is written"
    exit 1
}

# Open the incremental global route, so that it follows the edits
global_route -start_incremental

# Nets by signal, new ones created once, each port taking over its new net
set nets {}
set touched {}
proc net_of {signal} {
    global nets block
    lassign $signal kind name
    if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "spare_eco: net $name of the plan is not in the layout"
        }
        return $net
    }
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Hand each port's net to the spare that now drives it
foreach point $eco_points {
    if {[lindex $point 0] ne "port"} continue
    lassign $point kind port signal
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts "spare_eco: port $port leaves [[$iterm getInst] getName]"
            $iterm disconnect
        }
    }
    touch $port_net
    if {[lindex $signal 0] eq "new"} {
        dict set nets [lindex $signal 1] $port_net
    }
}

# Wire the spares, their unused inputs staying on their tie net
set report {}
foreach assignment $assignments {
    lassign $assignment inst role pins distance
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
        if {[lindex $signal 0] eq "tie"} continue
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old
            $iterm disconnect
        }
        set net [net_of $signal]
        $iterm connect $net
        touch $net
    }
    lassign [$inst getLocation] x y
    lappend report [format "%-28s %-22s %7.2f %7.2f %6.1f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] $role]
}

# Move the changed pins of frozen cells to their new signals
foreach point $eco_points {
    if {[lindex $point 0] ne "pin"} continue
    lassign $point kind instance pin signal
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "spare_eco: cell $instance of the plan is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [net_of $signal]
    $iterm connect $net
    touch $net
    puts "spare_eco: $instance/$pin now on [$net getName]"
}

# Take the wires off every touched net and route them again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spare_eco: [llength $assignments] spares used, [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report $eco_dir/final.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -skip_antennas -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
puts "spare_eco: $violations router violations"

# Keep the repairs off the used spares and the ties, as before
foreach assignment $assignments {
    set inst [lindex $assignment 0]
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net [dict values $touched] {
    if {[regexp {^spare_\d+_\d+_low$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Hold the cells to what they were: the same masters in the same places
set cells_after [cell_record]
if {$cells_after ne $cells_before} {
    set changed 0
    foreach before $cells_before after $cells_after {
        if {$before ne $after} {
            puts "spare_eco: cell changed: $before -> $after"
            if {[incr changed] >= 10} break
        }
    }
    error "spare_eco: the cells changed, which a metal-only ECO must not do"
}
puts "spare_eco: [llength $cells_after] cells, none added, removed, resized or moved"

# Save the stage, the list of spares used and the registers that spare flops
# now hold
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $eco_dir/final.v
set stream [open $eco_dir/spares.txt w]
puts $stream [format "%-28s %-22s %7s %7s %6s  %s" spare master x_um y_um dist_um use]
puts $stream [join $report \n]
close $stream
set stream [open $eco_dir/registers.txt w]
foreach assignment $assignments {
    lassign $assignment inst role
    if {[lindex $role 0] eq "register"} {
        puts $stream [list [$inst getName] [lindex $role 1]]
    }
}
close $stream
puts "spare_eco: spares used, in $eco_dir/spares.txt"
puts [join $report \n]

# Extract the routed wires and report timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
puts "spare_eco: extracted"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations > 0} {
    error "spare_eco: router violations left"
}
