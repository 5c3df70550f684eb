# Constraints that the scan exit change adds to flow/opn.sdc

# Select the mode as flow/opn.sdc does
set eco_mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set eco_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set eco_mode $::env(SIGNOFF_MODE)
}

# Functional operation: test_mode is 0, and so are the registers that hold
# it after it ends (held and after in each reset synchronizer). From the
# first reset on they stay 0, which the bench asserts in every run, so the
# resets come through their synchronizers as in release 1.0. The registers
# hold their value inverted on QN. In the routed netlist they are spare
# flops, found by the nets that the change named after them; in the
# synthesized netlist, by their own names.
if {$eco_mode eq "func"} {
    set eco_held_pins {}
    foreach net [get_nets -quiet {eco_scan_exit_q_*_held eco_scan_exit_q_*_after}] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                lappend eco_held_pins $pin
            }
        }
    }
    foreach pattern {u_core_reset.held* u_core_reset.after* u_ctl.u_ctl_reset.held* u_ctl.u_ctl_reset.after*} {
        foreach pin [get_pins -quiet $pattern/QN] {
            lappend eco_held_pins $pin
        }
    }
    if {[llength $eco_held_pins] != 4} {
        error "opn_eco.sdc: found [llength $eco_held_pins] of the 4 held test mode registers"
    }
    set_case_analysis 1 $eco_held_pins
}
