# ------------------------------------------------------------------
# probe_grt_incremental.tcl  New nets and the incremental global route
# ------------------------------------------------------------------
#
# A probe, not a check: it prints what the incremental global route does
# and judges nothing. On a routed database with guides it inserts a buffer
# on five two-pin nets, three before `global_route -start_incremental`
# (two of those moved after it, one not) and two after it (one moved),
# as the routed ECO inserts hold buffers before starting the incremental
# global route, then ends the incremental route and prints the number of
# guides of each driver net and each new net (PROBE lines). The database
# is not written. Run by `make probe-grt-incremental`.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(JSI_PROBE_INPUT) 5_route.sdc
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "PROBE have_routes [grt::have_routes]"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  [$net getWire] detach
}
# Two-pin signal nets between standard cells, first 6 by name
set picks {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  set sink ""
  foreach it [$net getITerms] { if {[$it isInputSignal]} { set sink $it } }
  if {$sink eq "" || [[[$sink getInst] getMaster] isBlock]} continue
  lappend picks [list $net $sink]
  if {[llength $picks] == 6} break
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc add_buffer {tag net sink} {
  global block master
  set inst [odb::dbInst_create $block $master probe_buf_$tag]
  set new [odb::dbNet_create $block probe_net_$tag]
  lassign [[$sink getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $sink disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  $sink connect $new
  return [list $tag $inst $net $new]
}
set cases {}
# before: created before start_incremental, moved after it
lappend cases [add_buffer before_moved {*}[lindex $picks 0]]
lappend cases [add_buffer before_moved2 {*}[lindex $picks 1]]
lappend cases [add_buffer before_still {*}[lindex $picks 2]]
global_route -start_incremental
lappend cases [add_buffer after_moved {*}[lindex $picks 3]]
lappend cases [add_buffer after_still {*}[lindex $picks 4]]
foreach c $cases {
  lassign $c tag inst
  if {[string match *moved* $tag]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
  }
}
global_route -end_incremental
foreach c $cases {
  lassign $c tag inst old new
  puts [format "PROBE %-14s driver net %-12s %3d guides; new net %-24s %3d guides" $tag [$old getName] \
    [llength [$old getGuides]] [$new getName] [llength [$new getGuides]]]
}
