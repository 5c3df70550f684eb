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

# A speed grade takes every pin of release 1.0 as it stands, shape and
# place, so that its abstract can replace that of 1.0 in the chip
if {![info exists pin_source]} {
    place_pins -hor_layers M4 -ver_layers M3
    return
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $pin_source]
set text [read $stream]
close $stream
set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
set copied 0
foreach entry [regexp -all -inline {\n\s+- [^;]*;} $section] {
    if {[string match "*SPECIAL*" $entry]} continue
    if {![regexp {^\s+- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x1 y1 x2 y2 status x y]} {
        error "pins: cannot read the pin entry '[string range [string trim $entry] 0 60]' of $pin_source"
    }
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
