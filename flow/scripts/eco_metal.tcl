# ------------------------------------------------------------------
# eco_metal.tcl  Metal-only change built from spare cells
# ------------------------------------------------------------------
#
# The change is a patch file, one statement a line. A '#' starts a
# comment, and any other line stops the stage.
#
#   net   NAME                     a net that the change adds
#   gate  NAME  CELL  PIN=NET ...  a gate, made of a free spare of CELL
#   move  INST/PIN  FROM  TO       a pin of the block leaves net FROM for TO
#
# CELL is a master (INVx1_ASAP7_75t_R) or a cell kind (INVx1). A gate
# names every signal pin of its master exactly once. NET is a net of the
# block, a net added by the patch, or 1'b1 or 1'b0, which keep the pin on
# its cluster's tie net. The clock pin of a register names a leaf net of
# the clock tree, which takes a spare whose clock is still tied, or a clock
# (CLK=clk), which takes a spare already on that clock's tree and keeps
# its leaf. The spare keeps its own instance name, so a gate's NAME
# is only the label under which the reports list it. Names are those of
# the database.
#
#   net   eco_repeat_mid
#   net   eco_repeat_far
#   gate  eco_repeat_far_inv   INVx1  A=eco_repeat_mid  Y=eco_repeat_far
#   gate  eco_repeat_near_inv  INVx1  A=net12576        Y=eco_repeat_mid
#   move  _097159_/A1  net12576  eco_repeat_far

source $::env(SCRIPTS_DIR)/load.tcl

set stage_start [clock seconds]

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

set patch_file $::env(JSI_METAL_PATCH)
if {![file readable $patch_file]} {
  utl::error FLW 1400 "patch $patch_file not found"
}

set added_nets {}
set gates      {}
set moves      {}
set handle [open $patch_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} { continue }
  set parsed 0
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] == 2} {
        lappend added_nets [lindex $words 1]
        set parsed 1
      }
    }
    gate {
      set pins [dict create]
      foreach word [lrange $words 3 end] {
        if {![regexp {^([^=]+)=([^=]+)$} $word -> pin value] || [dict exists $pins $pin]} { break }
        dict set pins $pin $value
      }
      if {[llength $words] >= 4 && [dict size $pins] == [llength $words] - 3} {
        lappend gates [list [lindex $words 1] [lindex $words 2] $pins $number]
        set parsed 1
      }
    }
    move {
      if {[llength $words] == 4 && [regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin]} {
        lappend moves [list $inst_name $pin [lindex $words 2] [lindex $words 3] $number]
        set parsed 1
      }
    }
  }
  if {!$parsed} {
    utl::error FLW 1401 "$patch_file, line $number not understood: [string trim $line]"
  }
}
close $handle

if {![llength $gates] && ![llength $moves]} {
  utl::error FLW 1402 "$patch_file holds no gate and no move"
}
foreach label [concat $added_nets [lmap gate $gates {lindex $gate 0}]] {
  if {[info exists seen($label)]} {
    utl::error FLW 1403 "$patch_file names $label twice"
  }
  set seen($label) 1
}
utl::info FLW 1404 "patch $patch_file: [llength $added_nets] nets, [llength $gates] gates, [llength $moves] moves"

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

load_design $::env(JSI_METAL_INPUT) $::env(JSI_METAL_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach $::env(JSI_METAL_REACH)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router reads the guides only while its route table is empty, so
# they are read before the incremental route starts
if {![grt::have_routes]} {
  utl::error FLW 1405 "no global routes in the guides of $::env(JSI_METAL_INPUT)"
}

proc jsi_metal_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc jsi_metal_kind {master_name} {
  return [string tolower [lindex [split $master_name _] 0]]
}

# Every input on the cluster's tie nets and every output open. A clock
# pin may be on the tree instead.
proc jsi_metal_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {![$iterm isInputSignal]} {
      continue
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$net eq "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_hi ${cluster}_lo]} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------
# Nets and moves of the patch
# ------------------------------------------------------------------

foreach net_name $added_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 1406 "net $net_name, which the patch adds, already exists"
  }
}

