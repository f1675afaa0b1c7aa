# ------------------------------------------------------------------
# clock_route.tcl  Clock balance on a trial global route
# ------------------------------------------------------------------

# The tree is balanced once more at the end of the tree stage, on the
# estimate of a global route of the whole block, which the global-route
# stage then routes again. Each change is made between the two halves of
# an incremental global route, since nets made before -start_incremental
# get no guides at its end (runs/eco.rst, section 17).
proc jsi_grt_update {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Long clock nets
# ------------------------------------------------------------------

# On trial t11 the tape packer's latest registers sat below a BUFx8 that
# drove a 41 um net around the tape buffer's macros, a stage of 75 ps on
# the global-route estimate. Tree buffers whose net spans more than
# JSI_CLOCK_LONG_NET um (half perimeter) take the strongest clock buffer.
set strong_master [[ord::get_db] findMaster $::env(JSI_CLOCK_STRONG_CELL)]
set strengthened 0
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
  if {[[$driver getMaster] getName] eq [$strong_master getName]} continue
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $::env(JSI_CLOCK_LONG_NET)} continue
  $driver swapMaster $strong_master
  incr strengthened
}
jsi_grt_update
utl::info FLW 994 "$strengthened clock buffers on nets over $::env(JSI_CLOCK_LONG_NET) um made $::env(JSI_CLOCK_STRONG_CELL)"

# ------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------

# On the placement of pass12 the global-route estimate of every clk
# register's arrival lay 45.1 ps above sign-off with a spread of 3.8 ps,
# where the placement estimate that the tree was balanced on was off by
# up to 54 ps (runs/clock_tree.rst). The early leaves are raised to a
# window below the latest ones.
proc jsi_balance_refresh {} {
  jsi_grt_update
  global_route -start_incremental
}
set ::jsi_balance_prefix clkbal_grt
set ::jsi_balance_net_prefix clkbalnet_grt
set ::jsi_balance_window $::env(JSI_BALANCE_WINDOW_GRT)
global_route -start_incremental
source $::env(JSI_SCRIPTS)/clock_balance.tcl
jsi_grt_update

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The macro buffers choose their taps again, JSI_MACRO_LEAD_GRT ps ahead
# of the registers' mean on this estimate. Sign-off read 4.7 ps less lead
# than this estimate in pass13 and 6.1 ps less in trial s2, and with late
# taps weighed more an aim of 22 ps gave 23.9 ps on s2's placement (run
# t5), about 18 to 19 ps at sign-off.
source $::env(JSI_SCRIPTS)/macro_clock.tcl
lassign [jsi_macro_taps] taps register_mean
set goal [expr {$register_mean - $::env(JSI_MACRO_LEAD_GRT)}]

set buffers [dict create]
set macro_pins [dict create]
set targets [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} continue
    dict lappend macro_pins [$macro getName] [[$iterm getMTerm] getName]
    dict set buffers [$macro getName] $inst
  }
}
if {[dict size $buffers] != 12} {
  utl::error FLW 990 "expected 12 macro clock buffers, found [dict size $buffers]"
}
dict for {inst_name buffer} $buffers {
  set tap_arrival [jsi_macro_arrival $buffer A]
  set pin_arrival [jsi_macro_arrival [$block findInst $inst_name] [lindex [dict get $macro_pins $inst_name] 0]]
  dict set targets $inst_name [expr {$tap_arrival - ($pin_arrival - $goal)}]
}
global_route -start_incremental
jsi_macro_rounds $buffers $macro_pins $targets $taps $goal 2 {jsi_grt_update; global_route -start_incremental}
jsi_grt_update
dict for {inst_name pins} $macro_pins {
  set source [[[[dict get $buffers $inst_name] findITerm A] getNet] getName]
  set arrival [jsi_macro_arrival [$block findInst $inst_name] [lindex $pins 0]]
  utl::info FLW 991 [format "%s from %s at %.1f ps, registers' mean %.1f ps" $inst_name $source $arrival $register_mean]
}

# ------------------------------------------------------------------
# Constraints with the new balance
# ------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, which moved, so
# the registers that capture slow input port paths are chosen again. On
# trial t13, where they were chosen only before this balance, a tape
# output register captured m_axis_tready 66 ps ahead of the mean and
# global route ended at -24.8 ps.
set ::clock_tree_built 1
set ::env(JSI_FLOW_TEST_PINS_FREE) 1
read_sdc $::env(JSI_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc jsi_skew_refresh {} {
  jsi_grt_update
  global_route -start_incremental
}
lassign [jsi_macro_taps] taps register_mean
global_route -start_incremental
source $::env(JSI_SCRIPTS)/port_skew.tcl
jsi_grt_update
read_sdc $::env(JSI_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
lassign [jsi_balance_spread clk] early late registers
utl::info FLW 992 [format "clk on the global-route estimate: %d registers from %.1f to %.1f ps" $registers $early $late]
utl::info FLW 993 "global-route estimate setup WNS [format %.1f [sta::worst_slack -max]] ps"
