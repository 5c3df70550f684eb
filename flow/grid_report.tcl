# Power grid report

# Load the final layout at the typical corner
source flow/common.tcl
set stage final
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $typical_libs { read_liberty $lib }
read_db $flow_dir/$stage.odb
read_sdc $sdc_file
source flow/routing.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $flow_dir/grid_report.txt w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "Power grid of $flow_dir/$stage.odb"

# Count each SRAM at its own clocked power plus the specification's 2.0 mW,
# or the grade's own figure
if {![info exists sram_watts]} {
    set sram_watts 4.8e-3
}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
        incr srams
    }
}
say "SRAMs: $srams at [expr {$sram_watts * 1e3}] mW each"

# Static drop on both rails, fed at the M7 straps that are the block's pins
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $flow_dir/grid_$net.csv
    set worst 0.0
    set channel [open $flow_dir/grid_$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $channel
    say [format "IR drop %s: %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply}] $supply]
}

# Share of track length that the grid's wires and vias block on each layer.
# A track is blocked where a wire of the layer's width on it would come
# closer than the layer's spacing to a grid shape.
set core [$block getCoreArea]
say [format "%-6s %-10s %8s %10s" Layer Direction Tracks "Grid share"]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[$block getTech] findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    if {$vertical} {
        set low [$core xMin]; set high [$core xMax]; set from [$core yMin]; set to [$core yMax]
    } else {
        set low [$core yMin]; set high [$core yMax]; set from [$core xMin]; set to [$core xMax]
    }
    set tracks [lsort -integer [lmap position $positions {
        expr {$position >= $low && $position <= $high ? $position : [continue]}
    }]]

    # Collect the blocked stretch of each track
    set blocked [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    if {[[$shape getTechLayer] getName] ne $name} continue
                    if {$vertical} {
                        set across0 [$shape xMin]; set across1 [$shape xMax]
                        set along0 [$shape yMin]; set along1 [$shape yMax]
                    } else {
                        set across0 [$shape yMin]; set across1 [$shape yMax]
                        set along0 [$shape xMin]; set along1 [$shape xMax]
                    }
                    set along0 [expr {max($from, $along0 - $reach)}]
                    set along1 [expr {min($to, $along1 + $reach)}]
                    if {$along1 <= $along0} continue
                    set first [expr {max(0, [lsearch -bisect -integer $tracks [expr {$across0 - $reach}]])}]
                    foreach track [lrange $tracks $first end] {
                        if {$track - $reach >= $across1} break
                        if {$track + $reach <= $across0} continue
                        dict lappend blocked $track [list $along0 $along1]
                    }
                }
            }
        }
    }

    # Merge the stretches of each track and sum them
    set total_length 0.0
    dict for {track stretches} $blocked {
        set end -1
        foreach stretch [lsort -integer -index 0 $stretches] {
            lassign $stretch start stop
            if {$stop <= $end} continue
            set total_length [expr {$total_length + $stop - max($start, $end)}]
            set end $stop
        }
    }
    set share [expr {100.0 * $total_length / ([llength $tracks] * double($to - $from))}]
    say [format "%-6s %-10s %8d %9.1f%%" $name [string tolower [$layer getDirection]] [llength $tracks] $share]
}
close $report
