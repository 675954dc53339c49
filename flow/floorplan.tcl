# Floorplan

source [file dirname [info script]]/views.tcl
set_thread_count 4

# Read the netlist
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design jorunna_qps

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan netlist
# Plain flops count at the size of the scan flops that replace them after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive library]} {
    set master [$db findMaster SDFHx${drive}_$library]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: scan netlist cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Print the L that the starting utilization would give
# Release 1.5's outline was drawn at 46 % over the L's core; this figure is printed for comparison.
set utilization 0.46
set aspect 1.1
set site_width 0.054
set row_height 0.27
set margin 1.08
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {sqrt($derived_area / (0.75 * $aspect))}]
set derived_height [expr {round($derived_height / (2 * $row_height)) * 2 * $row_height}]
set derived_width [expr {round($aspect * $derived_height / (2 * $site_width)) * 2 * $site_width}]
puts [format "floorplan: at %.0f %% this netlist would give a core of %.3f x %.3f um" \
  [expr {100 * $utilization}] $derived_width $derived_height]

# Derive the L from the macro stacks
# The notch is the DMA block's descriptor cache and keeps release 1.5's size. The south leg holds
# the port band under the pool banks, so its height is the band, a bank and a track's snap. The box
# is then as wide as its area goal allows. Widths snap to two sites and heights to two rows, so
# the legs are whole sites and rows.
set notch_min_width 136.026
set notch_min_height 123.660
set box_area_goal 60672.0
set port_band_height 29.35
set bank_height 84.0
set south_leg_height [expr {$port_band_height + $bank_height + 0.048}]
set south_leg_height [expr {ceil($south_leg_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set notch_height [expr {ceil($notch_min_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set core_height [expr {$south_leg_height + $notch_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {floor(($box_area_goal / $die_height - 2 * $margin) / (2 * $site_width) + 1e-6) * 2 * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set leg_width [expr {floor(($die_width - $notch_min_width - 2 * $margin) / (2 * $site_width) + 1e-6) * 2 * $site_width}]
set leg_height $south_leg_height

# Set the die and core outlines
set notch_x [expr {$leg_width + 2 * $margin}]
set notch_y [expr {$leg_height + 2 * $margin}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set core_notch_x [expr {$margin + $leg_width}]
set core_notch_y [expr {$margin + $leg_height}]
set core_outline [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
set l_core_area [expr {$core_width * $core_height - ($core_width - $leg_width) * ($core_height - $leg_height)}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), box %.1f um2, notch %.3f x %.3f um, L %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
  [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]
puts [format "floorplan: L core %.1f um2, utilization %.1f %%" $l_core_area \
  [expr {100 * ($cell_area + $macro_area) / $l_core_area}]]

# Make the die, rows and tracks
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
# Flat netlists keep the hierarchy in the instance name, with '.' or '/' between levels.
proc find_macro {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {} / .} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && $name eq "$path.u_macro"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Macros snap to the M4 tracks and may move up to a pitch (0.048 um), so a macro flush
# with an edge is asked for a pitch inside it.
proc put_macro {inst x y orientation} {
  global core_left core_bottom core_right core_top core_notch_x core_notch_y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set limit [expr {$right > $core_notch_x ? $core_notch_y : $core_top}]
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $limit} {
    error "floorplan: [$inst getName] leaves the core"
  }
  puts [format "floorplan: %-36s %-4s at %8.3f %8.3f" [$inst getName] $orientation $left $bottom]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the macros by name
set halo 2.0
set channel [expr {14.2 + 2 * $halo}]
set enqueue_context [find_macro fakeram7_2048x39 u_qm.u_enq_ctx]
set schedule_context [find_macro fakeram7_2048x39 u_sched.u_sched_ctx]
set banks {}
foreach bank {0 1 2 3} {
  lappend banks [find_macro fakeram_256x128 u_qm.g_pool\[$bank\].u_bank]
}
set inflight [find_macro fakeram_256x64 u_cpl.u_inflight]
set ingress_fifo [find_macro fakeram7_64x256 u_intake.u_ingress_ram]
set completion_fifo [find_macro fakeram7_128x64 u_cpl.u_cpl_fifo_ram]

# Share out the width
# From west to east the core holds both context macros, the pool with its two channels, the
# channel in front of the FIFO column, the ingress FIFO and the in-flight table. The channel
# between the context macros takes what is left, up to 45 um. It holds only the macros' pin
# access and hold cells, because the pipelines sit east of the schedule context, so a pool
# channel's width is enough.
set fixed_width [expr {[macro_width $enqueue_context] + [macro_width $schedule_context] \
  + 4 * [macro_width [lindex $banks 0]] + 3 * $channel + 3 * 2 * $halo \
  + [macro_width $ingress_fifo] + [macro_width $inflight] + 2 * 0.048}]
set context_gap [expr {min(45.0, $core_width - $fixed_width)}]
if {$context_gap < $channel} {
  error "floorplan: only [format %.1f $context_gap] um are left between the context macros"
}
puts [format "floorplan: %.2f um between the context macros" $context_gap]

# Place the context macros
# Both fill the west leg from its north edge. The channel between them holds the context
# pipelines and opens south to the pool.
set context_y [expr {$core_top - [macro_height $enqueue_context] - 0.048}]
put_macro $enqueue_context $core_left $context_y MY
set schedule_x [expr {$core_left + [macro_width $enqueue_context] + $context_gap}]
put_macro $schedule_context $schedule_x $context_y R0

# Place the pool banks
# Two facing pairs, MY then R0, so each pair's pins share a channel. Backs of neighbouring
# macros stand two halos apart, which leaves no row between them. Channels keep rows of at
# least 14 um besides both halos, because shorter rows beside a macro get no tap; the extra
# 0.2 um covers the snap to sites.
set port_band [expr {$core_notch_y - $bank_height - 0.048}]
set x [expr {$schedule_x + [macro_width $schedule_context] + 2 * $halo}]
foreach inst $banks orientation {MY R0 MY R0} gap {0 channel backs channel} {
  if {$gap eq "channel"} {
    set x [expr {$x + $channel}]
  } elseif {$gap eq "backs"} {
    set x [expr {$x + 2 * $halo}]
  }
  put_macro $inst $x $port_band $orientation
  set x [expr {$x + [macro_width $inst]}]
}
set pool_right $x

# Place the in-flight table
# It stands against the east edge above the port band, pins west.
set inflight_x [expr {$core_right - [macro_width $inflight] - 0.048}]
put_macro $inflight $inflight_x $port_band R0

# Place the FIFO column
# The ingress FIFO hangs from the notch under the descriptor pins, two halos west of the in-flight
# table so that no row is left between them, and the completion FIFO hangs under it. Both face
# the pool's last channel with their pins west.
set fifo_x [expr {$inflight_x - 2 * $halo - [macro_width $ingress_fifo]}]
if {$fifo_x - $pool_right < $channel - 0.1} {
  error "floorplan: the channel between the pool and the FIFO column is under $channel um"
}
if {$inflight_x - $fifo_x - [macro_width $completion_fifo] < $channel} {
  error "floorplan: the in-flight table's channel is under $channel um"
}
set ingress_y [expr {$core_notch_y - [macro_height $ingress_fifo] - 0.048}]
put_macro $ingress_fifo $fifo_x $ingress_y R0
put_macro $completion_fifo $fifo_x [expr {$ingress_y - 2 * $halo - [macro_height $completion_fifo]}] R0

# Insert taps
# Taps every 25 um or so keep each cell within the kit's 30 um. Macros sit flush with the core
# edges, two halos apart or a full channel apart, so no row piece beside a macro is under 14 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Set the routing layers
# M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7

# Spread pins along an edge
# Pins alternate between two layers and snap to each layer's tracks, whose pitch and offset
# come from make_tracks.tcl. Each pin lies wholly inside the die, its outer end the gap away from
# the edge. Inward is +1 or -1 across the edge.
proc spread_pins {ports layers edge from to fixed inward gap} {
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  array set pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  array set offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  array set width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set depth 0.084
  set i 0
  foreach port $ports {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset($layer) + round(($along - $offset($layer)) / $pitch($layer)) * $pitch($layer)}]
    set across [expr {$fixed + $inward * ($gap + $depth / 2)}]
    if {$edge eq "horizontal"} {
      set location [list $along $across]
      set size [list $width($layer) $depth]
    } else {
      set location [list $across $along]
      set size [list $depth $width($layer)]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr i
  }
}

# List a port's bits
proc bits {name width} {
  set result {}
  if {$width == 1} {
    return [list $name]
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

# Place the grant and completion pins
# Engine 0 takes the west end of the south edge and engine 7 the east end, each engine's
# grant pins ahead of its completion pins.
set corner_clearance 2.0
set south_from $corner_clearance
set engine_span [expr {($die_width - 2 * $corner_clearance) / 8}]
for {set engine 0} {$engine < 8} {incr engine} {
  set ports [concat [bits gnt${engine}_valid 1] [bits gnt${engine}_ready 1] [bits gnt${engine}_data 131] \
    [bits cpl${engine}_valid 1] [bits cpl${engine}_data 24]]
  set from [expr {$south_from + $engine * $engine_span}]
  spread_pins $ports {M5 M7} horizontal $from [expr {$from + $engine_span}] 0 1 0
}

# Set the notch pins back from the edge
# The router counts the notch as an obstruction, so a pin that ends on a notch edge is a short.
set notch_gap 0.1

# Place the descriptor pins
# The clock and core reset stand nearest the notch's inside corner.
set ports [concat clk rst_n db_valid db_ready [bits db_conn 11] [bits db_desc 112]]
spread_pins $ports {M5 M7} horizontal [expr {$notch_x + 2.0}] [expr {$die_width - $corner_clearance}] $notch_y -1 $notch_gap

# Place the register block pins
set ports [concat axi_clk axi_rst_n s_axi_awvalid s_axi_awready [bits s_axi_awaddr 16] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 16] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2]]
spread_pins $ports {M4 M6} vertical [expr {$notch_y + 2.0}] [expr {$die_height - $corner_clearance}] $notch_x -1 $notch_gap

# Place the test pins
# They stand on the west edge below the enqueue context, near the port band's chains.
set ports [concat test_mode scan_en [bits scan_in 16] [bits scan_out 16]]
spread_pins $ports {M4 M6} vertical [expr {$corner_clearance + 4.0}] [expr {$context_y - 2 * $halo}] 0 1 0

# Save the floorplan
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_db $out_dir/jorunna_qps.odb
write_def $out_dir/jorunna_qps.def
puts "floorplan: wrote $out_dir/jorunna_qps.odb"
