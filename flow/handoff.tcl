# Hand-off views

source [file dirname [info script]]/views.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set sdc_dir $::env(SDC_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read one corner alone
# With both corners in one session the fast view would take the slow clock-to-output.
if {$corner eq "slow"} {
  set libs $slow_libs
} else {
  set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Copy the constraints without driving cells
# A driving cell's delay would be counted into every arc of the timing model.
set sdc_copy $out_dir/sdc_$corner
file mkdir $sdc_copy
foreach file [glob $sdc_dir/*.sdc] {
  set input [open $file]
  set output [open $sdc_copy/[file tail $file] w]
  foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Time the final layout in the functional mode
set ::clock_tree_built 1
read_sdc $sdc_copy/func.sdc
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# Write the timing model of this corner
write_timing_model -library_name jorunna_qps_$corner -cell_name jorunna_qps $out_dir/jorunna_qps_$corner.lib
puts "handoff: wrote $out_dir/jorunna_qps_$corner.lib"

# Write the abstract and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/jorunna_qps.lef
  write_sdc -no_timestamp $out_dir/jorunna_qps.sdc
  puts "handoff: wrote $out_dir/jorunna_qps.lef and jorunna_qps.sdc"
}
