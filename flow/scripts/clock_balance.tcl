# ------------------------------------------------------------------
# clock_balance.tcl  Leaf arrivals evened out by delay buffers
# ------------------------------------------------------------------

# The tree builder balances the clock-gated subtrees only coarsely
# against the free-running registers. Each subtree that arrives early is
# delayed here by buffers ahead of its driving cell, placed as high in the
# tree as its latest leaf allows, so that few buffers are needed.

set balance_cell   [[ord::get_db] findMaster $::env(JSI_BALANCE_CELL)]
set balance_step   $::env(JSI_BALANCE_STEP)

# Registers split off a net drive from a stronger cell, since a BUFx2
# under a whole leaf of registers overshot the step by about 20 ps on the
# global-route estimate (trial t4)
set ::jsi_balance_split_cell [[ord::get_db] findMaster $::env(JSI_BALANCE_SPLIT_CELL)]

# The tree stage balances again on a trial global route, under names of
# its own and with its own timing update (flow/scripts/clock_route.tcl)
if {![info exists ::jsi_balance_prefix]} {
  set ::jsi_balance_prefix clkbal_
  set ::jsi_balance_net_prefix clkbalnet_
}
if {[info commands jsi_balance_refresh] eq ""} {
  proc jsi_balance_refresh {} { estimate_parasitics -placement }
}

proc jsi_balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc jsi_balance_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc jsi_balance_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

# Walks the tree below a clock port. Each net records its children and
# the mean arrival of the registers it clocks directly.
proc jsi_balance_walk {port} {
  set block [ord::get_db_block]
  set tree [dict create]
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set children {}
      set arrivals {}
      set registers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[jsi_balance_tree_cell $inst]} {
          set output [jsi_balance_output $inst]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          lappend children [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
          lappend registers $iterm
        }
      }
      dict set tree [$net getName] [dict create net $net children $children arrivals $arrivals registers $registers]
      lappend next {*}$children
    }
    set frontier $next
  }
  return $tree
}

# Latest register below each net. Taken as the leaf means, a leaf with
# spread registers went over the target by up to a step (trial t7).
proc jsi_balance_latest {tree name} {
  upvar latest latest
  set node [dict get $tree $name]
  set arrivals [dict get $node arrivals]
  set value -1e9
  if {[llength $arrivals]} {
    set value [tcl::mathfunc::max {*}$arrivals]
  }
  foreach child [dict get $node children] {
    set value [expr {max($value, [jsi_balance_latest $tree [$child getName]])}]
  }
  dict set latest $name $value
  return $value
}

# Leaf means weighted by their register counts
proc jsi_balance_leaves {tree} {
  set leaves {}
  dict for {name node} $tree {
    set arrivals [dict get $node arrivals]
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leaves [list $mean [llength $arrivals]]
  }
  return [lsort -real -index 0 $leaves]
}

proc jsi_balance_quantile {leaves fraction} {
  set total 0
  foreach leaf $leaves { incr total [lindex $leaf 1] }
  set count 0
  foreach leaf $leaves {
    incr count [lindex $leaf 1]
    if {$count >= $fraction * $total} { return [lindex $leaf 0] }
  }
  return [lindex $leaves end 0]
}

proc jsi_balance_spread {port} {
  set arrivals {}
  dict for {name node} [jsi_balance_walk $port] {
    lappend arrivals {*}[dict get $node arrivals]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

# ------------------------------------------------------------------
# Delay insertion
# ------------------------------------------------------------------

# A buffer goes ahead of the driver's clock input, by database edits,
# since insert_buffer updates the timing graph at every call
proc jsi_balance_insert {driver master x y} {
  global balance_count
  set block [ord::get_db_block]
  set input [jsi_balance_input $driver]
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $master $::jsi_balance_prefix$balance_count]
  set net [odb::dbNet_create $block $::jsi_balance_net_prefix$balance_count]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr balance_count
}

# Registers that share a net with tree cells are moved behind a buffer of
# their own, so that they can be delayed apart from the branch
proc jsi_balance_split {net registers master} {
  global balance_count
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $::jsi_balance_prefix$balance_count]
  set output [odb::dbNet_create $block $::jsi_balance_net_prefix$balance_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr balance_count
  return $buffer
}

# A net takes a chain of buffers ahead of its driver when every leaf
# below it is early, counting the buffers already placed above it. The
# first pass covers the whole tree. Later passes only correct what the
# step, which is an estimate, left over.
proc jsi_balance_pass {port target step cell first} {
  set block [ord::get_db_block]
  set tree [jsi_balance_walk $port]
  set root [[[$block findBTerm $port] getNet] getName]
  set latest [dict create]
  jsi_balance_latest $tree $root

  set inserted 0
  set frontier [list [list $root 0.0 1]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item name added is_root
      set node [dict get $tree $name]
      set net [dict get $node net]
      # A net with no register below it, such as a dummy load's, is left alone
      if {[dict get $latest $name] < 0} continue
      set room [expr {$target - $added - [dict get $latest $name]}]
      set count [expr {int(floor($room / $step + 0.5))}]

      # Later passes correct only the registers themselves
      if {!$first && [llength [dict get $node children]]} {
        set arrivals [dict get $node arrivals]
        if {[llength $arrivals]} {
          set latest_register [tcl::mathfunc::max {*}$arrivals]
          set need [expr {int(floor(($target - $added - $latest_register) / $step + 0.5))}]
          if {$need > 0} {
            set buffer [jsi_balance_split $net [dict get $node registers] $::jsi_balance_split_cell]
            lassign [$buffer getLocation] x y
            for {set k 1} {$k < $need} {incr k} {
              jsi_balance_insert $buffer $cell $x $y
            }
            incr inserted $need
          }
        }
        set count 0
      }
      if {!$is_root && $count > 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        lassign [$driver getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
          jsi_balance_insert $driver $cell $x $y
          incr inserted
        }
        set added [expr {$added + $count * $step}]
      }
      foreach child [dict get $node children] {
        lappend next [list [$child getName] $added 0]
      }
    }
    set frontier $next
  }
  jsi_balance_refresh
  return $inserted
}

# The tree stage balances on the placement estimate only where asked
set block [ord::get_db_block]
set ::balance_count 0
set balance_ports $::env(JSI_BALANCE_CLOCKS)
if {![info exists ::jsi_balance_window] && !$::env(JSI_BALANCE_CTS)} { set balance_ports {} }
foreach port $balance_ports {
  lassign [jsi_balance_spread $port] early late registers
  utl::info FLW 1100 [format "%s before balancing: %d registers from %.1f to %.1f ps" $port $registers $early $late]

  set leaves [jsi_balance_leaves [jsi_balance_walk $port]]
  set target [jsi_balance_quantile $leaves $::env(JSI_BALANCE_QUANTILE)]

  # A window below the latest leaves, where one is set, replaces the
  # quantile. The latest leaves are taken at the quantile too, since on
  # trial t11 the single latest register lay 20 ps above the 99.9th
  # percentile and set the target for every other.
  if {[info exists ::jsi_balance_window]} {
    set target [expr {$target - $::jsi_balance_window}]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set inserted [jsi_balance_pass $port $target $balance_step $balance_cell [expr {$pass == 0}]]
    lassign [jsi_balance_spread $port] early late registers
    utl::info FLW 1101 [format "%s pass %d: %d buffers toward %.1f ps, registers from %.1f to %.1f ps" \
      $port $pass $inserted $target $early $late]
    if {!$inserted} break
  }
}
utl::info FLW 1103 "$::balance_count balancing buffers inserted"
