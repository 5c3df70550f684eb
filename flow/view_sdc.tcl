# Constraints for integration

# Read one mode on the routed block, with the tree built and the extracted
# wires in, so that every port delay counts from the mean clock arrival at its
# registers as at sign-off
source flow/common.tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

# Write the constraints as resolved, which needs none of the procedures that
# the source file calls
set name opn_$mode.sdc
write_sdc $view_dir/$name.written

# Leave out the driving cells. Each names a buffer of the slow library, and a
# timing model counts the clock port's driver into every arc.
set source [open $view_dir/$name.written]
set target [open $view_dir/$name.new w]
puts $target "# Operand network constraints for integration, $mode mode"
puts $target "# Written by flow/view_sdc.tcl from $sdc_file on $flow_dir/final.odb"
set kept 0
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $target $line
    incr kept
}
close $source
close $target
file delete $view_dir/$name.written
file rename -force $view_dir/$name.new $view_dir/$name
puts "view_sdc: wrote $view_dir/$name, $kept lines, $dropped driving cells left out"
