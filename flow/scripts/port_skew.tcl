# ------------------------------------------------------------------
# port_skew.tcl  One balancing step later for registers that capture
#                slow input port paths
# ------------------------------------------------------------------

# An input port path starts at the port budget, which counts from the
# register at the mean clock arrival, so the tree cannot balance it: its
# launch does not move with its capture register's leaf. In pass4 and
# pass5 the paths from m_axis_tready into the tape output and tape buffer
# registers crossed about 200 um through logic after the port, and
# repair at global route stopped at -4.5 ps against its 15 ps margin
# (sign-off -1.9 and -5.3 ps). Their capture registers sat near the
# register mean, with room on the paths that they launch.
#
# Each register whose worst setup slack from an input port is below
# JSI_PORT_SKEW_SLACK (at the placement estimate, before repair) takes one
# balancing buffer ahead of its clock pin (about JSI_BALANCE_STEP ps at
# SS), provided that
#   - the paths that it launches keep JSI_BALANCE_STEP + JSI_PORT_SKEW_ROOM
#     ps of setup slack,
#   - its clock arrives at most JSI_PORT_SKEW_LATE ps after the register
#     mean once delayed, so that the port register skew (5% of the period
#     from the mean) and the all-register spread do not grow.
# Registers on one leaf net share a buffer in groups of at most
# JSI_PORT_SKEW_FANOUT registers within a box of JSI_PORT_SKEW_SPAN um
# (half perimeter): in the routed trial pass6, where one buffer took every
# chosen register of its leaf, a BUFx2 over 35 um of registers gave 65 ps
# of clock pin slew at SS, and one over 28 um a step of 31 ps instead of
# 20. Once the buffers are in, each group is timed again, and a group whose
# latest register is then more than JSI_PORT_SKEW_LATE ps after the mean
# goes back onto its leaf. Hold repair covers the capture paths that the
# later clock shortens. Each buffer carries the property jsi_port_skew in
# the database, by which the routed ECO finds it (flow/scripts/eco.tcl).
#
# Input: register_mean (post_cts.tcl), jsi_balance_split (clock_balance.tcl)

# The tree stage runs this step again after its balance on a trial global
# route, with its own timing update (flow/scripts/clock_route.tcl)
if {[info commands jsi_skew_refresh] eq ""} {
  proc jsi_skew_refresh {} { estimate_parasitics -placement }
}

set skew_cell   [[ord::get_db] findMaster $::env(JSI_BALANCE_CELL)]
set skew_step   $::env(JSI_BALANCE_STEP)
set skew_limit  $::env(JSI_PORT_SKEW_SLACK)
set skew_room   [expr {$skew_step + $::env(JSI_PORT_SKEW_ROOM)}]
set skew_mean $register_mean
set skew_latest [expr {$skew_mean + $::env(JSI_PORT_SKEW_LATE)}]

# The routed ECO also takes clock gate copies whose enable captures a slow
# port path; the tree stage takes registers alone
set skew_gates [expr {[info exists ::jsi_skew_gates] && $::jsi_skew_gates}]

# Data inputs only: clocks, resets, and the test pins, which sign-off holds
# by case analysis, are left out
set skew_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk|pclk|rst_n|scan_en|test_mode|scan_in\[.*\])$} $name]} continue
  lappend skew_ports $port
}

set skew_paths [find_timing_paths -from $skew_ports -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $skew_limit]

# The endpoints are read before any other query, since a slack query
# updates the timing graph under the path ends
set skew_ends {}
foreach path $skew_paths {
  set end_pin [get_property $path endpoint]
  lappend skew_ends [list $end_pin [get_full_name $end_pin]]
}
unset skew_paths

