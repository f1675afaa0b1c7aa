# ------------------------------------------------------------------
# post_cts.tcl  Constraints read again and repair after the tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(JSI_SDC_FILE)
estimate_parasitics -placement

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_CTS)
set ::env(HOLD_SLACK_MARGIN) $::env(JSI_HOLD_MARGIN_CTS)
repair_timing_helper

detailed_placement
# check_placement stops the run on any violation
check_placement -verbose
estimate_parasitics -placement
