# ASAP7 views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set platform_dir build/platform

# Technology reduced to M7, standard cells and the SRAM as installed
set tech_lef $platform_dir/asap7_tech_m7.lef
set layer_rc $platform_dir/layer_rc.tcl
set vt_tags {L SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_name fakeram7_256x34
set macro_lef $kit_dir/lef/$macro_name.lef
set macro_lib $kit_dir/lib/NLDM/$macro_name.lib

# Liberty by corner, LVT first, the SRAM last
proc corner_libs {corner} {
    set names {}
    foreach tag $::vt_tags {
        set vt ${tag}VT
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend names $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend names $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend names $::macro_lib
    return $names
}
set slow_libs [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs [corner_libs FF]

# Cells kept out of synthesis and repair. Plain flops must map to DFFHQN, which
# has the scan twin SDFH; DFFHQx4 and DFFASRHQN have none. Instantiated clock
# gates stay.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

# Cells for the layout
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Print the named lists for make, or every kit file in use
if {[info exists ::argv0] && [file tail $::argv0] eq "platform.tcl"} {
    if {[llength $argv]} {
        puts [join [concat {*}[lmap name $argv { set $name }]] \n]
    } else {
        puts [join [lsort -unique [concat $cell_lefs $macro_lef $slow_libs $typical_libs $fast_libs \
            $kit_dir/lef/asap7_tech_1x_201209.lef $kit_dir/setRC.tcl]] \n]
    }
}
