# ------------------------------------------------------------------
# pins.tcl  Port placement by interface and die edge
# ------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set corner_clearance 2.0

# Spreads ports evenly from low to high (um) along one edge, on the
# given layers in turn, each pin on a track of its layer.
proc place_edge {ports edge layers low high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set pin_depth 0.24
  set count [llength $ports]
  if {!$count} { utl::error FLW 940 "no ports for the $edge edge" }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set grid [$block findTrackGrid $layer]
    set target [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $step}]]
    if {$edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set best [expr {$first + round(double($target - $first) / $pitch) * $pitch}]
    set position [ord::dbu_to_microns $best]
    set half [expr {$pin_depth / 2}]
    switch $edge {
      west {
        set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $half}] $position]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $half}] $position]
        set size [list $pin_depth $width]
      }
      south {
        set location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + $half}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set core_low  [expr {[ord::dbu_to_microns [$core yMin]] + $corner_clearance}]
set core_high [expr {[ord::dbu_to_microns [$core yMax]] - $corner_clearance}]
set keepout_low [expr {[ord::dbu_to_microns [$die yMax]] - $::env(JSI_KEEPOUT) - $corner_clearance}]

# ------------------------------------------------------------------
# Input stream, west
# ------------------------------------------------------------------

# Byte lanes run from lane 0 in the south to lane 63 in the north, each
# with its keep bit, and the handshake sits in the middle.
set west {}
for {set lane 0} {$lane < 64} {incr lane} {
  if {$lane == 32} { lappend west s_axis_tvalid s_axis_tready s_axis_tlast }
  lappend west {*}[bits s_axis_tdata [expr {8 * $lane}] [expr {8 * $lane + 7}]] "s_axis_tkeep\[$lane\]"
}
place_edge $west west {M4 M6} $core_low $core_high

# ------------------------------------------------------------------
# Tape stream, east below the keep-out
# ------------------------------------------------------------------

set east {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} { lappend east m_axis_tvalid m_axis_tready m_axis_tlast }
  lappend east {*}[bits m_axis_tdata [expr {32 * $lane}] [expr {32 * $lane + 31}]] {*}[bits m_axis_tkeep [expr {4 * $lane}] [expr {4 * $lane + 3}]]
}
place_edge $east east {M4 M6} $core_low $keepout_low

# ------------------------------------------------------------------
# APB, interrupt, clocks, resets and scan, south
# ------------------------------------------------------------------

# The APB pins sit in the middle of the edge with clk next to them, so
# the core tree starts near the centre. Scan inputs are at the west end
# and scan outputs at the east end.
set south [concat \
  [bits scan_in 0 15] scan_en test_mode \
  psel penable pwrite [bits paddr 0 11] [bits pwdata 0 31] [bits pstrb 0 3] \
  clk rst_n pclk presetn \
  [bits prdata 0 31] pready pslverr irq \
  [bits scan_out 0 15]]
set die_width [ord::dbu_to_microns [$die dx]]
place_edge $south south {M5} [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]

# ------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend missing [$bterm getName]
  }
}
set placed [expr {[llength $west] + [llength $east] + [llength $south]}]
if {[llength $missing] || $placed != [llength [$block getBTerms]]} {
  utl::error FLW 941 "$placed pins placed for [llength [$block getBTerms]] ports, unplaced: [lrange $missing 0 20]"
}
utl::info FLW 942 "$placed pins placed: [llength $west] west, [llength $east] east, [llength $south] south"
