#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# make_tech.tcl  Technology set-up generated from the ASAP7 kit
# ------------------------------------------------------------------
#
# Usage: tclsh flow/tech/make_tech.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: make_tech.tcl OUTPUT_DIR"
  exit 2
}
set output_dir [lindex $argv 0]

if {![info exists env(FLOW_HOME)]} {
  puts stderr "make_tech: FLOW_HOME is not set"
  exit 1
}
set platform_dir [file join $env(FLOW_HOME) platforms asap7]

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

# ------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------

set platform_config [file join $platform_dir config.mk]
set tech_lef        [file join $platform_dir lef asap7_tech_1x_201209.lef]
set rcx_rules       [file join $platform_dir rcx_patterns.rules]
set cell_lefs [dict create \
  L [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
  R [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
  SL [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]

# ------------------------------------------------------------------
# Cells of the kit
# ------------------------------------------------------------------

set kit_cells {}
dict for {flavor path} $cell_lefs {
  foreach line [read_lines $path] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} { lappend kit_cells $name }
  }
}
if {[llength $kit_cells] < 500} { fail "only [llength $kit_cells] cells found in the kit's LEFs" }

proc require_cell {name} {
  global kit_cells
  if {$name ni $kit_cells} { fail "cell $name is not in the kit" }
  return $name
}

# ------------------------------------------------------------------
# Don't-use list
# ------------------------------------------------------------------

# Start from the platform's own list, then add DFFHQx4, which Yosys
# prefers for every flop although it has no scan twin.
set dont_use {}
foreach line [read_lines $platform_config] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$} $line -> operator value]} {
    if {$operator eq "="} { set dont_use {} }
    lappend dont_use {*}$value
  }
}
if {![llength $dont_use]} { fail "no DONT_USE_CELLS in $platform_config" }
lappend dont_use DFFHQx4_ASAP7_75t_*

set dont_use_hits {}
foreach cell $kit_cells {
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} { lappend dont_use_hits $cell; break }
  }
}

# The reset synchronizers need the asynchronous-clear flop.
foreach flavor {L R SL} {
  if {"DFFASRHQNx1_ASAP7_75t_$flavor" in $dont_use_hits} {
    fail "the don't-use list would bar DFFASRHQNx1_ASAP7_75t_$flavor"
  }
}

# Every plain flop that synthesis may use needs a scan twin.
foreach cell $kit_cells {
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $cell -> drive flavor]} {
    require_cell SDFH${drive}_ASAP7_75t_$flavor
  }
}

# ------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------

# The clock tree is built in SLVT, about 20% faster a stage than LVT at
# SS, so that its insertion delay and with it the OCV derate on the
# branches that launch and capture do not share stay small
set primary L
set clock_buffers [list \
  [require_cell BUFx4_ASAP7_75t_SL] \
  [require_cell BUFx8_ASAP7_75t_SL] \
  [require_cell BUFx12_ASAP7_75t_SL]]
set hold_buffer [require_cell BUFx2_ASAP7_75t_R]
set tie_high    [require_cell TIEHIx1_ASAP7_75t_$primary]
set tie_low     [require_cell TIELOx1_ASAP7_75t_$primary]
set tap_cell    [require_cell TAPCELL_ASAP7_75t_$primary]

foreach cell [concat $clock_buffers [list $hold_buffer $tie_high $tie_low $tap_cell]] {
  if {$cell in $dont_use_hits} { fail "$cell is listed for use and barred at once" }
}

# ------------------------------------------------------------------
# Metal layers from the technology LEF
# ------------------------------------------------------------------