proc jsi_metal_known {net_name} {
  global added_nets
  return [expr {$net_name in $added_nets || [[ord::get_db_block] findNet $net_name] ne "NULL"}]
}

foreach net_name $added_nets {
  set used 0
  foreach gate $gates {
    if {$net_name in [dict values [lindex $gate 2]]} { set used 1 }
  }
  foreach move $moves {
    if {$net_name eq [lindex $move 3]} { set used 1 }
  }
  if {!$used} {
    utl::error FLW 1409 "net $net_name, which the patch adds, is never connected"
  }
}

# Pins that leave a net and pins that join one, by net name
set leaving  [dict create]
set arriving [dict create]
set move_pins {}
foreach move $moves {
  lassign $move inst_name pin from to number
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1407 "line $number: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    utl::error FLW 1407 "line $number: $inst_name/$pin is not a pin of net $from"
  }
  if {$from eq $to || ![jsi_metal_known $to]} {
    utl::error FLW 1407 "line $number: $to is neither a net of the block nor one that the patch adds, or is $from itself"
  }
  if {"$inst_name/$pin" in $move_pins} {
    utl::error FLW 1407 "line $number: $inst_name/$pin moves twice"
  }
  lappend move_pins "$inst_name/$pin"
  dict set leaving "$inst_name/$pin" 1
  dict lappend arriving $to [jsi_metal_centre $inst]
}

# Places of the pins that a net holds after the change, new gates aside
proc jsi_metal_points {net_name} {
  global leaving arriving
  set points {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $leaving "[$inst getName]/[[$iterm getMTerm] getName]"]} { continue }
      lappend points [jsi_metal_centre $inst]
    }
    foreach bterm [$net getBTerms] {
      lappend points [jsi_metal_centre $bterm]
    }
  }
  if {[dict exists $arriving $net_name]} {
    lappend points {*}[dict get $arriving $net_name]
  }
  return $points
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_[a-z0-9]+_\d+$} [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} {
  utl::error FLW 1408 "$::env(JSI_METAL_INPUT) holds no spare cells"
}

