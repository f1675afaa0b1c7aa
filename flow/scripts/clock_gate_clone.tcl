# ------------------------------------------------------------------
# clock_gate_clone.tcl  Clock gates moved down to the tree's leaves
# ------------------------------------------------------------------

# A gate ahead of its own subtree is clocked earlier than its registers
# by the depth of that subtree, which its enable path loses. Each gate
# with buffers below it is replaced by a buffer, and a copy of the gate
# goes after every leaf buffer of the subtree, with the same enable and
# test enable, so that its lead shrinks to one stage.

set clone_master [[ord::get_db] findMaster $::env(JSI_GATE_CLONE_CELL)]
set gate_buffer  [[ord::get_db] findMaster $::env(JSI_GATE_BUFFER_CELL)]
if {$clone_master eq "NULL" || $gate_buffer eq "NULL"} {
  utl::error FLW 1120 "no master for the clock gate copies or their buffer"
}

proc jsi_clone_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Leaf nets below a gated net: nets that clock registers directly
proc jsi_clone_leaves {net} {
  set leaves {}
  set buffers 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set registers {}
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [jsi_clone_output $inst]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          incr buffers
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $iterm
        }
      }
      if {[llength $registers]} { lappend leaves [list $current $registers] }
    }
    set frontier $next
  }
  return [list $buffers $leaves]
}

proc jsi_copy_box {registers} {
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]] $cx $cy [expr {$x1 - $x0 >= $y1 - $y0}]]
}

# Halves along the longer side, by position, until each part fits
proc jsi_copy_parts {registers span} {
  lassign [jsi_copy_box $registers] extent cx cy wide
  if {$extent <= $span || [llength $registers] < 2} { return [list $registers] }
  set keyed {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {$wide ? $x : $y}] [[$iterm getInst] getName] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $item 2] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [jsi_copy_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [jsi_copy_parts [lrange $sorted $half end] $span]]
}


# The first macro that the registers' box overlaps, or NULL
proc jsi_copy_over_macro {registers} {
  set boxes [lmap iterm $registers {[$iterm getInst] getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach macro $::jsi_macro_boxes {
    if {$x0 < [$macro xMax] && $x1 > [$macro xMin] && $y0 < [$macro yMax] && $y1 > [$macro yMin]} {
      return $macro
    }
  }
  return NULL
}

# Splits the registers by the side of the macro they stand on, so that a
# part across a macro costs one more copy, not a halving down to single
# registers (trial s2 had 103 more copies than release 1.4 that way)
proc jsi_copy_sides {registers macro} {
  set sides [dict create]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    if {$x < [$macro xMin]} {
      set side west
    } elseif {$x >= [$macro xMax]} {
      set side east
    } elseif {$y < [$macro yMin]} {
      set side south
    } else {
      set side north
    }
    dict lappend sides $side $iterm
  }
  return [dict values $sides]
}

# Splits at a macro that the part's box overlaps, then halves along the
# longer side until each part fits the span and fanout
proc jsi_copy_groups {registers span fanout} {
  lassign [jsi_copy_box $registers] extent cx cy wide
  set fits [expr {$extent <= $span && [llength $registers] <= $fanout}]
  set macro [expr {[llength $registers] < 2 ? "NULL" : [jsi_copy_over_macro $registers]}]
  if {($fits && $macro eq "NULL") || [llength $registers] < 2} {
    return [list $registers]
  }
  if {$macro ne "NULL"} {
    set parts [jsi_copy_sides $registers $macro]
    if {[llength $parts] > 1} {
      set groups {}
      foreach part $parts { lappend groups {*}[jsi_copy_groups $part $span $fanout] }
      return $groups
    }
  }
  set keyed {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {$wide ? $x : $y}] [[$iterm getInst] getName] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $item 2] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [jsi_copy_groups [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
                 [jsi_copy_groups [lrange $sorted $half end] $span $fanout]]
}

set block [ord::get_db_block]
set ::jsi_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::jsi_macro_boxes [$inst getBBox] }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set cloned 0
set copies 0
set ::jsi_gate_copies {}

