# Mapping of an ECO patch onto the spare cells

# Take the patch folder, which holds patch.v and spare_masters.txt
set patch_dir [lindex $argv 0]
source flow/platform.tcl
set_thread_count 1

# Read the low threshold cells, the flavour of the spares
read_liberty {*}[lsearch -all -inline $slow_libs *_LVT_*]

# Bar every cell but the spare gates
set channel [open $patch_dir/spare_masters.txt]
set spare_masters [split [string trim [read $channel]] \n]
close $channel
set_dont_use -quiet *
unset_dont_use $spare_masters
set_port_buffer -none

# Map for the fewest cells, since each one takes a spare
read_rtl -top eco_patch $patch_dir/patch.v
synthesize -goal area
report_cell_usage > $patch_dir/mapped.cells.txt
write_netlist -flat $patch_dir/mapped.v
