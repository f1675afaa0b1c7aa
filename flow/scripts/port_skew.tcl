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
# Registers on one leaf net share one buffer. Hold repair covers the
# capture paths that the later clock shortens.
#
# Input: register_mean (post_cts.tcl), jsi_balance_split (clock_balance.tcl)

set skew_cell   [[ord::get_db] findMaster $::env(JSI_BALANCE_CELL)]
set skew_step   $::env(JSI_BALANCE_STEP)
set skew_limit  $::env(JSI_PORT_SKEW_SLACK)
set skew_room   [expr {$skew_step + $::env(JSI_PORT_SKEW_ROOM)}]
set skew_latest [expr {$register_mean + $::env(JSI_PORT_SKEW_LATE)}]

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
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  # The scan input and enable are shift paths
  if {[regexp {/(SI|SE)$} $end_name]} continue
  dict incr skew_counts slow

  set out_slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $out_slack} { set out_slack $slack }
  }
  if {$out_slack < $skew_room} continue
  dict incr skew_counts room

  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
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

set skew_buffers 0
dict for {name entry} $skew_leaves {
  lassign $entry leaf_net iterms
  jsi_balance_split $leaf_net $iterms $skew_cell
  incr skew_buffers
}
utl::info FLW 1110 [format "port paths under %.0f ps: %d registers, %d with %.0f ps of room after them, %d not late, %d delayed behind %d buffers" \
  $skew_limit [dict get $skew_counts slow] [dict get $skew_counts room] $skew_room \
  [dict get $skew_counts late] [dict get $skew_counts chosen] $skew_buffers]
estimate_parasitics -placement
