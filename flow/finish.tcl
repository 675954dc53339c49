# Final database, netlist and parasitics

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set sdc_dir $::env(SDC_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]

# Write the layout and the netlist
# The netlist leaves out fill, decap and tap cells, which have no logic.
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/jorunna_qps.v
puts "final: wrote $out_dir/jorunna_qps.def and jorunna_qps.v"

# Read the modes with the built tree
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
define_mode_scenes
set_mode func
source $platform_dir/setRC.tcl

# Extract and write the parasitics
# The kit has one set of extraction rules, so this one SPEF serves the slow and the fast corner.
set start [clock seconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/jorunna_qps.spef
read_spef $out_dir/jorunna_qps.spef
puts "final: wrote $out_dir/jorunna_qps.spef in [expr {[clock seconds] - $start}] s"

# Report the final timing
report_stage_timing final "on extracted wires"
report_clock_trees final
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_port_buffers final
puts "final: done in [expr {[clock seconds] - $stage_start}] s"
