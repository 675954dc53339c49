# One side of a unit equivalence proof

set unit $::env(EQ_UNIT)
set rtl $::env(EQ_RTL)
set out $::env(EQ_OUT)
set side $::env(EQ_SIDE)
set here [file dirname [file normalize [info script]]]
set wrappers [glob $rtl/qps_sram_*.v]

# Read the unit with the proof copy of the gate and the memory wrappers as black boxes
yosys read_verilog -sv $here/qps_clock_gate.v
foreach wrapper $wrappers {
  yosys read_verilog -lib $wrapper
}
foreach file $::env(EQ_FILES) {
  yosys read_verilog -sv $rtl/$file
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
yosys opt_clean
yosys check -assert

# Give every enable flop a hold multiplexer, because equiv_simple left the pairs of enable flops unproven
yosys dffunmap
yosys rename $unit $side
yosys write_rtlil $out/$side.il
yosys write_json $out/$side.json
