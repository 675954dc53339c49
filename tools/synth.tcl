# Jorunna-QPS synthesis for gatesyn

# Read the settings from make
set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_DIR)
set sources $::env(SYNTH_SOURCES)
set sdc_file $::env(SYNTH_SDC)
set grant_fifo_depth $::env(GRANT_FIFO_DEPTH)
set library_dir $::env(ASAP7_LIB_DIR)
puts "synthesis: $top, GRANT_FIFO_DEPTH $grant_fifo_depth, into $output_dir"

# Pin the thread count so that runs repeat
set_thread_count 4

# Read the slow-corner cells, LVT and SLVT
# The first file sets the units (ps, fF). The macros come last, since their files are in ns and pF.
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend liberty_files [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  lappend liberty_files $library_dir/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}

# Bar cells
# Flip-flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) and latches are barred, because
# every register is swapped for a scan flop after the floorplan. The scan flops themselves come in then.
# The platform's fractional-drive cells stay out to ease routing, and no clock gate is inferred.
# The full adder stays out because laypnr's write_timing_model drops its arc from CON to SN, so a
# port path through one came out 3 ps short in the Liberty model (gnt6_ready at 1 GHz).
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *SDF* *x1p*_ASAP7* *xp*_ASAP7* *FAx1_ASAP7*}

# Read the design
read_rtl -top $top -parameter GRANT_FIFO_DEPTH=$grant_fifo_depth {*}$sources

# Keep registers by name and value
# Registers keep their names, are neither joined nor dropped when constant, and never store the
# complement, so that equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
file mkdir $output_dir
synthesize -stages $output_dir/stages

# Write the netlist, the library list and reports
write_netlist -flat $output_dir/$top.synth.v
set list [open $output_dir/liberty.txt w]
puts $list [join $liberty_files \n]
close $list
report_results > $output_dir/synth.results.txt
report_cell_usage -flat > $output_dir/synth.cells.txt
report_checks -path_count 10 > $output_dir/synth.paths.txt
puts "synthesis: wrote $output_dir/$top.synth.v"
