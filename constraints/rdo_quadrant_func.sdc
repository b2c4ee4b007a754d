# Quadrant partition, functional mode

# Main clock, 75 MHz
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en low where sign-off asks for it
# Sign-off's functional mode sets scan_enable_case to 0. The flow reads this file with scan_en
# free, so that the shift paths get their hold repair too.
if {[info exists ::scan_enable_case]} {
    set_case_analysis $::scan_enable_case [get_ports scan_en]
}

source [file join [file dirname [info script]] rdo_quadrant_ports.tcl]
source [file join [file dirname [info script]] derates.tcl]

# Measure budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Column-group ports
set_input_delay {*}$outside -max 5.5 [get_ports {col_valid[*] col_addr[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {col_valid[*] col_addr[*]}]
set_output_delay {*}$outside -max 5.5 [get_ports {col_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {col_ready[*]}]

# Timestamp, masks and the synchronized reset from the top
# The timestamp crosses up to 1.8 mm from the timebase in the middle gap, and
# reaches the outer partitions up to 4.5 ns after the mean clock arrival. The
# reset's buffer tree reaches them after up to 7.0 ns, at asynchronous pins only.
set_input_delay {*}$outside -max 5.0 [get_ports {ts[*]}]
set_input_delay {*}$outside -max 3.0 [get_ports {col_mask[*]}]
set_input_delay {*}$outside -max 7.5 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {ts[*] col_mask[*] rst_n}]

# Hit words to the top's bin writer
set_output_delay {*}$outside -max 2.5 [get_ports {hit_valid hit_word[*] hit_bin[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_word[*] hit_bin[*]}]

# Scan ports, 55% of the period
set scan_delay [expr {0.55 * 13.333}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {![info exists ::scan_enable_case]} {
    set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
