# Metal revision field

# List the nets that the field's tie cells drive
# Only a net with a load counts, because an open tie output has nothing to route.
proc metal_field_nets {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_csr\.g_metal\[\d+\]\.u_cell\.u_tie_(high|low)$} [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend names [$net getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "no metal revision field nets found"
  }
  return [lsort $names]
}
