# ------------------------------------------------------------------
# floorplan_size.tcl  Core and die outline from the netlist
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
if {$site eq "NULL"} { utl::error FLW 900 "site $::env(PLACE_SITE) not found" }
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces
# them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} { utl::error FLW 901 "no scan twin for [$master getName]" }
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$macro_area == 0.0} { utl::error FLW 902 "the netlist holds no macros" }

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(JSI_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(JSI_ASPECT))}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin $::env(JSI_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set derived_core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set derived_die [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

utl::info FLW 903 [format "cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]
utl::info FLW 904 "derived core $derived_core, die $derived_die"

# The outline is fixed in the configuration. A netlist that no longer
# derives it stops the run, since the outline may change only with a
# reason recorded in the specification.
if {$derived_core ne [join $::env(CORE_AREA)] || $derived_die ne [join $::env(DIE_AREA)]} {
  utl::error FLW 905 "fixed outline (core $::env(CORE_AREA), die $::env(DIE_AREA)) differs from the derived one"
}

# ------------------------------------------------------------------
# Floorplan repair margin
# ------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_FLOORPLAN)
