# ------------------------------------------------------------------
# spares.tcl  Spare cell clusters of a database against the plan
# ------------------------------------------------------------------

set share_low   1.0
set share_high  2.0
set reach_limit 25.0
set macro_halo  3.0
set zone_radius 30.0

proc cannot_run {message} {
  puts stderr "spares: $message"
  exit 2
}

foreach name {JSI_CHECK_INPUT JSI_SPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
set input $::env(JSI_CHECK_INPUT)
if {![file readable $input]} { cannot_run "cannot read the database $input" }

# A table named explicitly must exist; one looked up beside the database
# may be missing, and the report then says that it was not read
proc side_table {variable file_name} {
  global input
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![file readable $::env($variable)]} { cannot_run "cannot read $::env($variable) ($variable)" }
    return $::env($variable)
  }
  set path [file join [file dirname $input] $file_name]
  if {[file readable $path]} { return $path }
  return ""
}
set clusters_table [side_table JSI_SPARE_CLUSTERS spare_clusters.tsv]
set chains_table   [side_table JSI_SCAN_CHAINS scan_chains.tsv]

# Spares that a metal-only change used: the change's own table (a header
# with a spare column, as eco_metal.tsv) or one name a line
set used_list {}
if {[info exists ::env(JSI_SPARES_USED)] && $::env(JSI_SPARES_USED) ne ""} {
  set used_file $::env(JSI_SPARES_USED)
  if {![file readable $used_file]} { cannot_run "cannot read $used_file (JSI_SPARES_USED)" }
  set handle [open $used_file]
  set lines [split [read $handle] \n]
  close $handle
  set column [lsearch -exact [split [lindex $lines 0] \t] spare]
  if {$column >= 0} { set lines [lrange $lines 1 end] } else { set column 0 }
  foreach line $lines {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set name [lindex [split $line \t] $column]
    if {($column == 0 && [llength $line] != 1) || ![string match spare_* $name]} {
      cannot_run "unparsed line in $used_file: $line"
    }
    lappend used_list $name
  }
}

read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no block in $input" }
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(JSI_SPARE_REPORT) w]
set failed {}
set checked 0

proc line {item text} {
  global report
  set out [format "SPARES %-14s %s" $item $text]
  puts $report $out
  puts $out
}

# Each check prints its verdict; a failure names at most five offenders
proc verdict {item faults text} {
  global report failed checked
  incr checked
  if {[llength $faults] == 0} {
    set out [format "PASS   %-14s %s" $item $text]
  } else {
    set shown [lrange $faults 0 4]
    if {[llength $faults] > 5} { lappend shown "and [expr {[llength $faults] - 5}] more" }
    set out [format "FAIL   %-14s %s: %s" $item $text [join $shown "; "]]
    lappend failed $item
  }
  puts $report $out
  puts $out
}

proc um {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_buffer_or_inverter {master_name} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name
}

line input "$input ([clock format [file mtime $input] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"

# ------------------------------------------------------------------
# Spares and clusters by name
# ------------------------------------------------------------------

set spares {}
set name_faults {}
set by_master [dict create]
set standard_cells 0
set not_placed 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr left_out macro
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name -> kind]} {
    dict incr left_out [dict get {TAPCELL tap FILLER fill DECAP decap} $kind]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    dict incr left_out [string tolower [$master getType]]
    continue
  }
  incr standard_cells
  if {![$inst isPlaced]} { incr not_placed }
  if {![string match spare_* $name]} continue

  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    lappend name_faults "$name is not named spare_NN_kind_i"
    continue
  }
  if {$kind ne [string tolower [lindex [split $master_name _] 0]]} {
    lappend name_faults "$name is a $master_name"
  }
  set cluster spare_$cluster
  lappend spares $inst
  dict set cluster_of $name $cluster
  dict lappend members $cluster $inst
  dict incr by_master $master_name
  dict incr mix $cluster,$master_name
}
if {[llength $spares] == 0} {
  set result "spares: FAIL, no instance named spare_NN_kind_i in $input"
  puts $report $result
  close $report
  puts stderr $result
  exit 1
}
set clusters [lsort [dict keys $members]]

line clusters [llength $clusters]
dict for {master_name count} [lsort -stride 2 $by_master] {
  line master [format "%-26s %6d" $master_name $count]
}

