# ------------------------------------------------------------------
# grt_setup.tcl  Repair margins for global routing
# ------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN) $::env(JSI_HOLD_MARGIN_GRT)
