# Operand network constraints

# Select the mode that sign-off names, func by default
set mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "opn.sdc: unknown mode $mode"
}

# Select the speed grade that sign-off or the flow names, 1000 MHz by default
set grade 1000
if {[info exists ::OPN_GRADE] && $::OPN_GRADE ne ""} {
    set grade $::OPN_GRADE
} elseif {[info exists ::env(OPN_GRADE)] && $::env(OPN_GRADE) ne ""} {
    set grade $::env(OPN_GRADE)
}

# Core period, port budgets and crossing bounds of each grade, in ps. The
# 1200 MHz grade keeps the budgets' share of the cycle, except on the ring,
# where the 300 ps link between arrays does not scale with the clock and
# leaves (833 - 300) / 2 ps on each side of the station register.
switch -- $grade {
    1000 {
        set func_period 1000
        set func_result_delay 400
        set func_operand_delay 450
        set func_ring_delay 650
    }
    1200 {
        set func_period 833
        set func_result_delay 333.2
        set func_operand_delay 374.9
        set func_ring_delay 566.5
    }
    default {
        error "opn.sdc: unknown grade $grade"
    }
}

# Clocks
if {$mode eq "func"} {
    set core_period $func_period
    set control_period 10000
} else {
    set core_period 10000
    set control_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Test pins
if {$mode eq "func"} {
    # Functional operation: scan muxes pass data
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: resets come through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift leaves scan_en free, so that its paths to the scan muxes and
    # clock gates are timed at the shift period against its port budget.
    # Scan shift: reset pins bypass their synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # The test protocol holds both resets inactive through shift, so their
    # direct paths to the register reset pins carry no transition to time
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports ctl_rst_n]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports ring_out_*]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Core clock interfaces
set result_ports [get_ports {res_c* seq_start}]
set operand_ports [get_ports opd_c*]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
if {$mode eq "func"} {
    set result_delay $func_result_delay
    set operand_delay $func_operand_delay
    set ring_delay $func_ring_delay
} else {
    set result_delay [expr {0.4 * $core_period}]
    set operand_delay [expr {0.4 * $core_period}]
    set ring_delay [expr {0.4 * $core_period}]
}
set_input_delay -max $result_delay {*}$core $result_ports
set_input_delay -min 0 {*}$core $result_ports
set_output_delay -max $operand_delay {*}$core $operand_ports
set_output_delay -min 0 {*}$core $operand_ports
set_input_delay -max $ring_delay {*}$core $ring_inputs
set_input_delay -min 0 {*}$core $ring_inputs
set_output_delay -max $ring_delay {*}$core $ring_outputs
set_output_delay -min 0 {*}$core $ring_outputs

# Control port interface
set control_inputs [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set control_outputs [get_ports {ctl_ack ctl_err ctl_rdata* ctl_irq}]
if {$mode eq "func"} {
    set control_delay 4000
} else {
    set control_delay [expr {0.4 * $control_period}]
}
set_input_delay -max $control_delay {*}$control $control_inputs
set_input_delay -min 0 {*}$control $control_inputs
set_output_delay -max $control_delay {*}$control $control_outputs
set_output_delay -min 0 {*}$control $control_outputs

# Scan and test pins, chains 0 to 14 on clk and chain 15 on ctl_clk
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_en test_mode}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set core_test_delay [expr {0.4 * $core_period}]
set control_test_delay [expr {0.4 * $control_period}]
set_input_delay -max $core_test_delay {*}$core $core_test_inputs
set_input_delay -min 0 {*}$core $core_test_inputs
set_output_delay -max $core_test_delay {*}$core $core_test_outputs
set_output_delay -min 0 {*}$core $core_test_outputs
set_input_delay -max $control_test_delay {*}$control [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$control [get_ports {scan_in[15]}]
set_output_delay -max $control_test_delay {*}$control [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$control [get_ports {scan_out[15]}]

# Resets, timed in functional operation only
if {$mode eq "func"} {
    set_input_delay -max 0 {*}$core [get_ports rst_n]
    set_input_delay -min 0 {*}$core [get_ports rst_n]
    set_input_delay -max 0 {*}$control [get_ports ctl_rst_n]
    set_input_delay -min 0 {*}$control [get_ports ctl_rst_n]

    # The core reset is asynchronous and enters through two-flop synchronizers.
    # Bound its wire to their first stage at one core period.
    set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
    # Hold is not defined for an asynchronous reset pin
    set_false_path -hold -from [get_ports rst_n]

    # The control reset is asynchronous and enters synchronizers in both domains.
    # Bound it like the core reset, which also covers its crossing into clk.
    set_max_delay $func_period -ignore_clock_latency -from [get_ports ctl_rst_n]
    # Hold is not defined for an asynchronous reset pin
    set_false_path -hold -from [get_ports ctl_rst_n]
}

# Clock domain crossings
# Request, acknowledge and held data cross through opn_sync: bound the data at one core period.
# In scan shift the bound also takes scan_en, whose budget counts from clk, to the ctl_clk registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
# Responses and status flags cross back through opn_sync: bound them at one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
