# Pin placement

# Each cluster's ports lie over its own column: clusters 0 to 3 on the north
# edge, 4 to 7 on the south edge. The ring ports keep to the middle of the
# east edge next to the station. Control, sequencer, clocks, resets and test
# pins go on the west edge beside the control block.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# Release 1.0 places its pins
if {![info exists pin_source]} {
    for {set column 0} {$column < 4} {incr column} {
        set from [format %.3f [expr {$core_x0 + $column * $column_width}]]
        set to [format %.3f [expr {$core_x0 + ($column + 1) * $column_width}]]
        set north $column
        set south [expr {$column + 4}]
        set_io_pin_constraint -pin_names [port_names "res_c${north}_* opd_c${north}_*"] -region top:$from-$to
        set_io_pin_constraint -pin_names [port_names "res_c${south}_* opd_c${south}_*"] -region bottom:$from-$to
    }

    set middle [expr {($core_y0 + $core_y1) / 2.0}]
    set ring_span 24.0
    set_io_pin_constraint -pin_names [port_names {ring_in_* ring_out_*}] \
        -region right:[format %.3f [expr {$middle - $ring_span / 2}]]-[format %.3f [expr {$middle + $ring_span / 2}]]

    set_io_pin_constraint -pin_names [port_names {ctl_* seq_start clk rst_n scan_* test_mode}] -region left:*
    place_pins -hor_layers M4 -ver_layers M3
    return
}

# A speed grade takes every pin of release 1.0 as it stands, shape and
# place, so that its abstract can replace that of 1.0 in the chip. The
# compact part takes them too, spread over its shorter edges (pin_scale).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $pin_source]
set text [read $stream]
close $stream
set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]

# Read each signal pin: name, layer, shape and place
set entries {}
foreach entry [regexp -all -inline {\n\s+- [^;]*;} $section] {
    if {[string match "*SPECIAL*" $entry]} continue
    if {![regexp {^\s+- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x1 y1 x2 y2 status x y]} {
        error "pins: cannot read the pin entry '[string range [string trim $entry] 0 60]' of $pin_source"
    }
    lappend entries [list $name $layer $x1 $y1 $x2 $y2 $x $y]
}

# Another outline spreads the pins over its own edges: each keeps its edge
# and its order along it, its place scales with the edge's length onto the
# pin layer's tracks, and pins stay at least as far apart as the closest
# pair on that edge of the source
if {[info exists pin_scale] && $pin_scale} {
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> sx0 sy0 sx1 sy1]} {
        error "pins: no DIEAREA in $pin_source"
    }
    set die [$block getDieArea]
    set dx1 [$die xMax]
    set dy1 [$die yMax]
    set scale_x [expr {double($dx1) / ($sx1 - $sx0)}]
    set scale_y [expr {double($dy1) / ($sy1 - $sy0)}]
    set edges [dict create north {} south {} east {} west {}]
    foreach entry $entries {
        lassign $entry name layer x1 y1 x2 y2 x y
        set distances [list north [expr {$sy1 - $y}] south [expr {$y - $sy0}] east [expr {$sx1 - $x}] \
            west [expr {$x - $sx0}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict lappend edges $edge $entry
    }
    set scaled {}
    foreach edge {north south east west} {
        set along [expr {$edge in {north south} ? 6 : 7}]
        set list [lsort -integer -index $along [dict get $edges $edge]]
        if {![llength $list]} continue
        set layer [[$tech findLayer [lindex $list 0 1]] getName]
        set grid [[$block findTrackGrid [$tech findLayer $layer]] \
            [expr {$edge in {north south} ? "getGridX" : "getGridY"}]]
        set gap -1
        set previous {}
        foreach entry $list {
            set place [lindex $entry $along]
            if {$previous ne "" && ($gap < 0 || $place - $previous < $gap)} {
                set gap [expr {$place - $previous}]
            }
            set previous $place
        }
        set origin [lindex $grid 0]
        set step [expr {[lindex $grid 1] - $origin}]
        set end [lindex $grid end]
        set last -1
        set first -1
        foreach entry $list {
            lassign $entry name layer x1 y1 x2 y2 x y
            set place [expr {[lindex $entry $along] * ($edge in {north south} ? $scale_x : $scale_y)}]
            # The nearest track, then far enough from the pin before
            set best [expr {$origin + round(($place - $origin) / double($step)) * $step}]
            if {$last >= 0 && $best < $last + $gap} {
                set best [expr {$origin + int(ceil(($last + $gap - $origin) / double($step))) * $step}]
            }
            if {$best > $end} { error "pins: the $edge edge has no room for $name" }
            if {$first < 0} { set first $best }
            set last $best
            switch -- $edge {
                north { set x $best; set y [expr {$dy1 - ($sy1 - $y)}] }
                south { set x $best }
                east { set y $best; set x [expr {$dx1 - ($sx1 - $x)}] }
                west { set y $best }
            }
            lappend scaled [list $name $layer $x1 $y1 $x2 $y2 $x $y]
        }
        puts [format "pins: %d on the %s edge, at least %.3f um apart, from %.3f to %.3f um" [llength $list] \
            $edge [expr {$gap / double($dbu)}] [expr {$first / double($dbu)}] [expr {$last / double($dbu)}]]
    }
    set entries $scaled
}

set copied 0
foreach entry $entries {
    lassign $entry name layer x1 y1 x2 y2 x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $pin_source has pin $name, which the netlist lacks"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus FIRM
    incr copied
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no pin in $pin_source"
    }
}
puts "pins: $copied pins copied from $pin_source"
