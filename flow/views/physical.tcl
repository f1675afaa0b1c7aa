# ------------------------------------------------------------------
# physical.tcl  Abstract LEF, netlists and SPEF of jsi
# ------------------------------------------------------------------

set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------

# The writer gives the pins as routed. Its obstructions either follow
# every shape or cover each layer whole, and neither leaves the monitor
# keep-out open, so the OBS section is written here instead.
write_abstract_lef -bloat_occupied_layers $work_dir/jsi_occupied.lef
write_abstract_lef $work_dir/jsi_shapes.lef

set die [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die area does not start at the origin"
}
set keepout_x [format %.3f [expr {$width - $::env(JSI_KEEPOUT)}]]
set keepout_y [format %.3f [expr {$height - $::env(JSI_KEEPOUT)}]]

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Mesh shapes on M8 and M9, which cross the keep-out on purpose
set mesh {}
set layer ""
set in_obs 0
foreach line [split [read_text $work_dir/jsi_shapes.lef] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1; continue }
  if {!$in_obs} continue
  if {[regexp {^\s*END\s*$} $line]} break
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {$layer in {M8 M9}} {
    if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
      error "unparsed M8 or M9 obstruction: $line"
    }
    dict lappend mesh $layer [list $x1 $y1 $x2 $y2]
  }
}
foreach layer {M8 M9} {
  if {![dict exists $mesh $layer]} { error "no $layer shapes in the abstract" }
}

# Header and pins of the occupied-layer abstract, then the OBS section
set header {}
foreach line [split [read_text $work_dir/jsi_occupied.lef] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} break
  lappend header $line
}

set lef [open $views_dir/jsi.lef.tmp w]
puts $lef [join $header \n]
puts $lef "  OBS"
for {set number 1} {$number <= 7} {incr number} {
  puts $lef "    LAYER M$number ;"
  puts $lef "      RECT 0 0 $width $keepout_y ;"
  puts $lef "      RECT 0 $keepout_y $keepout_x $height ;"
}
foreach layer {M8 M9} {
  puts $lef "    LAYER $layer ;"
  foreach box [dict get $mesh $layer] {
    puts $lef "      RECT [join $box] ;"
  }
}
puts $lef "  END"
puts $lef "END jsi"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file rename -force $views_dir/jsi.lef.tmp $views_dir/jsi.lef

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Ties stay in both, since they drive nets
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical_only $name }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} { incr removed }
}
if {!$removed} { error "no tap, filler or decap cell in the block" }

write_verilog $views_dir/jsi_physical.v
write_verilog -remove_cells $physical_only $views_dir/jsi.v
puts "VIEWS netlist [llength [$block getInsts]] instances, $removed physical-only left out of jsi.v"

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# OpenRCX takes each via's resistance from the database, where the
# flow's set_layer_rc leaves the fitted estimation values (V4 at 3.5 ohm
# against the kit's 11.8). Every cut is set back to the kit's value from
# the platform's setRC.tcl (kohm there, ohm here), as sign-off's own
# extraction does.
set tech [ord::get_db_tech]
set cuts 0
foreach line [split [read_text $::env(VIEWS_SET_RC)] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} continue
  set layer [$tech findLayer $cut]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "$cut of $::env(VIEWS_SET_RC) is not a cut layer" }
  $layer setResistance [expr {1000.0 * $kohm}]
  incr cuts
}
if {$cuts < 6} { error "only $cuts via resistances in $::env(VIEWS_SET_RC)" }
puts "VIEWS parasitics: resistance of $cuts cut layers from $::env(VIEWS_SET_RC)"

# The kit has one rules file with one process model, so the three
# corners share this extraction and differ only in their Liberty.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
foreach corner {SS TT FF} {
  write_spef $views_dir/jsi_$corner.spef
}
puts "VIEWS physical views written to $views_dir"
