# Routed design ECO

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set sdc_dir $::env(SDC_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage_start [clock seconds]

# Read the modes with the built tree
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
define_mode_scenes
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Read or extract the parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "eco: parasitics from $::env(SPEF)"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/jorunna_qps.before.spef
  read_spef $out_dir/jorunna_qps.before.spef
  puts "eco: parasitics extracted"
}

# Set the hold target
# On run 7's routed design this timer read hold at FF up to 9.3 ps better than sign-off on the
# endpoints under 20 ps (0.8 ps at the 90th percentile), and one macro input missed at sign-off
# by 0.7 ps. The ECO therefore pads every endpoint that this timer reads under 10 ps.
set eco_hold_target 10

# Set the setup target
# The specification's goal is 20 ps of setup slack at SS in func. This timer's worst setup slack
# after the ECO and the final extraction's differed by 3.6 to 7.5 ps in runs 30, 34 and 36, so the
# ECO repairs every scene that it reads under 25 ps.
set eco_setup_target 25

# Free the test pins for the electrical checks
# test_mode and scan_en are held by case analysis in every mode, so the timer gives their nets no
# slew, while sign-off judges the slew of every net. Slew and load are counted and repaired with
# both pins free, and the constraints are read again before timing.
proc free_test_pins {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  set_mode func
}

proc hold_test_pins {} {
  foreach mode $::modes {
    read_sdc -mode $mode $::sdc_dir/$mode.sdc
  }
  set_mode func
}

# Count what is left to repair
proc count_violations {} {
  set count 0
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      if {[worst_slack -max -scene $scene] < $::eco_setup_target || [worst_slack -min -scene $scene] < $::eco_hold_target} {
        incr count
      }
    }
  }
  free_test_pins
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  hold_test_pins
  puts "eco: $count scenes miss setup or the hold target, $slew slew and $capacitance load violations"
  expr {$count + $slew + $capacitance}
}
report_stage_timing eco "before the ECO"
set violations [count_violations]

# Keep the routed design where nothing misses
if {!$violations} {
  puts "eco: nothing to repair, the checkpoint is the routed design"
  write_db $out_dir/jorunna_qps.odb
  write_def $out_dir/jorunna_qps.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/jorunna_qps.v
  exit 0
}

# Note each cell's master, place and nets
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Make room and open an incremental route
remove_fillers
set before [snapshot]
global_route -start_incremental

# Repair what misses
# Each repair runs only where its own check misses, so that a hold patch leaves the other cells and
# their wires as they are.
set start [clock seconds]
free_test_pins
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
  repair_design
}
hold_test_pins
set setup_misses 0
foreach mode $modes {
  foreach corner $corners {
    if {[worst_slack -max -scene ${mode}_$corner] < $eco_setup_target} {
      set setup_misses 1
    }
  }
}
if {$setup_misses} {
  repair_timing -setup -setup_margin $eco_setup_target
}
repair_hold $eco_hold_target

puts "eco: repair took [expr {[clock seconds] - $start}] s"

# Legalize the new and resized cells alone
# Unchanged cells are locked, so only cells that the repair added or resized can move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set after [snapshot]
set touched {}
dict for {name entry} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
    foreach net [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
set cut 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
}
puts "eco: [dict size $touched] nets touched, wires removed from $cut"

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

# Route the touched nets
global_route -end_incremental
set start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/drc.rpt -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Save the ECO checkpoint
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/jorunna_qps.v
puts "eco: wrote $out_dir/jorunna_qps.odb"

# Time the patched layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/jorunna_qps.spef
read_spef $out_dir/jorunna_qps.spef
report_stage_timing eco "after the ECO"
count_violations
check_port_buffers eco
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
