# ------------------------------------------------------------------
# pdn_finish.tcl  Supply pins clipped at the keep-out, supply check
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/gate_checks.tcl

# The M8 and M9 mesh may cross the monitor keep-out, but the block takes
# no pins there. Each supply pin is rebuilt from its shapes clipped to
# the part south or west of the keep-out.
set block [ord::get_db_block]
lassign [jsi_keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set clipped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set inside 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$x2 <= $keepout_x1 || $y2 <= $keepout_y1} {
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        continue
      }
      set inside 1
      if {$y1 < $keepout_y1} {
        lappend shapes [list $layer $x1 $y1 $x2 $keepout_y1]
      }
      if {$x1 < $keepout_x1 && $y2 > $keepout_y1} {
        lappend shapes [list $layer $x1 [expr {max($y1, $keepout_y1)}] $keepout_x1 $y2]
      }
    }
    if {!$inside} continue
    odb::dbBPin_destroy $bpin
    set rebuilt [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $rebuilt {*}$shape
    }
    $rebuilt setPlacementStatus FIRM
    incr clipped
  }
}
utl::info FLW 921 "$clipped supply pins clipped at the keep-out"

# Via arrays over an overlap narrower than a cut are taken out; the
# straps that they would join meet at other crossings
set narrow [jsi_narrow_supply_vias]
foreach sbox $narrow {
  set via [$sbox getBlockVia]
  utl::info FLW 923 [format "supply via %s at (%.3f, %.3f) over an overlap narrower than its cuts, removed" \
    [$via getName] [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]]]
  odb::dbSBox_destroy $sbox
}
set narrow [jsi_narrow_supply_vias]
if {[llength $narrow]} {
  utl::error FLW 924 "[llength $narrow] supply via arrays still narrower than their cuts"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Placed and fixed on the finished floorplan, ahead of global placement
# (flow/scripts/spare_place.tcl)
source $::env(JSI_SCRIPTS)/spare_place.tcl

jsi_check_supply
