# ------------------------------------------------------------------
# scan_order.tcl  Scan chains cut again along the clock tree
# ------------------------------------------------------------------

set block [ord::get_db_block]
if {[info procs jsi_connect_chains] eq ""} {
  utl::error FLW 1211 "scan_stitch.tcl has not been sourced in this run"
}

set core_chains   15
set arrival_step  10.0
set hop_limit     20.0
set hold_margin   $::env(JSI_HOLD_MARGIN_CTS)

# ------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------

proc jsi_trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL"} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      set net [[$buffer findITerm Y] getNet]
    }
    set members {}
    while {[llength $members] < 100000} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      }
      if {![llength $next]} { break }
      if {[llength $next] > 1} {
        utl::error FLW 1212 "chain $chain forks after [llength $members] flops onto [llength $next] SI pins"
      }
      set inst [lindex $next 0]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { break }
    }
    lappend chains $members
  }
  return $chains
}

proc jsi_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc jsi_chain_figures {chains limit margin} {
  set wide 0
  set hops 0
  set short 0
  foreach members $chains {
    set previous ""
    foreach inst $members {
      set arrival [jsi_arrival $inst]
      if {$previous ne "" && abs($arrival - $previous) > $limit} { incr wide }
      if {$previous ne ""} { incr hops }
      set previous $arrival
      if {[get_property [get_pins "[$inst getName]/SI"] slack_min] < $margin} { incr short }
    }
  }
  return [list $wide $hops $short]
}

set before_chains [jsi_trace_chains]
jsi_check_chains $before_chains
lassign [jsi_chain_figures $before_chains $hop_limit $hold_margin] wide_before hops short_before

# ------------------------------------------------------------------
# Order by clock leaf
# ------------------------------------------------------------------

# Inside a leaf group each next flop is the nearest one left
proc jsi_nearest_path {insts from} {
  set left [lmap inst $insts {concat [jsi_centre $inst] [list $inst]}]
  set path {}
  lassign $from x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] x y inst
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# Flops on one clock leaf net stay together. The leaf groups go by
# arrival from late to early, in steps of arrival_step, because a hop onto
# an earlier clock only adds hold slack. Each step visits its groups in a
# serpentine of columns over the core, about two groups a column, and
# runs the other way from the step before, so that the next step starts
# close by.
proc jsi_leaf_order {insts step} {
  set core [[ord::get_db_block] getCoreArea]
  set members [dict create]
  foreach inst $insts {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set groups {}
  dict for {net group} $members {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach inst $group {
      lassign [jsi_centre $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      set arrival [expr {$arrival + [jsi_arrival $inst]}]
    }
    set count [llength $group]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] [expr {int(floor($arrival / $count / $step))}] $group]
  }

  set order {}
  set here [list [$core xMin] [$core yMin]]
  set eastward 1
  foreach arrival_bin [lsort -integer -decreasing -unique [lmap group $groups {lindex $group 2}]] {
    set selected [lsearch -all -inline -exact -index 2 $groups $arrival_bin]
    set columns [expr {max(1, int(round(sqrt([llength $selected] / 2.0))))}]
    set width [expr {double([$core dx]) / $columns}]
    set keyed {}
    foreach group $selected {
      lassign $group x y
      set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
      if {!$eastward} { set column [expr {$columns - 1 - $column}] }
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] [lindex $group 3]]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order {*}[jsi_nearest_path [lindex $item 2] $here]
      set here [jsi_centre [lindex $order end]]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

set flops [jsi_scan_flops]
set chains [jsi_cut [jsi_pair_stages [jsi_leaf_order [dict get $flops clk] $arrival_step]] $core_chains]
lappend chains [jsi_pair_stages [jsi_leaf_order [dict get $flops pclk] $arrival_step]]

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# The first and last flop of a chain are port registers, held to the
# port skew limit around their domain's mean arrival, while the leaf
# order starts each chain on its latest leaves. Each chain therefore
# starts and ends on a flop clocked near the mean, nearest to its port
# among those within end_window. The two hops beside them take the
# hold buffers that the ports would otherwise need.
set end_window 10.0

proc jsi_mean_arrival {insts} {
  set total 0.0
  foreach inst $insts { set total [expr {$total + [jsi_arrival $inst]}] }
  return [expr {$total / [llength $insts]}]
}

proc jsi_end_flop {members mean port window skip} {
  set pin [$port getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best -1
  set best_key {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {$index == $skip || [string match *_sync.* [$inst getName]]} continue
    set offset [expr {abs([jsi_arrival $inst] - $mean)}]
    lassign [jsi_centre $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set key [list [expr {$offset > $window}] [expr {$offset > $window ? $offset : $distance}]]
    if {$best < 0 || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $index
      set best_key $key
    }
  }
  return $best
}

set block [ord::get_db_block]
set domain_means [dict create clk [jsi_mean_arrival [dict get $flops clk]] \
                              pclk [jsi_mean_arrival [dict get $flops pclk]]]
set ends_far 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] < 4} continue
  set mean [dict get $domain_means [jsi_chain_clock $chain]]

  set first [jsi_end_flop $members $mean [$block findBTerm "scan_in\[$chain\]"] $end_window -1]
  set inst [lindex $members $first]
  set members [linsert [lreplace $members $first $first] 0 $inst]

  set last [jsi_end_flop $members $mean [$block findBTerm "scan_out\[$chain\]"] $end_window 0]
  set inst [lindex $members $last]
  set members [linsert [lreplace $members $last $last] end $inst]

  foreach inst [list [lindex $members 0] [lindex $members end]] {
    if {abs([jsi_arrival $inst] - $mean) > $end_window} { incr ends_far }
  }
  lset chains $chain $members
}
utl::info FLW 988 [format "chain ends clocked over %.0f ps from their domain's mean: %d of %d" \
  $end_window $ends_far [expr {2 * [llength $chains]}]]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

jsi_connect_chains $chains
set chained [jsi_check_chains $chains]
if {[llength [concat {*}$chains]] != [llength [concat {*}$before_chains]]} {
  utl::error FLW 1213 "[llength [concat {*}$chains]] flops stitched, [llength [concat {*}$before_chains]] before"
}
jsi_write_chains $chains $::env(RESULTS_DIR)/scan_chains.tsv

estimate_parasitics -placement
lassign [jsi_chain_figures $chains $hop_limit $hold_margin] wide_after hops short_after

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  utl::info FLW 984 "chain $chain: [llength [lindex $chains $chain]] flops on [jsi_chain_clock $chain]"
}
utl::info FLW 985 "$chained scan flops in 16 chains along the clock leaves"
utl::info FLW 986 [format "hops with clock arrivals over %.0f ps apart: %d before, %d after, of %d" \
  $hop_limit $wide_before $wide_after $hops]
utl::info FLW 987 [format "SI pins with hold slack below %.0f ps: %d before, %d after" \
  $hold_margin $short_before $short_after]
