# Jorunna-QPS scan shift mode

# Set the shift clocks
# The tester drives both clocks at 100 MHz in phase during shift.
set clock_period 10000
set axi_clock_period 10000
set clock_setup_uncertainty 300
set axi_clock_setup_uncertainty 300

# Hold scan on
set test_mode_value 1
set scan_enable_value 1

source [file join [file dirname [info script]] common.sdc]

# Time the resets from the tester
# In test mode the raw reset pins replace the synchronized resets, and the tester drives them as
# synchronous inputs with the scan pins' budget.
set_input_delay {*}$outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max $scan_budget [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
