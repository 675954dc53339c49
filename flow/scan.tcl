# Scan flop swap

set_thread_count 4
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# An instance keeps its name, place and nets. SDFH has only QN, like the DFFHQN flops that
# synthesis maps to, so no output changes polarity. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive library]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$library] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Refuse flops without a scan twin
if {[llength $kept] > 0} {
  foreach line [lrange $kept 0 9] {
    puts "scan: no scan twin: $line"
  }
  error "scan: [llength $kept] flops or latches have no scan twin"
}

# Save the scan netlist
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_db $out_dir/jorunna_qps.odb
puts "scan: wrote $out_dir/jorunna_qps.odb"
