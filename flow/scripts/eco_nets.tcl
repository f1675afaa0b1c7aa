# ------------------------------------------------------------------
# eco_nets.tcl  Net lists of the routed ECO (sourced by eco.tcl and by
#               checks/eco_nets_test.tcl)
# ------------------------------------------------------------------

# Names of the old and new nets of each moved pin, given as
# {cell pin old_net new_net}, kept as list elements. Expanded from a
# plain string, a name such as beat_data\[236\] loses its escapes and
# matches no net: in eco-p14 and eco-p14b that kept the wires of three
# nets whose pins repair had swapped, and left them open.
proc jsi_eco_reroute_pins {repinned} {
  set names {}
  foreach change $repinned {
    lassign $change name pin old_net new_net
    foreach net_name [list $old_net $new_net] {
      if {$net_name ne ""} { lappend names $net_name }
    }
  }
  return $names
}

# Changed nets that still exist, are not special and are missing from
# the dict of nets to route again
proc jsi_eco_kept_changed {changed unwired} {
  set block [ord::get_db_block]
  set kept {}
  foreach net_name $changed {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {![dict exists $unwired $net_name]} { lappend kept $net_name }
  }
  return $kept
}
