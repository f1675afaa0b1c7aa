# ------------------------------------------------------------------
# spare_place.tcl  Spare cells in clusters, placed and fixed before
#                  global placement (specification, section 12.5)
# ------------------------------------------------------------------
#
# Sourced at the end of the floorplan, after the rows, macros, taps and
# supply grid exist. Everything it needs is found by query: the core,
# the rows and what already stands on them, the macros, the blockages
# and the pins that mark the dense zones.
#
# Each cluster holds JSI_SPARE_CELLS (master:count:tie, the tie being the
# constant on every input) and JSI_SPARE_FLOPS registers, with one TIEHI
# and one TIELO. The gates, ties and tie nets are fixed and dont_touch
# here. The registers are fixed and clocked from their domain's clock
# net, so that the tree builder balances them with the other sinks; they
# become dont_touch once the tree is built (jsi_spare_lock, called by the
# global-route hook), since the tree builder cannot reconnect a dont_touch
# sink (ODB-0370) and its balance moves sinks between leaves.
#
# Writes $RESULTS_DIR/spare_clusters.tsv: cluster, zone, centre, cells.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc jsi_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc jsi_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------
# Locking after the tree stage (called from grt_setup.tcl)
# ------------------------------------------------------------------

proc jsi_spare_lock {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  utl::info FLW 1320 "$count spare registers set dont_touch after the tree stage"
}

if {[info exists ::jsi_spare_procs_only]} { return }

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set pitch       $::env(JSI_SPARE_PITCH)
set zone_pitch  $::env(JSI_SPARE_ZONE_PITCH)
set reach       $::env(JSI_SPARE_REACH)
set macro_clear $::env(JSI_SPARE_MACRO_CLEAR)
set flops       $::env(JSI_SPARE_FLOPS)
set band_flops  $::env(JSI_SPARE_BAND_FLOPS)
set flop_master $::env(JSI_SPARE_FLOP_CELL)
if {$::env(JSI_SPARE_CLOCK) ni {tree tie}} {
  utl::error FLW 1309 "JSI_SPARE_CLOCK is tree or tie, not $::env(JSI_SPARE_CLOCK)"
}
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_master tiehi_port
lassign $::env(TIELO_CELL_AND_PORT) tielo_master tielo_port

set content {}
foreach item $::env(JSI_SPARE_CELLS) {
  lassign [split $item :] master count tie
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 1300 "spare master $master not found" }
  if {$tie ni {hi lo}} { utl::error FLW 1301 "spare $master: tie must be hi or lo, not '$tie'" }
  lappend content $master $count $tie
}
foreach master [list $flop_master $tiehi_master $tielo_master] {
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 1300 "spare master $master not found" }
}

# ------------------------------------------------------------------
# Rows and what stands on them
# ------------------------------------------------------------------

set core [$block getCoreArea]
set core_x1 [$core xMin]; set core_y1 [$core yMin]
set core_x2 [$core xMax]; set core_y2 [$core yMax]

# Areas no spare may take: macros with a clearance (the halo), placement
# blockages (the monitor keep-out among them)
set barred {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set clear [jsi_dbu $macro_clear]
  lappend barred [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                       [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] == 0} { utl::error FLW 1302 "no macro found by query" }

# Each row's sites as a string: 0 free, 1 taken or barred
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_w [$row getSpacing]
  set n [expr {([$box xMax] - [$box xMin]) / $site_w}]
  lappend rows [dict create y [$box yMin] y2 [$box yMax] x [$box xMin] w $site_w n $n \
                  orient [$row getOrient] used [string repeat 0 $n]]
}
set rows [lsort -integer -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} $rows]
if {[llength $rows] == 0} { utl::error FLW 1303 "no rows found" }
set row_h [expr {[dict get [lindex $rows 0] y2] - [dict get [lindex $rows 0] y]}]

