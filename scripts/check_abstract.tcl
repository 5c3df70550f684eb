# LEF abstract check

source flow/platform.tcl
set check_name check_abstract
source scripts/check_common.tcl

# Pin edges by port name, and the pin layer of each edge
set edge_patterns {
    {^(res|opd)_c[0-3]_} north
    {^(res|opd)_c[4-7]_} south
    {^ring_} east
    {^(ctl_|scan_)|^(seq_start|clk|rst_n|test_mode)$} west
}
set edge_layers {north M3 south M3 east M4 west M4}
set top_metal M7

# Read the abstract over the kit's full stack, so that a shape above M7 is
# read and reported rather than dropped
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $view_dir/opn.lef} message]} {
    result 0 "opn.lef reads: $message"
    finish
}
set master [[ord::get_db] findMaster opn]
if {$master eq "NULL" || $master eq ""} {
    result 0 "opn.lef reads: no macro opn"
    finish
}
set dbu [[$master getLib] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
result [expr {[$master getType] eq "BLOCK"}] "opn.lef macro opn is a BLOCK: class [$master getType]"

# Compare the size with the die of the routed block
set die ""
if {[info exists ::env(VIEW_DEF)]} {
    set channel [open $::env(VIEW_DEF)]
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
        if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
            break
        }
    }
    close $channel
}
set size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
result [expr {$die ne "" && abs([lindex $size 0] - [lindex $die 0]) < 0.001
    && abs([lindex $size 1] - [lindex $die 1]) < 0.001}] \
    "opn.lef size [join $size { by }] um equals the routed die ([join $die { by }] um)"

# Order the layers of the stack
set layer_order [dict create]
set index 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set layer_order [$layer getName] [incr index]
}
set top_index [dict get $layer_order $top_metal]

# Check every signal pin: a netlist port, on its edge and on that edge's layer
set ports [netlist_ports $view_dir/opn.v]
set signals {}
set turned {}
set off_edge {}
set wrong_edge {}
set wrong_layer {}
set supplies [dict create]
set edge_counts [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $layers [llength $boxes]]
        continue
    }
    lappend signals $name
    set direction [string tolower [$mterm getIoType]]
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
        lappend turned $name
    }
    set wanted ""
    foreach {pattern edge} $edge_patterns {
        if {[regexp $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set edges {}
    foreach box $boxes {
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
    }
    if {![llength $edges]} {
        lappend off_edge $name
    } elseif {$wanted eq "" || $wanted ni $edges} {
        lappend wrong_edge "$name on [lindex $edges 0]"
    } else {
        dict incr edge_counts $wanted
    }
    if {$wanted eq "" || $layers ne [dict get $edge_layers $wanted]} {
        lappend wrong_layer "$name on [join $layers /]"
    }
}
set missing {}
foreach port [dict keys $ports] {
    if {$port ni $signals} {
        lappend missing $port
    }
}
set extra {}
foreach pin $signals {
    if {![dict exists $ports $pin]} {
        lappend extra $pin
    }
}
result [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "opn.lef pins match the netlist: [llength $signals] signal pins for [dict size $ports] port bits,\
    missing [llength $missing][examples $missing], extra [llength $extra][examples $extra],\
    wrong direction [llength $turned][examples $turned]"
set counted [join [lmap {edge count} $edge_counts { format "%d %s" $count $edge }] ", "]
result [expr {![llength $off_edge] && ![llength $wrong_edge]}] \
    "opn.lef pin edges: $counted; [llength $off_edge] off every edge[examples $off_edge],\
    [llength $wrong_edge] on another edge[examples $wrong_edge]"
result [expr {![llength $wrong_layer]}] \
    "opn.lef pin layers: M3 on north and south, M4 on east and west; [llength $wrong_layer]\
    elsewhere[examples $wrong_layer]"

# Check the supply pins
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        result 0 "opn.lef supply pin $name on $top_metal: missing"
        continue
    }
    lassign [dict get $supplies $name] use layers shapes
    result [expr {$use eq $type && $layers eq $top_metal && $shapes > 0}] \
        "opn.lef supply pin $name on $top_metal: USE $use, $shapes shapes on [join $layers /]"
}

# Require an obstruction over the whole block on every routing layer up to
# M7, and no shape above it
set covered {}
set above {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[dict get $layer_order [$layer getName]] > $top_index} {
        lappend above [$layer getName]
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [$layer getName]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[dict get $layer_order $layer] > $top_index} {
                lappend above $layer
            }
        }
    }
}
set open {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [dict get $layer_order $name] <= $top_index && $name ni $covered} {
        lappend open $name
    }
}
result [expr {![llength $open]}] "opn.lef blocks every routing layer up to $top_metal over the whole block:\
    [llength $open] open[examples $open 7]"
result [expr {![llength $above]}] "opn.lef has no shape above $top_metal: [llength $above] shapes\
    above[examples [lsort -unique $above]]"

