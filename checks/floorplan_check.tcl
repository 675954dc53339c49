# Floorplan and scan check

set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "fpcheck: PASS $name: $detail"
  } else {
    puts "fpcheck: FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the L's outline
# The die is the core box grown by the same margin all round, so the notch is the same on both.
proc outline {block def_path} {
  set stream [open $def_path]
  set text [read $stream]
  close $stream
  if {![regexp {DIEAREA([^;]*);} $text -> corners]} {
    error "no DIEAREA in $def_path"
  }
  set points {}
  foreach {open x y close} $corners {
    lappend points [list $x $y]
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} {
      set notch_x $x
    }
    if {$y > [$die yMin] && $y < [$die yMax]} {
      set notch_y $y
    }
  }
  set notch_area [expr {double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]
  set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / [$block getDbUnitsPerMicron] ** 2}]
  return [dict create points $points die $die core $core notch_x $notch_x notch_y $notch_y core_area $core_area]
}

proc master_area {master} {
  set dbu $::dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {} / .} [$inst getName]] eq "$path.u_macro"} {
      return $inst
    }
  }
  return ""
}

# Trace a pin back through buffers and inverters to its driver
# Repair puts buffers and inverter pairs on the chain nets; stitching itself put nothing there.
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Trace a clock pin to its port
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
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Read a constant of the RTL
# The value is a plain or sized number (4'd3, 4'b0011, 4'h3), and exactly one declaration is allowed.
proc rtl_constant {path name} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  set pattern [format {\m(?:localparam|parameter)\s+(?:\[[^\]]*\]\s*)?%s\s*=\s*([^;,]+)[;,]} $name]
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 2} {
    return ""
  }
  set literal [string map {_ ""} [string trim [lindex $found 1]]]
  if {[regexp {^\d+$} $literal]} {
    return [scan $literal %d]
  }
  if {![regexp {^(\d*)'([bBdDhH])([0-9a-fA-F]+)$} $literal -> width base digits]} {
    return ""
  }
  switch [string tolower $base] {
    b { set value [expr {[regexp {^[01]+$} $digits] ? "0b$digits" : ""}] }
    d { set value [expr {[regexp {^\d+$} $digits] ? [scan $digits %d] : ""}] }
    h { set value "0x$digits" }
  }
  if {$value eq "" || ($width ne "" && $value >= 2 ** $width)} {
    return ""
  }
  return [expr {$value}]
}

# Name a placement status as the DEF writes it
proc def_status {inst} {
  set status [$inst getPlacementStatus]
  return [expr {$status in {FIRM LOCKED} ? "FIXED" : $status}]
}

# Count the tie outputs and the other pins on a net
proc net_pins {net} {
  set ties 0
  set others [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      incr ties
    } else {
      incr others
    }
  }
  return [list $ties $others]
}

