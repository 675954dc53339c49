# Corners, modes and stage reports

# Read both corners
# The macros have one typical view, which serves both corners under the SDC's derate.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [concat $slow_libs $fast_libs] {
  if {![info exists read_libs($lib)]} {
    read_liberty $lib
    set read_libs($lib) 1
  }
}

set modes {func shift mbist}
set corners {slow fast}

# Set the hold repair margin
# Run 4 measured the hold slack that endpoints under 40 ps lose at FF between the tree stage's
# placement estimate and the extracted routed layout: 0.9 ps at the 90th percentile, 5.9 ps at the
# 99th and 20.9 ps at worst. The margin covers the 99th percentile, and the repairs on global routes
# and on the extracted layout take the rest.
set hold_margin 6

# Keep repair to plain logic cells
# The clock inverters (CKINVDC) are left out too, because the scan chain tracing takes only BUF and
# INV cells between a QN and the next SI (run 22's placement put a CKINVDCx20 there).
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE* CKINVDC*}

# Repair hold with delay cells
# The kit's HB delay cells fall under the bar on weak cells, but one of them gives the delay of a run
# of two or three buffers, so hold repair alone may use them. Without -hold_missed_only the repair
# also pads ends that already meet the margin: on run 7's routed design it put 750 cells on 18 ends.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set kept [concat [keep_enable_paths] [keep_port_buffers]]
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $::hold_cells]
  foreach object $kept {
    $object setDoNotTouch 0
  }
}

# Keep the input port buffers from hold repair
# The repair would size a port buffer into a delay cell, and the buffer at each pin stays a buffer.
# Its delay cells go after the buffer instead.
proc keep_port_buffers {} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
  }
  return $kept
}

# Keep hold cells off the paths from data ports to clock-gate enables
# A gate's enable is checked at the gate's own clock pin, a tree level ahead of its registers, so an
# enable that a port drives has the least setup margin on the block. The registers behind the same
# port logic are clocked later, and at FF they can need hold delay. Hold repair then puts one cell on
# the shared trunk, which the enable pays for at SS as well (run 23: a 22.5 ps cell ahead of the
# pointer gate of grant port 5, at +6.9 ps). Those nets are kept from the repair, so the cells go on
# the branches to the registers that need them. The resets and test pins are left out: they reach
# the enables only in test mode, where shift runs at 100 MHz.
proc keep_enable_paths {} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  set sources {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|axi_clk|scan_en|test_mode|rst_n|axi_rst_n|scan_in\[\d+\])$} [get_full_name $port]]} {
      lappend sources $port
    }
  }
  set cone [dict create]
  foreach pin [get_fanin -to $enables -flat] {
    dict set cone [get_full_name $pin] 1
  }
  set block [ord::get_db_block]
  set kept {}
  foreach pin [get_fanout -from $sources -flat] {
    if {![dict exists $cone [get_full_name $pin]] || [get_property $pin is_port]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isDoNotTouch] || [feeds_register_data $net]} {
      continue
    }
    $net setDoNotTouch 1
    lappend kept $net
  }
  puts "repair_hold: [llength $kept] nets from data ports to [llength $enables] clock-gate enables kept from hold repair"
  return $kept
}

# Tell whether a net reaches a register's data pin directly
# Such a net stays free: the repair moves only the pins that need delay behind a new cell, so the
# register gets its delay on a branch of its own while the enable keeps the net.
proc feeds_register_data {net} {
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}} {
      return 1
    }
  }
  return 0
}

# Give each mode a scene at each corner
# Each input of a gate is timed alone, as the sign-off does. The setting is the router's own, so it
# is kept with the tools.
proc define_mode_scenes {} {
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  source $::env(TIMER_SETTINGS)
}

# Print setup and hold by mode and corner
proc report_stage_timing {stage label} {
  puts "$stage: timing $label (ps)"
  puts [format "%-6s %-5s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      puts [format "%-6s %-5s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  foreach scene {func_slow func_fast} path_delay {max min} {
    report_checks -scenes $scene -path_delay $path_delay -format full_clock_expanded -digits 1
  }
}

# Print insertion delay and skew by clock and corner
# Insertion delay is the mean arrival at the register clock pins, as the port budgets count it.
proc report_clock_trees {stage} {
  foreach clock {clk axi_clk} {
    foreach corner $::corners {
      set scene func_$corner
      puts [format "%s: %-7s %-4s mean insertion delay %.1f ps" $stage $clock $corner \
        [mean_clock_arrival $clock $scene]]
    }
  }
  foreach corner $::corners {
    report_clock_skew -scenes func_$corner -digits 1
    report_clock_latency -scenes func_$corner -digits 1
  }
}

# Print the fan-out of the scan enable tree
proc report_scan_enable {stage} {
  set largest 0
  set nets [list [get_nets -of_objects [get_ports scan_en]]]
  set count 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      incr count
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set largest [expr {max($largest, [llength $loads])}]
      foreach pin $loads {
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[string match BUF* $cell] || [string match INV* $cell]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  puts "$stage: scan_en tree has $count nets, largest fan-out $largest"
}

# Stop on a port that meets logic directly
# Placement puts a buffer at every port pin and keeps the port nets from repair, so a port that meets
# anything but its buffer means a stage broke that.
proc check_port_buffers {stage} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk scan_en}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    error "$stage: [llength $bare] ports meet more than their buffer: [lrange $bare 0 4]"
  }
  puts "$stage: every port meets its buffer alone"
}
