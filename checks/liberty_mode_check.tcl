# Port timing of one mode and corner

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc fail {message} {
  puts "liberty_mode_check: $message"
  puts "liberty_mode_check: FAIL"
  exit 1
}

foreach name {PLATFORM_DIR THREADS IN_DB SPEF MODE CORNER LOAD WORK_DIR OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift mbist} || $corner ni {slow fast}} {
  fail "no mode '$mode' at corner '$corner'"
}
foreach path [list $::env(IN_DB) $::env(SPEF) $project/constraints/$mode.sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Copy the constraints without driving cells, port delays and reset bounds
# The timing model is written without driving cells, and this session sets a zero delay on each
# port against each clock in turn. The model gives each reset a setup arc against its clock's
# latency, not the latency-free bound of set_max_delay, so the copy times the resets that way too.
set sdc_copy $::env(WORK_DIR)/sdc_${mode}_$corner
file mkdir $sdc_copy
foreach file [glob $project/constraints/*.sdc] {
  set input [open $file]
  set output [open $sdc_copy/[file tail $file] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_max_delay)\s} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Read one corner and one mode
source $project/flow/views.tcl
set_thread_count $::env(THREADS)
set view [dict get {slow _SS_ fast _FF_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $view] $lib]
}
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_copy/$mode.sdc
puts "liberty_mode_check: $corner corner, mode $mode, read $::env(IN_DB)"

# Time without clock uncertainty
# The model leaves the uncertainty to the chip, whose own constraints set it.
set_clock_uncertainty 0 [all_clocks]

# Load the outputs as the comparison reads the model
set_load $::env(LOAD) [all_outputs]

# List the clocks and the data ports
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# Open the figures
set handle [open $::env(OUT).part w]
puts $handle "kind\tport\trelated\tfrom_edge\tto_edge\tvalue_ps"
set rows 0

# Write one figure from a port's slack
# The figure is the period less the slack, or the slack itself, or the slack negated. A port that
# no path reaches holds the timer's infinity, or a slack of exactly zero if it is unconnected or
# held constant, and gives no figure.
proc put_slack {kind port related edge period sign} {
  set delay [dict get {setup max hold min late max early min} $kind]
  set slack [get_property $port slack_${delay}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return
  }
  if {$slack == 0} {
    if {$kind in {setup hold}} {
      set ends [find_timing_paths -${edge}_from $port -to [get_clocks $related] -path_delay $delay]
    } else {
      set ends [find_timing_paths -from [get_clocks $related] -${edge}_to $port -path_delay $delay]
    }
    if {![llength $ends]} {
      return
    }
  }
  set value [expr {$period + $sign * $slack}]
  set from [expr {$kind in {setup hold} ? $edge : "-"}]
  set to [expr {$kind in {setup hold} ? "-" : $edge}]
  puts $::handle [format "%s\t%s\t%s\t%s\t%s\t%.3f" $kind [get_full_name $port] $related $from $to $value]
  incr ::rows
}

# Measure setup and hold at each input
# Each input has a zero delay against one clock, and paths to the other clock are cut. With no
# uncertainty, an input's setup slack is the period less its setup requirement and its hold slack
# is its hold requirement negated.
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set others [lsearch -all -inline -not -exact $clocks $clock]
  set_input_delay 0 -clock $clock $data_inputs
  if {[llength $others]} {
    set_false_path -to [get_clocks $others]
  }
  foreach port $data_inputs {
    foreach edge {rise fall} {
      put_slack setup $port $clock $edge $period -1
      put_slack hold $port $clock $edge 0 -1
    }
  }
  unset_input_delay -clock $clock $data_inputs
  if {[llength $others]} {
    unset_path_exceptions -to [get_clocks $others]
  }
  puts "liberty_mode_check: setup and hold of [llength $data_inputs] inputs against $clock measured"
}

# Measure delays without derating
# The model's delay arcs carry no derate, because the chip derates them as cell delays, while its
# setup and hold figures keep the block's own.
unset_timing_derate

# Measure the clock to each output
# With a zero output delay the late arrival is the period less the setup slack, and the early
# arrival is the hold slack.
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set others [lsearch -all -inline -not -exact $clocks $clock]
  set_output_delay 0 -clock $clock $outputs
  if {[llength $others]} {
    set_false_path -from [get_clocks $others]
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      put_slack late $port $clock $edge $period -1
      put_slack early $port $clock $edge 0 1
    }
  }
  unset_output_delay -clock $clock $outputs
  if {[llength $others]} {
    unset_path_exceptions -from [get_clocks $others]
  }
  puts "liberty_mode_check: clock to output of [llength $outputs] outputs from $clock measured"
}

# Measure paths from inputs straight to outputs
set clock [lindex $clocks 0]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $outputs
foreach {kind delay} {late max early min} {
  foreach from_edge {rise fall} {
    foreach to_edge {rise fall} {
      foreach end [find_timing_paths -${from_edge}_from $data_inputs -${to_edge}_to $outputs -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count [llength $data_inputs]] {
        set start [get_full_name [get_property $end startpoint]]
        set port [get_full_name [get_property $end endpoint]]
        set value [get_property [lindex [get_property $end points] end] arrival]
        set key "$kind $start $port $from_edge $to_edge"
        if {![info exists worst($key)] || ($delay eq "max" ? $value > $worst($key) : $value < $worst($key))} {
          set worst($key) $value
        }
      }
    }
  }
}
foreach key [lsort [array names worst]] {
  lassign $key kind start port from_edge to_edge
  puts $handle [format "through_%s\t%s\t%s\t%s\t%s\t%.3f" $kind $port $start $from_edge $to_edge $worst($key)]
  incr rows
}
puts "liberty_mode_check: [array size worst] figures of paths from inputs straight to outputs measured"
close $handle

# Keep the figures only once complete
if {$rows == 0} {
  fail "no port timing found"
}
file rename -force $::env(OUT).part $::env(OUT)
puts "liberty_mode_check: $rows figures written to $::env(OUT)"
exit 0
