# Clock trees and timing repair

source flow/common.tcl
source flow/corners.tcl
read_corner_views
read_db $flow_dir/3_place.odb
read_sdc $repair_sdc
source flow/routing.tcl

# Build both trees from LVT buffers. The SRAM clock pins hang behind their
# own clock gates, whose clock pins are sinks of the register tree like those
# of every other gate, so the SRAMs share its insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
    {*}$cts_options

# Give the trunks double spacing on the clock layers, away from the buses
# beside them. Nets that reach registers, clock gates or SRAMs keep the
# default rule for pin access.
create_ndr -name CLOCK_TRUNK -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M7 *1}
set block [ord::get_db_block]
set pending {}
foreach port {clk ctl_clk} {
    lappend pending [$block findNet $port]
}
set trunks {}
set leaves 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set next {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    if {$leaf} {
        incr leaves
    } else {
        lappend trunks $net
    }
    lappend pending {*}$next
}
foreach net $trunks {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
puts "cts: [llength $trunks] trunk nets with the rule CLOCK_TRUNK, $leaves leaf nets without"

# Take the port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $repair_sdc
estimate_parasitics -placement
puts "cts: tree built"
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Report the repaired tree and paths
estimate_parasitics -placement
puts "cts: repaired"
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/4_cts.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $flow_dir/4_cts.paths.txt
report_design_area
save_stage 4_cts