# Every cluster must hold the same gates, with one tie of each kind, and
# one of at most two register counts (the APB band's clusters hold more)
set mixes [dict create]
set register_counts [dict create]
foreach cluster $clusters {
  set content {}
  set registers 0
  foreach master_name [lsort [dict keys $by_master]] {
    if {[dict exists $mix $cluster,$master_name]} {
      if {[[[ord::get_db] findMaster $master_name] isSequential]} {
        incr registers [dict get $mix $cluster,$master_name]
      } else {
        lappend content $master_name [dict get $mix $cluster,$master_name]
      }
    }
  }
  dict set content_of $cluster $content
  dict set registers_of $cluster $registers
  dict incr mixes $content
  dict incr register_counts $registers
}
set common ""
set most 0
dict for {content count} $mixes {
  if {$count > $most} { set most $count; set common $content }
}
set per_cluster 0
foreach {master_name count} $common { incr per_cluster $count }
set counts_seen [lsort -integer -decreasing -stride 2 -index 1 $register_counts]
set register_allowed [lsort -integer [lmap {registers count} [lrange $counts_seen 0 3] {set registers}]]
line registers_per_cluster [join [lmap {registers count} [lsort -integer -stride 2 $register_counts] {list "$registers in $count clusters"}] {, }]
foreach cluster $clusters {
  set content [dict get $content_of $cluster]
  if {$content ne $common} {
    set cells 0
    foreach {master_name count} $content { incr cells $count }
    lappend name_faults "$cluster holds $cells cells other than registers, not the $per_cluster of the other clusters"
  }
  set registers [dict get $registers_of $cluster]
  if {$registers == 0 || $registers ni $register_allowed} {
    lappend name_faults "$cluster holds $registers registers, not one of the counts [join $register_allowed { or }] of the other clusters"
  }
  set highs 0
  set lows 0
  foreach inst [dict get $members $cluster] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_TIEHIGH"} { incr highs }
    if {$type eq "CORE_TIELOW"} { incr lows }
  }
  if {$highs != 1 || $lows != 1} {
    lappend name_faults "$cluster has $highs TIEHI and $lows TIELO cells"
  }
}
line cells [format "%d, %d gates and ties in each of %d clusters" [llength $spares] $per_cluster $most]
verdict clusters $name_faults "names, masters and content of every cluster"

# ------------------------------------------------------------------
# Share of the standard cells
# ------------------------------------------------------------------

set share [expr {100.0 * [llength $spares] / $standard_cells}]
set text [format "%.2f%% of %d standard cells (%d spares), limits %.0f%% to %.0f%%" \
  $share $standard_cells [llength $spares] $share_low $share_high]
set faults {}
if {$share < $share_low || $share > $share_high} { lappend faults [format "share %.2f%% is outside the limits" $share] }
verdict share $faults $text
set others {}
dict for {kind count} $left_out { lappend others "$kind $count" }
line left_out [join $others ", "]
if {$not_placed} { line not_placed "$not_placed standard cells not placed yet, counted in the share" }

# ------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------

# Centre of a cluster: mean of its cells' centres, in um
set centres {}
foreach cluster $clusters {
  set sx 0.0
  set sy 0.0
  set cells [dict get $members $cluster]
  foreach inst $cells {
    lassign [box_of $inst] x1 y1 x2 y2
    set sx [expr {$sx + ($x1 + $x2) / 2.0}]
    set sy [expr {$sy + ($y1 + $y2) / 2.0}]
  }
  set cx [expr {$sx / [llength $cells] / $dbu}]
  set cy [expr {$sy / [llength $cells] / $dbu}]
  dict set centre_of $cluster [list $cx $cy]
  lappend centres [list $cx $cy $cluster]
}
set centres [lsort -real -index 0 $centres]

# ------------------------------------------------------------------
# Reach: every site of every row to its nearest cluster centre
# ------------------------------------------------------------------

