# ------------------------------------------------------------------
# spares_plant.tcl  One planted spare cell fault in a database copy
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "spares_plant: $message"
  exit 2
}

foreach name {JSI_CHECK_INPUT JSI_PLANT_CASE JSI_PLANT_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(JSI_CHECK_INPUT)]} { fail "cannot read $::env(JSI_CHECK_INPUT)" }
read_db $::env(JSI_CHECK_INPUT)
set block [ord::get_db_block]

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

# Dont_touch blocks every edit, so it is lifted for the edit alone
proc unlocked {objects script} {
  set locked {}
  foreach object $objects {
    if {[$object isDoNotTouch]} { lappend locked $object; $object setDoNotTouch 0 }
  }
  uplevel 1 $script
  foreach object $locked { $object setDoNotTouch 1 }
}

# A data net: the output of the first two-input NAND outside the spares
proc data_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match NAND2* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} { return $net }
  }
  fail "no NAND2 output net found"
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} { lappend objects $old }
  unlocked $objects {
    $iterm disconnect
    $iterm connect $net
  }
}

# A fixed instance keeps its origin, so it is moved as placed and fixed
# again
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  unlocked [list $inst] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

proc cluster_cells {number} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match [format "spare_%02d_*" $number] [$inst getName]]} { lappend cells $inst }
  }
  if {[llength $cells] == 0} { fail "no cluster spare_[format %02d $number]" }
  return $cells
}

proc remove {cells} {
  foreach inst $cells {
    set objects [list $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
    }
    unlocked $objects { odb::dbInst_destroy $inst }
  }
}

# The NAND2 of the cluster nearest a point, in dbu
proc nearest_gate {x y} {
  set best ""
  set best_d 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_nand2x1_0 [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set d [expr {hypot($ix - $x, $iy - $y)}]
    if {$d < $best_d} { set best_d $d; set best $inst }
  }
  if {$best eq ""} { fail "no spare NAND2" }
  return $best
}

set gate     [find spare_00_nand2x1_0]
set neighbor [find spare_00_nand2x1_1]
set register [find spare_00_dffhqnx1_0]

switch $::env(JSI_PLANT_CASE) {
  macro_halo {
    # 1.08 um east of the first macro, with a spare of the nearest
    # cluster so that the cluster centre moves little
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { set macro $inst; break }
    }
    if {$macro eq ""} { fail "no macro" }
    set box [$macro getBBox]
    set x [expr {[$box xMax] + 1080}]
    move [nearest_gate $x [$box yMin]] $x [$box yMin]
  }
  keep_out {
    set blockage [lindex [$block getBlockages] 0]
    if {$blockage eq ""} { fail "no placement blockage" }
    set box [$blockage getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    move [nearest_gate $x $y] $x $y
  }
  overlap {
    # One site east of its neighbour
    lassign [$gate getLocation] x y
    move $neighbor [expr {$x + 54}] $y
  }
  unfixed {
    unlocked [list $gate] { $gate setPlacementStatus PLACED }
  }
  tie_net_touch {
    [$block findNet spare_00_hi] setDoNotTouch 0
  }
  register_touch {
    $register setDoNotTouch 0
  }
  input_off_tie {
    reconnect $gate A [data_net]
  }
  output_used {
    reconnect $gate Y [odb::dbNet_create $block spare_plant_output]
  }
  used_listed {
    reconnect $gate A [data_net]
    reconnect $gate Y [odb::dbNet_create $block spare_plant_output]
  }
  clock_off_tree {
    reconnect $register CLK [data_net]
  }
  scan_net {
    reconnect $register D [[$block findBTerm scan_en] getNet]
  }
  cluster_short {
    remove [list $neighbor]
  }
  reach {
    # The cluster nearest the south-west corner, which no other covers
    set core [$block getCoreArea]
    set gate [nearest_gate [$core xMin] [$core yMin]]
    regexp {^spare_([0-9]+)_} [$gate getName] -> number
    remove [cluster_cells [scan $number %d]]
  }
  share {
    # Two clusters in every three
    for {set number 0} {[$block findInst [format spare_%02d_tiehix1_0 $number]] ne "NULL"} {incr number} {
      if {$number % 3} { remove [cluster_cells $number] }
    }
  }
  default {
    fail "unknown case $::env(JSI_PLANT_CASE)"
  }
}

write_db $::env(JSI_PLANT_OUTPUT)
puts "spares_plant: $::env(JSI_PLANT_CASE) written to $::env(JSI_PLANT_OUTPUT)"
