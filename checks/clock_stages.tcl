# ------------------------------------------------------------------
# clock_stages.tcl  Clock insertion delay split by stage and part
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "clock_stages: $message"
  exit 1
}

foreach name {JSI_CORNER JSI_ODB JSI_SDC JSI_SPEF JSI_STAGES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {JSI_ODB JSI_SDC JSI_SPEF} {
  if {![file readable $::env($name)]} { fail "cannot read $name ($::env($name))" }
}
set corner $::env(JSI_CORNER)
if {$corner ni {SS TT FF}} { fail "corner $corner is not SS, TT or FF" }

# ------------------------------------------------------------------
# Libraries, design, parasitics
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    lappend lib_files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}
if {[llength $lib_files] != 15} {
  fail "expected 15 $corner Liberty files under $lib_dir, found [llength $lib_files]"
}
lappend lib_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
foreach lib_file $lib_files {
  read_liberty $lib_file
}

read_db $::env(JSI_ODB)
read_sdc $::env(JSI_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(JSI_SPEF)

# Stage delays are given without the OCV derates, as in the clock table
unset_timing_derate

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Early and late rise arrivals differ without derates too, because the
# Liberty gives clock pins a range of rise capacitance. The midpoint is
# used, as in the clock table and the port budgets.
array set arrival_of {}
proc arrival {pin_name} {
  global arrival_of
  if {[info exists arrival_of($pin_name)]} { return $arrival_of($pin_name) }
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrival at $pin_name"
    }
  }
  set arrival_of($pin_name) [expr {($early + $late) / 2.0}]
  return $arrival_of($pin_name)
}

# ------------------------------------------------------------------
# Stages from the port
# ------------------------------------------------------------------

# Pins are named as the database names them, escapes included, which
# get_pins takes as they are
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_iterm {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc part_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_macro_* $name]} { return macro_buffer }
  if {[string match ICG* $master]} { return gate_copy }
  if {[string match *_tree $name] && [string match BUF* $master]} { return gate_place_buffer }
  if {[string match clkbal_* $name]} {
    if {[odb::dbIntProperty_find $inst jsi_port_skew] ne "NULL"} { return port_skew_buffer }
    return balancing_buffer
  }
  # Leaves of the tree over the gates drive gate place buffers, not
  # registers, so they count as a level
  if {[regexp {^clkbuf_leaf_[0-9]+_clk$} $name]} { return tree_level }
  if {[string match clkbuf_leaf_* $name]} { return leaf_buffer }
  if {$name eq "clkbuf_0_clk"} { return root }
  if {[string match delaybuf_* $name]} { return delay_buffer }
  if {[string match clkbuf_* $name]} { return tree_level }
  return other
}

# Each net's chain of stages from the port, one {inst part input output}
# per cell, shared by every sink below it
array set chain_of {}
proc chain {net} {
  global chain_of clock_port
  set name [$net getName]
  if {[info exists chain_of($name)]} { return $chain_of($name) }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock_port} {
      set chain_of($name) {}
      return {}
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { fail "net $name has no driver and is not on port $clock_port" }
  set inst [$driver getInst]
  set input [input_iterm $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { fail "[$inst getName] has no clock input" }
  set upper [chain [$input getNet]]
  set stage [list $inst [part_of $inst] [pin_name $input] [pin_name $driver]]
  set chain_of($name) [concat $upper [list $stage]]
  return $chain_of($name)
}

set clock_port clk

# One row per stage of a sink: part, level, instance, master, cell, wire.
# The wire of a stage runs from its output to the next input.
proc stages {sink_iterm} {
  global clock_port
  set sink_name [pin_name $sink_iterm]
  set chain [chain [$sink_iterm getNet]]
  # The timer does not split the port's driving cell from its net, so the
  # port stage carries both in its cell column
  set first [expr {[llength $chain] ? [lindex $chain 0 2] : $sink_name}]
  set rows [list [list port 0 $clock_port BUFx2_ASAP7_75t_R [arrival $first] 0.0]]
  set previous_time [arrival $first]
  set level 0
  foreach stage $chain {
    lassign $stage inst part input output
    if {[llength $rows] > 1} {
      lset rows end 5 [expr {[arrival $input] - $previous_time}]
    }
    set cell [expr {[arrival $output] - [arrival $input]}]
    if {$part eq "tree_level"} { incr level }
    lappend rows [list $part [expr {$part eq "tree_level" ? $level : 0}] [$inst getName] [[$inst getMaster] getName] $cell 0.0]
    set previous_time [arrival $output]
  }
  lset rows end 5 [expr {[arrival $sink_name] - $previous_time}]
  return $rows
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

set registers {}
foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  if {$iterm eq "NULL"} { fail "no database pin for [get_full_name $pin]" }
  lappend registers [list $iterm [pin_name $iterm] $inst]
}
if {![llength $registers]} { fail "no register clocked by clk" }

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    lappend macro_pins [list $iterm [pin_name $iterm] $inst]
  }
}
if {![llength $macro_pins]} { fail "no macro clock pin on a clock net" }

# ------------------------------------------------------------------
# Averages over the registers
# ------------------------------------------------------------------

# Registers behind a gate copy are gated, the rest free-running, and
# each group is averaged on its own as well
set parts {port root tree_level delay_buffer gate_place_buffer leaf_buffer balancing_buffer
           gate_copy port_skew_buffer macro_buffer other}
