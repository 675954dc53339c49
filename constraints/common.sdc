# Jorunna-QPS clocks and ports

# Create the clocks
# axi_clk is divided from clk at its source and rises with every other clk edge, so both start at 0
# and every path between them is timed as an ordinary synchronous path.
create_clock -name clk -period $clock_period -waveform [list 0 [expr {$clock_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_clock_period -waveform [list 0 [expr {$axi_clock_period / 2.0}]] [get_ports axi_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set clock uncertainty
set_clock_uncertainty -setup $clock_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $axi_clock_setup_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Derate cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories further
# The memory macros have a typical view only, so their delays carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Hold the test pins
# test_mode and scan_en are static in every mode, at the values that each mode file sets.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_enable_value [get_ports scan_en]

# Hold the BIST select where the mode sets it
if {[info exists bist_select_value]} {
  # bist_en is a register, static for a whole March, and its QN pin carries the inverse.
  set_case_analysis [expr {1 - $bist_select_value}] [get_pins {u_mbist.bist_en$_DFFE_PP_/QN}]
  # Forget the select, so that a mode read after this one in the same session leaves it free.
  unset bist_select_value
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Descriptor port
set descriptor_inputs [get_ports {db_valid db_conn[*] db_desc[*]}]
set_input_delay {*}$outside -max 470 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 470 [get_ports db_ready]
set_output_delay {*}$outside -min 0 [get_ports db_ready]

# Grant ports
set grant_inputs [get_ports {gnt*_ready}]
set grant_outputs [get_ports {gnt*_valid gnt*_data[*]}]
set_input_delay {*}$outside -max 640 $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs
set_output_delay {*}$outside -max 640 $grant_outputs
set_output_delay {*}$outside -min 0 $grant_outputs

# Completion ports
set completion_inputs [get_ports {cpl*_valid cpl*_data[*]}]
set_input_delay {*}$outside -max 590 $completion_inputs
set_input_delay {*}$outside -min 0 $completion_inputs

# Register block ports
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 1060 $register_inputs
set_input_delay {*}$axi_outside -min 0 $register_inputs
set_output_delay {*}$axi_outside -max 1060 $register_outputs
set_output_delay {*}$axi_outside -min 0 $register_outputs

# Scan ports
# Scan data moves only in shift, but the scan flops' SI setup holds whatever scan_en is, so every mode
# times these pins. The tester's pads and the chip's route take 30% of each clk cycle (3 ns of the 10 ns
# shift cycle), which leaves a chain end placed near the west edge most of the cycle at 850 MHz too.
set scan_budget [expr {0.3 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