# Each gate takes the free spare nearest to the centre of the pins that it
# connects, pins of gates mapped before it included
set mapping {}
set taken   [dict create]
foreach gate $gates {
  lassign $gate gate_name cell pins number

  set candidates {}
  foreach inst $spares {
    if {[dict exists $taken [$inst getName]]} { continue }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $cell && [jsi_metal_kind $master_name] ne [string tolower $cell]} { continue }
    if {[jsi_metal_free $inst]} { lappend candidates $inst }
  }
  if {![llength $candidates]} {
    utl::error FLW 1410 "gate $gate_name (line $number): no free spare of $cell within $reach um, and none free in the block"
  }

  set master [[lindex $candidates 0] getMaster]
  set signal_pins {}
  set clock_pins  {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    lappend signal_pins [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK"} { lappend clock_pins [$mterm getName] }
  }
  if {[lsort $signal_pins] ne [lsort [dict keys $pins]]} {
    utl::error FLW 1411 "gate $gate_name (line $number): [$master getName] has pins [lsort $signal_pins],\
      the patch gives [lsort [dict keys $pins]]"
  }

  # A clock pin that names a clock keeps its leaf, and only spares on that
  # clock's tree qualify. One that names a net, a leaf of the tree, takes a
  # spare whose clock is still tied and joins it to that net.
  set kept_pins {}
  foreach pin $clock_pins {
    set value [dict get $pins $pin]
    set qualified {}
    if {[llength [get_clocks -quiet $value]]} {
      lappend kept_pins $pin
      foreach inst $candidates {
        set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
        if {$value in [lmap clock $clocks {get_name $clock}]} { lappend qualified $inst }
      }
    } else {
      set net [$block findNet $value]
      set driver ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
      }
      if {$driver eq "" || ![llength [get_property $driver clocks]]} {
        utl::error FLW 1411 "gate $gate_name (line $number): $pin=$value names neither a clock nor a net of the clock tree"
      }
      foreach inst $candidates {
        regexp {^(spare_\d+)_} [$inst getName] -> cluster
        if {[[[$inst findITerm $pin] getNet] getName] in [list ${cluster}_hi ${cluster}_lo]} { lappend qualified $inst }
      }
    }
    set candidates $qualified
  }

  set points {}
  dict for {pin value} $pins {
    if {$pin in $kept_pins} { continue }
    if {$value in {1'b0 1'b1}} {
      if {[[$master findMTerm $pin] getIoType] ne "INPUT"} {
        utl::error FLW 1412 "gate $gate_name (line $number): output $pin on a constant"
      }
      continue
    }
    if {![jsi_metal_known $value]} {
      utl::error FLW 1412 "gate $gate_name (line $number): $pin=$value names no net of the block and none that the patch adds"
    }
    lappend points {*}[jsi_metal_points $value]
    foreach earlier $mapping {
      lassign $earlier earlier_gate earlier_spare earlier_pins earlier_kept_pins
      dict for {earlier_pin earlier_value} $earlier_pins {
        if {$earlier_value eq $value && $earlier_pin ni $earlier_kept_pins} {
          lappend points [jsi_metal_centre $earlier_spare]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 1413 "gate $gate_name (line $number) connects no placed pin; list it after a gate with which it shares a net"
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set centre_text [format "(%.2f, %.2f) um" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

  set best ""
  set best_distance 0
  foreach inst $candidates {
    lassign [jsi_metal_centre $inst] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1410 "gate $gate_name (line $number): no free spare of $cell with its clock pin as the\
      patch names it ([lmap pin $clock_pins {string cat $pin = [dict get $pins $pin]}]) within $reach um\
      of $centre_text, and none free in the block"
  }
  if {$best_distance > $reach} {
    utl::error FLW 1410 [format "gate %s (line %d): no free spare of %s within %s um of %s, the nearest (%s) lies %.2f um away" \
      $gate_name $number $cell $reach $centre_text [$best getName] $best_distance]
  }

  regexp {^(spare_\d+)_} [$best getName] -> cluster
  foreach tie {hi lo} {
    if {[$block findNet ${cluster}_$tie] eq "NULL"} {
      utl::error FLW 1414 "cluster $cluster of [$best getName] has no tie net ${cluster}_$tie"
    }
  }
  dict set taken [$best getName] 1
  lappend mapping [list $gate_name $best $pins $kept_pins $best_distance $centre_text]
  utl::info FLW 1415 [format "gate %s: %s, %.2f um from the centre of its pins at %s" \
    $gate_name [$best getName] $best_distance $centre_text]
}

# ------------------------------------------------------------------
# Records before the change
# ------------------------------------------------------------------

proc jsi_metal_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [jsi_metal_cells]

set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend wired_before [$net getName] }
}

# Every net whose pins change, with the pin's old and new net
set changes {}
foreach mapped $mapping {
  lassign $mapped gate_name spare pins kept_pins
  regexp {^(spare_\d+)_} [$spare getName] -> cluster
  dict for {pin value} $pins {
    if {$pin in $kept_pins} { continue }
    switch -- $value {
      1'b1    { set target ${cluster}_hi }
      1'b0    { set target ${cluster}_lo }
      default { set target $value }
    }
    set iterm [$spare findITerm $pin]
    set old [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    if {$old ne $target} { lappend changes [list $spare $pin $old $target] }
  }
}
foreach move $moves {
  lassign $move inst_name pin from to
  lappend changes [list [$block findInst $inst_name] $pin $from $to]
}

set touched [dict create]
foreach change $changes {
  lassign $change inst pin old target
  if {$old ne ""} { dict set touched $old 1 }
  dict set touched $target 1
}

# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------

# dont_touch comes off exactly the cells and nets that change, and goes
# back on once they are routed
set released {}
foreach change $changes {
  set inst [lindex $change 0]
  if {[$inst isDoNotTouch] && $inst ni $released} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  }
}

# Nets made before the incremental route starts get no guides from it,
# so the new nets are made after the start
global_route -start_incremental

foreach net_name $added_nets {
  odb::dbNet_create $block $net_name
}
foreach change $changes {
  lassign $change inst pin old target
  set iterm [$inst findITerm $pin]
  if {$old ne ""} { $iterm disconnect }
  $iterm connect [$block findNet $target]
}

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

log_cmd global_route -end_incremental

# ------------------------------------------------------------------
# Checks of the changed nets
# ------------------------------------------------------------------

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} {
    utl::error FLW 1416 "net $net_name has $drivers drivers after the change"
  }
  if {$loads == 0} {
    utl::warn FLW 1417 "net $net_name keeps its driver and has no load after the change"
  }
  if {$loads > 0 && [llength [$net getGuides]] == 0} {
    utl::error FLW 1418 "net $net_name got no global route"
  }
}

