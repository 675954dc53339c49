# Output port drivers and loads

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc fail {message} {
  puts "output_ports: $message"
  puts "output_ports: FAIL"
  exit 1
}

foreach name {PLATFORM_DIR IN_DB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(IN_DB) $::env(SPEF)] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Read the slow corner, the routed database and its parasitics
source $project/flow/views.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set_thread_count $::env(THREADS)
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
puts "output_ports: read $::env(IN_DB) and $::env(SPEF) at the slow corner"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]

# Add up the centre lines of a wire's paths, in database units
# Patches (RECT) and vias add nothing. A branch that starts at a junction is measured from the
# point it leaves.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  array set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last $points([$decoder getJunctionValue])
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
      set points([$decoder getJunctionId]) $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set points([$decoder getJunctionId]) $last
    }
  }
  return $total
}

proc csv_field {text} {
  if {[regexp {[,"]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

proc is_buffer {master} {
  set cell [get_lib_cells -quiet */$master]
  return [expr {[llength $cell] == 1 && [get_property $cell is_buffer]}]
}

# Collect the output ports by name
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [list [$bterm getName] $bterm]
  }
}
set outputs [lsort -index 0 $outputs]
if {![llength $outputs]} {
  fail "no output port in $::env(IN_DB)"
}
puts "output_ports: [llength $outputs] output ports"

# Measure each port's net
set handle [open $::env(OUT).part w]
puts $handle "port,driver,driver_cell,driver_x_um,driver_y_um,port_x_um,port_y_um,wire_um,distance_um,wire_cap_ff,pin_cap_ff,load_ff,other_loads,other_load_pins"
set problems {}
set alone 0
set shared {}
array set cell_count {}
set longest {"" -1}
set heaviest {"" -1}
foreach entry $outputs {
  lassign $entry port bterm
  set box [$bterm getBBox]
  set port_x [expr {[$box xCenter] / double($dbu)}]
  set port_y [expr {[$box yCenter] / double($dbu)}]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend problems "$port is not connected"
    continue
  }

  # Sort the pins into drivers and loads
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] [$iterm getAvgXY] $inst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach other [$net getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    set other_box [$other getBBox]
    set pin [list [$other getName] port [list 1 [$other_box xCenter] [$other_box yCenter]] {}]
    if {[$other getIoType] eq "INPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $drivers] != 1} {
    lappend problems "$port has [llength $drivers] drivers on net [$net getName]"
    continue
  }
  lassign [lindex $drivers 0] driver driver_cell driver_xy driver_inst

  # Place the driver's output pin, or the cell's centre if its pin has no shape
  if {[lindex $driver_xy 0]} {
    lassign [lrange $driver_xy 1 2] x y
  } else {
    set inst_box [$driver_inst getBBox]
    set x [$inst_box xCenter]
    set y [$inst_box yCenter]
  }
  set driver_x [expr {$x / double($dbu)}]
  set driver_y [expr {$y / double($dbu)}]
  set distance [expr {abs($driver_x - $port_x) + abs($driver_y - $port_y)}]

  # Measure the routed wire
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend problems "$port has no routed wire on net [$net getName]"
    continue
  }
  set wire_um [expr {[wire_length $wire] / double($dbu)}]

  # Take the wire capacitance from the SPEF and the pins' from the Liberty
  # A routed net with no wire capacitance is taken to be missing from the SPEF.
  set sta_net [sta::db_net_to_sta $net]
  set wire_cap [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
  set pin_cap [expr {[$sta_net pin_capacitance $corner max] * 1e15}]
  set load [expr {$wire_cap + $pin_cap}]
  if {$wire_um > 0 && $wire_cap <= 0} {
    lappend problems "$port has no parasitics in $::env(SPEF) for net [$net getName]"
    continue
  }

  set load_names [lmap pin $loads {format "%s (%s)" [lindex $pin 0] [lindex $pin 1]}]
  puts $handle [join [list [csv_field $port] [csv_field $driver] $driver_cell \
    [format %.3f $driver_x] [format %.3f $driver_y] [format %.3f $port_x] [format %.3f $port_y] \
    [format %.3f $wire_um] [format %.3f $distance] [format %.3f $wire_cap] [format %.3f $pin_cap] \
    [format %.3f $load] [llength $loads] [csv_field [join $load_names "; "]]] ,]

  # Keep the figures for the summary
  incr cell_count($driver_cell)
  if {[llength $loads]} {
    lappend shared [list $port $load_names]
  } elseif {$driver_cell ne "port" && [is_buffer $driver_cell]} {
    incr alone
  }
  if {$wire_um > [lindex $longest 1]} {
    set longest [list $port $wire_um $driver $driver_cell]
  }
  if {$load > [lindex $heaviest 1]} {
    set heaviest [list $port $load $driver $driver_cell]
  }
}
close $handle

# Refuse a report with ports left out
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "output_ports: $problem"
  }
  if {[llength $problems] > 10} {
    puts "output_ports: and [expr {[llength $problems] - 10}] more"
  }
  fail "[llength $problems] of [llength $outputs] output ports could not be measured"
}
file rename -force $::env(OUT).part $::env(OUT)
puts "output_ports: [llength $outputs] rows written to $::env(OUT)"

# Print the summary
puts "output_ports: $alone of [llength $outputs] outputs are driven by a buffer that drives the port alone"
puts "output_ports: driver cells"
foreach cell [lsort [array names cell_count]] {
  puts [format "output_ports:   %-24s %5d" $cell $cell_count($cell)]
}
lassign $longest port value driver cell
puts [format "output_ports: longest wire %.3f um on %s, driven by %s (%s)" $value $port $driver $cell]
lassign $heaviest port value driver cell
puts [format "output_ports: highest load %.3f fF on %s, driven by %s (%s)" $value $port $driver $cell]
puts "output_ports: [llength $shared] ports whose net has other loads"
foreach entry $shared {
  lassign $entry port load_names
  puts "output_ports:   $port: [llength $load_names] other, [join $load_names {, }]"
}
exit 0