set groups {all free gated}
foreach group $groups {
  set members($group) 0
  foreach part $parts {
    set sum_cell($group,$part) 0.0
    set sum_wire($group,$part) 0.0
    set sum_count($group,$part) 0
    set having($group,$part) 0
  }
}
set level_count [dict create]
set level_cell [dict create]
set level_wire [dict create]
set sum_arrival 0.0
set worst_error 0.0
set others {}
foreach entry $registers {
  lassign $entry iterm name inst
  set rows [stages $iterm]
  set group [expr {[lsearch -exact -index 0 $rows gate_copy] >= 0 ? "gated" : "free"}]
  set total 0.0
  foreach which [list all $group] {
    incr members($which)
    set seen {}
    foreach row $rows {
      lassign $row part level inst_name master cell wire
      set sum_cell($which,$part) [expr {$sum_cell($which,$part) + $cell}]
      set sum_wire($which,$part) [expr {$sum_wire($which,$part) + $wire}]
      incr sum_count($which,$part)
      if {$part ni $seen} {
        lappend seen $part
        incr having($which,$part)
      }
    }
  }
  foreach row $rows {
    lassign $row part level inst_name master cell wire
    if {$part eq "tree_level"} {
      if {![dict exists $level_count $level]} {
        dict set level_cell $level 0.0
        dict set level_wire $level 0.0
      }
      dict incr level_count $level
      dict set level_cell $level [expr {[dict get $level_cell $level] + $cell}]
      dict set level_wire $level [expr {[dict get $level_wire $level] + $wire}]
    }
    if {$part eq "other"} { lappend others $inst_name }
    set total [expr {$total + $cell + $wire}]
  }
  set error [expr {abs($total - [arrival $name])}]
  if {$error > $worst_error} { set worst_error $error }
  set sum_arrival [expr {$sum_arrival + [arrival $name]}]
}
if {$worst_error > 0.05} { fail [format "stages of a register add up to %.2f ps off its arrival" $worst_error] }

set count [llength $registers]
set output [open $::env(JSI_STAGES_OUT) w]
proc line {text} {
  global output
  puts $output $text
  puts $text
}

line [format "corner %s  spef %s  registers %d (free %d, gated %d)  mean arrival %.1f ps" \
  $corner [file tail $::env(JSI_SPEF)] $count $members(free) $members(gated) [expr {$sum_arrival / $count}]]
foreach group $groups {
  if {!$members($group)} { fail "no $group register" }
  line ""
  line "Average over the $group clk registers (ps, a part missing from a chain counts as 0)"
  line [format "%-18s  %9s  %9s  %9s  %9s  %9s" Part Registers Stages Cell Wire Total]
  set check 0.0
  set cells 0.0
  set wires 0.0
  set stage_count 0.0
  foreach part $parts {
    set cell [expr {$sum_cell($group,$part) / $members($group)}]
    set wire [expr {$sum_wire($group,$part) / $members($group)}]
    set check [expr {$check + $cell + $wire}]
    set cells [expr {$cells + $cell}]
    set wires [expr {$wires + $wire}]
    set stage_count [expr {$stage_count + double($sum_count($group,$part)) / $members($group)}]
    line [format "%-18s  %9d  %9.2f  %9.1f  %9.1f  %9.1f" $part $having($group,$part) \
      [expr {double($sum_count($group,$part)) / $members($group)}] $cell $wire [expr {$cell + $wire}]]
  }
  line [format "%-18s  %9d  %9.2f  %9.1f  %9.1f  %9.1f" sum $members($group) $stage_count $cells $wires $check]
}
line ""
line "Tree builder's levels below the root, in chain order (ps, over the registers that have the level)"
line [format "%-18s  %9s  %9s  %9s  %9s" Level Registers Cell Wire Total]
foreach level [lsort -integer [dict keys $level_count]] {
  set registers_at [dict get $level_count $level]
  set cell [expr {[dict get $level_cell $level] / $registers_at}]
  set wire [expr {[dict get $level_wire $level] / $registers_at}]
  line [format "%-18s  %9d  %9.1f  %9.1f  %9.1f" "level $level" $registers_at $cell $wire [expr {$cell + $wire}]]
}
if {[llength $others]} {
  line ""
  line "Cells of no known part: [lsort -unique $others]"
}

# ------------------------------------------------------------------
# Chains to the corners of the core and to the macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set corners [list NW [$core xMin] [$core yMax] NE [$core xMax] [$core yMax] \
                  SW [$core xMin] [$core yMin] SE [$core xMax] [$core yMin]]
set picks {}
foreach {label x y} $corners {
  set best ""
  set best_distance 0
  foreach entry $registers {
    lassign $entry iterm name inst
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lappend picks [list $label {*}$best]
}
foreach entry $macro_pins {
  lappend picks [list macro {*}$entry]
}

foreach pick $picks {
  lassign $pick label iterm name inst
  lassign [$inst getLocation] ix iy
  line ""
  line [format "%s %s at (%.1f, %.1f) um, arrival %.1f ps" $label $name \
    [ord::dbu_to_microns $ix] [ord::dbu_to_microns $iy] [arrival $name]]
  line [format "  %-18s  %-5s  %-60s  %-22s  %6s  %6s  %7s" Part Level Instance Master Cell Wire Sum]
  set total 0.0
  foreach row [stages $iterm] {
    lassign $row part level inst_name master cell wire
    set total [expr {$total + $cell + $wire}]
    line [format "  %-18s  %-5s  %-60s  %-22s  %6.1f  %6.1f  %7.1f" $part [expr {$level ? $level : ""}] \
      $inst_name $master $cell $wire $total]
  }
}
close $output
puts "clock_stages: [llength $picks] chains and $count registers written to $::env(JSI_STAGES_OUT)"
