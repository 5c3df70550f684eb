# Early flow checks

source flow/common.tcl
read_views
read_db $flow_dir/3_2_scan_stitch.odb
set faults 0
proc fault {text} {
    puts "ci_checks: FAIL $text"
    incr ::faults
}

# Make every query in the constraints fail when it matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [ci_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
        return $found
    }]
}
if {[catch {read_sdc $sdc_file} message]} {
    fault "constraints: $message"
}
foreach query $queries {
    rename $query ""
    rename ci_$query $query
}
source flow/routing.tcl

# Every timing endpoint is constrained
set report $flow_dir/3_2_scan_stitch.check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $text -> count] && $count > 0} {
    fault "$count unconstrained endpoints, listed in $report"
}

# Every macro is placed, upright or mirrored, on the site and row grid, inside the core and apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_step [$row_site getWidth]
set row_step [$row_site getHeight]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fault "macro $name is turned to [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        fault "macro $name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name leaves the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fault "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci_checks: [llength $boxes] macros checked"

# Every supply pin is on its net, and each net is one connected grid. Cells
# are not yet in their rows, so the grid is checked without their pins.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    fault "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fault "grid $net: $message"
    }
}

if {$faults} {
    puts "ci_checks: FAIL ($faults faults)"
    exit 1
}
puts "ci_checks: PASS"
