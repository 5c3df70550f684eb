# Pictures of the routed block

# Read the layout, and for path pictures the timing of one mode and corner
source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
set mode ""
if {[info exists ::env(PICTURE_MODE)]} {
    set mode $::env(PICTURE_MODE)
    foreach lib [set $::env(PICTURE_CORNER)_libs] { read_liberty $lib }
}
read_def $::env(PICTURE_DEF)
if {$mode ne ""} {
    read_spef $::env(PICTURE_SPEF)
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc_file
    report_checks -path_delay max -format end
    report_checks -path_delay min -format end
}

# Draw without the supply nets and the fill, in a hidden window. Each path
# picture shows the worst path of its check over the whole block.
proc draw {prefix mode width} {
    foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
        catch {gui::set_display_controls $control visible false}
    }
    if {$mode eq ""} {
        save_image -width $width $prefix.png
        return
    }
    foreach check {setup hold} {
        gui::clear_timing_path
        gui::show_worst_path -$check
        foreach control {Nets/Signal Nets/Clock} {
            catch {gui::set_display_controls $control visible false}
        }
        save_image -width $width $prefix.$check.png
    }
}
gui::show [list draw $::env(PICTURE_PREFIX) $mode $::env(PICTURE_WIDTH)] false
