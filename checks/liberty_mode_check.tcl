# Port timing of one mode and corner

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc fail {message} {
  puts "liberty_mode_check: $message"
  puts "liberty_mode_check: FAIL"
  exit 1
}

foreach name {PLATFORM_DIR THREADS IN_DB SPEF MODE CORNER LOAD WORK_DIR OUT TIMER_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift mbist} || $corner ni {slow fast}} {
  fail "no mode '$mode' at corner '$corner'"
}
foreach path [list $::env(IN_DB) $::env(SPEF) $::env(TIMER_SETTINGS) $project/constraints/$mode.sdc] {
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

# Time each input of a gate alone, as the sign-off and the model do
source $::env(TIMER_SETTINGS)
puts "liberty_mode_check: $corner corner, mode $mode, read $::env(IN_DB), timer settings $::env(TIMER_SETTINGS)"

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

# Write one figure
proc put_figure {kind port related from_edge to_edge value} {
  puts $::handle [format "%s\t%s\t%s\t%s\t%s\t%.3f" $kind $port $related $from_edge $to_edge $value]
  incr ::rows
}

# Measure the minimum period of each clock
# The model's period keeps the mode's setup uncertainty and derates and leaves out the paths from
# and to ports, so it is taken here, before the uncertainty is cleared.
foreach clock $clocks {
  set period [sta::time_sta_ui [sta::find_clk_min_period [get_clocks $clock] 0]]
  if {![string is double -strict $period] || $period <= 0 || $period > 1e9} {
    fail "no minimum period for $clock ($period)"
  }
  foreach edge {rise fall} {
    put_figure min_period $clock $clock $edge - $period
  }
  puts [format "liberty_mode_check: %s minimum period %.3f ps" $clock $period]
}

# Measure the pulse width of each clock at its port
# The model refers the check at each register and clock gate to the port: the requirement plus the
# late delay of the opening edge less the early delay of the closing edge, derated and without
# reconvergence credit. Every check is listed, because that credit leaves the report's slack order
# unlike the order at the port. A pulse is named by its opening edge at the port, as in the model.
set pulse_report $::env(WORK_DIR)/pulse_width_${mode}_$corner.rpt
report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 4 > $pulse_report
set input [open $pulse_report]
set report_lines [split [read $input] \n]
close $input
file delete $pulse_report

# Read each check and keep the widest per clock and edge
set pulse_checks 0
set check {}
foreach line $report_lines {
  if {[regexp {^Pin: (\S+)} $line -> pin]} {
    set check [dict create pin $pin edges {} crpr 0]
  } elseif {[regexp {^\s*\S+\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
    dict lappend check edges [list $clock $edge $time]
  } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock reconvergence pessimism} $line -> crpr]} {
    dict set check crpr $crpr
  } elseif {[regexp {^\s*(\S+)\s+(open|close) edge arrival time} $line -> arrival side]} {
    dict set check $side $arrival
  } elseif {[regexp {^\s*(\S+)\s+required pulse width \((high|low)\)} $line -> required level]} {
    if {![dict exists $check open] || ![dict exists $check close] || [llength [dict get $check edges]] != 2} {
      fail "cannot read the pulse-width check of [dict get $check pin] in $pulse_report"
    }
    lassign [dict get $check edges] opening closing
    lassign $opening clock edge open_time
    if {[lindex $closing 0] ne $clock} {
      fail "pulse-width check of [dict get $check pin] opens on $clock and closes on [lindex $closing 0]"
    }
    set width [expr {$required + ([dict get $check open] - $open_time)
                     - ([dict get $check close] - [dict get $check crpr] - [lindex $closing 2])}]
    set key $clock,$edge
    if {![info exists pulse($key)] || $width > $pulse($key)} {
      set pulse($key) $width
      set pulse_pin($key) [dict get $check pin]
    }
    incr pulse_checks
  }
}
foreach clock $clocks {
  foreach edge {rise fall} {
    if {![info exists pulse($clock,$edge)]} {
      fail "no pulse-width check opens on the $edge edge of $clock"
    }
    put_figure min_pulse_width $clock $clock $edge - $pulse($clock,$edge)
    puts [format "liberty_mode_check: %s %s pulse width %.3f ps, set by %s" $clock \
      [dict get {rise high fall low} $edge] $pulse($clock,$edge) $pulse_pin($clock,$edge)]
  }
}
puts "liberty_mode_check: $pulse_checks pulse-width checks read"

# Time without clock uncertainty
# The model leaves the uncertainty to the chip, whose own constraints set it.
set_clock_uncertainty 0 [all_clocks]

# Load the outputs as the comparison reads the model
set_load $::env(LOAD) [all_outputs]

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
  put_figure $kind [get_full_name $port] $related $from $to $value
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

# Measure the clock latency at the register clock pins
# The model's clock tree paths take the clock pins of the registers and macros without derates, and
# leave out the clock gates, which sit higher in the tree. The spare flops have no clock.
foreach clock $clocks {
  lassign [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}] edge_time($clock,rise) \
    edge_time($clock,fall)
  foreach edge {rise fall} {
    set earliest($clock,$edge) {}
    set latest($clock,$edge) {}
  }
}

# Take the earliest and latest arrival of each edge
set sinks 0
foreach pin [all_registers -clock_pins] {
  set pin_clocks [get_property $pin clocks]
  if {![llength $pin_clocks]} {
    continue
  }
  if {[llength $pin_clocks] > 1} {
    fail "[get_full_name $pin] is reached by more than one clock"
  }
  set clock [get_name [lindex $pin_clocks 0]]
  foreach edge {rise fall} {
    set early [expr {[get_property $pin arrival_min_$edge] - $edge_time($clock,$edge)}]
    set late [expr {[get_property $pin arrival_max_$edge] - $edge_time($clock,$edge)}]
    if {$earliest($clock,$edge) eq "" || $early < [lindex $earliest($clock,$edge) 0]} {
      set earliest($clock,$edge) [list $early [get_full_name $pin]]
    }
    if {$latest($clock,$edge) eq "" || $late > [lindex $latest($clock,$edge) 0]} {
      set latest($clock,$edge) [list $late [get_full_name $pin]]
    }
  }
  incr sinks
}
foreach clock $clocks {
  foreach edge {rise fall} {
    if {$earliest($clock,$edge) eq ""} {
      fail "no register clock pin of $clock"
    }
    put_figure clock_tree_min $clock $clock $edge $edge [lindex $earliest($clock,$edge) 0]
    put_figure clock_tree_max $clock $clock $edge $edge [lindex $latest($clock,$edge) 0]
    puts [format "liberty_mode_check: %s %s latency %.3f ps at %s to %.3f ps at %s" $clock $edge \
      {*}$earliest($clock,$edge) {*}$latest($clock,$edge)]
  }
}
puts "liberty_mode_check: clock latency at $sinks register clock pins measured"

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
