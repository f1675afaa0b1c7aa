# ------------------------------------------------------------------
# slvt_share.tcl  SLVT cell count and area of a layout
# ------------------------------------------------------------------

set design $::env(JSI_CHECK_INPUT)

if {[file extension $design] eq ".v"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram7_64x256.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
  read_verilog $design
  link_design jsi
} else {
  read_db $design
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $design"
}

# ------------------------------------------------------------------
# Count by threshold flavour
# ------------------------------------------------------------------

# Fill, decap and tap cells (CORE SPACER, CORE WELLTAP) and macros are
# left out, and their counts printed, so the share is over logic cells.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set counts [dict create R 0 L 0 SL 0 OTHER 0]
set areas  [dict create R 0.0 L 0.0 SL 0.0 OTHER 0.0]
set skipped [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[lsearch -exact $logic_types $type] < 0} {
    dict incr skipped $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    set flavour OTHER
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}

foreach flavour {R L SL OTHER} {
  puts [format "FLAVOUR %-5s %8d %12.3f" $flavour [dict get $counts $flavour] [dict get $areas $flavour]]
}
dict for {type count} $skipped {
  puts [format "SKIPPED %-14s %8d" $type $count]
}
puts "DONE"
