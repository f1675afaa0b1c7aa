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

# The outline is fixed in the configuration from the frozen netlist. A
# later netlist may move the derived width by a site or two, so the run
# stops only when the netlist fills the fixed core by more than half a
# point away from the planned utilization, since the outline may change
# only with a reason recorded in the specification.
lassign [join $::env(CORE_AREA)] core_x0 core_y0 core_x1 core_y1
set fixed_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set filled [expr {($cell_area + $macro_area) * 100.0 / $fixed_area}]
utl::info FLW 906 [format "fixed core %s fills to %.2f%%, planned %s%%" [join $::env(CORE_AREA)] $filled $::env(JSI_UTILIZATION)]
if {abs($filled - $::env(JSI_UTILIZATION)) > 0.5} {
  utl::error FLW 905 [format "fixed outline (core %s, die %s) filled to %.2f%%, over half a point from %s%%" \
    [join $::env(CORE_AREA)] [join $::env(DIE_AREA)] $filled $::env(JSI_UTILIZATION)]
}

# ------------------------------------------------------------------
# Floorplan repair margin
# ------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(JSI_SETUP_MARGIN_FLOORPLAN)
