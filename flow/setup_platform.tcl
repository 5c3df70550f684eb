# Reduced ASAP7 technology

source [file join [file dirname [info script]] lef_blocks.tcl]

# Take the output folder
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh setup_platform.tcl OUT_DIR"
    exit 2
}
set kit [file join $::env(FLOW_HOME) platforms asap7]
set kit_lef [file join $kit lef asap7_tech_1x_201209.lef]
file mkdir $out_dir

# Drop every layer above M7 and each via or via rule that touches one
set text [lef::read_file $kit_lef]
set removed [lef::layers_above $text M7]
set kept {}
set dropped {}
foreach block [lef::blocks $text] {
    lassign $block kind name body
    if {[lef::touches $kind $name $body $removed]} {
        lappend dropped "$kind $name"
    } else {
        append kept $body
    }
}
set lef_out [file join $out_dir asap7_tech_m7.lef]
lef::write_file $lef_out $kept
puts "setup_platform: removed [join $dropped {, }]"
puts "setup_platform: wrote $lef_out"

# Keep the kit's wire and via resistance for the layers that remain
set rc_in [open [file join $kit setRC.tcl]]
set rc_out [open [file join $out_dir layer_rc.tcl] w]
puts $rc_out "# Derived by flow/setup_platform.tcl from the kit's setRC.tcl; layers above M7 left out"
while {[gets $rc_in line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} {
        continue
    }
    puts $rc_out $line
}
close $rc_in
close $rc_out
puts "setup_platform: wrote [file join $out_dir layer_rc.tcl]"

# Link the cell and SRAM views beside the technology, so that sign-off reads
# the layout with the same LEF files as the flow
foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef} {
    set link [file join $out_dir $name]
    file delete $link
    file link -symbolic $link [file join $kit lef $name]
    puts "setup_platform: linked $link"
}