set lost {}
foreach net_name $wired_before {
  if {[dict exists $touched $net_name]} { continue }
  if {[[$block findNet $net_name] getWire] eq "NULL"} { lappend lost $net_name }
}
if {[llength $lost]} {
  utl::error FLW 1419 "[llength $lost] nets that the change leaves alone lost their wires, among them [lrange $lost 0 4]"
}
utl::info FLW 1420 "[llength $mapping] gates on spares, [llength $moves] pins moved,\
  [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Iteration 17 rips up every net of each worker and so routes the block
# again, hence the last iteration of 16. The V1 keep-out of the flow's
# own routing is laid before each attempt and removed afterwards. Every
# pin without access (DRT-1231) traced so far had a wire end of its own
# net on it, so the net of each pin that an attempt reports is routed
# again from its guides. No cell may move to free a pin.
for {set attempt 1} {1} {incr attempt} {
  source $::env(JSI_SCRIPTS)/route_rules_clear.tcl
  source $::env(JSI_SCRIPTS)/route_rules.tcl
  utl::teeStringBegin
  set failed [catch {
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_drc.rpt \
      -droute_end_iter 16 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} { break }

  set stale [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt >= 4 || ![llength $stale]} {
    utl::error FLW 1421 "metal ECO routing stopped in attempt $attempt: $message"
  }
  foreach {match pin_name} $stale {
    set cut      [string last / $pin_name]
    set inst     [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$cut - 1}]]]]
    set iterm    [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]}]
    set pin_net  [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$pin_net eq "NULL" || [llength [$pin_net getGuides]] == 0} {
      utl::error FLW 1422 "no access point on $pin_name, and its net has no guides to route from"
    }
    if {[$pin_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$pin_net getWire]
      dict set touched [$pin_net getName] 1
    }
    utl::warn FLW 1423 "no access point on $pin_name, net [$pin_net getName] routed again from its guides"
  }
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 1424 "metal ECO routing left $violations violations, see 6_0_metal_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 1425 "metal ECO routing left unrouted nets"
}
source $::env(JSI_SCRIPTS)/route_rules_clear.tcl
utl::info FLW 1426 "metal ECO routing clean after $attempt attempt(s)"

foreach object $released {
  $object setDoNotTouch 1
}

# ------------------------------------------------------------------
# Cells where they stood
# ------------------------------------------------------------------

set cells_after [jsi_metal_cells]
set differ {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} { lappend differ $name }
}
if {[dict size $cells_after] != [dict size $cells_before] || [llength $differ]} {
  utl::error FLW 1427 "cells changed: [dict size $cells_before] before, [dict size $cells_after] after,\
    [llength $differ] moved, resized or removed, among them [lrange $differ 0 4]"
}

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/eco_metal.tsv w]
puts $report "gate\tspare\tmaster\tx_um\ty_um\tdistance_um"
foreach mapped $mapping {
  lassign $mapped gate_name spare pins kept_pins distance
  lassign [jsi_metal_centre $spare] x y
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f" $gate_name [$spare getName] \
    [[$spare getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $distance]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 1428 "metal ECO written in [expr {[clock seconds] - $stage_start}] s"
