# One side of a unit equivalence proof

set unit $::env(EQ_UNIT)
set rtl $::env(EQ_RTL)
set out $::env(EQ_OUT)
set side $::env(EQ_SIDE)
set here [file dirname [file normalize [info script]]]
set wrappers [glob $rtl/qps_sram_*.v]

# Read the unit with the proof copies of the gate and the tie cells and the memory wrappers as black boxes
# A file that the side's release does not have is left out, and the hierarchy check fails if the unit
# needs it.
yosys read_verilog -sv $here/qps_clock_gate.v
yosys read_verilog -sv $here/qps_tie_cells.v
foreach wrapper $wrappers {
  yosys read_verilog -lib $wrapper
}
foreach file [split $::env(EQ_FILES) ,] {
  if {[file exists $rtl/$file]} {
    yosys read_verilog -sv $rtl/$file
  }
}
set parameters {}
foreach setting $::env(EQ_PARAMS) {
  lassign [split $setting =] name value
  lappend parameters -chparam $name $value
}
yosys hierarchy -check -top $unit {*}$parameters

# Flatten, keeping the gates as cells, and turn arrays into registers
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys write_rtlil $out/$side.gated.il

# Turn every flop behind a gate into an enable flop on the gate's own clock
# Both sides are rewritten the same way, the reference release's own gates included.
set rewrite [list python3 $here/rewrite_gates.py $out/$side.gated.il $out/$side.enabled.il --top $unit \
  --report $out/$side.gates.txt]
foreach clock $::env(EQ_CLOCKS) {
  lappend rewrite --clock $clock
}
foreach alias $::env(EQ_ALIASES) {
  lappend rewrite --alias $alias
}
exec {*}$rewrite

# Cut the memory wrappers out
# Every wrapper input becomes an output of the unit, which the proof compares, and every wrapper
# output becomes an input, which both sides share. This is sound because the wrappers are the same
# source on both sides (run_unit.sh checks it): once every input of a wrapper has been equal in
# every cycle so far, its outputs are equal too, and a free input shared by both sides covers every
# value they can take.
yosys design -reset
foreach wrapper $wrappers {
  yosys read_verilog -lib $wrapper
}
yosys read_rtlil $out/$side.enabled.il
yosys hierarchy -check -top $unit
yosys expose -evert t:qps_sram_*

# Hold the scan enable at 0, since in shift mode every test enable opens its gate
if {$::env(EQ_SCAN)} {
  yosys delete -port w:scan_en
  yosys connect -set scan_en 1'b0
}

# Read each held word of a register as its stand-in, the same way on both sides
# Every reader of the register then takes the stand-in while it holds the word, so the proof covers
# exactly the runs in which the register never holds the word. Holding the port instead is not
# enough, because the induction step starts from any register value. The register keeps its name,
# and its readers move to a renamed wire. Yosys has no command that adds a multiplexer, so the cells
# are written into the RTLIL text.
set held {}
foreach entry [split $::env(EQ_HELD) ,] {
  if {![regexp {^(\w+):(\d+):(\d+)$} $entry -> register word stand_in] || $word == $stand_in} {
    error "held word $entry is not given as REGISTER:WORD:STAND_IN"
  }
  lappend held [list $register $word $stand_in]
}
if {[llength $held] > 0} {
  yosys cd $unit
  foreach entry $held {
    yosys rename [lindex $entry 0] [lindex $entry 0]_seen
  }
  yosys cd ..
  yosys write_rtlil $out/$side.held.il
  set stream [open $out/$side.held.il]
  set text [read $stream]
  close $stream
  foreach entry $held {
    lassign $entry register word stand_in
    set seen "\\${register}_seen"
    set output "\n( *)connect \\\\Q \\\\${register}_seen\n"
    if {[regexp -all $output $text] != 1 || ![regexp $output $text flop_line flop_indent]} {
      error "$register is not the whole output of one register in $unit"
    }
    if {![regexp "\n( *)wire width (\\d+) \\\\${register}_seen\n" $text wire_line indent width]
        || $word >= 2 ** $width || $stand_in >= 2 ** $width} {
      error "held word [join $entry :] does not fit $register"
    }
    set block [list \
      "wire width $width $seen" \
      "wire width $width \\$register" \
      "wire \\${register}_held" \
      "cell \$eq \\${register}_held_compare" \
      "  parameter \\A_SIGNED 0" "  parameter \\B_SIGNED 0" \
      "  parameter \\A_WIDTH $width" "  parameter \\B_WIDTH $width" "  parameter \\Y_WIDTH 1" \
      "  connect \\A \\$register" \
      "  connect \\B $width'[format %0*b $width $word]" \
      "  connect \\Y \\${register}_held" \
      "end" \
      "cell \$mux \\${register}_held_select" \
      "  parameter \\WIDTH $width" \
      "  connect \\A \\$register" \
      "  connect \\B $width'[format %0*b $width $stand_in]" \
      "  connect \\S \\${register}_held" \
      "  connect \\Y $seen" \
      "end"]
    set text [string map [list $flop_line "\n${flop_indent}connect \\Q \\$register\n"] $text]
    set text [string map [list $wire_line "\n$indent[join $block "\n$indent"]\n"] $text]
  }
  set stream [open $out/$side.held.il w]
  puts -nonewline $stream $text
  close $stream
  yosys design -reset
  yosys read_rtlil $out/$side.held.il
  yosys hierarchy -check -top $unit
}
yosys opt_clean
yosys check -assert

# Give every enable flop a hold multiplexer, because equiv_simple left the pairs of enable flops unproven
yosys dffunmap
yosys rename $unit $side
yosys write_rtlil $out/$side.il
yosys write_json $out/$side.json
