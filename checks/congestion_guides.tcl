# Global route guides for the congestion map

source $::env(FLOW_DIR)/views.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Route as the routing stage's first global route does
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -guide_file $::env(GUIDE) -verbose
puts "congestion guides: wrote $::env(GUIDE)"