# A copy on a leaf net drives the registers of its gate on that leaf
proc jsi_clone_copy {name index leaf registers enable test x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(JSI_GATE_CLONE_CELL)]
  set copy [odb::dbInst_create $block $master "${name}_leaf$index"]
  set output [odb::dbNet_create $block "[regsub -all {[\[\]\\]} $name _]_leafnet$index"]
  $output setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  [$copy findITerm CLK] connect $leaf
  [$copy findITerm ENA] connect $enable
  [$copy findITerm SE] connect $test
  [$copy findITerm GCLK] connect $output
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend ::jsi_gate_copies [list $copy $leaf $output]
}

if {[dict size $::jsi_flat_gates] && $::env(JSI_GATE_COPY_GROUPS)} {

  # Gates whose registers joined the tree: the registers of each gate are
  # halved by position until a part spans at most JSI_GATE_COPY_SPAN um,
  # holds at most JSI_GATE_COPY_FANOUT registers and its box overlaps no
  # macro. Each part gets a copy at its centre, fed from the leaf net that
  # clocks most of the part. In release 1.4 a part with registers on both
  # sides of a tape buffer macro had its copy legalized beside the macro,
  # and global routing took the copy's net around the macro's end, 84 um
  # of wire for a half perimeter of 21.6 um (57.2 ps at the far clock pin
  # at TT). Fed from the net above that leaf instead (trial t5), the
  # copies sat far from their feed and the register arrivals spread over
  # 186 ps at the global-route estimate.
  dict for {name register_names} $::jsi_flat_gates {
    set gate [$block findInst $name]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set registers {}
    foreach register $register_names {
      lappend registers [[$block findInst $register] findITerm CLK]
    }
    set index 0
    foreach part [jsi_copy_groups $registers $::env(JSI_GATE_COPY_SPAN) $::env(JSI_GATE_COPY_FANOUT)] {
      set counts [dict create]
      foreach iterm $part { dict incr counts [[$iterm getNet] getName] }
      set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
      lassign [jsi_copy_box $part] extent cx cy wide
      jsi_clone_copy $name $index [$block findNet $leaf_name] $part $enable $test $cx $cy
      incr index
      incr copies
    }
    foreach pin {ENA SE} { [$gate findITerm $pin] disconnect }
    odb::dbInst_destroy $gate
    incr cloned
  }

  # Leaf buffers left without a register, and the tree builder's dummy
  # loads, are removed by the resizer's own dead-logic removal. Removed in
  # the database or with delete_instance, they left stale pins that
  # repair_design read (trials t8 and t10).
  set before [llength [$block getInsts]]
  if {$::env(JSI_GATE_LEAF_CLEANUP)} {
    eliminate_dead_logic
  }
  set removed [expr {$before - [llength [$block getInsts]]}]
  utl::info FLW 1126 "$removed cells without a load removed"

} elseif {[dict size $::jsi_flat_gates]} {

  # Gates whose registers joined the tree: one copy per leaf net, at the
  # centre of its registers
  dict for {name register_names} $::jsi_flat_gates {
    set gate [$block findInst $name]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set by_leaf [dict create]
    foreach register $register_names {
      set iterm [[$block findInst $register] findITerm CLK]
      dict lappend by_leaf [[$iterm getNet] getName] $iterm
    }
    set index 0
    foreach leaf_name [lsort [dict keys $by_leaf]] {
      set registers [dict get $by_leaf $leaf_name]
      lassign [jsi_copy_box $registers] extent cx cy wide
      jsi_clone_copy $name $index [$block findNet $leaf_name] $registers $enable $test $cx $cy
      incr index
      incr copies
    }
    foreach pin {ENA SE} { [$gate findITerm $pin] disconnect }
    odb::dbInst_destroy $gate
    incr cloned
  }
} else {
  foreach gate $gates {
    set name [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]
    lassign [jsi_clone_leaves $gated] buffers leaves
    if {!$buffers} continue

    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    lassign [$gate getLocation] x y

    # The gate's place in the tree is taken by a buffer
    set buffer [odb::dbInst_create $block $gate_buffer "${name}_tree"]
    foreach pin {CLK ENA SE GCLK} { [$gate findITerm $pin] disconnect }
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $gated
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbInst_destroy $gate

    # A copy after every leaf, driving that leaf's registers, beside the
    # leaf buffer
    set index 0
    foreach leaf $leaves {
      lassign $leaf net registers
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] copy_x copy_y }
      }
      jsi_clone_copy $name $index $net $registers $enable $test $copy_x $copy_y
      incr index
      incr copies
    }
    incr cloned
  }
}
utl::info FLW 1121 "$cloned clock gates moved to $copies leaf copies"

