# ------------------------------------------------------------------
# macro_place.tcl  SRAM placement along the west-to-east data flow
# ------------------------------------------------------------------

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

# Widths of the cell strips and channels beside the macros (um). Each is
# at least 14 um after the row halo, so every row segment gets a tap.
set input_strip     18.0
set ram_channel     25.0
set regfile_channel 20.0
set output_strip    20.0
set macro_gap        4.32

# ------------------------------------------------------------------
# Macros by kind and index
# ------------------------------------------------------------------

# Input buffer macros are named by word and half (u_ram_even_low is
# macro 0, u_ram_odd_high macro 3), tape buffer macros by their index.
proc macro_index {name} {
  if {[regexp {_(even|odd)_(low|high)} $name -> word half]} {
    return [expr {($word eq "odd") * 2 + ($half eq "high")}]
  }
  if {[regexp {(\d+)\D*$} $name -> index]} {
    return $index
  }
  return ""
}

set input_rams [dict create]
set tape_rams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set index [macro_index [$inst getName]]
  if {$index eq ""} {
    utl::error FLW 950 "no index in macro name [$inst getName]"
  }
  switch $master {
    fakeram7_64x256    { dict set input_rams $index $inst }
    fakeregfile_128x64 { dict set tape_rams $index $inst }
    default            { utl::error FLW 951 "unexpected macro $master ([$inst getName])" }
  }
}
if {[lsort -integer [dict keys $input_rams]] ne {0 1 2 3}} {
  utl::error FLW 952 "input buffer macros found with indices [dict keys $input_rams], 0 to 3 expected"
}
if {[lsort -integer [dict keys $tape_rams]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 953 "tape buffer macros found with indices [dict keys $tape_rams], 0 to 7 expected"
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Macro pins are on M4 at the macro's west edge. A row origin whose pins
# also land on M4 tracks recurs every few rows, and y is rounded down
# to the nearest such row, or raised by whole steps of them.
set first_pin [lindex [[[[dict get $input_rams 0] getMaster] findMTerm {rd_out[0]}] getBBox] 0]
set pin_offset [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]

set aligned_step $row_height
while {$aligned_step % $m4_pitch} {
  incr aligned_step $row_height
}

set grid [dict create \
  x0 [$core xMin] y0 [$core yMin] site $site_width row $row_height \
  track0 $m4_origin pitch $m4_pitch pin $pin_offset]

proc snap_x {grid x} {
  dict with grid {
    return [expr {$x0 + (($x - $x0) / $site) * $site}]
  }
}

proc snap_y {grid y} {
  dict with grid {
    set y [expr {$y0 + (($y - $y0) / $row) * $row}]
    while {($y + $pin - $track0) % $pitch} {
      set y [expr {$y - $row}]
    }
  }
  return $y
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 954 [format "%-40s %-3s %8.3f %8.3f" [$inst getName] $orient [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------
# Input buffer, west
# ------------------------------------------------------------------

# Macros 0 and 1 hold the even word and form the west column, mirrored
# so that their pins face the channel. Macros 2 and 3 hold the odd word.
# The low halves (bytes 0 to 31) form the south row.
set master [[dict get $input_rams 0] getMaster]
set ram_width [$master getWidth]
set ram_height [$master getHeight]
set gap [ord::microns_to_dbu $macro_gap]

set west_x [snap_x $grid [expr {[$core xMin] + [ord::microns_to_dbu $input_strip]}]]
set east_x [snap_x $grid [expr {$west_x + $ram_width + [ord::microns_to_dbu $ram_channel]}]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_y [snap_y $grid [expr {$middle - $ram_height - $gap / 2}]]
set north_y [snap_y $grid [expr {$south_y + $ram_height + $gap + $aligned_step - 1}]]

place [dict get $input_rams 0] $west_x $south_y MY
place [dict get $input_rams 1] $west_x $north_y MY
place [dict get $input_rams 2] $east_x $south_y R0
place [dict get $input_rams 3] $east_x $north_y R0

# ------------------------------------------------------------------
# Tape buffer, east
# ------------------------------------------------------------------

# Row r holds macros 2r (west column, mirrored) and 2r+1 (east column),
# entries 0 and 1 in the south. The block sits below the keep-out when
# it fits there, with gaps or closed up, and is centred on the core
# otherwise.
set master [[dict get $tape_rams 0] getMaster]
set regfile_width [$master getWidth]
set regfile_height [$master getHeight]

set right_x [snap_x $grid [expr {[$core xMax] - [ord::microns_to_dbu $output_strip] - $regfile_width}]]
set left_x [snap_x $grid [expr {$right_x - [ord::microns_to_dbu $regfile_channel] - $regfile_width}]]

set die [$block getDieArea]
set below_keepout [expr {[$die yMax] - [ord::microns_to_dbu $::env(JSI_KEEPOUT)] - 2 * $row_height}]
set stack ""
foreach {top spacing} [list $below_keepout $gap $below_keepout 0 [$core yMax] 0] {
  set regfile_pitch [expr {(($regfile_height + $spacing + $aligned_step - 1) / $aligned_step) * $aligned_step}]
  if {3 * $regfile_pitch + $regfile_height <= $top - [$core yMin]} {
    set stack [expr {3 * $regfile_pitch + $regfile_height}]
    set free_top $top
    break
  }
}
if {$stack eq ""} {
  utl::error FLW 955 "the tape buffer stack does not fit the core height"
}
set bottom [snap_y $grid [expr {([$core yMin] + $free_top - $stack) / 2}]]

for {set row 0} {$row < 4} {incr row} {
  set y [expr {$bottom + $row * $regfile_pitch}]
  place [dict get $tape_rams [expr {2 * $row}]] $left_x $y MY
  place [dict get $tape_rams [expr {2 * $row + 1}]] $right_x $y R0
}
