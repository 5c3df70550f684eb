# Command-table macros of the compact outline (release 3.0)

# The SRAM arrangement is chosen by name (arrangement, from OPN_ARRANGEMENT);
# each is recorded with its trial in the floorplan record of the compact part.
#
# stacks: the cluster tables stand in stacks at the west and east sides, one
#   pair above the other, with tables 0 to 3 in the north half and 4 to 7 in
#   the south half. The crossbar takes the full height between the stacks,
#   and its source bus runs north to south. The ring table stands at the
#   east edge, one bank north and one south of the ring pins, with the
#   station and the extract registers between them.
# tall: the stacks of "stacks" without their middle gap, the north and south
#   pairs of a stack close together at mid-height, so that the register
#   files and port registers share tall IO bands above and below them, and
#   the ring table's banks in the east corners, with the ring station at
#   the middle of the east edge between them.
# bands: release 1.0's two bands, tables 0 to 3 north and 4 to 7 south, with
#   the ring table split: one bank at the east end of each band, the ring
#   station and table 8's command register between them at the middle of the
#   east edge. The source bus may run over the table bands on M6.
#
# Each pair faces across a channel for its bank mux, command register and
# hold buffers: bank 0 mirrored (MY, pins on its right edge), bank 1 upright
# (R0, pins on its left edge).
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

# Snap x to the site grid, y to rows that also fall on the M4 track grid, so
# that the SRAM pins sit on tracks; down or up as asked
proc snap {value step {way round}} {
    expr "${way}(double($value) / $step) * $step"
}
proc place_bank {table bank x y orient} {
    global banks
    set x [snap $x 0.054]
    place_macro -macro_name [[dict get $banks $table $bank] getName] -location [list $x $y] -orientation $orient
    [dict get $banks $table $bank] setPlacementStatus FIRM
}
proc place_pair {table x y} {
    global macro_width channel
    place_bank $table 0 $x $y MY
    place_bank $table 1 [expr {$x + $macro_width + $channel}] $y R0
}

set channel 7.0
set side_gap 1.0
set io_band 5.4
set pair_width [expr {2 * $macro_width + $channel}]
# North tables end an IO band below the top, south tables start an IO band
# above the bottom, on the 2.16 um grid
set north_y [snap [expr {$core_y1 - $io_band - $macro_height}] 2.16 floor]
set south_y [snap [expr {$core_y0 + $io_band}] 2.16 ceil]

switch -- $arrangement {
    stacks {
        # Two stacks a side with a gap between them for the register files,
        # and the ring table's column at the east edge, its pins facing west
        # across a channel of its own
        set stack_gap 2.0
        set ring_channel 4.0
        set west0 [expr {$core_x0 + $side_gap}]
        set west1 [expr {$west0 + $pair_width + $stack_gap}]
        set ring_x [expr {$core_x1 - $side_gap - $macro_width}]
        set east0 [expr {$ring_x - $ring_channel - $pair_width}]
        set east1 [expr {$east0 - $stack_gap - $pair_width}]
        place_pair 0 $west0 $north_y
        place_pair 4 $west0 $south_y
        place_pair 1 $west1 $north_y
        place_pair 5 $west1 $south_y
        place_pair 2 $east1 $north_y
        place_pair 6 $east1 $south_y
        place_pair 3 $east0 $north_y
        place_pair 7 $east0 $south_y
        place_bank 8 0 $ring_x $north_y R0
        place_bank 8 1 $ring_x $south_y R0
        puts [format "macros: stacks, crossbar between %.2f and %.2f um (%.2f um), middle gap %.2f um" \
            [expr {$west1 + $pair_width}] $east1 [expr {$east1 - $west1 - $pair_width}] \
            [expr {$north_y - $south_y - $macro_height}]]
    }
    tall {
        set stack_gap 2.0
        set ring_channel 4.0
        set middle [expr {($core_y0 + $core_y1) / 2.0}]
        set tall_south [snap [expr {$middle - 1.08 - $macro_height}] 2.16 floor]
        set tall_north [snap [expr {$middle + 1.08}] 2.16 ceil]
        set west0 [expr {$core_x0 + $side_gap}]
        set west1 [expr {$west0 + $pair_width + $stack_gap}]
        set ring_x [expr {$core_x1 - $side_gap - $macro_width}]
        set east0 [expr {$ring_x - $ring_channel - $pair_width}]
        set east1 [expr {$east0 - $stack_gap - $pair_width}]
        place_pair 0 $west0 $tall_north
        place_pair 4 $west0 $tall_south
        place_pair 1 $west1 $tall_north
        place_pair 5 $west1 $tall_south
        place_pair 2 $east1 $tall_north
        place_pair 6 $east1 $tall_south
        place_pair 3 $east0 $tall_north
        place_pair 7 $east0 $tall_south
        place_bank 8 0 $ring_x [snap [expr {$core_y1 - $macro_height}] 2.16 floor] R0
        place_bank 8 1 $ring_x [snap $core_y0 2.16 ceil] R0
        puts [format "macros: tall stacks, crossbar between %.2f and %.2f um (%.2f um), IO bands %.2f and %.2f um" \
            [expr {$west1 + $pair_width}] $east1 [expr {$east1 - $west1 - $pair_width}] \
            [expr {$tall_south - $core_y0}] [expr {$core_y1 - $tall_north - $macro_height}]]
    }
    bands {
        # Four cluster columns and the ring table's banks at the east end
        set east_strip [expr {$macro_width + 2 * $side_gap}]
        set column_width [expr {($core_x1 - $core_x0 - $east_strip) / 4.0}]
        for {set column 0} {$column < 4} {incr column} {
            set x [expr {$core_x0 + $column * $column_width + $side_gap}]
            place_pair $column $x $north_y
            place_pair [expr {$column + 4}] $x $south_y
        }
        set ring_x [expr {$core_x1 - $side_gap - $macro_width}]
        place_bank 8 0 $ring_x $north_y R0
        place_bank 8 1 $ring_x $south_y R0
        puts [format "macros: bands, columns %.2f um, crossbar band %.2f um" $column_width \
            [expr {$north_y - $south_y - $macro_height}]]
    }
    default {
        error "macros: unknown arrangement '$arrangement'"
    }
}

# Report where each bank went
foreach table [lsort -integer [dict keys $banks]] {
    foreach bank {0 1} {
        set inst [dict get $banks $table $bank]
        set box [$inst getBBox]
        puts [format "macros: table %d bank %d %s at %.3f %.3f" $table $bank [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
