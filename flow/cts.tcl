# Clock tree

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc_dir $::env(SDC_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]

# Read the modes at both corners
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
define_mode_scenes
set_mode func
source $platform_dir/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um averages the thin layers, but the tree is routed on
# M4 to M7, which are near M5's 19 ohm/um.
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

# Take the memories off the clock
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Their clock pins rejoin the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock"

# Build the trees
estimate_parasitics -placement
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
repair_clock_nets
puts "cts: clock_tree_synthesis took [expr {[clock seconds] - $start}] s"

# Find the leaf nets of the ungated register tree
# A leaf net is driven by a tree buffer and reaches register clock pins; it is ungated when only
# buffers and inverters stand between its buffer and the clock port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_ungated {buffer} {
  set inst $buffer
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      return 0
    }
  }
}

proc ungated_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        incr registers
      }
    }
    if {$registers && [is_ungated [$driver getInst]]} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# Hang the memories on the register tree
# Each macro clock pin gets a buffer of its own beside it, fed from the input of the buffer that
# drives the nearest ungated leaf buffer. The macro's 25 fF on the leaf net itself would slow that
# leaf's edge past the clock slew limit. Tapping one level above the leaf clocks the macro about
# 30 ps at FF ahead of the registers that write it, which the macros' 50 ps input hold needs:
# clocked with its writers or after them, as in release 1.2, 784 macro inputs needed delay cells.
set leaves [ungated_leaves]
puts "cts: [llength $leaves] ungated leaf nets"
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best net buffer
  set macro_name [[$iterm getInst] getName]
  $iterm connect $net
  set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set parent [$input getNet]
  set upper [driver_of $parent]
  if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set upper_input [lindex [lmap term [[$upper getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set parent [$upper_input getNet]
  }
  set pin_name [get_full_name [get_pins -of_objects [get_cells $macro_name] -filter "name == clk"]]
  set location [list [expr {double($pin_x) / $dbu + 2.0}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin_name -location $location \
    -buffer_name macro_clock -net_name macro_clock
  set own [[driver_of [$iterm getNet]] getInst]
  set own_input [lindex [lmap term [$own getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  $own_input disconnect
  $own_input connect $parent
  puts [format "cts: %s clk on its own buffer %s from %s, %.1f um from the nearest leaf buffer" \
    $macro_name [$own getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}

# Clock the port registers' gates one level higher
# A register behind a clock gate is clocked later than the ungated ones by the gate and its own
# tree, while an input port's budget counts from the mean arrival. So a gated register that takes
# an input port directly needs delay cells on every bit at FF (about 400 for the doorbell and
# completion inputs). Its gate instead takes the clock from the input of the buffer that drives it.
proc port_driven {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
      lappend registers $inst
    } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
      set registers [concat $registers [gated_registers [[$inst findITerm Y] getNet]]]
    }
  }
  return $registers
}
set raised 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set port_registers 0
  foreach register [gated_registers [[$inst findITerm GCLK] getNet]] {
    if {[port_driven [$register findITerm D]]} {
      incr port_registers
    }
  }
  if {!$port_registers} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [driver_of [$clock_pin getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  incr raised
  puts "cts: [$inst getName] clocked from [$upper getName], $port_registers registers on input ports"
}
puts "cts: $raised port register gates clocked one level higher"

# Buffer small gated clocks
# A clock gate that drives a few registers directly is left without a tree by the tree builder,
# so each such net gets one buffer of its own.
set small_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    incr small_count
    insert_buffer -net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "name == GCLK"]] \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name gated_leaf -net_name gated_leaf
  }
}
puts "cts: $small_count gated clocks without a tree got a buffer"

# Order each scan chain by clock leaf
# Neighbours on one leaf net share their whole clock path, so reconvergence credit takes the 5%
# derate off it and a direct hop from QN to SI meets hold at FF without a buffer. Between two leaves
# the hop must cover the derate on the branches below their last shared buffer: with three or more
# levels below it, about 70% of such hops took a delay cell, between sibling leaves about 10%. Each
# chain keeps its flops and its synchronizer heads. A leaf's flops that lie close together on the
# old chain are taken as one run, and the runs are visited depth first through the tree, so a hop
# between leaves mostly joins siblings. At each node the nearest branch or run comes next, and a run
# may be entered from either end, to keep the scan wires short.
# Placement repair may have put buffers or inverter pairs between a QN and the next SI.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set buffers {}
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set kind port
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      set kind flop
      set source $inst
      break
    }
    if {[string match INV* $master_name]} {
      incr inversions
    } elseif {![string match BUF* $master_name]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  if {![info exists kind] || $inversions % 2} {
    error "cts: cannot trace the scan input of [[$iterm getInst] getName]"
  }
  return [list $kind $source $buffers]
}

proc clock_path {net} {
  set path {}
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    set path [linsert $path 0 [$inst getName]]
  }
  return $path
}

proc distance_from_cursor {locations} {
  set best ""
  foreach location $locations {
    lassign $location x y
    set distance [expr {abs($x - $::cursor_x) + abs($y - $::cursor_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc run_ends {run} {
  return [list [[lindex $run 0] getLocation] [[lindex $run end] getLocation]]
}

proc walk_tree {node} {
  set items {}
  if {[dict exists $::runs_at $node]} {
    foreach run [dict get $::runs_at $node] {
      lappend items [list run $run]
    }
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      lappend items [list node $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind value
      if {$kind eq "run"} {
        set distance [distance_from_cursor [run_ends $value]]
      } else {
        set distance [distance_from_cursor [dict get $::node_ends $value]]
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind value
    set items [lreplace $items $best $best]
    if {$kind eq "node"} {
      walk_tree $value
      continue
    }
    lassign [run_ends $value] first last
    if {[distance_from_cursor [list $last]] < [distance_from_cursor [list $first]]} {
      set value [lreverse $value]
    }
    lappend ::walked {*}$value
    lassign [[lindex $value end] getLocation] ::cursor_x ::cursor_y
  }
}

proc from_reset_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n axi_rst_n}}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Trace the chains from the scan inputs
set chain_heads [dict create]
set next_flop [dict create]
set passed_buffers {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  lassign [scan_source [$inst findITerm SI]] kind source buffers
  set passed_buffers [concat $passed_buffers $buffers]
  if {$kind eq "port"} {
    dict set chain_heads $source $inst
  } else {
    dict set next_flop [$source getName] $inst
  }
}
set chain_count 16
set shared_before 0
set shared_after 0
set traced 0
for {set index 0} {$index < $chain_count} {incr index} {
  set order [list [dict get $chain_heads "scan_in\[$index\]"]]
  while {[dict exists $next_flop [[lindex $order end] getName]]} {
    lappend order [dict get $next_flop [[lindex $order end] getName]]
  }
  incr traced [llength $order]

  # Keep the synchronizer inputs at the head
  set heads {}
  while {[llength $order] > [llength $heads]} {
    set inst [lindex $order [llength $heads]]
    if {![regexp {(^|[./])u_sync[./]first\y} [string map {\\ {}} [$inst getName]]] && ![from_reset_port $inst]} {
      break
    }
    lappend heads $inst
  }

  # Cut each leaf's flops into runs along the old chain
  set members [dict create]
  for {set position [llength $heads]} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
  }
  set runs {}
  dict for {leaf entries} $members {
    set run {}
    foreach entry $entries {
      if {[llength $run] && [lindex $entry 0] - [lindex $run end 0] > 40} {
        lappend runs $run
        set run {}
      }
      lappend run $entry
    }
    lappend runs $run
  }

  # Hang the runs on the clock tree
  set tree_children [dict create]
  set runs_at [dict create]
  set node_ends [dict create]
  foreach run $runs {
    set flops [lmap entry $run {lindex $entry 1}]
    set path [concat root [clock_path [[[lindex $flops 0] findITerm CLK] getNet]]]
    for {set level 1} {$level < [llength $path]} {incr level} {
      set parent [lindex $path [expr {$level - 1}]]
      set node [lindex $path $level]
      if {![dict exists $tree_children $parent] || $node ni [dict get $tree_children $parent]} {
        dict lappend tree_children $parent $node
      }
    }
    foreach node $path {
      dict lappend node_ends $node {*}[run_ends $flops]
    }
    dict lappend runs_at [lindex $path end] $flops
  }

  # Walk the tree from the last head
  lassign [[lindex $order [expr {max([llength $heads] - 1, 0)}]] getLocation] cursor_x cursor_y
  set walked {}
  walk_tree root
  set new_order [concat $heads $walked]
  if {[llength $new_order] != [llength $order]} {
    error "cts: chain $index holds [llength $new_order] flops after ordering, [llength $order] before"
  }

  # Count the hops within one leaf
  foreach list [list $order $new_order] counter {shared_before shared_after} {
    for {set position 1} {$position < [llength $list]} {incr position} {
      if {[[[lindex $list $position] findITerm CLK] getNet] eq [[[lindex $list [expr {$position - 1}]] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  # Stitch the chain in its new order
  set previous [[[lindex $order 0] findITerm SI] getNet]
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
  }

  # Hang the scan output on the new last flop
  # The output is traced back from its port, since repair may have replaced the stitched buffer.
  # Only the pin on the old flop's side of the cells that serve the scan output alone is moved, so a
  # repair buffer that also drives functional loads keeps its input. Where that pin read the old
  # flop through an odd number of inverters, an inverter keeps the chain's output polarity.
  set reader [$block findBTerm "scan_out\[$index\]"]
  set net [$reader getNet]
  set moved ""
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "cts: cannot trace scan_out\[$index\] to its chain"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set shared [expr {$loads + [llength [$net getBTerms]] > 1}]
    if {$moved eq "" && $shared} {
      set moved $reader
    }
    if {[string match SDFH* $master_name]} {
      break
    }
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      error "cts: scan_out\[$index\] is driven through [$inst getName]"
    }
    if {$moved ne "" && [string match INV* $master_name]} {
      incr inversions
    }
    set reader [$inst findITerm A]
    set net [$reader getNet]
  }
  if {$inst ne [lindex $order end]} {
    error "cts: scan_out\[$index\] does not end chain $index"
  }
  if {$moved eq ""} {
    set moved $reader
  }
  $moved disconnect
  if {$inversions % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "scan_out_inverter_$index"]
    set inverted [odb::dbNet_create $block "scan_out_inverted_$index"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $inverted
    lassign [[lindex $new_order end] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set previous $inverted
  }
  $moved connect $previous
}
if {$traced != $flop_count} {
  error "cts: the chains hold $traced of $flop_count scan flops"
}

# Remove buffers left driving nothing
set removed 0
set candidates [lsort -unique $passed_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set out [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$out getBTerms]] == 0 && [llength $loads] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}
puts "cts: scan hops within one leaf $shared_before before, $shared_after after, of [expr {$traced - $chain_count}]; $removed idle buffers removed"

# Propagate the clocks and time the ports against the tree
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
set_mode func
estimate_parasitics -placement

# Balance the two trees
# axi_clk reaches a few hundred registers against over ten thousand on clk, so its tree is shorter.
# Both come from ports in phase, so buffers at the axi_clk root bring its mean arrival to clk's.
set axi_root [get_name [get_nets -of_objects [get_ports axi_clk]]]
for {set step 1} {$step <= 12} {incr step} {
  set clk_mean [mean_clock_arrival clk func_slow]
  set axi_mean [mean_clock_arrival axi_clk func_slow]
  set gap [expr {$clk_mean - $axi_mean}]
  puts [format "cts: mean arrival clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]
  if {$gap < 12.0} {
    break
  }
  set cell [expr {$gap > 40.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -net $axi_root -buffer_cell $cell -buffer_name axi_clk_delay$step \
    -net_name axi_clk_delay$step
  estimate_parasitics -placement
}
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
set_mode func

# Report the trees before repair
estimate_parasitics -placement
report_clock_skew -scenes func_slow
report_clock_skew -scenes func_fast
report_stage_timing cts "after the tree"

# Repair slew and load, then setup, then hold
set start [clock seconds]
repair_design
puts "cts: repair_design took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -setup_margin 10
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_hold
puts "cts: hold repair took [expr {[clock seconds] - $start}] s"

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report the trees and timing
estimate_parasitics -placement
report_clock_trees cts
report_stage_timing cts "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scan_enable cts
check_port_buffers cts

# Save the tree
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
puts "cts: wrote $out_dir/jorunna_qps.odb in [expr {[clock seconds] - $stage_start}] s"
