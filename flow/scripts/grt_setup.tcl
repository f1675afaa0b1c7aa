# ------------------------------------------------------------------
# grt_setup.tcl  Repair margins for global routing
# ------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_GRT)
set ::env(HOLD_SLACK_MARGIN) $::env(JSI_HOLD_MARGIN_GRT)

# The estimate at global route reads slew up to 28% under sign-off
# (flow/config.mk), so repair aims further under the limit here
set ::env(SLEW_MARGIN) $::env(JSI_SLEW_MARGIN_GRT)

# Repair runs in the report hook instead, with hold apart from setup
# (flow/scripts/grt_repair.tcl)
if {$::env(JSI_GRT_CLOCK)} {
  set ::env(SKIP_INCREMENTAL_REPAIR) 1
}

# ------------------------------------------------------------------
# Spare registers
# ------------------------------------------------------------------

# The tree stage has finished with them as sinks (its balance moves sinks
# between leaves), so from here on nothing may touch them
set ::jsi_spare_procs_only 1
source $::env(JSI_SCRIPTS)/spare_place.tcl
unset ::jsi_spare_procs_only
jsi_spare_lock
