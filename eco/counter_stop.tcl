# Counter stop ECO

source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]

# Error counters by generate index, with the increment register that feeds each
set counters {
  1 DB_PI_DROPPED increment_db_pi_drop
  4 CPL_DROPPED   increment_cpl_drop
  5 CPL_OVERRUN   increment_cpl_overrun
  6 CPL_IGNORED   increment_cpl_ignored
}

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}

# Instance names come back with their brackets escaped
proc plain {name} {
  string map {\\ ""} $name
}

proc master {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Tell an input net by the registers that drive it through inverters and AND gates
# The result is "increment" when only the counter's increment register drives it, else "other".
proc source_kind {net prefix {depth 3}} {
  set inst [driver $net]
  if {[string match "u_csr.${prefix}\\\[*" [plain [$inst getName]]]} {
    return increment
  }
  if {$depth == 0 || ![regexp {^(INV|BUF|AND[2-5])x} [master $inst]]} {
    return other
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[source_kind [$iterm getNet] $prefix [expr {$depth - 1}]] ne "increment"} {
        return other
      }
    }
  }
  return increment
}

proc signal_inputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}

# Read the spare map
set spare_map $::env(SPARE_MAP)
set spares {}
set handle [open $spare_map]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] name cell cluster x y orientation
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $cell} {
    fail "spare $name is [[$inst getMaster] getName] in the layout and $cell in $spare_map"
  }
  dict set spares $name [list $cell $x $y]
}
close $handle
puts "eco: [dict size $spares] spares in $spare_map"

# Take the nearest free spare of a cell to a set of pins
set used {}
proc take_spare {cell pins} {
  set best ""
  set best_distance 1e9
  dict for {name entry} $::spares {
    lassign $entry spare_cell x y
    if {$spare_cell ne $cell || [dict exists $::used $name]} {
      continue
    }
    set distance 0.0
    foreach iterm $pins {
      lassign [center $iterm] px py
      set distance [expr {$distance + abs($px - $x) + abs($py - $y)}]
    }
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $cell left"
  }
  set inst [find_inst $best]
  foreach iterm [signal_inputs $inst] {
    if {![string match "spare_c*_tie_*" [[$iterm getNet] getName]]} {
      fail "spare $best input [[$iterm getMTerm] getName] is on [[$iterm getNet] getName], not on a tie net"
    }
  }
  puts [format "eco: took %s (%s), %.1f um of pin distance" $best $cell $best_distance]
  return $inst
}

# Move a pin to another net, and remember which nets lost a pin and which gained one
set lost {}
set gained {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::gained [$net getName] 1
}

# Open an incremental route before the netlist changes
global_route -start_incremental