proc jsi_mark {rows_var x1 y1 x2 y2} {
  upvar $rows_var rows
  set index 0
  foreach row $rows {
    if {[dict get $row y2] > $y1 && [dict get $row y] < $y2} {
      set x0 [dict get $row x]; set w [dict get $row w]; set n [dict get $row n]
      set first [expr {max(0, ($x1 - $x0) / $w)}]
      set last  [expr {min($n - 1, ($x2 - $x0 + $w - 1) / $w - 1)}]
      if {$last >= $first} {
        set used [dict get $row used]
        set used [string replace $used $first $last [string repeat 1 [expr {$last - $first + 1}]]]
        lset rows $index [dict replace $row used $used]
      }
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  jsi_mark rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $barred { jsi_mark rows {*}$box }

# ------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------

proc jsi_pin_centre {patterns} {
  set sx 0.0; set sy 0.0; set n 0
  set x1 1e18; set x2 -1e18; set y1 1e18; set y2 -1e18
  foreach bterm [[ord::get_db_block] getBTerms] {
    set match 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set match 1 } }
    if {!$match} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]; set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
      set x1 [expr {min($x1, $x)}]; set x2 [expr {max($x2, $x)}]
      set y1 [expr {min($y1, $y)}]; set y2 [expr {max($y2, $y)}]
    }
  }
  if {$n == 0} { utl::error FLW 1304 "no pin matches $patterns" }
  return [list [expr {$sx / $n}] [expr {$sy / $n}] $x1 $y1 $x2 $y2]
}

# Dense zones (specification, section 12.5)
#   apb:   the register block and status path, by the APB pins
#   error: the error path, from the middle region's centre down to them
#   tape:  the tape output's control, by its handshake pins
lassign [jsi_pin_centre {p* irq}] apb_x apb_y apb_x1 apb_y1 apb_x2 apb_y2
set zone_h [jsi_dbu $::env(JSI_SPARE_ZONE_DEPTH)]
set zones [dict create]
dict set zones apb [list [expr {$apb_x1 - $zone_pitch * $dbu / 2}] $core_y1 \
                         [expr {$apb_x2 + $zone_pitch * $dbu / 2}] [expr {$core_y1 + $zone_h}]]

# The middle region lies between the macros of the west half and those of
# the east half
set west_edge $core_x1; set east_edge $core_x2
set mid_x [expr {($core_x1 + $core_x2) / 2}]
foreach box $macros {
  lassign $box x1 y1 x2 y2
  if {($x1 + $x2) / 2 < $mid_x} { set west_edge [expr {max($west_edge, $x2)}] } else { set east_edge [expr {min($east_edge, $x1)}] }
}
set middle_x [expr {($west_edge + $east_edge) / 2}]
set middle_y [expr {($core_y1 + $core_y2) / 2}]
set half [jsi_dbu [expr {$zone_pitch / 2.0}]]
dict set zones error [list [expr {$middle_x - $half}] [expr {$core_y1 + $zone_h}] \
                           [expr {$middle_x + $half}] [expr {$middle_y + $zone_h}]]

lassign [jsi_pin_centre {m_axis_tvalid m_axis_tready m_axis_tlast}] tape_x tape_y
dict set zones tape [list [expr {$core_x2 - $zone_h}] [expr {$tape_y - $zone_h}] \
                          $core_x2 [expr {$tape_y + $zone_h}]]

proc jsi_in_box {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc jsi_lattice {x1 y1 x2 y2 step} {
  set nx [expr {max(1, int(ceil(($x2 - $x1) / double($step))))}]
  set ny [expr {max(1, int(ceil(($y2 - $y1) / double($step))))}]
  set dx [expr {($x2 - $x1) / double($nx)}]; set dy [expr {($y2 - $y1) / double($ny)}]
  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend points [list [expr {$x1 + ($i + 0.5) * $dx}] [expr {$y1 + ($j + 0.5) * $dy}]]
    }
  }
  return $points
}

# A wanted centre goes to the nearest free site, within half a pitch;
# a centre over a macro or the keep-out is dropped
proc jsi_free_near {rows x y limit} {
  set best {}; set best_d $limit
  foreach row $rows {
    set ry [expr {([dict get $row y] + [dict get $row y2]) / 2.0}]
    if {abs($ry - $y) > $best_d} continue
    set x0 [dict get $row x]; set w [dict get $row w]; set n [dict get $row n]
    set used [dict get $row used]
    set k [expr {int(($x - $x0) / $w)}]
    for {set off 0} {$off < $n} {incr off} {
      set hit {}
      foreach s [list [expr {$k - $off}] [expr {$k + $off}]] {
        if {$s >= 0 && $s < $n && [string index $used $s] eq "0"} { set hit $s; break }
      }
      set dx [expr {$off * $w}]
      if {$dx > $best_d} break
      if {$hit ne ""} {
        set sx [expr {$x0 + ($hit + 0.5) * $w}]
        set d [expr {hypot($sx - $x, $ry - $y)}]
        if {$d < $best_d} { set best_d $d; set best [list $sx $ry] }
        break
      }
    }
  }
  return $best
}