# Along a row the squared distance to a centre is a parabola in x, and
# the nearest centre over the row is the lower envelope of them. Within
# one piece of the envelope the distance is convex, so its largest value
# falls on the first or last site of the piece. Those sites and their
# neighbours are measured against every centre, which covers each site
# of the row exactly without visiting it.
proc envelope {centres y} {
  set owners {}
  set bounds {-1e30}
  foreach centre $centres {
    lassign $centre cx cy
    set h [expr {($cy - $y) * ($cy - $y)}]
    set drop 0
    while {[llength $owners] > 0} {
      lassign [lindex $owners end] px ph
      if {$cx == $px} {
        if {$h >= $ph} { set drop 1; break }
        set owners [lrange $owners 0 end-1]
        set bounds [lrange $bounds 0 end-1]
        if {[llength $owners] == 0} { set bounds {-1e30} }
        continue
      }
      set s [expr {(($h + $cx * $cx) - ($ph + $px * $px)) / (2.0 * ($cx - $px))}]
      if {[llength $owners] > 1 && $s <= [lindex $bounds end]} {
        set owners [lrange $owners 0 end-1]
        set bounds [lrange $bounds 0 end-1]
        continue
      }
      lappend bounds $s
      break
    }
    if {$drop} continue
    lappend owners [list $cx $h]
  }
  lappend bounds 1e30
  return [list $owners $bounds]
}

proc nearest {centres x y} {
  set best 1e30
  set which ""
  foreach centre $centres {
    lassign $centre cx cy cluster
    set d [expr {hypot($cx - $x, $cy - $y)}]
    if {$d < $best} { set best $d; set which $cluster }
  }
  return [list $best $which]
}

set worst -1.0
set worst_at {}
set sites 0
set row_count 0
foreach row [$block getRows] {
  if {[$row getDirection] ne "HORIZONTAL"} { cannot_run "row [$row getName] is not horizontal" }
  lassign [$row getOrigin] ox oy
  set count [$row getSiteCount]
  set site [$row getSite]
  set step [expr {double([$row getSpacing]) / $dbu}]
  set first_x [expr {($ox + [$site getWidth] / 2.0) / $dbu}]
  set y [expr {($oy + [$site getHeight] / 2.0) / $dbu}]
  incr sites $count
  incr row_count
  lassign [envelope $centres $y] owners bounds
  set index 0
  foreach owner $owners {
    lassign $owner cx h
    set low  [expr {max(0, int(ceil(([lindex $bounds $index] - $first_x) / $step)))}]
    set high [expr {min($count - 1, int(floor(([lindex $bounds [expr {$index + 1}]] - $first_x) / $step)))}]
    incr index
    if {$low > $high} continue
    foreach s [list [expr {$low - 1}] $low $high [expr {$high + 1}]] {
      if {$s < 0 || $s >= $count} continue
      set x [expr {$first_x + $s * $step}]
      # Any centre's distance bounds the nearest one from above
      if {sqrt(($x - $cx) * ($x - $cx) + $h) <= $worst} continue
      lassign [nearest $centres $x $y] d cluster
      if {$d > $worst} {
        set worst $d
        set worst_at [list $x $y $cluster [$row getName]]
      }
    }
  }
}
if {$sites == 0 || $worst < 0} { cannot_run "no placement site in the rows of $input" }
lassign $worst_at wx wy wcluster wrow
lassign [dict get $centre_of $wcluster] wcx wcy
set text [format "farthest site %.2f um from a cluster centre, at (%.3f, %.3f) um in %s, nearest %s at (%.2f, %.2f) um, %d sites in %d rows, limit %.0f um" \
  $worst $wx $wy $wrow $wcluster $wcx $wcy $sites $row_count $reach_limit]
set faults {}
if {$worst > $reach_limit} { lappend faults [format "a site lies %.2f um from the nearest cluster" $worst] }
verdict reach $faults $text

# ------------------------------------------------------------------
# Placement: keep-out, macro halo, overlaps, fixed
# ------------------------------------------------------------------

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $blockages] == 0} { cannot_run "no placement blockage in $input, so the monitor keep-out cannot be checked" }

set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x1 y1 x2 y2
  lappend macros [list [$inst getName] [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]
}
if {[llength $macros] == 0} { cannot_run "no macro in $input" }

