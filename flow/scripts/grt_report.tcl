# ------------------------------------------------------------------
# grt_report.tcl  Slack after global routing
# ------------------------------------------------------------------

if {$::env(JSI_GRT_CLOCK)} {
  source $::env(JSI_SCRIPTS)/grt_repair.tcl
}

estimate_parasitics -global_routing
utl::info FLW 980 "global-route setup WNS [format %.1f [sta::worst_slack -max]] ps"
utl::info FLW 981 "global-route hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_tns
