# Bump feed points

source [file dirname [info script]]/views.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the L's outline
set stream [open $::env(DEF)]
regexp {DIEAREA([^;]*);} [read $stream] -> corners
close $stream
set outline {}
foreach {open x y close} $corners {
  lappend outline [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc inside {outline x y} {
  set crossings 0
  set count [expr {[llength $outline] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set crossings [expr {!$crossings}]
    }
  }
  return $crossings
}

# Collect the M9 straps of each rail
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($rail) [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  puts "bumps: [llength $straps($rail)] M9 straps of $rail"
}

# Lay the bumps
# Bumps stand on a 50 um grid from the die's corner, VDD and VSS in a checkerboard, wherever a
# whole 16 um pad lies over the L. Each feeds the straps of its rail under its pad at three
# heights, since a single point per bump overstates the drop on the thin M9.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set columns [expr {int(double([$die xMax]) / $dbu / $pitch) + 1}]
set rows [expr {int(double([$die yMax]) / $dbu / $pitch) + 1}]
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$pitch / 2 + $column * $pitch}]
    set y [expr {$pitch / 2 + $row * $pitch}]
    set half [expr {$pad / 2}]
    set whole 1
    foreach dx [list -$half $half] {
      foreach dy [list -$half $half] {
        if {![inside $outline [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set whole 0
        }
      }
    }
    if {!$whole} {
      continue
    }
    set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap $straps($rail) {
      lassign $strap left bottom right top
      if {$right < $x - $half || $left > $x + $half} {
        continue
      }
      set center [expr {($left + $right) / 2}]
      foreach dy [list -$half 0 $half] {
        set feed_y [expr {$y + 0.75 * $dy}]
        if {$feed_y >= $bottom && $feed_y <= $top} {
          lappend points($rail) [format {["M9", %.3f, %.3f]} $center $feed_y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error "bumps: the $rail bump at $x $y has no $rail strap under it"
    }
    incr bumps($rail)
  }
}

# Write the configuration fragment
set stream [open $::env(OUTPUT) w]
puts $stream "# Bump feed points of the power grid, written by flow/bumps.tcl"
puts $stream ""
puts $stream "\[power\]"
foreach rail {VDD VSS} {
  puts $stream "# $bumps($rail) bumps"
  puts $stream "sources.$rail = \["
  puts $stream "  [join $points($rail) ",\n  "],"
  puts $stream "\]"
  puts "bumps: $bumps($rail) $rail bumps, [llength $points($rail)] feed points"
}
close $stream
puts "bumps: wrote $::env(OUTPUT)"
