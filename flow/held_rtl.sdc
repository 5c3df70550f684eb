# Held test mode registers before mapping

# Release 1.1's registers that hold test mode after its end are 0 in
# functional operation, as eco/scan_exit/opn_eco.sdc states for the netlist.
# Synthesis sees them before mapping, by the names of the RTL, where they
# hold their value true on Q.
set held_mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set held_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set held_mode $::env(SIGNOFF_MODE)
}
if {$held_mode eq "func"} {
    set held_pins [get_pins {u_core_reset/held*/Q u_core_reset/after*/Q u_ctl/u_ctl_reset/held*/Q
        u_ctl/u_ctl_reset/after*/Q}]
    if {[llength $held_pins] != 4} {
        error "held_rtl.sdc: found [llength $held_pins] of the 4 held test mode registers"
    }
    set_case_analysis 0 $held_pins

    # With test mode and the held registers at 0, the term that quiets the
    # control outputs is 0, so the control reset pin reaches no output.
    # Synthesis does not carry case values through logic, and the pin's
    # bound of one core period against the outputs' 4 ns budget would miss
    # by about 3 ns and make it give up on the control clock.
    set_false_path -from [get_ports ctl_rst_n] -to [get_ports {ctl_ack ctl_err ctl_irq}]
}
