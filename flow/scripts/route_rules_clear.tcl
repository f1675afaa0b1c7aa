# ------------------------------------------------------------------
# route_rules_clear.tcl  Removes the V1 keep-out after routing
# ------------------------------------------------------------------

# Only route_rules.tcl puts obstructions on V1, so every one of them goes
set block [ord::get_db_block]
set v1 [[ord::get_db_tech] findLayer V1]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne $v1} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
utl::info FLW 1313 "V1 keep-out removed: $removed obstructions"
