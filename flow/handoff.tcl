# Hand-off views

source [file dirname [info script]]/views.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set sdc_dir $::env(SDC_DIR)
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir

# Timing model of one mode at one corner
if {$view eq "liberty"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if {$mode ni {func shift mbist} || $corner ni {slow fast}} {
    error "handoff: no timing model for mode '$mode' at corner '$corner'"
  }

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
  source $platform_dir/setRC.tcl
  read_spef $::env(SPEF)

  # Copy the constraints without driving cells
  # A driving cell's delay would be counted into every arc of the timing model. Each model has its
  # own copy, so that models written side by side never share one.
  set sdc_copy $work_dir/sdc_${mode}_$corner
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

  # Time the final layout in this mode
  set ::clock_tree_built 1
  read_sdc $sdc_copy/$mode.sdc

  # Time each input of a gate alone, as the sign-off does
  # The setting is the router's own, so it is kept with the tools.
  source $::env(TIMER_SETTINGS)

  # Limit the load on the outputs
  # The model writer spreads each output's load table up to the limit, the driver's 184 fF unless
  # the design sets one, which leaves few points near the 10 fF that the block is closed with.
  # 15 fF keeps them close, and each output of the model carries it as its limit.
  set_max_capacitance 15 [current_design]

  # Write the timing model
  set lib_file $out_dir/jorunna_qps_${mode}_$corner.lib
  write_timing_model -library_name jorunna_qps_${mode}_$corner -cell_name jorunna_qps $lib_file
  puts "handoff: wrote $lib_file"
}

# Constraints of one mode, with every value resolved
if {$view eq "sdc"} {
  set mode $::env(MODE)

  # Read both corners, one scene each
  # The reference pin of each port budget is then the register nearest the mean arrival at both.
  set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
  foreach lib [concat $slow_libs $fast_libs] {
    if {![info exists read_libs($lib)]} {
      read_liberty $lib
      set read_libs($lib) 1
    }
  }
  read_db $::env(IN_DB)
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  source $platform_dir/setRC.tcl
  read_spef $::env(SPEF)

  # Read the mode's constraints on the built tree
  set ::clock_tree_built 1
  read_sdc -mode $mode $sdc_dir/$mode.sdc

  # Write them back as plain commands
  set sdc_file $out_dir/jorunna_qps_$mode.sdc
  write_sdc -mode $mode -no_timestamp $sdc_file

  # Check that the file stands alone
  # Integration reads it without the sign-off helper that the source constraints call.
  set input [open $sdc_file]
  set text [read $input]
  close $input
  set sourced [regexp -all -line {^\s*source\s} $text]
  set helper [regexp -all {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]
  set budgets [regexp -all -line {^set_(input|output)_delay } $text]
  puts "handoff: $sdc_file has $budgets port delays, $sourced source lines, $helper helper references"
  if {$sourced || $helper || !$budgets} {
    file delete $sdc_file
    error "handoff: $sdc_file does not stand alone or has no port delays"
  }
  puts "handoff: wrote $sdc_file"
}

# Abstract of the layout
if {$view eq "abstract"} {
  read_db $::env(IN_DB)
  set lef_file $out_dir/jorunna_qps.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Free the notch in the obstructions
  # Each occupied layer is written as one rectangle over the whole bounding box, which would
  # block the notch that the DMA block's descriptor cache takes. The outline replaces it.
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set box [$block getDieArea]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set whole [lmap value [list 0 0 [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] {
    expr {double($value) / $units}
  }]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend outline [expr {double([lindex $point 0] - $x0) / $units}] [expr {double([lindex $point 1] - $y0) / $units}]
  }
  set input [open $lef_file]
  set lines [split [read $input] \n]
  close $input
  set output [open $lef_file w]
  set in_obstruction 0
  set replaced 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$words eq "END"} {
      set in_obstruction 0
    }
    set corners {}
    if {$in_obstruction && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> ax ay bx by]} {
      set corners [lmap a [list $ax $ay $bx $by] b $whole {expr {abs($a - $b) < 1e-6}}]
    }
    if {$corners eq {1 1 1 1}} {
      puts $output "     POLYGON  [join $outline { }] ;"
      incr replaced
    } else {
      puts $output $line
    }
  }
  close $output
  puts "handoff: wrote $lef_file, $replaced obstructions cut to the outline of [expr {[llength $outline] / 2}] corners"
}
