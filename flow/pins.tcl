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

place_pins -hor_layers M4 -ver_layers M3
