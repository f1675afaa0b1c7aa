# ------------------------------------------------------------------
# eco_nets_test.tcl  The routed ECO's net lists on escaped bus-bit names
# ------------------------------------------------------------------
#
# [JSI_ECO_NETS_MODE=old] openroad -no_init -exit checks/eco_nets_test.tcl
#
# Builds a block of its own with the nets of cell _087611_ in eco-p14b,
# whose pins A and B repair swapped between beat_data\[236\] and
# net16335, and runs the ECO's procedures (flow/scripts/eco_nets.tcl) on
# it: the nets to route again must hold both names, and the stop FLW-1336
# must find no changed net left with its wires. With JSI_ECO_NETS_MODE=old
# the list is made as the ECO made it until eco-p14b (old and new net
# expanded from one string), and the stop must name beat_data\[236\].
# Prints ECO NETS PASS or ECO NETS FAIL and exits 0 or 1.

set mode [expr {[info exists ::env(JSI_ECO_NETS_MODE)] ? $::env(JSI_ECO_NETS_MODE) : "new"}]
if {$mode ni {new old}} {
  puts "ECO NETS FAIL: unknown mode $mode"
  exit 1
}
source [file join [file dirname [info script]] .. flow scripts eco_nets.tcl]

set db    [ord::get_db]
set tech  [odb::dbTech_create $db tech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
foreach name [list {beat_data\[236\]} net16335 {beat_data\[251\]}] {
  odb::dbNet_create $block $name
}

set repinned [list [list _087611_ A {beat_data\[236\]} net16335] \
                   [list _087611_ B net16335 {beat_data\[236\]}]]
set changed  [list {beat_data\[236\]} net16335]

if {$mode eq "new"} {
  set names [jsi_eco_reroute_pins $repinned]
} else {
  set names {}
  foreach change $repinned {
    lassign $change name pin old_net new_net
    lappend names {*}[concat $old_net $new_net]
  }
}
set unwired [dict create]
foreach net_name [lsort -unique $names] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { continue }
  dict set unwired $net_name 1
}

set kept [jsi_eco_kept_changed $changed $unwired]
puts "ECO NETS ($mode): [dict size $unwired] nets to route again: [join [dict keys $unwired] {, }]"
if {[llength $kept]} {
  puts "ECO NETS FAIL: [llength $kept] changed nets keep their wires: [join $kept {, }]"
  exit 1
}
if {[dict size $unwired] != 2} {
  puts "ECO NETS FAIL: expected 2 nets to route again"
  exit 1
}
puts "ECO NETS PASS"
exit 0