# ------------------------------------------------------------------
# Registers reached from their own centre
# ------------------------------------------------------------------

# The tree builder clusters a gate's registers into leaves and places
# each leaf buffer for its cluster as a whole, sometimes well away from
# the registers (up to 38 um on the placement of pass5), so a copy at the
# leaf buffer drove that whole distance and broke the clock pin slew at
# TT. Here the registers of a copy decide where the last clock stage
# stands: they are cut in two along the longer side of their box until
# each part spans at most JSI_GATE_COPY_SPAN um (half perimeter), and
# each part is driven from its own centre. A copy whose registers fit and
# whose centre lies within JSI_GATE_COPY_FAR um keeps them as they are.
# With JSI_GATE_COPY_MODE = copies, the copy itself moves to the first
# part's centre and each further part gets a copy of its own, fed from
# the same leaf net. With buffers, the copy stays beside its leaf buffer,
# so that its enable path is unchanged, and each part gets a clock buffer
# (JSI_GATE_PART_CELL) at its centre behind the copy.

set copy_mode $::env(JSI_GATE_COPY_MODE)
set copy_span $::env(JSI_GATE_COPY_SPAN)
set copy_far  $::env(JSI_GATE_COPY_FAR)
set part_master [[ord::get_db] findMaster $::env(JSI_GATE_PART_CELL)]
if {$copy_mode ni {copies buffers}} { utl::error FLW 1122 "JSI_GATE_COPY_MODE is copies or buffers, not $copy_mode" }
if {$part_master eq "NULL"} { utl::error FLW 1125 "no master for the part buffers" }

set changed 0
set added 0
set farthest 0.0
foreach entry $::jsi_gate_copies {
  lassign $entry copy leaf output
  set registers {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $copy} { lappend registers $iterm }
  }
  if {![llength $registers]} continue
  lassign [jsi_copy_box $registers] extent cx cy wide
  lassign [$copy getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$extent <= $copy_span && $distance <= $copy_far} continue
  utl::info FLW 1124 [format "%s: registers' centre %.1f um away, span %.1f um" [$copy getName] $distance $extent]

  set parts [jsi_copy_parts $registers $copy_span]
  set enable [[$copy findITerm ENA] getNet]
  set test   [[$copy findITerm SE] getNet]
  set part_index 0
  foreach part $parts {
    lassign [jsi_copy_box $part] part_extent px py part_wide
    if {$copy_mode eq "copies" && $part_index == 0} {
      set target $copy
    } else {
      set part_net [odb::dbNet_create $block "[$output getName]_part$part_index"]
      $part_net setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      if {$copy_mode eq "copies"} {
        set target [odb::dbInst_create $block $clone_master "[$copy getName]_part$part_index"]
        [$target findITerm CLK] connect $leaf
        [$target findITerm ENA] connect $enable
        [$target findITerm SE] connect $test
        [$target findITerm GCLK] connect $part_net
      } else {
        set target [odb::dbInst_create $block $part_master "[$copy getName]_part$part_index"]
        [$target findITerm A] connect $output
        [$target findITerm Y] connect $part_net
      }
      incr added
    }
    $target setLocation $px $py
    $target setPlacementStatus PLACED
    incr part_index
  }
  incr changed
}
utl::info FLW 1123 [format "gate copies reach their registers from their centres (%s): %d copies changed, %d cells added; farthest registers' centre before %.1f um" \
  $copy_mode $changed $added $farthest]