set layer ""
foreach line [read_lines $tech_lef] {
  if {[regexp {^LAYER\s+(M\d)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne ""} {
    if {[regexp {^\s*DIRECTION\s+(\w+)} $line -> value]} { dict set metal $layer direction $value }
    if {[regexp {^\s*PITCH\s+([0-9.]+)} $line -> value]} { dict set metal $layer pitch $value }
    if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && ![dict exists $metal $layer width]} {
      dict set metal $layer width $value
    }
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  foreach key {direction pitch width} {
    if {![dict exists $metal $name $key]} { fail "no $key for $name in $tech_lef" }
  }
}

# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

# Tables are keyed {metal pattern below above}. Each row holds the
# spacing (um), the coupling capacitance to one neighbour and the
# capacitance to the planes (pF/um), and the resistance (ohm/nm).
set lines [read_lines $rcx_rules]
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set line [string trim [lindex $lines $index]]
  if {![regexp {^Metal (\d+) (RESOVER|OVER) (\d+)(?: UNDER (\d+))?$} $line -> number pattern below above]} continue
  set header [lindex $lines [expr {$index + 1}]]
  if {![regexp {DIST count (\d+) width ([0-9.]+)} $header -> rows width]} {
    fail "unparsed table header after '$line': '$header'"
  }
  set table {}
  for {set row 1} {$row <= $rows} {incr row} {
    set values [lindex $lines [expr {$index + 1 + $row}]]
    if {[llength $values] != 4} { fail "unparsed row in table '$line': '$values'" }
    lappend table $values
  }
  set rules([list $number $pattern $below $above]) $table
  set rule_width($number) $width
  incr index [expr {$rows + 1}]
}

# Linear interpolation of one column over spacing.
proc at_spacing {table spacing column} {
  set previous {}
  foreach row $table {
    if {[lindex $row 0] >= $spacing} {
      if {$previous eq {} || [lindex $row 0] == $spacing} { return [lindex $row $column] }
      lassign $previous s0
      lassign $row s1
      set v0 [lindex $previous $column]
      set v1 [lindex $row $column]
      return [expr {$v0 + ($v1 - $v0) * ($spacing - $s0) / ($s1 - $s0)}]
    }
    set previous $row
  }
  return [lindex $previous $column]
}

# ------------------------------------------------------------------
# Per-layer RC from the rules
# ------------------------------------------------------------------

# A wire of minimum width between planes on both adjacent layers, with
# neighbours at minimum spacing along half of its length and none along
# the other half, which is routing at about half of the tracks.
set layer_rc {}
for {set number 1} {$number <= 9} {incr number} {
  set name M$number
  set width [dict get $metal $name width]
  set spacing [expr {[dict get $metal $name pitch] - $width}]
  if {abs($rule_width($number) - $width) > 1e-6} {
    fail "$name: rules width $rule_width($number) differs from the LEF's $width"
  }

  set key [list $number RESOVER 0 {}]
  if {![info exists rules($key)]} { fail "no RESOVER table for $name" }
  set resistance [lindex $rules($key) 0 3]

  set key [list $number OVER [expr {$number - 1}] [expr {$number + 1}]]
  if {![info exists rules($key)]} { set key [list $number OVER [expr {$number - 1}] {}] }
  if {![info exists rules($key)]} { fail "no OVER table for $name" }
  set table $rules($key)
  set dense [expr {2 * [at_spacing $table $spacing 1] + [at_spacing $table $spacing 2]}]
  set alone [lindex $table end 2]
  set capacitance [expr {1000.0 * ($dense + $alone) / 2}]

  if {$resistance <= 0 || $capacitance <= 0} { fail "$name: no positive RC ($resistance, $capacitance)" }
  dict set layer_rc $name [list $resistance $capacitance rules]
}

set via_rc {}
foreach line [read_lines [file join $platform_dir setRC.tcl]] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via value]} {
    dict set via_rc $via [list $value platform]
  }
}
if {[dict size $via_rc] != 8} { fail "[dict size $via_rc] via resistances in the platform's setRC.tcl, 8 expected" }

# ------------------------------------------------------------------
# Fitted RC
# ------------------------------------------------------------------

# Values fitted to OpenRCX replace those of the rules and the platform.
# Layers and cuts that global routing hardly uses keep the kit's values.
set kit_layer_rc $layer_rc
set kit_via_rc $via_rc
set fitted_path [file join [file dirname [file normalize [info script]]] fitted_rc.tcl]
if {![file readable $fitted_path]} { fail "cannot read $fitted_path" }
set fitted_layer_rc {}
set fitted_via_rc {}
set fitted_wire_rc {}
source $fitted_path

proc positive {value} {
  return [expr {[string is double -strict $value] && $value > 0}]
}

dict for {name values} $fitted_layer_rc {
  if {![dict exists $layer_rc $name]} { fail "fitted layer $name is not a metal layer" }
  lassign $values resistance capacitance
  if {[llength $values] != 2 || ![positive $resistance] || ![positive $capacitance]} {
    fail "fitted RC of $name is not two positive numbers: $values"
  }
  dict set layer_rc $name [list $resistance $capacitance fitted]
}
dict for {via resistance} $fitted_via_rc {
  if {![dict exists $via_rc $via]} { fail "fitted via $via is not a cut layer" }
  if {![positive $resistance]} { fail "fitted resistance of $via is not positive: $resistance" }
  dict set via_rc $via [list $resistance fitted]
}
foreach kind {signal clock} {
  if {![dict exists $fitted_wire_rc $kind]} { fail "no fitted $kind wire model in $fitted_path" }
  lassign [dict get $fitted_wire_rc $kind] resistance capacitance
  if {![positive $resistance] || ![positive $capacitance]} {
    fail "fitted $kind wire model is not two positive numbers: [dict get $fitted_wire_rc $kind]"
  }
}
if {![dict size $fitted_layer_rc]} { fail "no fitted layer in $fitted_path" }

