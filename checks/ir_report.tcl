# Static IR drop by rail

set supply_volts 0.63
set power_scale 1.25
set limit_pct 3.0
set rails {VDD VSS}

# Stated macro power for the analysis, in mW (estimates)
# The figures are stated for the 850 MHz grade (1,176 ps).
set macro_mw {fakeram7_2048x39 3.0 fakeram_256x128 3.0}
set other_macro_mw 2.0
set stated_period_ps 1176.0

proc fail {message} {
  puts "ir_report: $message"
  puts "ir_report: FAIL"
  exit 1
}

# Scale the stated macro figures to the clk period of the functional constraints
# A macro's power is almost all drawn on clock edges, so it is taken to grow with the clock.
set project [file dirname [file dirname [file normalize [info script]]]]
set handle [open $project/constraints/func.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set clock_period ([0-9.]+)$} $sdc_text -> clock_period_ps]} {
  fail "no clk period in constraints/func.sdc"
}
set macro_clock_scale [expr {$stated_period_ps / $clock_period_ps}]
puts [format "ir_report: clk period %.0f ps, stated macro figures scaled by %.3f" $clock_period_ps $macro_clock_scale]

foreach name {PLATFORM_DIR DEF POWER BUMPS OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(DEF) $::env(POWER) $::env(BUMPS)] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count 4

# Read the feed points
# Each rail is fed at the M9 points under its bumps, as the sign-off configuration lists them.
set stream [open $::env(BUMPS)]
set rail ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> rail]} {
    set sources($rail) {}
  } elseif {$rail ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    if {$layer ne "M9"} {
      fail "feed point of $rail on $layer, not M9"
    }
    lappend sources($rail) [list $x $y]
  } elseif {[regexp {^\s*\]} $line]} {
    set rail ""
  }
}
close $stream
foreach rail $rails {
  if {![info exists sources($rail)] || [llength $sources($rail)] == 0} {
    fail "no feed points for $rail in $::env(BUMPS)"
  }
  puts "ir_report: $rail fed at [llength $sources($rail)] points on M9"
}

# Read the layout
# A Liberty file of a threshold that the design never uses gives the command units only. With
# the design's own views loaded, the grid analysis also counts the timer's own power at default
# activity (2.4 W here) on top of the figures set below.
source [file dirname [info script]]/../flow/views.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SRAM_TT_nldm_220122.lib.gz
if {[catch {read_def $::env(DEF)} message]} {
  fail "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
puts "ir_report: read $::env(DEF)"

# Set the layer resistances
# The kit's parasitic file leaves M8 and M9 without resistance, so they get the extraction
# rules' figures.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the workload's instance power
set stream [open $::env(POWER)]
set header [split [string trim [gets $stream]] "\t"]
set instance_column -1
set power_column -1
set power_unit ""
set column 0
foreach title $header {
  set title [string tolower $title]
  if {$title in {instance name inst}} {
    set instance_column $column
  }
  if {[regexp {^(total|total_power|power)(_(mw|uw|w))?$} $title -> word under unit]} {
    set power_column $column
    set power_unit $unit
  }
  incr column
}
if {$instance_column < 0 || $power_column < 0} {
  close $stream
  fail "no instance or total power column in $::env(POWER): $header"
}
set unit_mw [dict get {mw 1.0 uw 1e-3 w 1e3 "" 1e3} $power_unit]
set listed 0
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] <= max($instance_column, $power_column)} {
    continue
  }
  set value [lindex $fields $power_column]
  if {![string is double -strict $value]} {
    close $stream
    fail "power [lindex $fields $power_column] of [lindex $fields $instance_column] is not a number"
  }
  set workload_mw([string map {\\ {}} [lindex $fields $instance_column]]) [expr {$value * $unit_mw}]
  incr listed
}
close $stream
puts "ir_report: read the power of $listed instances from $::env(POWER)"

