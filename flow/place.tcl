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

# Time each input of a gate alone, as the sign-off does
# The setting is the router's own, so it is kept with the tools.
source $::env(TIMER_SETTINGS)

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

# Buffer every port at its pin
# Each output is driven by a buffer beside its pin that drives the port alone, and each input that
# the logic reads meets one buffer beside its pin, so the block's port loads, drives and timing
# models do not depend on the logic behind them. Logic that reads an output's value takes it ahead
# of the driver. The port nets are kept from repair in every later stage, so no repair can put a
# load or a hold cell back on them; the clock ports get the tree's root and scan_en its own tree.
# The port's net keeps the port's name and the net behind the buffer takes a new one, since a
# netlist writer joins a net to the port of the same name.
set output_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]
set drivers 0
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk scan_en}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sources [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {($output && [llength $sources] == 0) || (!$output && [llength $loads] == 0)} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  set name [$net getName]
  $net rename "port_core_[$bterm getId]"
  set port_net [odb::dbNet_create $block $name]
  if {$output} {
    set inst [odb::dbInst_create $block $output_master "port_driver_[$bterm getId]"]
    incr drivers
  } else {
    set inst [odb::dbInst_create $block $input_master "port_buffer_[$bterm getId]"]
    incr buffers
  }
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect [expr {$output ? $net : $port_net}]
  [$inst findITerm Y] connect [expr {$output ? $port_net : $net}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  if {$output} {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "place: $drivers output drivers and $buffers input buffers placed at their pins"

# Pull each grant ready's logic to its pin
# A ready input drives its port's FIFO pointers, count and clock-gate enables directly, within the
# 325 ps that its budget leaves inside the block, while those registers take the scheduler's push
# with over 150 ps to spare. Timing-driven placement can still leave them far from the ready pin
# (86 um for port 7 in run 34), so the ready's cone, up to the registers and gates that it reaches,
# is moved beside the pin and legalized there with the rest.
proc ready_cone {net} {
  set cone {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict values $cone]
}
proc nearest_scan_trunk {x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_enable_trunk_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] trunk_x trunk_y
    set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
for {set engine 0} {$engine < 8} {incr engine} {
  set bterm [$block findBTerm gnt${engine}_ready]
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set cone [ready_cone [[$buffer findITerm Y] getNet]]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$core yMin] + 6 * $dbu}]
  set distance 0
  set scan_loads {}
  foreach inst $cone {
    set location [$inst getLocation]
    set distance [expr {max($distance, abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y))}]
    $inst setLocation $x $y
    set scan_pin [$inst findITerm SE]
    if {$scan_pin ne "NULL" && [$scan_pin getNet] ne "NULL"} {
      lappend scan_loads $scan_pin
    }
  }

  # Give the moved registers and gates a scan enable leaf of their own at the pin
  # Their leaf buffers stay with the other loads, so the old leaf nets would run to the pin.
  set trunk [nearest_scan_trunk $x $y]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "scan_enable_leaf_ready_$engine"]
  set leaf_net [odb::dbNet_create $block "scan_enable_leaf_ready_net_$engine"]
  set trunk_net [[$trunk findITerm Y] getNet]
  $trunk_net setDoNotTouch 0
  [$leaf findITerm A] connect $trunk_net
  $trunk_net setDoNotTouch 1
  [$leaf findITerm Y] connect $leaf_net
  foreach scan_pin $scan_loads {
    set old_net [$scan_pin getNet]
    $old_net setDoNotTouch 0
    $scan_pin disconnect
    $old_net setDoNotTouch 1
    $scan_pin connect $leaf_net
  }
  $leaf setLocation $x [expr {$y + 2 * $dbu}]
  $leaf setPlacementStatus PLACED
  $leaf setDoNotTouch 1
  $leaf_net setDoNotTouch 1
  puts [format "place: gnt%d_ready cone of %d cells moved to its pin, from up to %.1f um away, %d scan enables on %s" \
    $engine [llength $cone] [expr {double($distance) / $dbu}] [llength $scan_loads] [$trunk getName]]
}
global_connect

