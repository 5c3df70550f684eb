# Layout picture

# Read the layout that PICTURE_DEF names
source flow/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the grid and the rows, in a hidden window
gui::show [list apply {{path} {
    foreach control {Nets/Power Nets/Ground} {
        catch {gui::set_display_controls $control visible false}
    }
    save_image -width 1800 $path
}} $::env(PICTURE_PNG)] false
if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "picture: no image written"
    exit 1
}
