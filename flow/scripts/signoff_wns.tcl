# ------------------------------------------------------------------
# signoff_wns.tcl  Stage-end WNS under the sign-off mode's constraints
# ------------------------------------------------------------------

# The correlation target compares the post-CTS and global-route WNS with
# the sign-off WNS (specification, section 6.4). Sign-off times the
# functional mode with scan_en and test_mode held at 0, while the flow
# leaves scan_en free (JSI_FLOW_TEST_PINS_FREE) so that repair sees the
# shift paths. This reads the functional constraints as sign-off does,
# prints setup and hold WNS over the loaded corners on the given
# parasitics, and then restores the flow's constraints, which the stage
# writes out with its database.
#
#   jsi_signoff_wns -placement 965 966 "post-CTS"
#   -> [INFO FLW-0965] post-CTS setup WNS in mode func -3.2 ps

proc jsi_signoff_wns {parasitics setup_id hold_id label} {
  set flow_flag [info exists ::env(JSI_FLOW_TEST_PINS_FREE)]
  unset -nocomplain ::env(JSI_FLOW_TEST_PINS_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(JSI_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
  utl::info FLW $setup_id "$label setup WNS in mode func [format %.1f [sta::worst_slack -max]] ps"
  utl::info FLW $hold_id "$label hold WNS in mode func [format %.1f [sta::worst_slack -min]] ps"
  report_tns

  # Case analysis stays until it is unset, so scan_en is freed before the
  # flow's constraints are read again
  unset_case_analysis [get_ports scan_en]
  if {$flow_flag} {
    set ::env(JSI_FLOW_TEST_PINS_FREE) 1
  }
  read_sdc $::env(JSI_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
}
