# Timing model at one corner

# Load only this corner's views. With several corners in one session, every
# model would get the slow corner's clock to output, which hides hold misses
# at the chip level.
source flow/common.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs [string toupper $corner]] { read_liberty $lib }
read_db $flow_dir/final.odb

# Time the integration constraints on the extracted wires. The SPEF is read
# after the constraints, because a load set later is not timed until the
# parasitics are read again.
read_sdc $view_dir/opn_func.sdc
read_spef $flow_dir/final.spef
puts "view_timing: $corner"
report_worst_slack -max
report_worst_slack -min

# Write the model
set name opn_$corner
write_timing_model -library_name $name -cell_name opn $view_dir/$name.lib.new
file rename -force $view_dir/$name.lib.new $view_dir/$name.lib
puts "view_timing: wrote $view_dir/$name.lib"
