# Wiring check after an incremental route

# Count opens, dead ends, rings and joints in the routed metal
# laypnr's check_wiring reads the wires alone, so it also finds a net that the router left open
# without reporting a violation.
proc wiring_faults {} {
  check_wiring -verbose
}