# Place the metal revision cells beside the register block
# Each bit's tie-high and tie-low sit side by side in one row, so that a change in metal and vias
# alone can move the bit's net from one to the other. Each pair takes the free row span nearest the
# pins that its bit drives, within 18 um of the middle of the register block's registers, so that
# the bit's net stays short enough for the lowest routing layers in either wiring. The pairs are
# fixed, so that no later stage moves them or places a cell, a spare or fill on their sites.
set metal_cells {}
set csr_x {}
set csr_y {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_csr\.g_metal\[(\d+)\]\.u_cell\.u_tie_(high|low)$} $name -> bit kind]} {
    dict set metal_cells $bit $kind $inst
  } elseif {[string match u_csr.* $name] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    lappend csr_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend csr_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[dict size $metal_cells] == 0 || [llength $csr_x] == 0} {
  puts "place: no metal revision cells or no register block registers found"
  exit 1
}
set middle_x [lindex [lsort -integer $csr_x] [expr {[llength $csr_x] / 2}]]
set middle_y [lindex [lsort -integer $csr_y] [expr {[llength $csr_y] / 2}]]
set search [expr {20 * $dbu}]
set reach [expr {18 * $dbu}]

# Collect the fixed cells near the middle: taps and macros
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    if {[$box xMax] > $middle_x - 3 * $search && [$box xMin] < $middle_x + 3 * $search
        && [$box yMax] > $middle_y - 3 * $search && [$box yMin] < $middle_y + 3 * $search} {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Take the nearest free span of a row for each pair
foreach bit [lsort -integer [dict keys $metal_cells]] {
  set high [dict get $metal_cells $bit high]
  set low [dict get $metal_cells $bit low]
  set high_width [[$high getMaster] getWidth]
  set width [expr {$high_width + [[$low getMaster] getWidth]}]

  # Aim at the middle of the pins that the bit drives
  set load_x {}
  set load_y {}
  foreach iterm [concat [$high getITerms] [$low getITerms]] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        lappend load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend load_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $load_x] == 0} {
    puts "place: metal revision bit $bit drives no pin"
    exit 1
  }
  set target_x [expr {round([tcl::mathop::+ {*}$load_x] / double([llength $load_x]))}]
  set target_y [expr {round([tcl::mathop::+ {*}$load_y] / double([llength $load_y]))}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set row_top [$box yMax]
    if {abs(($row_y + $row_top) / 2 - $target_y) > $search} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $search} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach fixed $fixed_boxes {
          lassign $fixed x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $row_y < $y1 && $row_top > $y0} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $target_x) + abs(($row_y + $row_top) / 2 - $target_y)}]
        set from_middle [expr {abs($x + $width / 2 - $middle_x) + abs(($row_y + $row_top) / 2 - $middle_y)}]
        if {$from_middle > $reach} {
          continue
        }
        if {$cost <= $search && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $x $row_y $row_top [$row getOrient]]
        }
        break
      }
      if {$best ne "" && $step * $site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    puts "place: no free span for metal revision bit $bit within 20 um of its loads and 18 um of the register block"
    exit 1
  }
  lassign $best cost x row_y row_top orient
  foreach inst [list $high $low] offset [list 0 $high_width] {
    $inst setOrient $orient
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  lappend fixed_boxes [list $x $row_y [expr {$x + $width}] $row_top]
  set from_middle [expr {abs($x + $width / 2 - $middle_x) + abs(($row_y + $row_top) / 2 - $middle_y)}]
  puts [format "place: metal revision bit %d at (%.3f, %.3f) um, %.1f um from its loads, %.1f um from the register block's middle" \
    $bit [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}] \
    [expr {double($from_middle) / $dbu}]]
}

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

# Time the port groups against their budgets
# The clocks are still ideal, so each budget counts from the clock edge itself.
set port_groups {
  "descriptor inputs" from {db_valid db_conn[*] db_desc[*]}
  "descriptor ready" to {db_ready}
  "register inputs" from {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
  "register outputs" to {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}
}
for {set engine 0} {$engine < 8} {incr engine} {
  lappend port_groups "grant $engine ready" from [list gnt${engine}_ready]
  lappend port_groups "grant $engine outputs" to [list gnt${engine}_valid gnt${engine}_data\[*\]]
  lappend port_groups "completion $engine inputs" from [list cpl${engine}_valid cpl${engine}_data\[*\]]
}
foreach {label direction pattern} $port_groups {
  set ports [get_ports $pattern]
  set path [lindex [find_timing_paths -scenes func_slow -$direction $ports -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    error "place: no timed path $direction the $label"
  }
  set pin [get_property [expr {$direction eq "to" ? [get_property $path endpoint] : [get_property $path startpoint]}] full_name]
  puts [format "place: %-20s %4d ports, worst setup slack %7.1f ps at %s" $label [llength $ports] [get_property $path slack] $pin]
}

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
