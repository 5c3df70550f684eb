# Timing ECO on the routed database

source flow/common.tcl
source flow/corners.tcl

# Where make extracted the routed stage apart, as sign-off does, time both
# corners on that SPEF
set routed_spef ""
if {[info exists ::env(ROUTED_SPEF)]} {
    set routed_spef $::env(ROUTED_SPEF)
}
load_built_stage 5_2_route $routed_spef
set block [ord::get_db_block]

# Time the routed wires as extracted
proc eco_extract {} {
    extract_routed $::flow_dir/5_3_eco.spef
}
if {$routed_spef eq ""} {
    eco_extract
}
proc eco_state {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    return [list $setup $hold $limits]
}
lassign [eco_state] setup hold limits
puts [format "eco: extracted, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
    $setup $hold $limits]

# Pass a closed layout on as it is
if {$setup >= 0 && $hold >= 0 && $limits == 0} {
    foreach suffix {odb def v} {
        file copy -force $flow_dir/5_2_route.$suffix $flow_dir/5_3_eco.$suffix
        file mtime $flow_dir/5_3_eco.$suffix [clock seconds]
    }
    puts "eco: timing met on extracted wires, nothing changed, 5_3_eco is 5_2_route as routed"
    exit 0
}

# Note each net's pins and the cells on them, to find the nets that change
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]

# Lock the routed cells, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# Repair on the extracted wires, setup first, then hold
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved
set after [net_signatures]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
global_route -end_incremental
if {$touched == 0} {
    foreach suffix {odb def v} {
        file copy -force $flow_dir/5_2_route.$suffix $flow_dir/5_3_eco.$suffix
        file mtime $flow_dir/5_3_eco.$suffix [clock seconds]
    }
    puts "eco: the repairs changed no net, 5_3_eco is 5_2_route as routed"
    exit 0
}
puts "eco: $touched nets changed, routing them again"

# Route the changed nets and count the router's markers
set drc_report $flow_dir/5_3_eco.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
eco_extract
lassign [eco_state] setup hold limits
puts [format "eco: after repair, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses, %d router violations" \
    $setup $hold $limits $violations]
save_stage 5_3_eco
if {$violations > 0} {
    error "eco: router violations left"
}
