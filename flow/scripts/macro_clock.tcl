# ------------------------------------------------------------------
# macro_clock.tcl  Clock taps for the macro clock buffers
# ------------------------------------------------------------------

proc jsi_macro_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc jsi_macro_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc jsi_macro_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Walks the clk tree from the port, through clock gates too, and returns
# the taps and the registers' mean arrival. Only a buffer ahead of every
# clock gate is a place where a macro may join, since the macros take the
# free-running clock. Balancing buffers and the macro buffers themselves
# are not taps.
proc jsi_macro_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set arrivals {}
  set frontier [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net gated
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[jsi_macro_tree_cell $inst] || [string match ICG* $master]} {
          set output [jsi_macro_output $inst]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
          set behind_gate [expr {$gated || [string match ICG* $master]}]
          lappend next [list [$output getNet] $behind_gate]
          set name [$inst getName]
          if {!$behind_gate && ![string match clkbal_* $name] && ![string match clkbuf_macro_* $name]} {
            set arrival [jsi_macro_arrival $inst [[$output getMTerm] getName]]
            lappend taps [list $inst [$output getNet] $arrival]
          }
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend arrivals [jsi_macro_arrival $inst CLK]
        }
      }
    }
    set frontier $next
  }
  if {![llength $taps] || ![llength $arrivals]} {
    utl::error FLW 963 "no clock tree found below clk"
  }
  return [list $taps [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# A tap later than its target costs JSI_MACRO_LATE_WEIGHT times more than
# an early one: weighed alike, two tape buffer macros of trial s2 took
# taps after the register mean and the macro lead at SS fell to 9.5 ps
proc jsi_pick_tap {taps used x y target wire_cost} {
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap driver net arrival
    if {[$net getName] in $used} { continue }
    lassign [$driver getLocation] tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set late [expr {max(0.0, $arrival - $target)}]
    set cost [expr {abs($arrival - $target) + $::env(JSI_MACRO_LATE_WEIGHT) * $late + $wire_cost * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} { utl::error FLW 967 "no free clock tap left" }
  return $best
}

# Rounds of tap choice, each correcting a macro's target by the error of
# the round before, since the buffer and its wire add a delay that
# depends on the distance. The refresh command updates the timing after
# the buffers' inputs have moved.
proc jsi_macro_rounds {buffers macro_pins targets taps goal rounds refresh} {
  set wire_cost 0.5
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set used {}
    dict for {inst_name buffer} $buffers {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      lassign [$buffer getLocation] x y
      set tap [jsi_pick_tap $taps $used $x $y [dict get $targets $inst_name] $wire_cost]
      $input connect $tap
      lappend used [$tap getName]
    }
    eval $refresh
    dict for {inst_name pins} $macro_pins {
      set error [expr {[jsi_macro_arrival [$block findInst $inst_name] [lindex $pins 0]] - $goal}]
      dict set targets $inst_name [expr {[dict get $targets $inst_name] - $error}]
    }
  }
  return $targets
}
