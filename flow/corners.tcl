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
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $::hold_cells]
}

# Give each mode a scene at each corner
proc define_mode_scenes {} {
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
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

# Count the ports that meet logic with no buffer or inverter between
proc report_port_buffers {stage} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set input [expr {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]}]
      set output [expr {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {($input || $output) && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  puts "$stage: [llength $bare] ports meet logic directly [lrange $bare 0 4]"
}

# Buffer the ports that meet logic directly
# Every switching port meets a buffer or an inverter next to its pin, so the port's load and drive
# do not depend on the logic behind it. The clock ports get the tree's root and scan_en has its tree.
proc buffer_bare_ports {stage} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk scan_en}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set input [expr {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]}]
      set output [expr {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {($input || $output) && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set cell [expr {[$bterm getIoType] eq "INPUT" ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $cell \
        -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "$stage: $count ports got a buffer"
}
