# Placement

source [file dirname [info script]]/views.tcl
set_thread_count 4
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints of every mode
# Each mode gets a scene at the slow corner.
set sdc_dir $::env(SDC_DIR)
set modes {func shift mbist}
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
set_mode func
source $platform_dir/setRC.tcl

# Keep repair to plain logic cells
# The clock inverters stay out, as in the later stages.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE* CKINVDC*}

# Connect the supplies of the scan buffers
global_connect

# Place for timing
# A density well above the 47 % utilization lets the port band's logic gather in front of its
# pins and the context logic in its channel.
set start [clock seconds]
global_placement -timing_driven -density 0.62 -random_seed 1
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Repair slew, load and fanout
estimate_parasitics -placement
set start [clock seconds]
repair_design
puts "place: repair_design took [expr {[clock seconds] - $start}] s"

# Legalize
set start [clock seconds]
detailed_placement
check_placement -verbose
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

# Save the placement
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
write_verilog -remove_cells {TAPCELL*} $out_dir/jorunna_qps.v
puts "place: wrote $out_dir/jorunna_qps.odb"

# Measure the placement
# Utilization counts cells, taps and macros over the L's core; the cell count leaves taps out.
# The core's notch is the die's, so the L's core is the core box less the die's notch.
set die_area 0.0
set points [[$block getDieAreaPolygon] getPoints]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set die_area [expr {$die_area + (double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]) / 2}]
}
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set notch_area [expr {double([$die_box dx]) * [$die_box dy] - abs($die_area)}]
set core_area [expr {(double([$core_box dx]) * [$core_box dy] - $notch_area) / $dbu / $dbu}]
set used_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
puts [format "place: die box %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "place: L core %.1f um2, macros %.1f um2" $core_area $macro_area]
puts [format "place: %d cells placed (besides %d taps and 9 macros), %.1f %% SLVT" $cells $taps [expr {100.0 * $slvt / $cells}]]
puts [format "place: utilization %.1f %% of the L's core" [expr {100 * $used_area / $core_area}]]

# Report timing by mode
estimate_parasitics -placement
foreach mode $modes {
  set path [lindex [find_timing_paths -scenes ${mode}_slow -path_delay max -sort_by_slack] 0]
  puts [format "place: %-5s worst setup slack %8.1f ps at %s" $mode [get_property $path slack] \
    [get_property [get_property $path endpoint] full_name]]
  report_checks -scenes ${mode}_slow -path_delay max -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check the constraints and supplies
# Stop on any unconstrained endpoint, unclocked register or loop, and on any supply pin off its net.
set_mode func
sta::redirect_file_begin $out_dir/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
set report_file [open $out_dir/check_setup.rpt]
set setup_report [read $report_file]
close $report_file
puts $setup_report

# Drop the two asynchronous resets from the report
# rst_n and axi_rst_n carry a set_max_delay to their synchronizers' first flops and no input delay,
# which the timer's check lists as missing delays and unconstrained endpoints. Any other entry fails.
set gaps {}
set heading ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {![regexp {input ports missing set_input_delay|unconstrained endpoints} $heading]} {
      lappend gaps $heading
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [regexp {^(rst_n|axi_rst_n|u_clock_reset\.u_(core|axi)_reset\.u_sync\.first\S*/D)$} $name]} {
    continue
  }
  lappend gaps "$heading $name"
}
if {[llength $gaps] > 0} {
  puts "place: [join [lrange $gaps 0 9] \n]"
  error "place: the constraints leave [llength $gaps] gaps, see $out_dir/check_setup.rpt"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "place: $loose supply pins are not connected"
}
puts "place: constraints and supplies complete"

# Estimate congestion
# Global routing here only judges the placement; the saved database has no routes.
set start [clock seconds]
global_route -allow_congestion -verbose
puts "place: global route estimate took [expr {[clock seconds] - $start}] s"