# ------------------------------------------------------------------
# Stage margins (ps)
# ------------------------------------------------------------------

set margins {
  FLOORPLAN  60  0
  PLACE      40  0
  CTS        25 15
  GRT        15  7
  ROUTE       0  8
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

file mkdir $output_dir
set rc_path [file normalize [file join $output_dir layer_rc.tcl]]

set handle [open $rc_path.tmp w]
puts $handle "# ------------------------------------------------------------------"
puts $handle "# layer_rc.tcl  Estimation RC, written by make_tech.tcl"
puts $handle "# ------------------------------------------------------------------"
puts $handle ""
puts $handle "# The database keeps the kit's values, since extraction reads the"
puts $handle "# vias' resistance from it. The estimates of every corner take the"
puts $handle "# fitted values of [file tail $fitted_path], the rest from the kit."
puts $handle ""
puts $handle "# Kit: layers (kohm/um, fF/um) and vias (kohm)"
dict for {name values} $kit_layer_rc {
  lassign $values resistance capacitance
  puts $handle [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $name $resistance $capacitance]
}
dict for {via values} $kit_via_rc {
  puts $handle [format "set_layer_rc -via %-3s -resistance %.5e" $via [lindex $values 0]]
}
puts $handle ""
puts $handle "# Estimates of each corner"
puts $handle "foreach corner \[sta::scenes\] \{"
dict for {name values} $layer_rc {
  lassign $values resistance capacitance source
  puts $handle [format "  set_layer_rc -corner \$corner -layer %-3s -resistance %.5e -capacitance %.5e   ;# %s" \
    $name $resistance $capacitance $source]
}
dict for {via values} $via_rc {
  lassign $values resistance source
  puts $handle [format "  set_layer_rc -corner \$corner -via %-3s -resistance %.5e   ;# %s" $via $resistance $source]
}
puts $handle "\}"
puts $handle ""
puts $handle "# Wire models for placement and the clock tree (kohm/um, fF/um)"
foreach kind {signal clock} {
  lassign [dict get $fitted_wire_rc $kind] resistance capacitance
  puts $handle [format "set_wire_rc -%-6s -resistance %.5e -capacitance %.5e" $kind $resistance $capacitance]
}
close $handle
file rename -force $rc_path.tmp $rc_path

set handle [open [file join $output_dir tech.mk.tmp] w]
puts $handle "# ------------------------------------------------------------------"
puts $handle "# tech.mk  Technology set-up, written by make_tech.tcl"
puts $handle "# ------------------------------------------------------------------"
puts $handle ""
puts $handle "# Routing layers"
puts $handle "export MIN_ROUTING_LAYER      = M2"
puts $handle "export MAX_ROUTING_LAYER      = M7"
puts $handle "export MIN_CLK_ROUTING_LAYER  = M4"
puts $handle "export JSI_SUPPLY_LAYERS      = M8 M9"
puts $handle ""
puts $handle "# Cell lists"
puts $handle "export JSI_DONT_USE_CELLS     = $dont_use"
puts $handle "export CTS_BUF_LIST           = $clock_buffers"
puts $handle "export HOLD_BUF_CELL          = $hold_buffer"
puts $handle "export TIEHI_CELL_AND_PORT    = $tie_high H"
puts $handle "export TIELO_CELL_AND_PORT    = $tie_low L"
puts $handle "export TAP_CELL_NAME          = $tap_cell"
puts $handle ""
puts $handle "# Estimation RC"
puts $handle "export LAYER_PARASITICS_FILE  = $rc_path"
puts $handle ""
puts $handle "# Stage margins (ps)"
foreach {stage setup hold} $margins {
  puts $handle [format "export JSI_SETUP_MARGIN_%-10s = %d" $stage $setup]
  puts $handle [format "export JSI_HOLD_MARGIN_%-11s = %d" $stage $hold]
}
close $handle
file rename -force [file join $output_dir tech.mk.tmp] [file join $output_dir tech.mk]

puts "make_tech: [llength $dont_use_hits] cells barred, RC for [dict size $layer_rc] layers, written to $output_dir"