set centres {}
foreach point [jsi_lattice $core_x1 $core_y1 $core_x2 $core_y2 [jsi_dbu $pitch]] {
  lassign $point x y
  set inside 0
  dict for {zone box} $zones { if {[jsi_in_box $x $y $box]} { set inside 1 } }
  if {$inside} continue
  set spot [jsi_free_near $rows $x $y [expr {[jsi_dbu $pitch] / 2.0}]]
  if {$spot ne ""} { lappend centres [list {*}$spot base] }
}
dict for {zone box} $zones {
  foreach point [jsi_lattice {*}$box [jsi_dbu $zone_pitch]] {
    lassign $point x y
    set spot [jsi_free_near $rows $x $y [expr {[jsi_dbu $zone_pitch] / 2.0}]]
    if {$spot ne ""} { lappend centres [list {*}$spot $zone] }
  }
}

# ------------------------------------------------------------------
# Reach: every site within JSI_SPARE_REACH um of a cluster centre
# ------------------------------------------------------------------

# Sample points: every fourth row at every tenth site (1.08 by 0.54 um),
# and both ends of every row piece
proc jsi_samples {rows} {
  set samples {}
  set index 0
  foreach row $rows {
    set x0 [dict get $row x]; set w [dict get $row w]; set n [dict get $row n]
    set y [expr {([dict get $row y] + [dict get $row y2]) / 2.0}]
    if {$index % 4 == 0} {
      for {set s 0} {$s < $n} {incr s 10} { lappend samples [list [expr {$x0 + ($s + 0.5) * $w}] $y] }
    }
    lappend samples [list [expr {$x0 + 0.5 * $w}] $y] [list [expr {$x0 + ($n - 0.5) * $w}] $y]
    incr index
  }
  return $samples
}

proc jsi_farthest {samples centres} {
  set worst -1; set where {}
  foreach sample $samples {
    lassign $sample x y
    set near 1e18
    foreach centre $centres {
      set d [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$d < $near} { set near $d; if {$near < $worst} break }
    }
    if {$near > $worst} { set worst $near; set where $sample }
  }
  return [list $worst {*}$where]
}

set samples [jsi_samples $rows]
# Clusters spread over a few um, so centres are laid to reach 2 um short
set aim [jsi_dbu [expr {$reach - 2.0}]]
while 1 {
  lassign [jsi_farthest $samples $centres] worst wx wy
  if {$worst <= $aim} break
  set spot [jsi_free_near $rows $wx $wy [jsi_dbu $pitch]]
  if {$spot eq ""} { utl::error FLW 1305 "no free site near [jsi_um $wx] [jsi_um $wy] for a cluster" }
  lappend centres [list {*}$spot fill]
  utl::info FLW 1306 [format "cluster added at %.1f %.1f um, farthest site was %.1f um from a cluster" \
    [jsi_um [lindex $spot 0]] [jsi_um [lindex $spot 1]] [jsi_um $worst]]
}

# ------------------------------------------------------------------
# Cells of each cluster, nearest free sites first
# ------------------------------------------------------------------

proc jsi_take {rows_var width cx cy} {
  upvar $rows_var rows
  set best {}; set best_d 1e18
  set index 0
  foreach row $rows {
    set ry [expr {([dict get $row y] + [dict get $row y2]) / 2.0}]
    if {abs($ry - $cy) < $best_d} {
      set x0 [dict get $row x]; set w [dict get $row w]; set n [dict get $row n]
      set used [dict get $row used]
      set sites [expr {($width + $w - 1) / $w}]
      set free [string repeat 0 $sites]
      set k [expr {int(($cx - $x0) / $w - $sites / 2.0)}]
      for {set off 0} {$off < $n} {incr off} {
        set dx [expr {$off * $w}]
        if {hypot($dx, $ry - $cy) >= $best_d} break
        foreach s [list [expr {$k - $off}] [expr {$k + $off}]] {
          if {$s < 0 || $s + $sites > $n} continue
          if {[string range $used $s [expr {$s + $sites - 1}]] eq $free} {
            set d [expr {hypot($x0 + ($s + $sites / 2.0) * $w - $cx, $ry - $cy)}]
            if {$d < $best_d} { set best_d $d; set best [list $index $s $sites] }
          }
        }
      }
    }
    incr index
  }
  if {$best eq ""} { return {} }
  lassign $best index s sites
  set row [lindex $rows $index]
  set used [string replace [dict get $row used] $s [expr {$s + $sites - 1}] [string repeat 1 $sites]]
  lset rows $index [dict replace $row used $used]
  return [list [expr {[dict get $row x] + $s * [dict get $row w]}] [dict get $row y] [dict get $row orient]]
}