set keepout_faults {}
set halo_faults {}
set fixed_faults {}
foreach inst $spares {
  set box [box_of $inst]
  foreach blockage $blockages {
    if {[overlaps $box $blockage]} {
      lappend keepout_faults "[$inst getName] is inside the placement blockage at ([um [lindex $blockage 0]], [um [lindex $blockage 1]]) um"
    }
  }
  foreach macro $macros {
    lassign $macro macro_name macro_box
    if {[overlaps $box $macro_box]} {
      lappend halo_faults "[$inst getName] is within $macro_halo um of macro $macro_name"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend fixed_faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
verdict keep_out $keepout_faults "no spare inside any of [llength $blockages] placement blockages"
verdict macro_halo $halo_faults "no spare within $macro_halo um of any of [llength $macros] macros"
verdict fixed $fixed_faults "every spare FIRM (DEF FIXED) or LOCKED"

# Overlaps: instances are binned by 2 um squares, and only the squares
# that hold a spare are filled
set bin [expr {2 * $dbu}]
set spare_bins [dict create]
foreach inst $spares {
  lassign [box_of $inst] x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= ($x2 - 1) / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= ($y2 - 1) / $bin} {incr j} { dict set spare_bins $i,$j {} }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  lassign [box_of $inst] x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= ($x2 - 1) / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= ($y2 - 1) / $bin} {incr j} {
      if {[dict exists $spare_bins $i,$j]} { dict lappend spare_bins $i,$j $inst }
    }
  }
}
set overlap_faults {}
foreach inst $spares {
  set box [box_of $inst]
  lassign $box x1 y1 x2 y2
  set seen [dict create]
  for {set i [expr {$x1 / $bin}]} {$i <= ($x2 - 1) / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= ($y2 - 1) / $bin} {incr j} {
      foreach other [dict get $spare_bins $i,$j] {
        if {$other eq $inst || [dict exists $seen $other]} continue
        dict set seen $other 1
        if {[dict exists $cluster_of [$other getName]] && [$other getName] < [$inst getName]} continue
        if {[overlaps $box [box_of $other]]} {
          lappend overlap_faults "[$inst getName] overlaps [$other getName]"
        }
      }
    }
  }
}
verdict overlap $overlap_faults "no spare overlaps another placed instance"

# ------------------------------------------------------------------
# Clock tree and scan nets
# ------------------------------------------------------------------

set clock_nets [dict create]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { cannot_run "no clock port $port" }
  dict set clock_nets $port [$bterm getNet]
}

# The tree builder and the balancing after it still move the spare
# registers between leaf nets, so the flow locks them at some point
# after the tree. They are required dont_touch once the block is routed
# and only counted before.
set tree_built 0
foreach iterm [[dict get $clock_nets clk] getITerms] {
  if {[is_buffer_or_inverter [[[$iterm getInst] getMaster] getName]]} { set tree_built 1 }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
line stage [expr {$routed ? "routed" : ($tree_built ? "clock tree built, not routed" : "before the clock tree")}]

# Back from a clock pin through buffers, inverters and clock gates to a
# port; returns the port and the stages passed, or a fault
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" "no net"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] "" $depth] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" "net [$net getName] has no driver"] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $master_name]} {
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      set net $next
    } else {
      return [list "" "net [$net getName] is driven by [$inst getName] ($master_name)"]
    }
  }
  return [list "" "no port within 64 stages"]
}

# Scan nets: those of the scan ports and SE pins, which no spare register
# pin may be on, and those of SI pins, which no spare output may drive
set scan_nets [dict create]
set shift_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_|test_mode$)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set scan_nets [[$bterm getNet] getName] "port [$bterm getName]"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$pin eq "SE"} {
      if {![dict exists $scan_nets [[$iterm getNet] getName]]} {
        dict set scan_nets [[$iterm getNet] getName] "[$inst getName]/$pin"
      }
    } else {
      dict set shift_nets [[$iterm getNet] getName] "[$inst getName]/$pin"
    }
  }
}
if {[dict size $scan_nets] == 0 || [dict size $shift_nets] == 0} {
  cannot_run "no scan port, SE pin or SI pin found in $input"
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

set listed [dict create]
foreach name $used_list {
  if {![dict exists $cluster_of $name]} { cannot_run "$name is listed as used but is no spare of $input" }
  dict set listed $name 1
}

set tie_faults {}
set input_faults {}
set output_faults {}
set clock_faults {}
set scan_faults {}
set touch_faults {}
set used {}
set domains [dict create clk 0 pclk 0 tied 0]
set tied_of [dict create]
set stages [dict create]
set pclk_of [dict create]
set registers 0
set registers_locked 0

foreach cluster $clusters {
  foreach kind {hi lo} {
    set net [$block findNet ${cluster}_$kind]
    if {$net eq "NULL"} {
      lappend tie_faults "tie net ${cluster}_$kind is missing"
      continue
    }
    if {![$net isDoNotTouch]} { lappend touch_faults "tie net ${cluster}_$kind is not dont_touch" }
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set owner [expr {[dict exists $cluster_of [$inst getName]] ? [dict get $cluster_of [$inst getName]] : ""}]
      if {[$iterm isOutputSignal]} {
        lappend drivers [$inst getName]
        set wanted [expr {$kind eq "hi" ? "CORE_TIEHIGH" : "CORE_TIELOW"}]
        if {$owner ne $cluster || [[$inst getMaster] getType] ne $wanted} {
          lappend tie_faults "tie net ${cluster}_$kind is driven by [$inst getName]"
        }
      } elseif {$owner ne $cluster} {
        lappend tie_faults "tie net ${cluster}_$kind reaches [$inst getName]/[[$iterm getMTerm] getName], outside the cluster"
      }
    }
    if {[llength $drivers] != 1} {
      lappend tie_faults "tie net ${cluster}_$kind has [llength $drivers] drivers"
    }
    if {[llength [$net getBTerms]]} { lappend tie_faults "tie net ${cluster}_$kind reaches a port" }
  }
}

