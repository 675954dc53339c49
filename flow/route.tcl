# Routing

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set sdc_dir $::env(SDC_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]

# Read the modes with the built tree
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
define_mode_scenes
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use

# Route globally
# Signals use M2 to M7 and M8 and M9 carry power only. Clocks stay on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the metal revision field to M2 and M3
# A metal-only change moves each bit's net from one tie cell to the other, and the masks that it
# changes are those of the layers that either wiring uses.
source [file dirname [info script]]/metal_field.tcl
source $::env(NET_LAYERS)
set field_nets [metal_field_nets $block]
hold_net_layers $field_nets M2 M3
puts "route: [llength $field_nets] metal revision nets held to M2 and M3"
set start [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
  puts "route: global route left overflow, see $out_dir/congestion.rpt"
  puts "route: $message"
  exit 1
}
puts "route: global route took [expr {[clock seconds] - $start}] s, no overflow"

# Judge timing on the global routes
estimate_parasitics -global_routing
report_stage_timing route "at global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10

# Free the root net of the scan enable tree
# The tree is kept from repair, but its root buffer stands at the west pin and drives the trunk
# buffers across the whole die; only the global routes show the slew at their inputs. The root net
# and its trunk buffers are freed for the repair below and kept again after it.
set scan_root_driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]] 0]
set scan_root_net [$block findNet [get_name [get_nets -of_objects [get_pins -of_objects $scan_root_driver -filter "direction == output"]]]]
set scan_trunks [lmap iterm [$scan_root_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
$scan_root_net setDoNotTouch 0
foreach inst $scan_trunks {
  $inst setDoNotTouch 0
}
puts "route: freed [$scan_root_net getName] and [llength $scan_trunks] scan enable trunk buffers for repair"

# Repair on the global routes
# Repairs move cells, so their routes are updated in one incremental pass.
set start [clock seconds]
global_route -start_incremental
repair_design
$scan_root_net setDoNotTouch 1
foreach inst $scan_trunks {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 5
repair_hold

detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt} message]} {
  puts "route: global route left overflow after repair, see $out_dir/congestion_repair.rpt"
  puts "route: $message"
  exit 1
}
puts "route: repair on global routes took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage_timing route "after repair on global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10

# Repair antennas where the kit has rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas
} else {
  puts "route: the technology has no antenna rules, no antenna repair"
}

# Fill the rows ahead of detailed routing
# The router then sees the decaps' shapes, so no fill cell can break spacing to a routed wire.
# A gap takes fill of its neighbours' implant, so all three thresholds are offered.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route in detail
set start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/drc.rpt -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Save the routed design
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/jorunna_qps.v
puts "route: wrote $out_dir/jorunna_qps.odb"

# Time the extracted layout
# Extraction fills the database's parasitics; timing takes them from the SPEF read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/jorunna_qps.spef
read_spef $out_dir/jorunna_qps.spef
report_stage_timing route "on extracted wires"
report_clock_trees route
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_port_buffers route
puts "route: done in [expr {[clock seconds] - $stage_start}] s"
