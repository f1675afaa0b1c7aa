# ------------------------------------------------------------------
# place_check.tcl  Legality, supplies and timing after placement
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/gate_checks.tcl

# The stock step reads the platform RC before legalizing, so the
# project's own estimate is put back for the reports.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

global_connect
jsi_check_supply

# check_placement stops the run on any violation
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -sort_by_slack -fields {slew cap fanout}
