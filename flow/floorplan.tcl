# Floorplan

source flow/common.tcl
read_views
read_verilog $flow_dir/1_synth.v
link_design opn
read_sdc $sdc_file

# Size the core for 47% utilization at a width to height ratio of 1.3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.47
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# A speed grade keeps the outline of release 1.0, so that it takes the same
# place in the chip, and the compact part has an outline of its own; their
# netlists set the starting utilization
if {[info exists fixed_core]} {
    lassign $fixed_core core_width core_height
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Stop on a netlist that no longer fits the outline frozen with the RTL. A
# change after the freeze goes in as an ECO on the frozen layout.
set frozen_core {178.308 137.160}
if {$grade == 1000 && ![info exists fixed_core] && (abs($core_width - [lindex $frozen_core 0]) > 0.001 || abs($core_height - [lindex $frozen_core 1]) > 0.001)} {
    error [format "floorplan: core %.3f x %.3f um differs from the frozen %s um" \
        $core_width $core_height [join $frozen_core " x "]]
}

# Leave a margin of whole sites and rows between core and die
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/tracks.tcl
source flow/routing.tcl

# Macros, pins, taps and power grid. Another outline may place its macros
# by a script of its own.
if {[info exists macro_script]} {
    source $macro_script
} else {
    source flow/macros.tcl
}
source flow/pins.tcl
source flow/taps.tcl
source flow/pdn.tcl

save_stage 2_1_floorplan
