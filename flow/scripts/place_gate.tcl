# ------------------------------------------------------------------
# place_gate.tcl  Gate checks ahead of global placement
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/gate_checks.tcl

jsi_check_sdc
jsi_check_unconstrained
jsi_check_macros
jsi_check_supply