# Scale the power and set each instance's share
# Every macro counts at its stated figure scaled to the clock, or at its simulated power where
# that is higher, as it is for the small macros at 1 GHz. Fill, decap and tap cells that the list
# leaves out or gives no power count as nothing.
set cell_mw 0.0
set macro_total_mw 0.0
set unlisted {}
set idle {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if {[$master isBlock]} {
    set stated [expr {[dict exists $macro_mw $master_name] ? [dict get $macro_mw $master_name] : $other_macro_mw}]
    set stated [expr {$stated * $macro_clock_scale}]
    if {![info exists workload_mw($plain_name)]} {
      fail "macro $plain_name has no power in $::env(POWER)"
    }
    set power_mw [expr {$power_scale * max($stated, $workload_mw($plain_name))}]
    set macro_total_mw [expr {$macro_total_mw + $power_mw}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name] \
    && (![info exists workload_mw($plain_name)] || $workload_mw($plain_name) == 0.0)} {
    lappend idle $inst
    continue
  } elseif {[info exists workload_mw($plain_name)]} {
    set power_mw [expr {$power_scale * $workload_mw($plain_name)}]
    set cell_mw [expr {$cell_mw + $power_mw}]
  } else {
    lappend unlisted $name
    continue
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power_mw * 1e-3}]
}
if {[llength $unlisted]} {
  fail "[llength $unlisted] instances have no power in $::env(POWER): [lrange $unlisted 0 4]"
}

# Remove the idle cells
# They add over 100,000 pins to the grid's network and no current, so the solver runs faster
# without them. The rails under them stay.
foreach inst $idle {
  odb::dbInst_destroy $inst
}
puts "ir_report: left out [llength $idle] fill, decap and tap cells that draw no power"
set total_mw [expr {$cell_mw + $macro_total_mw}]
puts [format "ir_report: power at %.2f times the workload %.2f mW (cells %.2f mW, macros %.2f mW)" \
  $power_scale $total_mw $cell_mw $macro_total_mw]

# Solve each rail
# Each rail is analyzed alone against its own feed points. A VSS node's drop is its rise above 0.
set results {}
foreach rail $rails {
  set nominal [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
  set source_file $out_dir/$rail.sources.csv
  set stream [open $source_file w]
  foreach point $sources($rail) {
    lassign $point x y
    puts $stream [format "%.3f,%.3f,0.1,%.3f" $x $y $nominal]
  }
  close $stream
  set_pdnsim_net_voltage -net $rail -voltage $nominal
  set start [clock seconds]
  puts "ir_report: solving $rail"
  if {[catch {analyze_power_grid -net $rail -vsrc $source_file -voltage_file $out_dir/$rail.voltage.csv} message]} {
    fail "analysis of $rail failed: $message"
  }

  # Find the worst instance pin
  set stream [open $out_dir/$rail.voltage.csv]
  gets $stream
  set worst_volts 0.0
  set worst_place ""
  set pins 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ","] instance terminal layer x y volts
    set drop [expr {abs($nominal - $volts)}]
    if {$drop >= $worst_volts} {
      set worst_volts $drop
      set worst_place "$instance ($x, $y)"
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    fail "no pin voltage for $rail"
  }
  set drop_pct [expr {100.0 * $worst_volts / $supply_volts}]
  puts [format "ir_report: %s solved in %d s, %d pins, worst %.2f mV at %s" $rail \
    [expr {[clock seconds] - $start}] $pins [expr {1e3 * $worst_volts}] $worst_place]
  lappend results $rail $worst_volts $drop_pct $worst_place
}

# Print the table
set limit_mv [expr {10.0 * $limit_pct * $supply_volts}]
set failures {}
set table $out_dir/ir_report.txt
set stream [open $table w]
foreach channel [list stdout $stream] {
  puts $channel [format "Static IR drop at %.2f times the workload power, %.1f mW (estimate)" $power_scale $total_mw]
  puts $channel [format "%-5s %14s %8s %10s %8s  %s" rail "worst drop mV" "%" "limit mV" verdict "worst at (um)"]
}
foreach {rail worst_volts drop_pct worst_place} $results {
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    lappend failures [format "%s drop %.2f %% above %.1f %%" $rail $drop_pct $limit_pct]
  }
  foreach channel [list stdout $stream] {
    puts $channel [format "%-5s %14.2f %8.2f %10.2f %8s  %s" $rail [expr {1e3 * $worst_volts}] $drop_pct $limit_mv $verdict $worst_place]
  }
}
close $stream
puts "ir_report: wrote $table"
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "ir_report: PASS"
exit 0
