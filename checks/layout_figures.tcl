# Layout figures

set planned_instances 50000
set slvt_limit_pct 28.0

proc fail {message} {
  puts "layout_figures: $message"
  puts "layout_figures: FAIL"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the views and the layout
foreach name {PLATFORM_DIR DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {source [file dirname [info script]]/../flow/views.tcl} message]} {
  fail "cannot read the view lists: $message"
}
foreach lef $lef_files {
  if {![file exists $lef]} {
    fail "missing $lef"
  }
  read_lef $lef
}
set def_path $::env(DEF)
if {![file exists $def_path]} {
  fail "missing $def_path"
}
if {[catch {read_def $def_path} message]} {
  fail "cannot read $def_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $def_path"
}
set dbu [$block getDbUnitsPerMicron]
puts "layout_figures: read $def_path"

# Find the L's core
# The die is the core box grown by the same margin all round, so the core has the die's notch.
set stream [open $def_path]
set text [read $stream]
close $stream
if {![regexp {DIEAREA([^;]*);} $text -> corners]} {
  fail "no DIEAREA in $def_path"
}
unset text
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
set points 0
foreach {open x y close} $corners {
  incr points
  if {$x > [$die xMin] && $x < [$die xMax]} {
    set notch_x $x
  }
  if {$y > [$die yMin] && $y < [$die yMax]} {
    set notch_y $y
  }
}
if {$points != 6 || $notch_x == [$die xMax] || $notch_y == [$die yMax]} {
  fail "the outline is not an L with a northeast notch ($points corners)"
}
set notch_area [expr {[microns [expr {[$die xMax] - $notch_x}]] * [microns [expr {[$die yMax] - $notch_y}]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $notch_area}]
puts [format "layout_figures: L core %.1f um2 (box %.3f x %.3f um less a notch of %.1f um2)" \
  $core_area [microns [$core dx]] [microns [$core dy]] $notch_area]

# Sort the instances
set counts [dict create fill 0 decap 0 tap 0 macro 0 cell 0 spare 0 unplaced 0]
set areas [dict create fill 0.0 decap 0.0 tap 0.0 macro 0.0 cell 0.0 spare 0.0]
set threshold_counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match FILLER* $name]} {
    set kind fill
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    set kind cell
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ni {fill decap tap}} {
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
  }
  if {$kind in {cell spare}} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold]} {
      dict incr threshold_counts $threshold
    } else {
      dict incr threshold_counts other
    }
  }
}
dict for {kind count} $counts {
  if {$kind ne "unplaced"} {
    puts [format "layout_figures: %-6s %7d instances %10.1f um2" $kind $count [dict get $areas $kind]]
  }
}

# Count the placed instances
# Fill, decap and tap cells carry no logic, so the count leaves them out and keeps the macros.
# The planned size is that of the design without its spare cells.
set design [expr {[dict get $counts cell] + [dict get $counts macro]}]
set placed [expr {$design + [dict get $counts spare] - [dict get $counts unplaced]}]
if {$placed <= 0} {
  fail "found no placed logic instance in $def_path"
}
set difference [expr {$design - $planned_instances}]
puts [format "layout_figures: placed instances %d, %d unplaced" $placed [dict get $counts unplaced]]
puts [format "layout_figures: design %d (%d cells, %d macros) plus %d spare cells" \
  $design [dict get $counts cell] [dict get $counts macro] [dict get $counts spare]]
puts [format "layout_figures: design against the planned %d: %+d (%+.1f %%)" \
  $planned_instances $difference [expr {100.0 * $difference / $planned_instances}]]

# Measure the utilization of the L
set used [expr {[dict get $areas cell] + [dict get $areas spare] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "layout_figures: utilization %.1f %% of the L's core (cells %.1f, spares %.1f, taps %.1f, macros %.1f um2)" \
  $utilization [dict get $areas cell] [dict get $areas spare] [dict get $areas tap] [dict get $areas macro]]

# Measure the SLVT share
# The share counts the logic cells, without fill, decap and tap.
set cells [expr {[dict get $counts cell] + [dict get $counts spare]}]
set slvt [dict get $threshold_counts SL]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "layout_figures: threshold mix LVT %d, RVT %d, SLVT %d, other %d" \
  [dict get $threshold_counts L] [dict get $threshold_counts R] $slvt [dict get $threshold_counts other]]
puts [format "layout_figures: SLVT share %.2f %% of %d cells, limit %.0f %%" $slvt_pct $cells $slvt_limit_pct]

# Judge the figures
set failures {}
if {[dict get $counts unplaced] > 0} {
  lappend failures "[dict get $counts unplaced] instances unplaced"
}
if {[dict get $threshold_counts other] > 0} {
  lappend failures "[dict get $threshold_counts other] cells of no known threshold"
}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT share %.2f %% above %.0f %%" $slvt_pct $slvt_limit_pct]
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "layout_figures: PASS"
exit 0
