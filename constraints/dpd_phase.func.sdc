# Phase partition, functional mode

# Clocks
create_clock -name clk_f -period 904.22 [get_ports clk_f]
create_clock -name clk_h -period 1808.44 [get_ports clk_h]
create_clock -name clk_q -period 3616.88 [get_ports clk_q]
set_clock_uncertainty -setup 30 [get_clocks clk_f]
set_clock_uncertainty -setup 55 [get_clocks clk_h]
set_clock_uncertainty -setup 110 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks {clk_f clk_h clk_q}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en low, because this mode never shifts. The layout flow sets
# scan_enable_free to keep it switching, so that shift paths get hold repair.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl
set fast [at_mean_arrival clk_f]
set half [at_mean_arrival clk_h]
set quarter [at_mean_arrival clk_q]

# Samples
set_input_delay {*}$half -min 0 [get_ports {in_data* in_valid}]
set_input_delay {*}$half -max 1470 [get_ports {in_data* in_valid}]

# Ring
set_input_delay {*}$fast -min -10 [get_ports ring_in_*]
set_input_delay {*}$fast -max 180 [get_ports ring_in_*]
set_output_delay {*}$fast -min -40 [get_ports ring_out_*]
set_output_delay {*}$fast -max 650 [get_ports ring_out_*]

# Branch outputs
set_output_delay {*}$fast -min -35 [get_ports out_*]
set_output_delay {*}$fast -max 710 [get_ports out_*]

# Coefficients
set_input_delay {*}$quarter -min 40 [get_ports coef_*]
set_input_delay {*}$quarter -max 1800 [get_ports coef_*]

# Control and resets
set_input_delay {*}$fast -min 40 [get_ports {ctl_take* rst_f}]
set_input_delay {*}$fast -min 30 [get_ports ctl_swap_*]
set_input_delay {*}$fast -max 440 [get_ports ctl_take*]
set_input_delay {*}$fast -max 520 [get_ports ctl_swap_*]
set_input_delay {*}$fast -max 405 [get_ports rst_f]
set_input_delay {*}$half -min 0 [get_ports rst_h]
set_input_delay {*}$half -max 1200 [get_ports rst_h]
set_input_delay {*}$quarter -min 50 [get_ports rst_q]
set_input_delay {*}$quarter -max 1800 [get_ports rst_q]

# Scan chains
set_input_delay {*}$fast -min 0 [get_ports scan_in*]
set_input_delay {*}$fast -max 600 [get_ports scan_in*]
set_output_delay {*}$fast -min 0 [get_ports scan_out*]
set_output_delay {*}$fast -max 600 [get_ports scan_out*]
if {[info exists ::scan_enable_free]} {
    set_input_delay {*}$fast -min 0 [get_ports scan_en]
    set_input_delay {*}$fast -max 300 [get_ports scan_en]
}