set skew_leaves [dict create]
set skew_seen {}
set skew_counts [dict create slow 0 room 0 late 0 chosen 0]
foreach end $skew_ends {
  lassign $end end_pin end_name
  if {[lsearch -exact $skew_seen $end_name] >= 0} continue
  lappend skew_seen $end_name
  set inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  set gate [expr {$skew_gates && [string match ICG* $master]}]
  if {!$gate && ![string match SDFH* $master] && ![string match DFF* $master]} continue
  # The scan input and enable are shift paths
  if {[regexp {/(SI|SE)$} $end_name]} continue
  dict incr skew_counts slow

  # A clock gate's room is that of the registers behind it
  set launchers [list $inst]
  if {$gate} {
    set launchers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { lappend launchers [$iterm getInst] }
    }
  }
  set out_slack 1e9
  foreach launcher $launchers {
    foreach iterm [$launcher getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$launcher getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $out_slack} { set out_slack $slack }
    }
  }
  if {$out_slack < $skew_room} continue
  dict incr skew_counts room

  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$gate} {
    foreach launcher $launchers {
      set launch_pin [get_pins -quiet "[$launcher getName]/CLK"]
      if {$launch_pin eq ""} continue
      set launch_arrival [get_property $launch_pin arrival_max_rise]
      if {$launch_arrival ne "" && $launch_arrival > $arrival} { set arrival $launch_arrival }
    }
  }
  if {$arrival + $skew_step > $skew_latest} continue
  dict incr skew_counts late

  set net [$clock_pin getNet]
  if {![dict exists $skew_leaves [$net getName]]} {
    dict set skew_leaves [$net getName] [list $net {}]
  }
  lassign [dict get $skew_leaves [$net getName]] leaf_net iterms
  lappend iterms $clock_pin
  dict set skew_leaves [$net getName] [list $leaf_net $iterms]
  dict incr skew_counts chosen
}

# Groups of nearby registers on each leaf, filled in order of x
set skew_fanout $::env(JSI_PORT_SKEW_FANOUT)
set skew_span [ord::microns_to_dbu $::env(JSI_PORT_SKEW_SPAN)]
set skew_groups {}
dict for {name entry} $skew_leaves {
  lassign $entry leaf_net iterms
  set placed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set groups {}
  foreach item [lsort -integer -index 0 $placed] {
    lassign $item x y iterm
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] x0 y0 x1 y1 members
      if {[llength $members] >= $skew_fanout} continue
      set nx0 [expr {min($x0, $x)}]; set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]; set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0) + ($ny1 - $ny0) > $skew_span} continue
      lappend members $iterm
      lset groups $g [list $nx0 $ny0 $nx1 $ny1 $members]
      set joined 1
      break
    }
    if {!$joined} { lappend groups [list $x $y $x $y [list $iterm]] }
  }
  foreach group $groups {
    lappend skew_groups [list $leaf_net [lindex $group 4]]
  }
}

set skew_inserted {}
foreach group $skew_groups {
  lassign $group leaf_net iterms
  set buffer [jsi_balance_split $leaf_net $iterms $skew_cell]
  odb::dbIntProperty_create $buffer jsi_port_skew 1
  lappend skew_inserted [list $buffer $leaf_net $iterms]
}
jsi_skew_refresh

# Each group timed with its buffer in place; a late group is undone
set skew_buffers 0
set skew_undone 0
set skew_kept_registers 0
set skew_worst -1e9
foreach entry $skew_inserted {
  lassign $entry buffer leaf_net iterms
  set latest -1e9
  foreach iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
    if {$arrival > $latest} { set latest $arrival }
  }
  if {$latest > $skew_latest} {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr skew_undone
    continue
  }
  incr skew_buffers
  incr skew_kept_registers [llength $iterms]
  if {$latest > $skew_worst} { set skew_worst $latest }
}
utl::info FLW 1110 [format "port paths under %.0f ps: %d registers, %d with %.0f ps of room after them, %d not late, %d in %d groups" \
  $skew_limit [dict get $skew_counts slow] [dict get $skew_counts room] $skew_room \
  [dict get $skew_counts late] [dict get $skew_counts chosen] [llength $skew_groups]]
utl::info FLW 1111 [format "port paths: %d registers delayed behind %d buffers, latest %.1f ps after the register mean; %d groups later than %.0f ps after it undone" \
  $skew_kept_registers $skew_buffers [expr {$skew_buffers ? $skew_worst - $skew_mean : 0.0}] $skew_undone $::env(JSI_PORT_SKEW_LATE)]
jsi_skew_refresh
