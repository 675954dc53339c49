# Spare cells

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/spare_plan.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]

# Collect the rows and the macros
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Distance from a point to a box, zero inside
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  expr {$dx + $dy}
}

# Accept a cluster point on a row, clear of every macro and of the other clusters
# Rows cover only the L's core outside the macros' halos, so a point on a row is inside the L and
# never in the notch.
set clusters {}
proc try_cluster {x y origin} {
  set on_row 0
  foreach row $::rows {
    if {[box_distance $x $y $row] == 0.0} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach macro $::macros {
    if {[box_distance $x $y $macro] < $::spare_macro_clearance} {
      return 0
    }
  }
  foreach cluster $::clusters {
    if {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y) < $::spare_min_spacing} {
      return 0
    }
  }
  lappend ::clusters [list $x $y $origin]
  return 1
}

# Lay the base grid over the core
lassign $core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + $spare_base_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_base_pitch}]} {
  for {set x [expr {$core_x0 + $spare_base_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_base_pitch}]} {
    try_cluster $x $y base
  }
}
puts "spares: [llength $clusters] clusters on the base grid of $spare_base_pitch um"

# Add the finer grid over the middle of each unit's registers
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
foreach unit $spare_dense_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $xs]} {
    puts "spares: unit $unit has no cells"
    exit 1
  }
  lassign $spare_dense_quantiles low high
  set x0 [quantile $xs $low]
  set x1 [quantile $xs $high]
  set y0 [quantile $ys $low]
  set y1 [quantile $ys $high]
  set added 0
  for {set y [expr {$y0 + $spare_dense_pitch / 2}]} {$y < $y1 + $spare_dense_pitch / 2} {set y [expr {$y + $spare_dense_pitch}]} {
    for {set x [expr {$x0 + $spare_dense_pitch / 2}]} {$x < $x1 + $spare_dense_pitch / 2} {set x [expr {$x + $spare_dense_pitch}]} {
      incr added [try_cluster $x $y $unit]
    }
  }
  puts [format "spares: %-8s %4d registers, middle %.0f..%.0f x %.0f..%.0f um, %d clusters added" \
    $unit [llength $xs] $x0 $x1 $y0 $y1 $added]
}
puts "spares: [llength $clusters] clusters"
set index 0
foreach cluster $clusters {
  puts [format "spares: cluster %sc%02d at %.1f %.1f um (%s)" $spare_prefix $index {*}$cluster]
  incr index
}

# Take the fill out and open an incremental route
remove_fillers
global_route -start_incremental

# Create each cluster's cells at its point, with their inputs on tie cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set index 0
foreach cluster $clusters {
  lassign $cluster x y origin
  set cluster_name [format "%sc%02d" $spare_prefix $index]
  set x_dbu [expr {int(round($x * $dbu / $site_width)) * $site_width}]
  set y_dbu [expr {int(round($y * $dbu / $row_height)) * $row_height}]
  set inputs {}
  foreach {cell count} $spare_cluster_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      puts "spares: no master $cell"
      exit 1
    }
    set kind [string tolower [lindex [split $cell _] 0]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${cluster_name}_${kind}_$copy]
      $inst setLocation $x_dbu $y_dbu
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT")} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie the inputs in groups
  set tie_master [$db findMaster $spare_tie_cell]
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
    set tie [odb::dbInst_create $block $tie_master ${cluster_name}_tielo_$tie_index]
    $tie setLocation $x_dbu $y_dbu
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block ${cluster_name}_tie_$tie_index]
    $net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  incr index
}
puts "spares: [llength $spares] cells created, tie cells included"

# Legalize the spares alone
# Every released cell is locked, so the spares take free sites around their points and nothing
# that was placed before moves.
set locked {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far the spares landed from their points
set farthest 0.0
set area 0.0
foreach inst $spares {
  regexp "^${spare_prefix}c(\\d+)_" [$inst getName] -> number
  lassign [lindex $clusters [scan $number %d]] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  set farthest [expr {max($farthest, $distance)}]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d cells of %.1f um2, farthest %.1f um from its cluster point" [llength $spares] $area $farthest]

# Fill again ahead of the router
# A gap takes fill of its neighbours' implant, so all three thresholds are offered.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route the tie nets
global_route -end_incremental
set start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/drc.rpt -verbose 1
puts "spares: detailed route took [expr {[clock seconds] - $start}] s"

# Save the checkpoint
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/jorunna_qps.v
puts "spares: wrote $out_dir/jorunna_qps.odb"
puts "spares: done in [expr {[clock seconds] - $stage_start}] s"
