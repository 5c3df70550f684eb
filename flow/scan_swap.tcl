# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable_net
}

# Read the registers that stay out of the chains, a name pattern a line
set unscanned_patterns {}
set stream [open flow/unscanned.txt]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend unscanned_patterns $line
    }
}
close $stream
proc scan_unscanned {name} {
    foreach pattern $::unscanned_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Collect plain flops by master name
set plain_flops {}
set other_flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} $master_name] && [scan_unscanned [$inst getName]]} {
        lappend unscanned [$inst getName]
    } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} $master_name]} {
        lappend plain_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend other_flops "[$inst getName] ($master_name)"
    }
}
puts "scan_swap: [llength $plain_flops] plain flops to replace"
puts "scan_swap: [llength $unscanned] registers left out of the chains by flow/unscanned.txt"
foreach name [lsort $unscanned] {
    puts "  $name"
}
if {[llength $other_flops] > 0} {
    puts "scan_swap: registers without a scan twin:"
    foreach name [lrange $other_flops 0 19] {
        puts "  $name"
    }
    error "scan_swap: [llength $other_flops] registers have no scan twin"
}

# Replace each by the scan flop of the same drive and Vt
set swapped [dict create]
foreach inst $plain_flops {
    set name [$inst getName]
    set old_master [$inst getMaster]
    set scan_name [regsub {^DFFHQN} [$old_master getName] SDFH]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no master $scan_name for $name"
    }

    # Keep the old pins' nets, then free the name
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set keep [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    if {$keep} {
        $scan_inst setDoNotTouch 1
    }
    dict incr swapped "[$old_master getName] -> $scan_name"
}

# Report the swap by master
dict for {pair count} $swapped {
    puts [format "scan_swap: %6d  %s" $count $pair]
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
puts "scan_swap: $scan_count scan flops, SE on net [$scan_enable_net getName] with [$scan_enable_net getITermCount] pins"