foreach inst $spares {
  set name [$inst getName]
  set cluster [dict get $cluster_of $name]
  set master [$inst getMaster]
  set type [$master getType]
  set register [$master isSequential]
  set is_listed [dict exists $listed $name]
  set off_tie {}
  set driving {}

  if {$register} {
    incr registers
    if {[$inst isDoNotTouch]} { incr registers_locked }
  }
  if {![$inst isDoNotTouch] && (!$register || $routed)} {
    lappend touch_faults "$name is not dont_touch"
  }

  if {$register && ([$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL")} {
    lappend scan_faults "$name is a scan flop ([$master getName])"
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$register && $net ne "NULL" && [dict exists $scan_nets [$net getName]]} {
      lappend scan_faults "$name/$pin is on scan net [$net getName] ([dict get $scan_nets [$net getName]])"
    }
    if {$register && $net ne "NULL" && [$iterm isOutputSignal] && [dict exists $shift_nets [$net getName]]} {
      lappend scan_faults "$name/$pin drives scan input [dict get $shift_nets [$net getName]]"
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      if {[$iterm isOutputSignal]} {
        set kind [expr {$type eq "CORE_TIEHIGH" ? "hi" : "lo"}]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_$kind"} {
          lappend tie_faults "$name/$pin is not on ${cluster}_$kind"
        }
      }
      continue
    }
    if {$register && $pin eq "CLK" && $net ne "NULL" && [$net getName] eq "${cluster}_lo"} {
      dict incr domains tied
      dict incr tied_of $cluster
      continue
    }
    if {$register && $pin eq "CLK"} {
      lassign [clock_source $net] port fault depth
      if {$port ni {clk pclk}} {
        if {$fault eq ""} { set fault "it reaches port $port" }
        lappend clock_faults "$name/CLK does not trace to clk or pclk: $fault"
      } else {
        dict incr domains $port
        dict lappend stages $port $depth
        if {$port eq "pclk"} { dict incr pclk_of $cluster }
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni [list ${cluster}_hi ${cluster}_lo]} {
        lappend off_tie "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend driving "$pin drives [$net getName]"
    }
  }

  if {[llength $off_tie] || [llength $driving]} {
    if {$is_listed} {
      lappend used "$name ([join [concat $off_tie $driving] {, }])"
    } else {
      foreach item $off_tie {
        lappend input_faults "$name input $item, not its cluster's tie net, and the spare is not listed as used"
      }
      foreach item $driving {
        lappend output_faults "$name output $item, and the spare is not listed as used"
      }
    }
  } elseif {$is_listed} {
    lappend input_faults "$name is listed as used but is still tied off and open"
  }
}

# The scan chain table holds every chained flop
set chain_text "not read, no scan_chains.tsv beside the database"
if {$chains_table ne ""} {
  set handle [open $chains_table]
  set rows 0
  foreach line [lrange [split [string trimright [read $handle] \n] \n] 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4} { cannot_run "unparsed line in $chains_table: $line" }
    incr rows
    if {[string match spare_* [lindex $fields 2]]} {
      lappend scan_faults "[lindex $fields 2] is in scan chain [lindex $fields 0]"
    }
  }
  close $handle
  if {$rows == 0} { cannot_run "no chain entry in $chains_table" }
  set chain_text "$rows chained flops in $chains_table"
}
line scan_chains $chain_text

