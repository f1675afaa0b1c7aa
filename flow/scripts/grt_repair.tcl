# ------------------------------------------------------------------
# grt_repair.tcl  Repair at global route with the delay cell
# ------------------------------------------------------------------

# The flow's own repair at this stage is skipped (grt_setup.tcl), so that
# hold can be repaired apart from setup with the kit's delay cell. The
# steps follow the flow's own order.
proc jsi_grt_update {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing

# Slew and capacitance
repair_design_helper
jsi_grt_update

# Setup
repair_timing_helper -setup
jsi_grt_update

# The hold buffer is the kit's delay cell, which gives about 2.6 times the
# delay of a BUFx2 at FF for 1.4 times its area. The platform bars every
# cell of its drive, so it is allowed for this repair alone.
set hold_cell [get_lib_cells */$::env(JSI_HOLD_CELL)]
unset_dont_use $hold_cell
repair_timing_helper -hold
set_dont_use $hold_cell
jsi_grt_update
