# Abstract of the block

# Write the block as a LEF macro: its pins on the edges, the M7 straps as the
# VDD and VSS pins, and every layer up to M7 blocked over the whole block
source flow/common.tcl
set view_dir $::env(VIEW_DIR)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_db $flow_dir/final.odb
write_abstract_lef -bloat_occupied_layers $view_dir/opn.lef.new
file rename -force $view_dir/opn.lef.new $view_dir/opn.lef

# Count the pins against the block's ports
set block [ord::get_db_block]
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "view_abstract: wrote %s, %.3f x %.3f um, %d signal and %d supply pins" $view_dir/opn.lef \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $signals $supplies]
