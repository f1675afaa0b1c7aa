# ------------------------------------------------------------------
# macro_check.tcl  Macro legality after placement
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/gate_checks.tcl

jsi_check_macros
