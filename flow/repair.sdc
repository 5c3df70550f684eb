# Constraints for the layout's own repair

# Time the functional mode with scan_en and test_mode left free, so that hold
# repair also sees the scan shift paths and the reset bypass, which sign-off
# times in its shift mode
set ::SIGNOFF_MODE func
if {[info exists ::sdc_file]} {
    source $::sdc_file
} else {
    source flow/opn.sdc
}
unset_case_analysis [get_ports {scan_en test_mode}]

# Both pins are static in functional operation. Sign-off times the setup of
# scan_en in scan shift, and test_mode is held in each mode, so setup from
# them is left out here
set_false_path -setup -from [get_ports {scan_en test_mode}]
