# Placement regions of the compact outline (release 3.0)

# The port registers stay in the IO bands beside their pins: R1, the result
# registers, and O, the operand registers, of clusters 0 to 3 in the north
# band and of clusters 4 to 7 in the south band, between the tables' keep-out
# and the core edge. The regions bind these registers only; other cells may
# share the bands. The bands lie between the cluster tables and the core
# edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keep_out [expr {round(1.08 * $dbu)}]
set table_bottom [$core yMax]
set table_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match {g_table?8?.*} [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    set table_bottom [expr {min($table_bottom, [$box yMin])}]
    set table_top [expr {max($table_top, [$box yMax])}]
}
set north_band [list [$core xMin] [expr {$table_top + $keep_out}] [$core xMax] [$core yMax]]
set south_band [list [$core xMin] [$core yMin] [$core xMax] [expr {$table_bottom - $keep_out}]]

# Each port register by its cluster: R1 of result port 2C+R and O of cluster C
proc port_register_cluster {name} {
    if {[regexp {^u_result_in\.g_port\[([0-9]+)\]\.(data|valid)} $name -> port]} {
        return [expr {$port / 2}]
    }
    if {[regexp {^g_rf\[([0-7])\]\.u_regfile\.opd_(data|valid)} $name -> cluster]} {
        return $cluster
    }
    return -1
}

set regions {}
foreach {name box} [list north_io $north_band south_io $south_band] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set regions $name [odb::dbGroup_create $region $name]
    dict set counts $name 0
}
foreach inst [$block getInsts] {
    set cluster [port_register_cluster [string map {\\ ""} [$inst getName]]]
    if {$cluster < 0} continue
    set name [expr {$cluster < 4 ? "north_io" : "south_io"}]
    [dict get $regions $name] addInst $inst
    dict incr counts $name
}
foreach {name box} [list north_io $north_band south_io $south_band] {
    puts [format "place_compact: region %s, %d registers, %.3f to %.3f um" $name [dict get $counts $name] \
        [expr {[lindex $box 1] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]]
    if {[dict get $counts $name] != 4 * (2 * 33 + 3 * 33)} {
        error "place_compact: region $name holds [dict get $counts $name] registers, not [expr {4 * 5 * 33}]"
    }
}

# Keep the mouths of the table channels light: at the end of each pair's
# channel that faces the crossbar, the SRAM pins' wires turn into the middle
# of the core, and the trial global route ran over there with the channels
# filled like the rest. Global placement keeps cells out of them (soft
# blockages); legalization and repair may still use them.
set mouth_depth 4.0
set pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_table\[([0-9]+)\]\..*g_bank\[([01])\]\.} $name -> table bank]} continue
    dict set pairs $table $bank [$inst getBBox]
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set mouths 0
dict for {table banks} $pairs {
    set left [dict get $banks 0]
    set right [dict get $banks 1]
    # Pairs whose banks stand side by side have a channel between them
    if {[$left yMin] != [$right yMin] || [$left xMax] >= [$right xMin]} continue
    set x0 [expr {[$left xMax] / double($dbu)}]
    set x1 [expr {[$right xMin] / double($dbu)}]
    # The mouth faces the middle of the core, or with tall stacks the IO band
    set north [expr {[$left yMin] > $middle}]
    if {$::arrangement eq "tall"} {
        set north [expr {!$north}]
    }
    if {$north} {
        set y1 [expr {[$left yMin] / double($dbu)}]
        set y0 [expr {$y1 - $mouth_depth}]
    } else {
        set y0 [expr {[$left yMax] / double($dbu)}]
        set y1 [expr {$y0 + $mouth_depth}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    incr mouths
}
puts "place_compact: $mouths channel mouths kept free in global placement"
