# Setup endpoints by class

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc fail {message} {
  puts "timing_map: $message"
  puts "timing_map: FAIL"
  exit 1
}

foreach name {PLATFORM_DIR MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc $project/constraints/$::env(MODE).sdc
if {![file exists $sdc]} {
  fail "missing $sdc"
}

# Read the slow corner and the layout
# A routed layout comes as its netlist and SPEF, a placed one as its database, timed on
# placement estimates with ideal clocks.
source $project/flow/views.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  if {![file exists $::env(DB)]} {
    fail "missing $::env(DB)"
  }
  read_db $::env(DB)
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set source "$::env(DB), placement estimates"
} else {
  foreach name {NETLIST SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      fail "$name is not set or missing"
    }
  }
  read_verilog $::env(NETLIST)
  link_design jorunna_qps
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(SPEF)
  set source "$::env(NETLIST) with $::env(SPEF)"
}
puts "timing_map: slow corner, mode $::env(MODE), $source"
puts "timing_map: clk period [get_property [get_clocks clk] period] ps"

# Name the class of a path from its start and end
# A path from a context table's read data, or from the address of that read, which the bypass
# compares with every pending copy, is the context bypass.
proc port_group {name} {
  foreach {pattern group} {db_* descriptor gnt* grant cpl* completion s_axi_* register scan_* scan *rst_n reset} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}
proc path_class {start end start_is_port end_is_port} {
  if {$start_is_port} {
    return "port input, [port_group $start]"
  }
  if {$end_is_port} {
    return "port output, [port_group $end]"
  }
  if {[regexp {u_enq_ctx\.u_macro|u_sched_ctx\.u_macro|^u_(sched|qm)\.read_conn} $start]} {
    return "context bypass"
  }
  if {[regexp {\.u_macro/} $start]} {
    return "macro read"
  }
  if {[regexp {\.u_macro/} $end]} {
    return "macro write"
  }
  if {[string match */ENA $end]} {
    return "clock gate enable"
  }
  if {[string match u_csr.* $end]} {
    return "register block"
  }
  return "rest"
}

# Take the worst path to every endpoint below the slack bound, 0 ps unless SLACK_MAX sets it
set slack_max 0
if {[info exists ::env(SLACK_MAX)] && $::env(SLACK_MAX) ne ""} {
  set slack_max $::env(SLACK_MAX)
}
puts "timing_map: endpoints with setup slack below $slack_max ps"
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set handle [open $::env(OUT) w]
puts $handle "class\tslack_ps\tstart\tend"
array set count {}
array set worst {}
array set total {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_is_port [expr {[get_ports -quiet $start] ne "" && [get_pins -quiet $start] eq ""}]
  set end_is_port [expr {[get_ports -quiet $end] ne "" && [get_pins -quiet $end] eq ""}]
  set slack [get_property $path slack]
  set class [path_class $start $end $start_is_port $end_is_port]
  puts $handle [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set gates($class) 0
    set worst($class) $slack
    set total($class) 0.0
  }
  incr count($class)
  if {[string match */ENA $end]} {
    incr gates($class)
  }
  set worst($class) [expr {min($worst($class), $slack)}]
  set total($class) [expr {$total($class) + min(0.0, $slack)}]
}
close $handle

# Print the classes and the ten worst paths
# A class is taken from the path's start first, so a clock-gate enable or a register block
# endpoint behind the bypass counts as the bypass; the gate enables of each class are counted apart.
puts [format "timing_map: %-26s %9s %12s %10s %12s" class endpoints "gate enables" "WNS (ps)" "TNS (ps)"]
foreach class [lsort [array names count]] {
  puts [format "timing_map: %-26s %9d %12d %10.1f %12.1f" $class $count($class) $gates($class) $worst($class) $total($class)]
}
puts "timing_map: [llength $paths] endpoints below $slack_max ps, worst [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
foreach path [lrange $paths 0 9] {
  report_checks -path_delay max -to [get_property $path endpoint] -fields {fanout cap slew} -digits 1
}
