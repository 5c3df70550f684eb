# Command-table macros

# Each table is a facing pair: bank 0 mirrored (FN, pins on its right edge),
# bank 1 upright (N, pins on its left edge), across a channel for the bank
# mux, command register and hold buffers. Tables 0 to 3 stand in the north
# band and 4 to 7 in the south band, one column per cluster; the ring table
# stands in the east strip, north of the ring station.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the banks by master and instance path
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_table\[([0-9]+)\]\..*g_bank\[([01])\]\.} $name -> table bank]} {
        error "macros: $macro_name instance [$inst getName] belongs to no table bank"
    }
    dict set banks $table $bank $inst
}
if {[dict size $banks] != 9} {
    error "macros: found [dict size $banks] tables, expected 9"
}
set master [dict get $banks 0 0]
set macro_width [expr {[[$master getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$master getMaster] getHeight] / double($dbu)}]

# Column geometry
set channel 7.0
set side_gap 1.0
set io_band 5.4
set pair_width [expr {2 * $macro_width + $channel}]
set east_strip [expr {$pair_width + 2 * $side_gap}]
set column_width [expr {($core_x1 - $core_x0 - $east_strip) / 4.0}]
set north_y [expr {$core_y1 - $io_band - $macro_height}]
set south_y [expr {$core_y0 + $io_band}]
puts [format "macros: columns %.2f um, east strip %.2f um, pair %.2f um" \
    $column_width $east_strip $pair_width]

# Snap x to the site grid, y to rows that also fall on the M4 track grid, so
# that the SRAM pins sit on tracks
proc snap {value step} {
    expr {round($value / $step) * $step}
}
proc place_pair {table x y} {
    global banks macro_width channel
    set left [snap $x 0.054]
    set right [snap [expr {$x + $macro_width + $channel}] 0.054]
    set y [snap $y 2.16]
    place_macro -macro_name [[dict get $banks $table 0] getName] -location [list $left $y] -orientation MY
    place_macro -macro_name [[dict get $banks $table 1] getName] -location [list $right $y] -orientation R0
    foreach bank {0 1} { [dict get $banks $table $bank] setPlacementStatus FIRM }
}

# Place the cluster pairs at the west side of their columns and the ring pair
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x0 + $column * $column_width + $side_gap}]
    place_pair $column $x $north_y
    place_pair [expr {$column + 4}] $x $south_y
}
place_pair 8 [expr {$core_x1 - $east_strip + $side_gap}] $north_y

# Report where each bank went
foreach table [lsort -integer [dict keys $banks]] {
    foreach bank {0 1} {
        set inst [dict get $banks $table $bank]
        set box [$inst getBBox]
        puts [format "macros: table %d bank %d %s at %.3f %.3f" $table $bank [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
