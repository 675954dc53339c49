# Slack of every endpoint

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc fail {message} {
  puts "endpoint_slack: $message"
  puts "endpoint_slack: FAIL"
  exit 1
}

foreach name {PLATFORM_DIR NETLIST SPEF CORNER MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc $project/constraints/$::env(MODE).sdc
foreach path [list $::env(NETLIST) $::env(SPEF) $sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Read one corner and one mode
source $project/flow/views.tcl
set view [dict get {slow _SS_ fast _FF_} $::env(CORNER)]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $view] $lib]
}
read_verilog $::env(NETLIST)
link_design jorunna_qps
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)
puts "endpoint_slack: $::env(CORNER) corner, mode $::env(MODE), read $::env(NETLIST)"

# List the data pins of registers and macros, the clock-gate enables and the outputs
set endpoints [concat [all_registers -data_pins] [get_pins -hierarchical */ENA] [all_outputs]]
set handle [open $::env(OUT) w]
puts $handle "endpoint\tsetup_ps\thold_ps"
set count 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set setup_ps [expr {[string is double -strict $setup] && abs($setup) < 1e20 ? [format %.2f $setup] : "none"}]
  set hold_ps [expr {[string is double -strict $hold] && abs($hold) < 1e20 ? [format %.2f $hold] : "none"}]
  puts $handle "$name\t$setup_ps\t$hold_ps"
  incr count
}
close $handle
if {$count == 0} {
  fail "no endpoint found"
}
puts "endpoint_slack: $count endpoints written to $::env(OUT)"