proc run_checks {} {
  global platform_dir
  set flow_dir $::env(FLOW_DIR)
  set halo 2.0
  set start_utilization 53.5

  # Check the starting utilization
  # Plain flops count at the size of their scan twins, as the floorplan sizes the L.
  set floorplan_db [odb::dbDatabase_create]
  foreach lef $::lef_files {
    odb::read_lef $floorplan_db $lef
  }
  set chip [odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)]
  if {$chip eq "NULL"} {
    error "cannot read $::env(FLOORPLAN_DEF)"
  }
  puts "fpcheck: read $::env(FLOORPLAN_DEF)"
  set block [$chip getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set shape [outline $block $::env(FLOORPLAN_DEF)]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive library]} {
      set master [$floorplan_db findMaster SDFHx${drive}_$library]
    }
    set used [expr {$used + [master_area $master]}]
  }
  set utilization [expr {100 * $used / [dict get $shape core_area]}]
  result "start utilization" [expr {abs($utilization - $start_utilization) <= 1.0}] \
    [format "%.1f %% of the L's core (%.1f um2), target %.0f %%" $utilization [dict get $shape core_area] $start_utilization]

  # Read the placed design
  if {![file exists $::env(PLACED_DEF)]} {
    error "missing $::env(PLACED_DEF)"
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
  puts "fpcheck: read $::env(PLACED_DEF)"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::dbu $dbu
  set shape [outline $block $::env(PLACED_DEF)]
  set die [dict get $shape die]
  set core [dict get $shape core]
  set notch_x [dict get $shape notch_x]
  set notch_y [dict get $shape notch_y]

  # Check the outline
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set notch_width [microns [expr {[$die xMax] - $notch_x}]]
  set notch_height [microns [expr {[$die yMax] - $notch_y}]]
  set is_l [expr {[llength [dict get $shape points]] == 6 && $notch_x < [$die xMax] && $notch_y < [$die yMax]}]
  set l_area [expr {$width * $height - $notch_width * $notch_height}]
  result "outline" [expr {$is_l && $width / $height >= 1.05 && $width / $height <= 1.15 \
    && $notch_width >= 136.026 - 0.0005 && $notch_height >= 123.660 - 0.0005 && $l_area <= 43851.0}] \
    [format "box %.3f x %.3f um (%.3f:1), northeast notch %.3f x %.3f um, L %.1f um2" $width $height \
    [expr {$width / $height}] $notch_width $notch_height $l_area]

  # Check the outline frozen for release 1.6
  set frozen {253.584 239.220 136.080 123.660}
  set measured [list $width $height $notch_width $notch_height]
  set same 1
  foreach want $frozen got $measured {
    if {abs($want - $got) > 0.0005} {
      set same 0
    }
  }
  result "frozen outline" $same \
    [format "box and notch %s um, frozen %s um" [join [lmap value $measured {format %.3f $value}] " "] $frozen]

  # Check the placed utilization
  set used 0.0
  set placed 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set used [expr {$used + [master_area [$inst getMaster]]}]
    if {[$inst isPlaced]} {
      incr placed
    } else {
      incr unplaced
    }
  }
  result "placement" [expr {$unplaced == 0}] \
    [format "%d instances placed, %d unplaced, utilization %.1f %% of the L's core" $placed $unplaced \
    [expr {100 * $used / [dict get $shape core_area]}]]

  # Check the keep-outs
  # Nothing lies in the notch, and no cell comes within a halo of a macro (less a site for snapping).
  set in_notch {}
  set in_halo {}
  set margin [expr {round(($halo - 0.054) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend in_notch [$inst getName]
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin \
        && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
        lappend in_halo [$inst getName]
      }
    }
  }
  result "notch keep-out" [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch [lrange $in_notch 0 2]"
  result "macro halos" [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells within $halo um of a macro [lrange $in_halo 0 2]"

  # Check the rows beside macros
  # A row piece under 14 um gets no tap, so the floorplan leaves none.
  set short {}
  foreach row [$block getRows] {
    if {[microns [[$row getBBox] dx]] < 14.0} {
      lappend short [$row getName]
    }
  }
  result "row pieces" [expr {[llength $short] == 0}] "[llength $short] rows under 14 um [lrange $short 0 2]"

  # Find each port's place
  # Pins on the notch stand up to 0.2 um back from its edge, as the router wants.
  set reach [expr {round(0.2 * $dbu)}]
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box yMax] >= $notch_y - $reach && [$box yMin] <= $notch_y && $x >= $notch_x} {
          set edge notch_south
        } elseif {[$box xMax] >= $notch_x - $reach && [$box xMin] <= $notch_x && $y >= $notch_y} {
          set edge notch_west
        } else {
          set edge other
        }
        dict set edges [$bterm getName] [list $edge $x $y $layer]
      }
    }
  }

  # Check the pin sides
  set groups {
    descriptor {db_*} notch_south
    register {s_axi_*} notch_west
    grant {gnt*} south
    completion {cpl*} south
    test {test_mode scan_en scan_in* scan_out*} west
  }
  foreach {group patterns edge} $groups {
    set wrong {}
    set count 0
    dict for {name place} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          incr count
          if {[lindex $place 0] ne $edge} {
            lappend wrong "$name ([lindex $place 0])"
          }
        }
      }
    }
    result "$group pins" [expr {$count > 0 && [llength $wrong] == 0}] "$count ports, [llength $wrong] off the $edge edge [lrange $wrong 0 2]"
  }

  # Check the clock and reset pins
  # They lie on the notch's edges within 10 um of its inside corner.
  set far {}
  foreach name {clk rst_n axi_clk axi_rst_n} {
    lassign [dict get $edges $name] edge x y
    set distance [microns [expr {abs($x - $notch_x) + abs($y - $notch_y)}]]
    if {$edge ni {notch_south notch_west} || $distance > 10.0} {
      lappend far "$name ($edge, [format %.1f $distance] um)"
    }
  }
  result "clock and reset pins" [expr {[llength $far] == 0}] "[expr {4 - [llength $far]}] of 4 near the notch's inside corner $far"

  # Check the engine order and south-edge layers
  set order_faults {}
  set layer_faults {}
  set previous_end -1
  for {set engine 0} {$engine < 8} {incr engine} {
    foreach kind {gnt cpl} {
      set low ""
      set high ""
      dict for {name place} $edges {
        if {[string match "${kind}${engine}_*" $name]} {
          set x [lindex $place 1]
          if {$low eq "" || $x < $low} {
            set low $x
          }
          if {$high eq "" || $x > $high} {
            set high $x
          }
          if {[lindex $place 3] ni {M5 M7}} {
            lappend layer_faults "$name on [lindex $place 3]"
          }
        }
      }
      if {$low eq "" || $low <= $previous_end} {
        lappend order_faults "${kind}${engine}"
      }
      set previous_end $high
    }
  }
  result "engine order" [expr {[llength $order_faults] == 0}] "grant then completion pins, engine 0 to 7 west to east; out of order: $order_faults"
  result "south pin layers" [expr {[llength $layer_faults] == 0}] "[llength $layer_faults] grant or completion pins off M5 and M7 [lrange $layer_faults 0 2]"

  # Check the macros
  set core_left [$core xMin]
  set core_right [$core xMax]
  set core_top [$core yMax]
  set core_notch_y [expr {$notch_y - ([$die yMax] - $core_top)}]
  set snap [expr {round(0.1 * $dbu)}]
  set macro_rules {
    u_qm.u_enq_ctx MY west_north
    u_sched.u_sched_ctx R0 north
    u_qm.g_pool[0].u_bank MY pool
    u_qm.g_pool[1].u_bank R0 pool
    u_qm.g_pool[2].u_bank MY pool
    u_qm.g_pool[3].u_bank R0 pool
    u_intake.u_ingress_ram R0 under_descriptor
    u_cpl.u_inflight R0 east_of_pool
    u_cpl.u_cpl_fifo_ram R0 east_of_pool
  }
  set boxes [dict create]
  foreach {path orientation rule} $macro_rules {
    set inst [find_macro $path]
    if {$inst eq ""} {
      result "macro $path" 0 "not found"
      continue
    }
    dict set boxes $path [$inst getBBox]
  }
  set enqueue [dict get $boxes u_qm.u_enq_ctx]
  set schedule [dict get $boxes u_sched.u_sched_ctx]
  set pool_right 0
  foreach bank {0 1 2 3} {
    set pool_right [expr {max($pool_right, [[dict get $boxes "u_qm.g_pool\[$bank\].u_bank"] xMax])}]
  }
  foreach {path orientation rule} $macro_rules {
    set inst [find_macro $path]
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    set place_ok 0
    switch $rule {
      west_north {
        set place_ok [expr {abs([$box xMin] - $core_left) <= $snap && abs([$box yMax] - $core_top) <= $snap}]
      }
      north {
        set gap [microns [expr {[$box xMin] - [$enqueue xMax]}]]
        # The channel in front of both macros' pins is at least a pool channel wide
        set place_ok [expr {abs([$box yMax] - $core_top) <= $snap && $gap >= 18.2 && $gap <= 45.0}]
      }
      pool {
        set place_ok [expr {[$box xMin] >= [$schedule xMax] && [$box yMax] <= $core_notch_y && [microns [$box yMin]] >= 20.0}]
      }
      under_descriptor {
        set place_ok [expr {[$box xMin] >= $notch_x && abs([$box yMax] - $core_notch_y) <= $snap}]
      }
      east_of_pool {
        set place_ok [expr {[$box xMin] >= $pool_right && [$box yMax] <= $core_notch_y && [microns [$box yMin]] >= 20.0}]
      }
    }
    result "macro $path" [expr {[$inst getOrient] eq $orientation && $place_ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      [format "%s at %.3f %.3f, want %s (%s)" [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $orientation $rule]
  }

  # Check the pool channels
  # Facing pins need 14 um of rows besides both halos; backs stand at most two halos apart.
  set channel_faults {}
  foreach {left right kind} {0 1 channel 1 2 backs 2 3 channel} {
    set gap [microns [expr {[[dict get $boxes "u_qm.g_pool\[$right\].u_bank"] xMin] - [[dict get $boxes "u_qm.g_pool\[$left\].u_bank"] xMax]}]]
    if {($kind eq "channel" && $gap < 14.0 + 2 * $halo) || ($kind eq "backs" && $gap > 2 * $halo + 0.1)} {
      lappend channel_faults [format "banks %d-%d %s %.2f um" $left $right $kind $gap]
    }
  }
  result "pool channels" [expr {[llength $channel_faults] == 0}] "[llength $channel_faults] faults $channel_faults"

  # Trace the scan chains
  # Each scan flop's SI is driven, through buffers, by the previous flop's QN or by a scan_in port.
  # Each chain shifts on one clock, chain 15 on axi_clk and the others on clk, as the interface
  # gives them.
  set next [dict create]
  set scan_flops {}
  set plain_flops {}
  set domain [dict create]
  set synchronizer_inputs {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      lappend scan_flops $inst
      dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
      lassign [driver_of [$inst findITerm SI]] kind source
      if {$kind eq "port"} {
        dict set next $source $inst
      } elseif {$kind eq "pin" && [$source getMTerm] ne "NULL" && [[$source getMTerm] getName] eq "QN"} {
        dict set next [[$source getInst] getName] $inst
      }
      lassign [driver_of [$inst findITerm D]] kind source
      if {$kind eq "port" && $source in {rst_n axi_rst_n}} {
        lappend synchronizer_inputs [$inst getName]
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
      lappend plain_flops [$inst getName]
    }
  }
  set on_chain [dict create]
  set chain_faults {}
  set chains 0
  for {set index 0} {$index < 16} {incr index} {
    set key "scan_in\[$index\]"
    if {![dict exists $next $key]} {
      lappend chain_faults "scan_in\[$index\] drives no scan flop"
      continue
    }
    set inst [dict get $next $key]
    set clocks {}
    set length 0
    while {1} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend chain_faults "[$inst getName] twice"
        break
      }
      dict set on_chain [$inst getName] $index
      lappend clocks [dict get $domain [$inst getName]]
      incr length
      if {![dict exists $next [$inst getName]]} {
        break
      }
      set inst [dict get $next [$inst getName]]
    }
    set last $inst
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      lappend chain_faults "chain $index mixes clocks $clocks"
    }
    set wanted [expr {$index == 15 ? "axi_clk" : "clk"}]
    if {[llength $clocks] == 1 && $clocks ne $wanted} {
      lappend chain_faults "chain $index shifts on $clocks, not $wanted"
    }
    if {[$last getName] in $synchronizer_inputs} {
      lappend chain_faults "chain $index ends on synchronizer input [$last getName]"
    }
    puts [format "fpcheck: chain %2d %-8s %5d flops, ends at %s" $index [lindex $clocks 0] $length [$last getName]]
    incr chains
  }
  set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
  result "scan chains" [expr {$chains == 16 && $off_chain == 0 && [llength $plain_flops] == 0 && [llength $chain_faults] == 0}] \
    "$chains chains, [dict size $on_chain] of [llength $scan_flops] scan flops on them, [llength $plain_flops] flops without scan; [lrange $chain_faults 0 2]"

  # Check the chain ends
  # Each scan_out port is driven, through buffers, by the QN of its chain's last flop.
  set end_faults {}
  for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set driver [list none ""]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set driver [driver_of [$inst findITerm A]]
        } else {
          set driver [list pin $iterm]
        }
      }
    }
    lassign $driver kind source
    if {$kind ne "pin" || [[$source getMTerm] getName] ne "QN" || ![dict exists $on_chain [[$source getInst] getName]] \
      || [dict get $on_chain [[$source getInst] getName]] != $index} {
      lappend end_faults "scan_out\[$index\]"
    }
  }
  result "scan outputs" [expr {[llength $end_faults] == 0}] "[expr {16 - [llength $end_faults]}] of 16 driven by their chain's last flop [lrange $end_faults 0 2]"

  # Check the port buffers
  # Each output is driven by one buffer next to its pin that drives the port alone, and each input
  # that the logic reads meets one buffer near its pin; the clock ports and scan_en have their trees
  # instead. The descriptor inputs stand over the ingress FIFO, so their buffers sit beside the macro,
  # up to 20 um from the pin.
  set output_reach 10.0
  set input_reach 25.0
  set shared {}
  set far {}
  set outputs 0
  set inputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk scan_en}} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set iterms [$net getITerms]
    if {!$output && [llength $iterms] == 0} {
      continue
    }
    if {$output} {
      incr outputs
    } else {
      incr inputs
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      lappend shared "[$bterm getName] shares its net with [expr {[llength $iterms] - 1}] more pins"
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$iterm isOutputSignal] != $output} {
      lappend shared "[$bterm getName] meets [[$inst getMaster] getName] [$inst getName]"
      continue
    }
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set distance [microns [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2) \
      + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
    if {$distance > ($output ? $output_reach : $input_reach)} {
      lappend far [format "%s buffer %.1f um from its pin" [$bterm getName] $distance]
    }
  }
  set port_faults [concat $shared $far]
  result "port buffers" [expr {[llength $port_faults] == 0 && $outputs > 0}] \
    "$outputs outputs on a buffer of their own within $output_reach um of the pin, $inputs inputs on one buffer within $input_reach um, [llength $port_faults] faults [lrange $port_faults 0 2]"

  # Check the metal revision cells
  # Each bit's tie-high abuts its tie-low on the west in one row, both fixed and in the row's
  # orientation, within 20 um of the middle of the register block's registers. The middle is the
  # median in x and y of the sequential cells, clock gates included, as placement takes it. The bit's
  # net meets the tie output that METAL_REVISION in the RTL names and at least one load, and the
  # other tie output drives nothing.
  set metal_reach 20.0
  set metal_value [rtl_constant $::env(CSR_RTL) METAL_REVISION]
  if {$metal_value ne "" && $metal_value > 15} {
    set metal_value ""
  }
  result "metal revision value" [expr {$metal_value ne ""}] \
    [expr {$metal_value eq "" ? "no single METAL_REVISION number from 0 to 15 in $::env(CSR_RTL)" \
    : [format "METAL_REVISION %d (%s) in %s" $metal_value [format %04b $metal_value] $::env(CSR_RTL)]}]
  set metal_cells [dict create]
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
  set extra {}
  foreach bit [lsort -integer [dict keys $metal_cells]] {
    if {$bit > 3} {
      lappend extra $bit
    }
  }
  result "metal revision cells" [expr {[llength $extra] == 0 && [llength $csr_x] > 0}] \
    "[dict size $metal_cells] bits with tie cells, [llength $extra] beyond bit 3 $extra, [llength $csr_x] sequential cells in the register block"
  set middle_x [lindex [lsort -integer $csr_x] [expr {[llength $csr_x] / 2}]]
  set middle_y [lindex [lsort -integer $csr_y] [expr {[llength $csr_y] / 2}]]
  for {set bit 0} {$bit < 4} {incr bit} {
    set faults {}
    set cells {}
    foreach kind {high low} master {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L} {
      if {![dict exists $metal_cells $bit $kind]} {
        lappend faults "no tie-$kind"
        continue
      }
      set inst [dict get $metal_cells $bit $kind]
      dict set cells $kind $inst
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "tie-$kind is [[$inst getMaster] getName]"
      }
      if {[def_status $inst] ne "FIXED"} {
        lappend faults "tie-$kind [def_status $inst], not FIXED"
      }
    }
    if {[dict size $cells] < 2} {
      result "metal bit $bit" 0 [join $faults ", "]
      continue
    }
    set high [dict get $cells high]
    set low [dict get $cells low]
    set high_box [$high getBBox]
    set low_box [$low getBBox]

    # Find the row under each cell
    set rows {}
    foreach inst [list $high $low] {
      set box [$inst getBBox]
      set found ""
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
          set found $row
        }
      }
      lappend rows $found
    }
    lassign $rows high_row low_row
    if {$high_row eq "" || $low_row eq "" || $high_row ne $low_row} {
      lappend faults "not in one row"
    } elseif {[$high getOrient] ne [$high_row getOrient] || [$low getOrient] ne [$high_row getOrient]} {
      lappend faults "orientations [$high getOrient] and [$low getOrient] in a [$high_row getOrient] row"
    }
    if {[$high_box yMin] != [$low_box yMin] || [$high_box xMax] != [$low_box xMin]} {
      lappend faults [format "not abutting, tie-low at %+.3f %+.3f um from the tie-high's east edge" \
        [microns [expr {[$low_box xMin] - [$high_box xMax]}]] [microns [expr {[$low_box yMin] - [$high_box yMin]}]]]
    }
    set pair_x [expr {([$high_box xMin] + [$low_box xMax]) / 2}]
    set pair_y [expr {([$high_box yMin] + [$low_box yMax]) / 2}]
    set distance [microns [expr {abs($pair_x - $middle_x) + abs($pair_y - $middle_y)}]]
    if {$distance > $metal_reach} {
      lappend faults [format "%.1f um from the register block's middle" $distance]
    }

    # Check the bit's net against the RTL
    set net_text "net unchecked"
    if {$metal_value eq ""} {
      lappend faults "no METAL_REVISION value to check the net against"
    } else {
      set want [expr {($metal_value >> $bit) & 1 ? "high" : "low"}]
      set open [expr {$want eq "high" ? "low" : "high"}]
      set used_iterm [$high findITerm H]
      set open_iterm [$low findITerm L]
      if {$want eq "low"} {
        lassign [list $open_iterm $used_iterm] used_iterm open_iterm
      }
      set net [$used_iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "tie-$want output on no net"
        set net_text "no bit net"
      } else {
        lassign [net_pins $net] ties loads
        set net_text "net [$net getName] from the tie-$want to [expr {$loads == 1 ? "1 pin" : "$loads pins"}]"
        if {$ties != 1} {
          lappend faults "bit net [$net getName] meets $ties tie outputs"
        }
        if {$loads == 0} {
          lappend faults "bit net [$net getName] on the tie-$want has no load"
        }
      }
      set net [$open_iterm getNet]
      if {$net ne "NULL"} {
        set more [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$more > 0} {
          lappend faults "open tie-$open output on net [$net getName] with [expr {$more == 1 ? "1 more pin" : "$more more pins"}]"
        }
      }
    }
    result "metal bit $bit" [expr {[llength $faults] == 0}] \
      [format "%s %s at %.3f %.3f um, %.1f um from the register block's middle, %s%s" [def_status $high] [$high getOrient] \
      [microns [$high_box xMin]] [microns [$high_box yMin]] $distance $net_text \
      [expr {[llength $faults] ? "; [join $faults ", "]" : ""}]]
  }

  # Check the routing layers
  # Pins stay on M7 or lower, M8 and M9 carry only the supplies, and the flow routes signals up to M7.
  set high_pins {}
  dict for {name place} $edges {
    if {[lindex $place 3] in {M8 M9 Pad}} {
      lappend high_pins $name
    }
  }
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      if {[$net getSigType] ni {POWER GROUND}} {
        incr high_wires
      }
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] in {M8 M9}} {
          incr high_wires
        }
      }
    }
  }
  set stream [open $flow_dir/floorplan.tcl]
  regexp {set_routing_layers\s+-signal\s+(M\d)-(M\d)} [read $stream] -> low top
  close $stream
  result "routing layers" [expr {[llength $high_pins] == 0 && $high_wires == 0 && [info exists top] && [string range $top 1 end] <= 7}] \
    "signal layers [expr {[info exists top] ? "$low-$top" : "not set"}] in the flow, [llength $high_pins] pins and $high_wires signal wires above M7"
}

# Run the checks
# A check that cannot run fails.
source $::env(FLOW_DIR)/views.tcl
if {[catch {run_checks} message]} {
  puts "fpcheck: FAIL could not run: $message"
  incr failures
}
puts "fpcheck: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
