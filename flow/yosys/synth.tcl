# ------------------------------------------------------------------
# synth.tcl  Flat Yosys synthesis at the slow corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------
# Cell libraries
# ------------------------------------------------------------------

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) {*}$synth_args

chformal -remove
delete {t:$print}

# ------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------

# Each flop takes the name of the register bit it drives, which keeps
# names stable for equivalence and for the scan swap. Tcl owns the name
# rename, so the Yosys command is called through yosys.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

abc -script $::env(SCRIPTS_DIR)/abc_speed.script -constr $::env(OBJECTS_DIR)/abc.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS) {*}$liberty_args {*}$dont_use_args

# Modules with the keep_hierarchy attribute (rtl/jsi_late_select.sv) are
# mapped on their own above, so that a signal late in the cycle keeps its
# choice as the last logic ahead of the registers; they are flattened now,
# and the netlist holds the top alone.
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $::env(DESIGN_NAME)

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
