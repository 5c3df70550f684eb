# Scan chain stitching

# The flow sources this file inside a procedure, so the procedures below
# keep their common state in global variables.

# Input that a clock gate, buffer or inverter passes on
proc scan_pass_input {inst} {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL"} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { lappend inputs $iterm }
            OUTPUT { incr outputs }
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

# Clock port that drives a net, or an empty string
proc scan_clock_port {net} {
    set name [$net getName]
    if {[dict exists $::scan_clock_ports $name]} {
        return [dict get $::scan_clock_ports $name]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set input [scan_pass_input [$iterm getInst]]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set port [scan_clock_port [$input getNet]]
            }
        }
    }
    dict set ::scan_clock_ports $name $port
    return $port
}

# Order cells along bands of the placement, left to right and back
proc scan_serpentine {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
    set y_min [lindex $ys 0]

    # A band of sqrt(3 A / n) balances the run along a band against the
    # steps across it, for cells spread evenly over area A.
    set band [expr {max(1.0, sqrt(3.0 * $area / [llength $insts]))}]
    set keyed {}
    foreach point $points {
        lassign $point x y inst
        set row [expr {int(($y - $y_min) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

# Remove a dead driver of a net, and the drivers behind it
proc scan_prune {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        set input [scan_pass_input $inst]
        set tie [regexp {^TIE(HI|LO)} $master]
        if {!$tie && $input eq "NULL"} {
            continue
        }
        set upstream NULL
        if {$input ne "NULL"} {
            set upstream [$input getNet]
        }
        dict incr ::scan_removed $master
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            scan_prune $upstream
        }
    }
    if {[$net getITermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

set block [ord::get_db_block]
set ::scan_clock_ports [dict create]
set ::scan_removed [dict create]
set chain_count 16
set control_chain 15

# First stages of opn_sync and opn_reset_sync
set first_stage_pattern {(^|\.)stage1(_n)?([^A-Za-z0-9_]|$)}

# Sort scan flops by clock domain
set core_flops {}
set control_flops {}
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set port ""
    if {$clock_net ne "NULL"} {
        set port [scan_clock_port $clock_net]
    }
    switch $port {
        clk { lappend core_flops $inst }
        ctl_clk { lappend control_flops $inst }
        default { error "scan_stitch: $name is clocked from '$port', not clk or ctl_clk" }
    }
    if {[regexp $first_stage_pattern $name]} {
        dict set first_stages $name 1
    }
}
puts "scan_stitch: [llength $core_flops] flops on clk, [llength $control_flops] on ctl_clk,\
    [dict size $first_stages] synchronizer first stages"
if {[llength $core_flops] < $control_chain || [llength $control_flops] == 0} {
    error "scan_stitch: too few flops for $chain_count chains"
}

# Cut the core flops into balanced chains along one serpentine
set ordered [scan_serpentine $core_flops]
set chains {}
set total [llength $ordered]
for {set chain 0} {$chain < $control_chain} {incr chain} {
    set first [expr {$chain * $total / $control_chain}]
    set last [expr {($chain + 1) * $total / $control_chain - 1}]
    lappend chains [lrange $ordered $first $last]
}
lappend chains [scan_serpentine $control_flops]

# Keep synchronizer first stages away from chain ends
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [lindex $chains $chain]
    set end [expr {[llength $cells] - 1}]
    if {![dict exists $first_stages [[lindex $cells $end] getName]]} {
        continue
    }
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $cells $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set last_cell [lindex $cells $end]
    lset cells $end [lindex $cells $index]
    lset cells $index $last_cell
    lset chains $chain $cells
    incr moved
}
puts "scan_stitch: moved $moved synchronizer first stages off chain ends"

# Wire scan_in, QN to SI, and the last QN to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst [lindex $chains $chain] {
        set serial_in [$inst findITerm SI]
        if {[$serial_in getNet] ne "NULL"} {
            $serial_in disconnect
        }
        $serial_in connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # Drop the constant that drove scan_out
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        scan_prune $old_net
    }
    $scan_out connect $net
}
if {[dict size $::scan_removed] == 0} {
    dict set ::scan_removed none 0
}
puts "scan_stitch: cells removed from the scan_out drivers: $::scan_removed"

# Write the chain list into the flow's build folder
set chain_folder build/flow
if {[info exists ::flow_dir]} {
    set chain_folder $::flow_dir
}
file mkdir $chain_folder
set chain_file [file join $chain_folder scan_chains.txt]
set channel [open $chain_file w]
puts $channel "# Scan chains from scan_in to scan_out, written by flow/scan_stitch.tcl."
puts $channel "# Every cell is an SDFH with only QN, so each one inverts the shifted bit."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [lindex $chains $chain]
    set clock [expr {$chain == $control_chain ? "ctl_clk" : "clk"}]
    puts $channel "chain $chain clock $clock length [llength $cells] inversions [llength $cells]"
    foreach inst $cells {
        puts $channel "  [$inst getName]"
    }
}
close $channel

# Report chain lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [llength [lindex $chains $chain]]
    lappend lengths $length
    puts [format "scan_stitch: chain %2d  %-7s %5d flops" $chain \
        [expr {$chain == $control_chain ? "ctl_clk" : "clk"}] $length]
}
set core_lengths [lsort -integer [lrange $lengths 0 end-1]]
puts "scan_stitch: core chains [lindex $core_lengths 0] to [lindex $core_lengths end] flops,\
    list in $chain_file"
