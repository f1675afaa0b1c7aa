# ------------------------------------------------------------------
# post_cts.tcl  Macro clocks joined, constraints read again, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the SDC is read again here. scan_en
# stays free, so that repair also sees the shift paths, which have their
# own hold checks.
set ::clock_tree_built 1
set ::env(JSI_FLOW_TEST_PINS_FREE) 1
read_sdc $::env(JSI_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock gates at the leaves
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/clock_gate_clone.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Leaf balancing
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/clock_balance.tcl

# ------------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/scan_order.tcl

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pins, since
# a register leaf cannot take the pins' 25 fF each and the wire to them.
# The buffer's input joins the tap where the clock arrives about 20 ps
# ahead of the registers' mean at the macro, and near it. That eases the
# macro's input hold, which is the largest in the block, at little cost
# to its reads. A tap feeds at most one macro buffer.
source $::env(JSI_SCRIPTS)/macro_clock.tcl
lassign [jsi_macro_taps] taps register_mean
set lead 20.0
set goal [expr {$register_mean - $lead}]
set buffer_master [[ord::get_db] findMaster $::env(JSI_MACRO_CLOCK_CELL)]

set macro_pins [dict create]
foreach entry $::jsi_macro_clock_pins {
  lassign $entry inst_name pin
  dict lappend macro_pins $inst_name $pin
}

# Buffers first, at the pins, legalized into the rows
set buffers [dict create]
set targets [dict create]
set index 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins { [$inst findITerm $pin] connect $net }
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  dict set buffers $inst_name $buffer
  dict set targets $inst_name [expr {$goal - 30.0}]
  incr index
}
detailed_placement

jsi_macro_rounds $buffers $macro_pins $targets $taps $goal 3 {estimate_parasitics -placement}

foreach entry $::jsi_macro_clock_pins {
  lassign $entry inst_name pin
  set arrival [jsi_macro_arrival [$block findInst $inst_name] $pin]
  set source [[[[dict get $buffers $inst_name] findITerm A] getNet] getName]
  utl::info FLW 964 [format "%s/%s from %s at %.1f ps, registers' mean %.1f ps" \
    $inst_name $pin $source $arrival $register_mean]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The gate copies, the balancing and the macro join moved the registers'
# mean arrival, so the port budgets are read again from it
estimate_parasitics -placement
read_sdc $::env(JSI_SDC_FILE)
estimate_parasitics -placement

# Registers that capture slow input port paths are clocked one step later,
# and the budgets are read again from the new mean
source $::env(JSI_SCRIPTS)/port_skew.tcl
read_sdc $::env(JSI_SDC_FILE)
estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency -clocks clk

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_CTS)
set ::env(HOLD_SLACK_MARGIN) $::env(JSI_HOLD_MARGIN_CTS)
# Tree cells and dummy loads stay as built and balanced during repair
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
      lappend tree_cells [$inst getName]
    }
  }
}
set tree_cells [lsort -unique $tree_cells]
utl::info FLW 1104 "[llength $tree_cells] tree cells held during repair"
set_dont_touch [get_cells $tree_cells]
repair_design_helper

# Hold repair waits for global routing, after the clock has been balanced
# again on a trial global route (flow/scripts/clock_route.tcl), so that no
# buffer pads a skew that the new balance removes
if {$::env(JSI_GRT_CLOCK)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
unset_dont_touch [get_cells $tree_cells]

detailed_placement
# check_placement stops the run on any violation
check_placement -verbose
estimate_parasitics -placement
report_tns

# ------------------------------------------------------------------
# Balance on a trial global route
# ------------------------------------------------------------------

if {$::env(JSI_GRT_CLOCK)} {
  source $::env(JSI_SCRIPTS)/clock_route.tcl
}

# ------------------------------------------------------------------
# Post-CTS figure
# ------------------------------------------------------------------

# Taken on the tree that the stage hands on, under the sign-off mode's
# constraints, on placement parasitics
source $::env(JSI_SCRIPTS)/signoff_wns.tcl
jsi_signoff_wns -placement 965 966 "post-CTS"
