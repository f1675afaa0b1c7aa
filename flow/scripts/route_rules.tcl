# ------------------------------------------------------------------
# route_rules.tcl  V1 keep-out around the cells' own cuts
# ------------------------------------------------------------------

# The technology LEF spaces V1 cuts 18 nm apart in every direction, but
# the kit's rules ask 23 nm corner to corner where both cuts have an M2
# end-cap (V1.S.2). Every V1 cut drawn in a cell gets a V1 obstruction
# larger by the difference on each side, so that detailed routing keeps
# its own cuts at least 23 nm from them. route_rules_clear.tcl removes the
# obstructions again before the routed database is written.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set v1    [$tech findLayer V1]

set corner_spacing 0.023
set margin [expr {round($corner_spacing * [$block getDbUnitsPerMicron]) - [$v1 getSpacing]}]
if {$margin <= 0} {
  utl::error FLW 1310 "V1 spacing of the technology ([$v1 getSpacing]) already meets $corner_spacing um"
}

# ------------------------------------------------------------------
# V1 cuts of each master
# ------------------------------------------------------------------

set master_cuts [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cuts {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $v1} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $v1} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $cuts]} { dict set master_cuts [$master getName] $cuts }
  }
}

# ------------------------------------------------------------------
# Obstructions at every placed cut
# ------------------------------------------------------------------

set obstructions 0
set instances 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $master_cuts $name]} continue
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0      { lassign {1 1} sign_x sign_y }
    MX      { lassign {1 -1} sign_x sign_y }
    MY      { lassign {-1 1} sign_x sign_y }
    R180    { lassign {-1 -1} sign_x sign_y }
    default { utl::error FLW 1311 "[$inst getName] is placed [$inst getOrient], which this script does not map" }
  }
  foreach cut [dict get $master_cuts $name] {
    lassign $cut x1 y1 x2 y2
    set xa [expr {$origin_x + $sign_x * $x1}]
    set xb [expr {$origin_x + $sign_x * $x2}]
    set ya [expr {$origin_y + $sign_y * $y1}]
    set yb [expr {$origin_y + $sign_y * $y2}]
    odb::dbObstruction_create $block $v1 \
      [expr {min($xa, $xb) - $margin}] [expr {min($ya, $yb) - $margin}] \
      [expr {max($xa, $xb) + $margin}] [expr {max($ya, $yb) + $margin}]
    incr obstructions
  }
  incr instances
}
utl::info FLW 1312 "V1 keep-out of $margin dbu around $obstructions cell cuts in $instances instances"
