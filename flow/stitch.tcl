# Scan chain stitching

set_thread_count 4
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once
# Chains are stitched by location, so they need a first placement. The timed placement redoes it.
global_placement -density 0.62 -random_seed 1

# Trace a clock pin to its port
# Before the clock tree, a flop's clock net comes from the port or from a clock gate.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$gate findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      break
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Sort the scan flops by clock
# A flop whose D comes straight from a reset port, or the first flop of a two-flop synchronizer,
# is a synchronizer's first stage.
set flops(clk) {}
set flops(axi_clk) {}
set synchronizer_inputs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "stitch: [$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) $inst
  if {[regexp {(^|[./])u_sync[./]first\y} [string map {\\ {}} [$inst getName]]]} {
    lappend synchronizer_inputs $inst
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach bterm [$data getBTerms] {
      if {[$bterm getName] in {rst_n axi_rst_n}} {
        lappend synchronizer_inputs $inst
      }
    }
  }
}
set total [expr {[llength $flops(clk)] + [llength $flops(axi_clk)]}]
puts "stitch: [llength $flops(clk)] clk flops, [llength $flops(axi_clk)] axi_clk flops"

# Share out the chains
# axi_clk flops get chains of their own, in proportion to their count.
set chain_count 16
set axi_chains [expr {max(1, round($chain_count * double([llength $flops(axi_clk)]) / $total))}]
set chain_counts [list clk [expr {$chain_count - $axi_chains}] axi_clk $axi_chains]

# Find a cell's centre
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut each domain into chains
# Flops sorted by height fall into two bands a chain. A chain runs east along its lower band and
# back west along its upper one, so it starts and ends near the scan pins on the west edge.
set chains {}
foreach {clock count} $chain_counts {
  set by_height {}
  foreach inst $flops($clock) {
    lassign [center $inst] x y
    lappend by_height [list $inst $x $y]
  }
  set by_height [lsort -integer -index 2 $by_height]
  set size [llength $by_height]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bands {}
    foreach half {0 1} {
      set band [expr {2 * $chain + $half}]
      set first [expr {$size * $band / (2 * $count)}]
      set last [expr {$size * ($band + 1) / (2 * $count) - 1}]
      lappend bands [lrange $by_height $first $last]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lindex $bands 0]] {
      lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lindex $bands 1]] {
      lappend order [lindex $entry 0]
    }
    lappend chains [list $clock $order]
  }
}

# Order the chains by height, as the scan pins are, with the axi_clk chains last
# The interface gives the last scan pins to axi_clk, so its chains take them whatever the height
# of their first flops. Run 22's flops put the axi_clk chain below the top clk chain.
set chains [lsort -command {apply {{a b} {
  set ka [expr {[lindex $a 0] eq "axi_clk"}]
  set kb [expr {[lindex $b 0] eq "axi_clk"}]
  if {$ka != $kb} {
    return [expr {$ka - $kb}]
  }
  set ya [lindex [center [lindex $a 1 0]] 1]
  set yb [lindex [center [lindex $b 1 0]] 1]
  expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
}}} $chains]

# Move synchronizer inputs to the chain heads
# A chain must not end on the first stage of a synchronizer.
set ordered {}
foreach chain $chains {
  lassign $chain clock order
  set heads {}
  set rest {}
  foreach inst $order {
    if {$inst in $synchronizer_inputs} {
      lappend heads $inst
    } else {
      lappend rest $inst
    }
  }
  lappend ordered [list $clock [concat $heads $rest]]
}
set chains $ordered

# Free the scan outputs
# The netlist ties them low until now, perhaps several from one tie cell. Each port gets a net of
# its own, and a tie cell left driving nothing goes.
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect [odb::dbNet_create $block "scan_chain_out_$index"]
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# Stitch the chains
# SDFH has only QN, so the data inverts at each flop; pattern tools count the inversions.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$index\]"] getNet]
  lassign [center $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "stitch: chain %2d  %-7s %5d flops  from %s to %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  incr index
}

# Buffer the scan enable
# Leaf buffers drive the loads of each 10 um square, at most 40 each, trunk buffers the leaves of
# each 60 um square, and one root buffer all trunks. The tree is kept from repair, which would
# otherwise rebuild this net as a chain of buffers some twenty deep.
proc buffer_loads {block net master bin limit prefix} {
  set groups [dict create]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $iterm]
  }
  set chunks {}
  dict for {key members} $groups {
    set members [lsort -integer -index 0 $members]
    set parts [expr {([llength $members] + $limit - 1) / $limit}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set loads {}
      foreach member [lrange $members $first [expr {$first + $size - 1}]] {
        lappend loads [lindex $member 1]
      }
      lappend chunks $loads
    }
  }
  foreach loads $chunks {
    set buffer [odb::dbInst_create $block $master "${prefix}_[llength $buffers]"]
    set out [odb::dbNet_create $block "${prefix}_net_[llength $buffers]"]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}
set scan_enable [[$block findBTerm scan_en] getNet]
set leaves [buffer_loads $block $scan_enable [$db findMaster BUFx4f_ASAP7_75t_L] [expr {10 * $dbu}] 40 scan_enable_leaf]
set trunks [buffer_loads $block $scan_enable [$db findMaster BUFx12f_ASAP7_75t_L] [expr {60 * $dbu}] 40 scan_enable_trunk]
set die [$block getDieArea]
set root [buffer_loads $block $scan_enable [$db findMaster BUFx16f_ASAP7_75t_L] \
  [expr {max([$die dx], [$die dy]) + 1}] 40 scan_enable_root]
foreach buffer [concat $leaves $trunks $root] {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
$scan_enable setDoNotTouch 1
puts "stitch: scan_en drives one root buffer, [llength $trunks] trunk buffers and [llength $leaves] leaf buffers"

# Save the stitched netlist
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
puts "stitch: wrote $out_dir/jorunna_qps.odb"
