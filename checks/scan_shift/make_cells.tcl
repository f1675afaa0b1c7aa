# ------------------------------------------------------------------
# make_cells.tcl  Zero-delay ASAP7 cell models from Liberty
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "make_cells: $message"
  exit 1
}

if {[llength $argv] < 3} {
  fail "usage: make_cells.tcl OUTPUT.v -liberty LIB... -lef LEF..."
}
set output [lindex $argv 0]
set liberty_files {}
set lef_files {}
set list ""
foreach argument [lrange $argv 1 end] {
  switch -- $argument {
    -liberty { set list liberty_files }
    -lef     { set list lef_files }
    default {
      if {$list eq ""} { fail "unexpected argument $argument" }
      lappend $list $argument
    }
  }
}
if {![llength $liberty_files]} { fail "no Liberty files given" }

# ------------------------------------------------------------------
# Sequential families
# ------------------------------------------------------------------

# A sequential cell becomes a shell around a hand-written model in
# asap7_sequential.sv only when its Liberty lines below are found, so
# the model is known to match. Other sequential cells get no module, and
# a netlist that uses one fails to elaborate.
set families {
  {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$} asap7_scan_flop {CLK D SE SI QN} {
    {ff(IQN,IQNN)}
    {clocked_on:"CLK";}
    {next_state:"(!D*!SE)+(!D*!SI)+(SE*!SI)";}
    {function:"IQN";}
  }
  {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} asap7_flop {CLK D QN} {
    {ff(IQN,IQNN)}
    {clocked_on:"CLK";}
    {next_state:"!D";}
    {function:"IQN";}
  }
  {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} asap7_async_flop {CLK D RESETN SETN QN} {
    {ff(IQN,IQNN)}
    {clocked_on:"CLK";}
    {next_state:"!D";}
    {clear:"!SETN";}
    {preset:"!RESETN";}
    {clear_preset_var1:L;}
    {function:"IQN";}
  }
  {^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} asap7_clock_gate {CLK ENA SE GCLK} {
    {clock_gating_integrated_cell:latch_posedge_precontrol;}
    {statetable("CLKENASE","IQ")}
    {table:"LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N";}
    {state_function:"CLK&IQ";}
  }
}

# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------

# cells: name -> dict of pins (name -> {direction function}) and whether
# it is sequential. behaviour(cell) keeps the lines that describe its
# state and functions, without whitespace.
set cells [dict create]
set order {}

proc read_liberty {path} {
  global cells order behaviour
  set channel [open $path rb]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  fconfigure $channel -translation auto

  set cell ""
  set pin ""
  set pending ""
  while {[gets $channel line] >= 0} {
    # Continued lines (statetable) are joined first
    if {[regexp {\\\s*$} $line]} {
      append pending [regsub {\\\s*$} $line ""]
      continue
    }
    set line "$pending$line"
    set pending ""

    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
      if {![dict exists $cells $cell]} { lappend order $cell }
      dict set cells $cell pins {}
      dict set cells $cell sequential 0
      set behaviour($cell) ""
      continue
    }
    if {$cell eq ""} { continue }

    if {[regexp {^\s*(ff|clocked_on|next_state|clear|preset|statetable|table|state_function|function|clock_gating)} $line]} {
      append behaviour($cell) [regsub -all {\s} $line ""]
    }
    if {[regexp {^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(} $line]} {
      dict set cells $cell sequential 1
    }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set cells $cell pins $pin {direction "" function ""}
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*([a-z]+)} $line -> direction]} {
      dict set cells $cell pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      dict set cells $cell pins $pin function $function
    }
  }
  close $channel
}

foreach path $liberty_files {
  if {![file readable $path]} { fail "cannot read $path" }
  read_liberty $path
}

# ------------------------------------------------------------------
# Physical-only cells from LEF
# ------------------------------------------------------------------

# Taps, fillers and decaps have supply pins only and no Liberty entry.
set physical {}
foreach path $lef_files {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  set macro ""
  set signal_pins 0
  set in_pin 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set signal_pins 0
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+\S+} $line]} {
      set in_pin 1
      set use SIGNAL
    } elseif {$in_pin && [regexp {^\s*USE\s+(\S+)} $line -> value]} {
      set use $value
    } elseif {$in_pin && [regexp {^\s*END\s+\S+} $line]} {
      set in_pin 0
      if {$use ni {POWER GROUND}} { incr signal_pins }
    } elseif {$macro ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
      if {$signal_pins == 0 && ![dict exists $cells $macro]} { lappend physical $macro }
      set macro ""
    }
  }
  close $channel
}

# ------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------

proc verilog_expression {function cell} {
  set text [string trim $function]
  if {$text eq "1"} { return "1'b1" }
  if {$text eq "0"} { return "1'b0" }
  if {![regexp {^[A-Za-z0-9_ ()!*+^&|]+$} $text]} {
    fail "$cell: cannot translate function \"$function\""
  }
  return [string map {! ~ * & + |} $text]
}

proc port_list {pins} {
  set ports {}
  foreach name [lsort [dict keys $pins]] {
    set direction [dict get $pins $name direction]
    switch -- $direction {
      input    { lappend ports "input  $name" }
      output   { lappend ports "output $name" }
      internal { }
      default  { return -code error "pin $name has direction '$direction'" }
    }
  }
  return [join $ports ", "]
}

set temporary $output.[pid]
set channel [open $temporary w]
puts $channel "// Generated by make_cells.tcl from [llength $liberty_files] Liberty and [llength $lef_files] LEF files"
puts $channel ""

set combinational 0
set sequential 0
set skipped {}
foreach cell $order {
  set pins [dict get $cells $cell pins]
  if {[catch {port_list $pins} ports]} { fail "$cell: $ports" }

  if {![dict get $cells $cell sequential]} {
    puts $channel "module $cell ($ports);"
    foreach name [lsort [dict keys $pins]] {
      if {[dict get $pins $name direction] ne "output"} { continue }
      set function [dict get $pins $name function]
      if {$function eq ""} { fail "$cell: output $name has no function" }
      puts $channel "  assign $name = [verilog_expression $function $cell];"
    }
    puts $channel "endmodule"
    puts $channel ""
    incr combinational
    continue
  }

  set model ""
  foreach {pattern candidate model_ports expected} $families {
    if {[regexp $pattern $cell]} {
      set model $candidate
      break
    }
  }
  if {$model eq ""} {
    lappend skipped $cell
    continue
  }

  set signal_pins {}
  foreach name [dict keys $pins] {
    if {[dict get $pins $name direction] ne "internal"} { lappend signal_pins $name }
  }
  if {[lsort $signal_pins] ne [lsort $model_ports]} {
    fail "$cell: pins [lsort $signal_pins] differ from $model ([lsort $model_ports])"
  }
  foreach item $expected {
    if {[string first $item $behaviour($cell)] < 0} {
      fail "$cell: Liberty has no '$item', so $model does not describe it"
    }
  }

  set connections {}
  foreach name [lsort $model_ports] { lappend connections ".$name" }
  puts $channel "module $cell ($ports);"
  puts $channel "  $model model ([join $connections {, }]);"
  puts $channel "endmodule"
  puts $channel ""
  incr sequential
}

foreach cell $physical {
  puts $channel "module $cell ();"
  puts $channel "endmodule"
  puts $channel ""
}
close $channel
file rename -force $temporary $output

puts "make_cells: $combinational combinational, $sequential sequential,\
  [llength $physical] physical-only cells written to $output"
if {[llength $skipped]} {
  puts "make_cells: no model for [llength $skipped] sequential cells ([join [lrange $skipped 0 5] { }] ...)"
}
