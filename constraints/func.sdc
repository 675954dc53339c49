# Jorunna-QPS functional mode

# Set the functional clocks
set clock_period 1000
set axi_clock_period 2000
set clock_setup_uncertainty 35.3
set axi_clock_setup_uncertainty 70.6

# Hold scan off
set test_mode_value 0
set scan_enable_value 0

source [file join [file dirname [info script]] common.sdc]

# Bound the core reset
# rst_n is asynchronous and feeds only the first flop of its two-flop synchronizer (test_mode is 0), so
# its route is bounded to one clk period to make the reset reach the synchronizer within a cycle.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk, and the synchronizer absorbs an early change.
set_false_path -hold -from [get_ports rst_n]

# Bound the register block reset
# axi_rst_n is asynchronous and feeds only the first flop of its own synchronizer, bounded to one
# axi_clk period for the same reason.
set_max_delay $axi_clock_period -ignore_clock_latency -from [get_ports axi_rst_n]
# An asynchronous input has no hold relation to axi_clk, and the synchronizer absorbs an early change.
set_false_path -hold -from [get_ports axi_rst_n]
