# Quadrant partition, scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en high for the whole shift
# The tester keeps every chain shifting in this mode, so the functional D inputs are never captured.
set_case_analysis 1 [get_ports scan_en]

# Hold the reset inactive during shift
# The top forces its synchronized reset high while scan_en is high, so rst_n never switches here.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] rdo_quadrant_ports.tcl]
source [file join [file dirname [info script]] derates.tcl]

# Measure budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep their functional budgets
set_input_delay {*}$outside -max 5.5 [get_ports {col_valid[*] col_addr[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {col_valid[*] col_addr[*]}]
set_output_delay {*}$outside -max 5.5 [get_ports {col_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {col_ready[*]}]
set_input_delay {*}$outside -max 5.0 [get_ports {ts[*]}]
set_input_delay {*}$outside -max 3.0 [get_ports {col_mask[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ts[*] col_mask[*]}]
set_output_delay {*}$outside -max 2.5 [get_ports {hit_valid hit_word[*] hit_bin[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_word[*] hit_bin[*]}]

# Scan ports, 55% of the period
set scan_delay [expr {0.55 * 40.0}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