set clk_net  [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
if {$clk_net eq "NULL" || $pclk_net eq "NULL"} { utl::error FLW 1307 "clk or pclk has no net" }

# Largest first, so that the registers sit at the centre
proc jsi_cluster_order {flop_master flops content tiehi_master tielo_master} {
  set order [list $flop_master $flops lo]
  foreach {master count tie} $content { lappend order $master $count $tie }
  lappend order $tiehi_master 1 - $tielo_master 1 -
  return $order
}

set report [open $::env(RESULTS_DIR)/spare_clusters.tsv w]
puts $report "cluster\tzone\tx_um\ty_um\tcells\tpclk_registers"
set by_master [dict create]
set untouched {}
set index 0
set total 0
set centres [lsort -real -index 0 [lsort -real -index 1 $centres]]
foreach centre $centres {
  lassign $centre cx cy zone
  set prefix [format "spare_%02d" $index]
  set hi_net [odb::dbNet_create $block ${prefix}_hi]
  set lo_net [odb::dbNet_create $block ${prefix}_lo]
  set cells {}
  set pclk_count 0
  # The APB band's clusters hold registers of both domains, alternately
  set count [expr {$zone eq "apb" ? $band_flops : $flops}]
  set order [jsi_cluster_order $flop_master $count $content $tiehi_master $tielo_master]
  foreach {master count tie} $order {
    set m [$db findMaster $master]
    set kind [string tolower [lindex [split $master _] 0]]
    for {set i 0} {$i < $count} {incr i} {
      set spot [jsi_take rows [$m getWidth] $cx $cy]
      if {$spot eq ""} { utl::error FLW 1308 "no site for $master in cluster $prefix" }
      set inst [odb::dbInst_create $block $m ${prefix}_${kind}_$i]
      $inst setOrient [lindex $spot 2]
      $inst setLocation [lindex $spot 0] [lindex $spot 1]
      # FIRM is the database's name of DEF FIXED
      $inst setPlacementStatus FIRM
      if {$master eq $tiehi_master} { [$inst findITerm $tiehi_port] connect $hi_net }
      if {$master eq $tielo_master} { [$inst findITerm $tielo_port] connect $lo_net }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && $::env(JSI_SPARE_CLOCK) eq "tie"} {
          $iterm connect $lo_net
          if {$zone eq "apb" && $i % 2 == 0} { incr pclk_count }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          if {$zone eq "apb" && $i % 2 == 0} {
            $iterm connect $pclk_net; incr pclk_count
          } else {
            $iterm connect $clk_net
          }
        } elseif {$tie eq "hi"} {
          $iterm connect $hi_net
        } else {
          $iterm connect $lo_net
        }
      }
      if {$master ne $flop_master} { lappend untouched $inst }
      dict incr by_master $master
      lappend cells $inst
      incr total
    }
  }
  lappend untouched $hi_net $lo_net
  # Centre of the placed cells
  set sx 0.0; set sy 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set mx [expr {$sx / [llength $cells]}]; set my [expr {$sy / [llength $cells]}]
  lset centres $index [list $mx $my $zone]
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%d\t%d" $prefix $zone [jsi_um $mx] [jsi_um $my] [llength $cells] $pclk_count]
  incr index
}
close $report

# Supplies are joined before dont_touch, which global_connect respects
global_connect
foreach object $untouched { $object setDoNotTouch 1 }

# ------------------------------------------------------------------
# Report and reach check on the placed centres
# ------------------------------------------------------------------

set zone_count [dict create]
foreach centre $centres { dict incr zone_count [lindex $centre 2] }
utl::info FLW 1310 "[llength $centres] spare clusters ([join [lmap {z c} $zone_count {list $z $c}] {, }]), $total cells"
dict for {master count} $by_master {
  utl::info FLW 1311 [format "  %-28s %5d" $master $count]
}
lassign [jsi_farthest $samples $centres] worst wx wy
utl::info FLW 1312 [format "farthest sampled site %.1f um from a cluster centre, at %.1f %.1f um (limit %.1f)" \
  [jsi_um $worst] [jsi_um $wx] [jsi_um $wy] $reach]
if {$worst > [jsi_dbu $reach]} {
  utl::error FLW 1313 [format "a site lies %.1f um from the nearest spare cluster, over %.1f um" [jsi_um $worst] $reach]
}