verdict dont_touch $touch_faults [expr {$routed ? "every spare and tie net dont_touch" \
  : "every spare gate, tie and tie net dont_touch, registers once routed"}]
line locked "$registers_locked of $registers spare registers dont_touch"
verdict tie_nets $tie_faults "each cluster's hi and lo nets driven by its own tie and reaching only its own spares"
verdict inputs $input_faults "every input of an unused spare on its cluster's tie net"
verdict outputs $output_faults "every output of an unused spare open"
set traced {}
foreach port {clk pclk} {
  set text "$port [dict get $domains $port]"
  if {[dict exists $stages $port]} {
    set depths [lsort -integer [dict get $stages $port]]
    set low [lindex $depths 0]
    set high [lindex $depths end]
    append text [expr {$low == $high ? " ($low stages)" : " ($low to $high stages)"}]
  }
  lappend traced $text
}
lappend traced "tied to the cluster's TIELO [dict get $domains tied]"
verdict clock $clock_faults "every spare register clocked from a port or tied low: [join $traced {, }]"
verdict scan $scan_faults "no spare register a scan flop, on a scan net or in a chain"

line used [llength $used]
foreach item $used { line used $item }

# ------------------------------------------------------------------
# Dense zones
# ------------------------------------------------------------------

proc pin_points {patterns} {
  set points {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {!$match} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  if {[llength $points] == 0} { cannot_run "no placed pin matches $patterns" }
  return $points
}

proc within {x y points radius} {
  foreach point $points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $radius} { return 1 }
  }
  return 0
}

set zone_count [dict create]
if {$clusters_table ne ""} {
  set handle [open $clusters_table]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set table_faults {}
  set listed_clusters {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 4]]} {
      cannot_run "unparsed line in $clusters_table: $line"
    }
    lassign $fields cluster zone x y cells pclk
    lappend listed_clusters $cluster
    dict incr zone_count $zone
    if {![dict exists $members $cluster]} {
      lappend table_faults "$cluster of the table is not in the database"
      continue
    }
    if {$cells != [llength [dict get $members $cluster]]} {
      lappend table_faults "$cluster holds [llength [dict get $members $cluster]] cells, the table $cells"
    }
    # A tied register's domain is the table's alone
    set traced [expr {[dict exists $pclk_of $cluster] ? [dict get $pclk_of $cluster] : 0}]
    if {$pclk != $traced && ![dict exists $tied_of $cluster]} {
      lappend table_faults "$cluster has $traced registers on pclk, the table $pclk"
    }
  }
  if {[llength $listed_clusters] == 0} { cannot_run "no cluster in $clusters_table" }
  foreach cluster $clusters {
    if {$cluster ni $listed_clusters} { lappend table_faults "$cluster is not in the table" }
  }
  verdict cluster_table $table_faults "[llength $listed_clusters] clusters in $clusters_table as in the database"
  set zone_source "zones of $clusters_table"
} else {
  set apb_pins  [pin_points {p* irq}]
  set tape_pins [pin_points {m_axis_tvalid m_axis_tready m_axis_tlast}]
  foreach cluster $clusters {
    lassign [dict get $centre_of $cluster] cx cy
    if {[within $cx $cy $apb_pins $zone_radius]} {
      dict incr zone_count apb
    } elseif {[within $cx $cy $tape_pins $zone_radius]} {
      dict incr zone_count tape
    } else {
      dict incr zone_count rest
    }
  }
  set zone_source "centres within $zone_radius um of the APB or tape handshake pins"
}
set zones {}
dict for {zone count} [lsort -stride 2 $zone_count] { lappend zones "$zone $count" }
line zones "[join $zones {, }] ($zone_source)"

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if {[llength $failed]} {
  set result "spares: FAIL, [llength $failed] of $checked checks failed: [join $failed {, }]"
} else {
  set result "spares: PASS, $checked checks"
}
puts $report $result
close $report
if {[llength $failed]} {
  puts stderr $result
  exit 1
}
puts $result
