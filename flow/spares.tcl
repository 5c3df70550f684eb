# Spare cells

# Each group holds what the likely metal-only fixes need. The library has no
# two-input multiplexer, so a multiplexer is the AO22 with the group's spare
# inverter on its select. The XOR serves parity fixes.
set spare_group {
    inv  INVx2_ASAP7_75t_L   2
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L  2
    aoi  AOI22x1_ASAP7_75t_L 1
    oai  OAI22x1_ASAP7_75t_L 1
    ao   AO22x1_ASAP7_75t_L  1
    xor  XOR2x1_ASAP7_75t_L  1
    buf  BUFx4_ASAP7_75t_L   1
    flop SDFHx1_ASAP7_75t_L  1
}

# Groups on a grid of 8 columns and 6 rows, about 22 um apart, so that no
# logic lies more than about 23 um (Manhattan) from a group
set spare_columns 8
set spare_rows 6

# Another outline sets its own grid, to keep this spacing on its core
if {[info exists spare_grid]} {
    lassign $spare_grid spare_columns spare_rows
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# Find the macros and their keep-outs
set keep_outs {}
set halo_x [expr {round(1.5 * $dbu)}]
set halo_y [expr {round(1.6 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc spare_blocked {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $box
        }
    }
    return {}
}

# Move a point off a macro to the nearer free side, left or right
proc spare_point {x y} {
    set box [spare_blocked $x $y]
    if {$box eq {}} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach candidate [list [expr {$x0 - $::site_width * 4}] [expr {$x1 + $::site_width * 4}]] {
        if {$candidate < $::core_x0 || $candidate > $::core_x1 - 40 * $::site_width} continue
        if {[spare_blocked $candidate $y] ne {}} continue
        set distance [expr {abs($candidate - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    if {$best eq {}} {
        error "spares: no free place near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
    }
    return [list [lindex $best 1] $y]
}

# Name the unit whose cells lie nearest a point, for the report
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^((g|u)_[a-z_]+)} $name -> unit]} continue
    lassign [$inst getLocation] x y
    lappend logic_cells [list $x $y $unit]
}
proc spare_unit {x y} {
    set best_distance {}
    set best_unit none
    foreach cell $::logic_cells {
        lassign $cell cx cy unit
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best_unit $unit
        }
    }
    return $best_unit
}

# Find the clock nets that the flops join, the control clock in the control block
set core_clock [$block findNet clk]
set control_clock [$block findNet ctl_clk]
if {$core_clock eq "NULL" || $control_clock eq "NULL"} {
    error "spares: clock nets clk and ctl_clk not found"
}

# Create each group with its own tie cell, inputs tied low and outputs open
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set created 0
set spare_area 0.0
set units {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {$core_x0 + round(($column + 0.5) * ($core_x1 - $core_x0) / $spare_columns)}]
        set y [expr {$core_y0 + round(($row + 0.5) * ($core_y1 - $core_y0) / $spare_rows)}]
        lassign [spare_point $x $y] x y
        set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
        set y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
        set group [format "spare_%d_%d" $row $column]
        set unit [spare_unit $x $y]
        dict incr units $unit

        set tie [odb::dbInst_create $block $tie_master ${group}_tie]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${group}_low]
        [$tie findITerm $tie_pin] connect $tie_net
        set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu) / $dbu}]
        set kept [list [$tie getName]]
        incr created

        set clock_net [expr {$unit eq "u_ctl" ? $control_clock : $core_clock}]
        set offset 0
        foreach {kind master_name count} $spare_group {
            set master [$db findMaster $master_name]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
                incr offset [$master getWidth]
                $inst setLocation [expr {$x + $offset}] $y
                $inst setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] ne "INPUT"} continue
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
                if {$kind ne "flop"} {
                    lappend kept [$inst getName]
                }
                incr created
            }
        }

        # Keep the repairs off the gates and their tie. The flop stays free,
        # because the clock tree must be able to reach its clock pin.
        set_dont_touch [get_cells $kept]
        set_dont_touch [get_nets [$tie_net getName]]
    }
}
puts [format "spares: %d groups, %d cells, %.1f um2 of cells and ties" \
    [expr {$spare_rows * $spare_columns}] $created $spare_area]
foreach unit [lsort [dict keys $units]] {
    puts "spares: [dict get $units $unit] groups beside $unit"
}
