# ------------------------------------------------------------------
# grt_report.tcl  Slack after global routing
# ------------------------------------------------------------------

if {$::env(JSI_GRT_CLOCK)} {
  source $::env(JSI_SCRIPTS)/grt_repair.tcl
}

# The global-route figure, on the database that the stage writes, under
# the sign-off mode's constraints
source $::env(JSI_SCRIPTS)/signoff_wns.tcl
jsi_signoff_wns -global_routing 980 981 "global-route"
