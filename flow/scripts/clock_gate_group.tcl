# ------------------------------------------------------------------
# clock_gate_group.tcl  Clock gates copied to their register groups
# ------------------------------------------------------------------

# Each clock gate is split before the tree is built, one copy for every
# group of its registers, placed at the group. The copies are then sinks
# of one tree with the free-running registers, and each drives its group
# without a subtree. A gate ahead of a subtree of its own would add that
# subtree's depth to every gated register, and its enable would lose it.

set copy_master [[ord::get_db] findMaster $::env(JSI_GATE_CLONE_CELL)]
if {$copy_master eq "NULL"} {
  utl::error FLW 1130 "no master $::env(JSI_GATE_CLONE_CELL) for the clock gate copies"
}
set group_size $::env(JSI_GATE_GROUP_SIZE)
set group_span [ord::microns_to_dbu $::env(JSI_GATE_GROUP_SPAN)]

proc jsi_group_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves a group at its median along its longer side until every part
# holds at most the group size and spans at most the group span
proc jsi_group_split {iterms size span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $item 2] }
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [jsi_group_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [jsi_group_split [lrange $sorted $half end] $size $span]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Gates below other gates go first, so that their copies become sinks
# that the upper gate's groups share out
proc jsi_gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} break
    incr depth
    set net [[$driver findITerm CLK] getNet]
  }
  return $depth
}
set ordered {}
foreach gate $gates { lappend ordered [list [jsi_gate_depth $gate] [$gate getName] $gate] }

set copies 0
set largest 0
foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $ordered]] {
  set gate [lindex $item 2]
  set name  [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} { utl::error FLW 1131 "clock gate $name drives no sink" }
  set groups [jsi_group_split $sinks $group_size $group_span]

  # The first group keeps the gate, the others take copies
  $gate swapMaster $copy_master
  set clock  [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test   [[$gate findITerm SE] getNet]
  set index 0
  foreach group $groups {
    if {[llength $group] > $largest} { set largest [llength $group] }
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $copy_master "${name}_group$index"]
      set output [odb::dbNet_create $block "[regsub -all {[\[\]\\]} $name _]_groupnet$index"]
      $output setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      [$copy findITerm GCLK] connect $output
      incr copies
    }
    lassign [jsi_group_center $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 1132 "[llength $gates] clock gates split into [expr {[llength $gates] + $copies}] groups of at most $largest sinks"
detailed_placement

# ------------------------------------------------------------------
# Free-running registers
# ------------------------------------------------------------------

# Registers on the clock port's net get a leaf buffer for each group in
# the same way. The tree builder puts the gate copies and these buffers
# on one tree of equal depth, where registers left on the port's net
# would form a second, sparser tree whose branches span the die.
if {[info exists ::env(JSI_GROUP_BUFFER_CELL)] && $::env(JSI_GROUP_BUFFER_CELL) ne ""} {
  set group_master [[ord::get_db] findMaster $::env(JSI_GROUP_BUFFER_CELL)]
  if {$group_master eq "NULL"} {
    utl::error FLW 1134 "no master $::env(JSI_GROUP_BUFFER_CELL) for the register group buffers"
  }
  set clock [[$block findBTerm clk] getNet]
  set sinks {}
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
  }
  set index 0
  foreach group [jsi_group_split $sinks $group_size $group_span] {
    set buffer [odb::dbInst_create $block $group_master "clkgroup_$index"]
    set output [odb::dbNet_create $block "clkgroup_net_$index"]
    $output setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $output
    lassign [jsi_group_center $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 1135 "[llength $sinks] free-running registers on clk split into $index groups"
  detailed_placement
}