# Pin shapes of a master by pin name, each shape as its layer and box in um
proc pin_shapes {master} {
    set dbu [[$master getLib] getDbUnitsPerMicron]
    set shapes [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

# Compare size and pins with the abstract that the block must replace, read
# into a database of its own because both name their macro opn
set reference ""
if {[info exists ::env(VIEW_REFERENCE)]} {
    set reference $::env(VIEW_REFERENCE)
}
if {$reference ne ""} {
    set reference_db [odb::dbDatabase_create]
    set reference_master ""
    if {[file exists $reference]
            && ![catch {odb::read_lef $reference_db $kit_dir/lef/asap7_tech_1x_201209.lef
                odb::read_lef $reference_db $reference}]} {
        set reference_master [$reference_db findMaster opn]
    }
    if {$reference_master eq "" || $reference_master eq "NULL"} {
        result 0 "opn.lef matches the abstract $reference: it has no macro opn or cannot be read"
        finish
    }
    set reference_dbu [[$reference_master getLib] getDbUnitsPerMicron]
    set reference_size [list [expr {double([$reference_master getWidth]) / $reference_dbu}] \
        [expr {double([$reference_master getHeight]) / $reference_dbu}]]
    result [expr {abs([lindex $size 0] - [lindex $reference_size 0]) < 0.0005
        && abs([lindex $size 1] - [lindex $reference_size 1]) < 0.0005}] \
        "opn.lef size [join $size { by }] um equals that of $reference ([join $reference_size { by }] um)"

    # Compare every pin, supplies included, shape by shape
    set own [pin_shapes $master]
    set theirs [pin_shapes $reference_master]
    set missing {}
    set extra {}
    set reshaped {}
    set moved {}
    set largest {0.0 none}
    dict for {name boxes} $theirs {
        if {![dict exists $own $name]} {
            lappend missing $name
            continue
        }
        set own_boxes [dict get $own $name]
        if {[lmap box $own_boxes { lindex $box 0 }] ne [lmap box $boxes { lindex $box 0 }]} {
            lappend reshaped "$name on [join [lmap box $own_boxes { lindex $box 0 }] /]"
            continue
        }
        set difference 0.0
        foreach own_box $own_boxes box $boxes {
            foreach own_value [lrange $own_box 1 end] value [lrange $box 1 end] {
                set difference [expr {max($difference, abs($own_value - $value))}]
            }
        }
        if {$difference > [lindex $largest 0]} {
            set largest [list $difference $name]
        }
        if {$difference >= 0.0005} {
            lappend moved $name
        }
    }
    foreach name [dict keys $own] {
        if {![dict exists $theirs $name]} {
            lappend extra $name
        }
    }
    result [expr {![llength $missing] && ![llength $extra] && ![llength $reshaped] && ![llength $moved]}] \
        [format "opn.lef pins match those of %s: %d pins for %d, missing %d%s, extra %d%s, with other layers or\
        shapes %d%s, moved %d%s; largest difference %.3f um (%s)" $reference [dict size $own] [dict size $theirs] \
        [llength $missing] [examples $missing] [llength $extra] [examples $extra] [llength $reshaped] \
        [examples $reshaped] [llength $moved] [examples $moved] {*}$largest]
}

# Another outline: the pins of the abstract that it derives from, each on the
# same edge and in the same order along it, though at other places
set order_reference ""
if {[info exists ::env(VIEW_ORDER_REFERENCE)]} {
    set order_reference $::env(VIEW_ORDER_REFERENCE)
}

# Signal pins of a master by edge, each edge in order (west to east, south
# to north)
proc edge_order {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set places [dict create north {} south {} east {} west {}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {$box eq ""} continue
        if {[$box yMax] == $height} {
            dict lappend places north [list [expr {[$box xMin] + [$box xMax]}] [$mterm getName]]
        } elseif {[$box yMin] == 0} {
            dict lappend places south [list [expr {[$box xMin] + [$box xMax]}] [$mterm getName]]
        } elseif {[$box xMax] == $width} {
            dict lappend places east [list [expr {[$box yMin] + [$box yMax]}] [$mterm getName]]
        } elseif {[$box xMin] == 0} {
            dict lappend places west [list [expr {[$box yMin] + [$box yMax]}] [$mterm getName]]
        }
    }
    set order [dict create]
    dict for {edge list} $places {
        dict set order $edge [lmap entry [lsort -integer -index 0 $list] { lindex $entry 1 }]
    }
    return $order
}

if {$order_reference ne ""} {
    set order_db [odb::dbDatabase_create]
    set order_master ""
    if {[file exists $order_reference]
            && ![catch {odb::read_lef $order_db $kit_dir/lef/asap7_tech_1x_201209.lef
                odb::read_lef $order_db $order_reference}]} {
        set order_master [$order_db findMaster opn]
    }
    if {$order_master eq "" || $order_master eq "NULL"} {
        result 0 "opn.lef pin order equals that of $order_reference: it has no macro opn or cannot be read"
        finish
    }
    set own_order [edge_order $master]
    set their_order [edge_order $order_master]
    set differences {}
    set counts {}
    foreach edge {north south east west} {
        set mine [dict get $own_order $edge]
        set theirs [dict get $their_order $edge]
        lappend counts "[llength $mine] $edge"
        if {$mine ne $theirs} {
            set first 0
            while {$first < [llength $mine] && [lindex $mine $first] eq [lindex $theirs $first]} {
                incr first
            }
            lappend differences "$edge: [llength $mine] pins for [llength $theirs], first difference at place\
                $first ([lindex $mine $first] for [lindex $theirs $first])"
        }
    }
    result [expr {![llength $differences]}] "opn.lef pin order equals that of $order_reference: [join $counts {, }]\
        [expr {[llength $differences] ? "; [join $differences {; }]" : "in the same order on every edge"}]"
}

finish
