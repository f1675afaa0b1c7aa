# ------------------------------------------------------------------
# place_repair.tcl  Setup repair after placement sizing
# ------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_PLACE)

estimate_parasitics -placement
repair_timing_helper -setup

report_tns
report_wns
