# Metal revision ECO

source $::env(FLOW_DIR)/views.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]
set field_bits 4
set high_master TIEHIx1_ASAP7_75t_L
set low_master TIELOx1_ASAP7_75t_L

proc fail {message} {
  puts "metal_revision: FAIL $message"
  exit 1
}

# Instance names come back with their brackets escaped
proc plain {name} {
  string map {\\ ""} $name
}

proc output_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    fail "[plain [$inst getName]] has no output pin $name"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

proc drivers {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      lappend result $bterm
    }
  }
  return $result
}

# Record every cell with its master, place, orientation and status
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# Find the tie pairs of the metal field
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_metal\[(\d+)\]\.u_cell\.u_tie_(high|low)$} [plain [$inst getName]] -> bit kind]} {
    if {[dict exists $pairs $bit $kind]} {
      fail "two tie-$kind cells for bit $bit"
    }
    dict set pairs $bit $kind $inst
  }
}
set expected {}
for {set bit 0} {$bit < $field_bits} {incr bit} {
  lappend expected $bit
}
if {[lsort -integer [dict keys $pairs]] ne $expected} {
  fail "tie pairs found for bits {[lsort -integer [dict keys $pairs]]}, expected {$expected}"
}
puts "metal_revision: [dict size $pairs] tie pairs in [file tail $::env(IN_DB)]"

# Check each pair as the head's layout wired it
# The bit's net must be driven by the tie-low alone and reach at least one load. The tie-high's
# output must be open, or on a net of its own with no other pin, as synthesis leaves it.
set before [cell_snapshot]
set moves {}
foreach bit [lsort -integer [dict keys $pairs]] {
  foreach kind {high low} master [list $high_master $low_master] {
    if {![dict exists $pairs $bit $kind]} {
      fail "bit $bit has no tie-$kind cell"
    }
    set inst [dict get $pairs $bit $kind]
    if {[[$inst getMaster] getName] ne $master} {
      fail "[plain [$inst getName]] is [[$inst getMaster] getName], expected $master"
    }
    if {![$inst isFixed]} {
      fail "[plain [$inst getName]] is [$inst getPlacementStatus], expected a fixed cell"
    }
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set high_pin [output_pin $high H]
  set low_pin [output_pin $low L]

  set net [$low_pin getNet]
  if {$net eq "NULL"} {
    fail "bit $bit: [pin_name $low_pin] is not connected"
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    fail "bit $bit: net [$net getName] is [$net getSigType][expr {[$net isSpecial] ? ", special" : ""}], expected a plain signal net"
  }
  set net_drivers [drivers $net]
  if {[llength $net_drivers] != 1} {
    fail "bit $bit: net [$net getName] has [llength $net_drivers] drivers, expected the tie-low's L alone: [net_pins $net]"
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads < 1} {
    fail "bit $bit: net [$net getName] has no load"
  }

  set open_net [$high_pin getNet]
  if {$open_net ne "NULL"} {
    if {[llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]] != 0} {
      fail "bit $bit: [pin_name $high_pin] is already connected, on net [$open_net getName] with [net_pins $open_net]"
    }
    if {[$open_net getWire] ne "NULL"} {
      fail "bit $bit: the open net [$open_net getName] of [pin_name $high_pin] has a wire"
    }
  }
  dict set moves $bit [list $net $open_net $high_pin $low_pin $loads]
  puts [format "metal_revision: bit %d on net %s from %s to %d load%s, %s open" $bit [$net getName] \
    [pin_name $low_pin] $loads [expr {$loads == 1 ? "" : "s"}] [pin_name $high_pin]]
}

# Open an incremental route before the netlist changes
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Move each bit's net from the tie-low's L to the tie-high's H
# The tie-low's L takes the one-pin net that H leaves, so the netlist keeps the shape that synthesis
# gives an open tie output. Placement marked the cells and both nets dont_touch, which refuses any
# reconnection, so the marks are lifted for the move and then set again.
set rerouted {}
dict for {bit move} $moves {
  lassign $move net open_net high_pin low_pin loads
  set high [$high_pin getInst]
  set low [$low_pin getInst]
  set marked [list $high $low $net]
  if {$open_net ne "NULL"} {
    lappend marked $open_net
  }
  foreach object $marked {
    $object setDoNotTouch 0
  }
  $high_pin disconnect
  $low_pin disconnect
  $high_pin connect $net
  if {$open_net ne "NULL"} {
    $low_pin connect $open_net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }

  # Check the new wiring
  set net_drivers [drivers $net]
  if {[llength $net_drivers] != 1 || [lindex $net_drivers 0] ne $high_pin} {
    fail "bit $bit: net [$net getName] is driven by [llength $net_drivers] pins after the move"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 != $loads} {
    fail "bit $bit: net [$net getName] lost loads in the move"
  }
  if {$open_net ne "NULL" && [net_pins $open_net] ne [list [pin_name $low_pin]]} {
    fail "bit $bit: the open net [$open_net getName] holds [net_pins $open_net]"
  }

  # Remove the wire, which still reaches the tie-low's pin
  if {[$net getWire] eq "NULL"} {
    fail "bit $bit: net [$net getName] has no wire to remove"
  }
  odb::dbWire_destroy [$net getWire]
  lappend rerouted [$net getName]
  puts [format "metal_revision: bit %d net %s moved from %s to %s" $bit [$net getName] [pin_name $low_pin] \
    [pin_name $high_pin]]
}
puts "metal_revision: [llength $rerouted] nets moved to the tie-high cells, field now 0x[format %X [expr {(1 << $field_bits) - 1}]]"

# Route the moved nets on M2 and M3
# The base layout holds the field's nets to the same layers, so the change touches no mask above M3.
source $::env(NET_LAYERS)
hold_net_layers $rerouted M2 M3
global_route -end_incremental
set start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/drc.rpt -verbose 1
puts "metal_revision: detailed route took [expr {[clock seconds] - $start}] s"

# Check the route
# The router writes its report only when violations are left, so any text in it fails.
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set handle [open $out_dir/drc.rpt]
  set report [read $handle]
  close $handle
  set violations [regexp -all -nocase -line {violation type} $report]
  if {$violations == 0 && [string trim $report] ne ""} {
    fail "$out_dir/drc.rpt is not empty but names no violation type"
  }
}
puts "metal_revision: $violations router violations"
if {$violations} {
  fail "$violations router violations, see $out_dir/drc.rpt"
}
foreach name $rerouted {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    fail "net $name has no wire after the route"
  }
}
source $::env(WIRING_CHECK)
set faults [wiring_faults]
puts "metal_revision: $faults wiring faults"
if {$faults} {
  fail "$faults wiring faults after the route"
}

# Hold every cell where it was
set after [cell_snapshot]
set changed {}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend changed "[plain $name] removed"
  } elseif {[dict get $after $name] ne $entry} {
    lappend changed "[plain $name] changed from {$entry} to {[dict get $after $name]}"
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend changed "[plain $name] added ([lindex $entry 0])"
  }
}
if {[llength $changed]} {
  fail "[llength $changed] cells added, removed, moved or resized, first [lrange $changed 0 4]"
}
puts "metal_revision: [dict size $after] cells, none added, removed, moved or resized"

# Save the checkpoint and the rerouted nets
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
set handle [open $out_dir/routed_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
puts "metal_revision: wrote $out_dir/jorunna_qps.odb and routed_nets.txt"
puts "metal_revision: done in [expr {[clock seconds] - $stage_start}] s"
