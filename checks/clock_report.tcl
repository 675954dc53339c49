# Clock tree figures

# Bound the trees' mean insertion delays to 5% of the clk period apart
# clk and axi_clk are timed as one synchronous pair, so any difference in their mean latency
# counts as skew on every path between them. 5% of the period is the spread that sign-off
# allows a port register from its clock's mean arrival, and it leaves the 3% setup
# uncertainty whole.
set clocks {clk axi_clk}
set corners {slow fast typical}
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc fail {message} {
  puts "clock_report: $message"
  puts "clock_report: FAIL"
  exit 1
}

# Take the clk period from the functional constraints
set handle [open $project/constraints/func.sdc]
set text [read $handle]
close $handle
if {![regexp -line {^set clock_period ([0-9.]+)$} $text -> clock_period_ps]} {
  fail "no clk period in constraints/func.sdc"
}
set mean_bound_ps [expr {0.05 * $clock_period_ps}]

foreach name {PLATFORM_DIR NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(NETLIST) $::env(SPEF) $project/constraints/func.sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Measure one corner
# Each corner runs in a session of its own, so that no view or parasitic of another corner
# leaks into its arrivals.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  source $project/flow/views.tcl
  set view [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $view] $lib]
  }
  read_verilog $::env(NETLIST)
  link_design jorunna_qps
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc

  # Read the parasitics
  # The kit has one set of extraction rules, so the same SPEF is the slow corner's maximum and
  # the fast corner's minimum RC.
  read_spef $::env(SPEF)
  puts "clock_report: $corner corner read"

  # Collect the clock pins
  # Spare flops have their clock tied low by plan, so they are counted apart and carry no arrival.
  set register_pins {}
  set macro_pins {}
  set spare_pins 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
      incr spare_pins
    } elseif {[string match fakeram* $cell]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin name] eq "clk" && [lsearch -exact $macro_pins $pin] < 0} {
        lappend macro_pins $pin
      }
    }
  }
  puts "clock_report: $corner [llength $register_pins] register and [llength $macro_pins] macro clock pins, $spare_pins spare flops left out"

  # Gather the late rising arrival at each pin
  # The arrival carries the SDC's 5% late derate on cells and wires, as setup timing sees it.
  foreach group {register macro} {
    foreach pin [set ${group}_pins] {
      set name [get_full_name $pin]
      set pin_clocks [get_property $pin clocks]
      if {[llength $pin_clocks] != 1} {
        puts "clock_report: result $corner none $group $name [llength $pin_clocks] clocks"
        continue
      }
      set clock [get_full_name [lindex $pin_clocks 0]]
      set arrival ""
      foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
          set arrival [$path arrival]
        }
      }
      # Arrivals come in seconds, and an unreached pin holds the timer's infinity
      if {$arrival eq "" || abs($arrival) > 1e-6} {
        puts "clock_report: result $corner $clock $group $name none"
      } else {
        lappend arrivals($clock,$group) [expr {$arrival * 1e12}]
      }
    }
  }
  foreach clock $clocks {
    foreach group {register macro} {
      if {![info exists arrivals($clock,$group)]} {
        continue
      }
      set values [lsort -real $arrivals($clock,$group)]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      puts [format "clock_report: figure %s %s %s %d %.1f %.1f %.1f" $corner $clock $group [llength $values] \
        [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
    }
  }
  exit 0
}

# Run the corners side by side
set sessions {}
foreach corner $corners {
  set command [list env CLOCK_CORNER=$corner [info nameofexecutable] -no_init -threads 1 -exit $script]
  lappend sessions $corner [open "|$command 2>@1" r]
  puts "clock_report: started the $corner corner"
}
set figures {}
set missing {}
set failures {}
foreach {corner channel} $sessions {
  set seen 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^clock_report: figure (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> c clock group count low mean high]} {
      dict set figures $c $clock $group [list $count $low $mean $high]
      incr seen
    } elseif {[regexp {^clock_report: result (\S+) (\S+) (\S+) (\S+)} $line -> c clock group pin]} {
      lappend missing "$c $pin"
    } elseif {[regexp {^clock_report: } $line] || [regexp {^(Error|\[ERROR)} $line]} {
      puts $line
    }
  }
  if {[catch {close $channel} message] || $seen == 0} {
    lappend failures "the $corner session failed"
  }
}

# Print the figures
puts [format "%-8s %-8s %-9s %6s %9s %9s %9s %9s" corner clock pins count "min ps" "mean ps" "max ps" "skew ps"]
foreach corner $corners {
  foreach clock $clocks {
    foreach group {register macro} {
      if {![dict exists $figures $corner $clock $group]} {
        continue
      }
      lassign [dict get $figures $corner $clock $group] count low mean high
      puts [format "%-8s %-8s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group $count $low $mean $high \
        [expr {$high - $low}]]
    }
  }
}

# Judge the trees
foreach corner $corners {
  foreach clock $clocks {
    if {![dict exists $figures $corner $clock register]} {
      lappend failures "$clock has no register clock pin at the $corner corner"
    }
  }
  if {[dict exists $figures $corner clk register] && [dict exists $figures $corner axi_clk register]} {
    set difference [expr {[lindex [dict get $figures $corner clk register] 2] \
      - [lindex [dict get $figures $corner axi_clk register] 2]}]
    puts [format "clock_report: %s mean insertion delay clk minus axi_clk %+.1f ps, bound %.1f ps" \
      $corner $difference $mean_bound_ps]
    if {abs($difference) > $mean_bound_ps} {
      lappend failures [format "%s trees %.1f ps apart" $corner $difference]
    }
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] clock pins without an arrival: [lrange $missing 0 4]"
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "clock_report: PASS"
exit 0
