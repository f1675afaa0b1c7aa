# ------------------------------------------------------------------
# figures.tcl  Utilization, clock skew and insertion delay
# ------------------------------------------------------------------

source [file join [file dirname [info script]] slow_corner.tcl]

read_db $::env(JSI_CHECK_INPUT)
set block [ord::get_db_block]

# The func constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(JSI_CHECK_SDC)
if {$::env(JSI_CHECK_SPEF) ne ""} {
  read_spef $::env(JSI_CHECK_SPEF)
} else {
  source $::env(JSI_CHECK_LAYER_RC)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc figure {name format value} {
  puts [format "FIGURE %-28s $format" $name $value]
}

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Fill and decap cells (CORE SPACER) are left out, taps and macros count
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    CORE_SPACER  { continue }
    CORE_WELLTAP { set kind taps }
    BLOCK        { set kind macros }
    default      { set kind cells }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 $master]}]
}
set core [$block getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used_um2 [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

figure core_um2        %.1f $core_um2
figure cell_area_um2   %.1f [dict get $areas cells]
figure tap_area_um2    %.1f [dict get $areas taps]
figure macro_area_um2  %.1f [dict get $areas macros]
figure utilization_pct %.2f [expr {100.0 * $used_um2 / $core_um2}]

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# Buffers and inverters below the clock port, through the clock gates,
# counted so that a database without a tree fails
proc tree_cells {port} {
  set count 0
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          incr count
        } elseif {![string match ICG* $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $count
}

# ------------------------------------------------------------------
# Skew on timed paths
# ------------------------------------------------------------------

# The timer's skew of the worst launch and capture pair of each clock,
# uncertainty and CRPR included. report_clock_skew -clocks fails in this
# OpenROAD build, so the report of all clocks is split by clock.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 2
  set clock ""
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set clock $name
    } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> skew] && $clock ne ""} {
      figure ${clock}_${check}_skew_ps %.1f $skew
      set clock ""
    }
  }
}

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------

# Insertion delay is given without the OCV derates of the constraints and
# as the mean of the early and late arrival, as the clock table and the
# sign-off figures give it, so that each quantity has one figure
unset_timing_derate

# The macros join the tree about 20 ps early on purpose, so register and
# macro clock pins are reported apart
foreach clock {clk pclk} {
  set flops {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {![llength $flops]} {
    error "no register clocked by $clock"
  }
  set flops [lsort -real $flops]
  figure ${clock}_registers       %d   [llength $flops]
  figure ${clock}_tree_cells      %d   [tree_cells $clock]
  figure ${clock}_latency_min_ps  %.1f [lindex $flops 0]
  figure ${clock}_latency_mean_ps %.1f [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  figure ${clock}_latency_max_ps  %.1f [lindex $flops end]
  figure ${clock}_skew_ps         %.1f [expr {[lindex $flops end] - [lindex $flops 0]}]
  figure ${clock}_macros          %d   [llength $macros]
  if {[llength $macros]} {
    set macros [lsort -real $macros]
    figure ${clock}_macro_latency_min_ps %.1f [lindex $macros 0]
    figure ${clock}_macro_latency_max_ps %.1f [lindex $macros end]
  }
}

puts "DONE"