# Rewire each counter's clock-gate enable
# The enable is reset | clear | (increment != 0) as synthesized. The change keeps reset and clear and
# gates the increment term with bit 31. Two forms of the enable are met, a positive OR of the terms
# and an inverted AND of their complements, and each takes one spare.
set report {}
foreach {index register prefix} $counters {
  set icg [find_inst "u_csr.g_counter\[$index\].u_gate.u_icg"]
  set enable [[pin $icg ENA] getNet]
  set top [find_inst "u_csr.g_counter\[$index\].value\[31\]\$_DFF_P_"]
  set bit_low [[pin $top QN] getNet]
  set bit_high ""
  foreach iterm [$bit_low getITerms] {
    if {[$iterm isInputSignal] && [master [$iterm getInst]] eq "INVx1"} {
      set bit_high [[pin [$iterm getInst] Y] getNet]
      break
    }
  }
  if {$bit_high eq ""} {
    fail "$register: no inverter on bit 31"
  }
  set gate [driver $enable]
  set form [master $gate]
  puts "eco: $register enable [$enable getName] from [plain [$gate getName]] ($form), bit 31 on [$bit_high getName], inverted on [$bit_low getName]"

  if {[string match OR* $form]} {
    # OR of reset, clear and the increment bits: AND the two increment pins with bit 31 low
    set increments {}
    foreach iterm [signal_inputs $gate] {
      if {[source_kind [$iterm getNet] $prefix] eq "increment"} {
        lappend increments $iterm
      }
    }
    if {[llength $increments] != 2} {
      fail "$register: [llength $increments] increment pins on [$gate getName], the AO22 form needs 2"
    }
    set spare [take_spare AO22x1_ASAP7_75t_R [concat $increments [pin $gate Y]]]
    set net [odb::dbNet_create $block eco_[string tolower $register]_increment]
    move_pin [pin $spare A1] [[lindex $increments 0] getNet]
    move_pin [pin $spare B1] [[lindex $increments 1] getNet]
    move_pin [pin $spare A2] $bit_low
    move_pin [pin $spare B2] $bit_low
    move_pin [pin $spare Y] $net
    foreach iterm $increments {
      move_pin $iterm $net
    }
    set use "enable increment term AND NOT bit 31"
  } elseif {[string match NAND2x* $form] || [string match INVx* $form]} {
    # Inverted AND of no-reset-or-clear and no-increment: OR bit 31 into the no-increment term
    if {[string match INVx* $form]} {
      set and_gate [driver [[pin $gate A] getNet]]
    } else {
      set and_gate $gate
    }
    set no_increment ""
    set others {}
    foreach iterm [signal_inputs $and_gate] {
      if {[source_kind [$iterm getNet] $prefix] eq "increment"} {
        lappend no_increment $iterm
      } else {
        lappend others $iterm
      }
    }
    if {[llength $no_increment] == 1} {
      set iterm [lindex $no_increment 0]
      set spare [take_spare OR2x2_ASAP7_75t_R [list $iterm [pin $top QN]]]
      set net [odb::dbNet_create $block eco_[string tolower $register]_idle]
      move_pin [pin $spare A] [$iterm getNet]
      move_pin [pin $spare B] $bit_high
      move_pin [pin $spare Y] $net
      move_pin $iterm $net
      set use "no-increment term OR bit 31"
    } elseif {[llength $no_increment] > 1 && [llength $others] == 1 && [string match INVx* $form]} {
      # The increment bits enter the AND directly beside the no-reset-or-clear pin, so the
      # inverter takes the AND OR'ed with that pin and bit 31, from an AO22 with one pair joined.
      # The enable net itself keeps its wire.
      set spare [take_spare AO22x1_ASAP7_75t_R [list [lindex $others 0] [pin $gate A] [pin $top QN]]]
      set net [odb::dbNet_create $block eco_[string tolower $register]_held]
      move_pin [pin $spare A1] [[pin $and_gate Y] getNet]
      move_pin [pin $spare A2] [[pin $and_gate Y] getNet]
      move_pin [pin $spare B1] [[lindex $others 0] getNet]
      move_pin [pin $spare B2] $bit_high
      move_pin [pin $spare Y] $net
      move_pin [pin $gate A] $net
      set use "inverter input AND OR (no reset or clear AND bit 31)"
    } else {
      fail "$register: enable form of [$and_gate getName] not recognized"
    }
  } else {
    fail "$register: enable driven by $form, a form this change does not know"
  }
  dict set used [$spare getName] [list $register $use]
  lappend report [list $register [$spare getName] [[$spare getMaster] getName] $use]
}

# Route the changed nets alone
# A net that lost a pin keeps no wire, because its old route still reaches that pin. A net that
# only gained pins keeps its route, and the router adds the wire to the new pins. Every other net
# keeps its wires, but for a neighbour that must make way.
set rerouted {}
foreach name [lsort [dict keys $lost]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set extended {}
foreach name [lsort [dict keys $gained]] {
  if {![dict exists $lost $name]} {
    lappend extended $name
  }
}
set routed [concat $rerouted $extended]
puts "eco: [llength $rerouted] nets routed anew: [join $rerouted {, }]"
puts "eco: [llength $extended] nets extended to new pins: [join $extended {, }]"

# Keep the changed nets on M2 to M4, under every wire that the change leaves alone
# None of their old routes reaches M5, so M5 and the layers above it keep their masks.
foreach name $routed {
  set_net_routing -layers M2-M4 [get_nets $name]
}
global_route -end_incremental
set start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/drc.rpt -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
set faults [check_wiring -verbose]
if {$faults} {
  fail "$faults wiring faults after the route"
}

# Record the spares used and the nets routed
set handle [open $out_dir/used_spares.csv w]
puts $handle "name,cell,counter,use"
foreach entry $report {
  lassign $entry register name cell use
  puts $handle "$name,$cell,$register,$use"
  puts "eco: $register takes $name ($cell): $use"
}
close $handle
set handle [open $out_dir/routed_nets.txt w]
puts $handle [join [lsort $routed] \n]
close $handle

# Save the checkpoint
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
puts "eco: wrote $out_dir/jorunna_qps.odb with [llength $report] spares used"
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
