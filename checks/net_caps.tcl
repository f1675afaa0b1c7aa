# ------------------------------------------------------------------
# net_caps.tcl  Wire capacitance of every net, estimated or extracted
# ------------------------------------------------------------------

source [file join [file dirname [info script]] slow_corner.tcl]

set design $::env(JSI_CHECK_INPUT)
set work   $::env(JSI_CHECK_WORK)
set mode   $::env(JSI_CHECK_MODE)

read_db $design
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {$mode eq "global"} {
  if {![grt::have_routes]} {
    error "$design holds no global route"
  }
  source $::env(JSI_CHECK_LAYER_RC)
  estimate_parasitics -global_routing
} elseif {$mode eq "extracted"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "$design holds no detailed route"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(JSI_CHECK_RULES)
  write_spef $work/extracted.spef
  read_spef $work/extracted.spef
} else {
  error "unknown mode $mode"
}

# ------------------------------------------------------------------
# Capacitance and routed length per net
# ------------------------------------------------------------------

# Supply nets are left out. read_spef folds coupling capacitance to
# ground, so the extracted figure is the total wire capacitance.
set signal_nets {}
foreach net [get_nets *] {
  set type [[sta::sta_to_db_net $net] getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    lappend signal_nets $net
  }
}

# Routed length as the router reports it, one line a net after a header
set lengths [dict create]
if {$mode eq "extracted"} {
  report_wire_length -net $signal_nets -detailed_route -file $work/routed_length.txt
  set handle [open $work/routed_length.txt]
  gets $handle header
  if {[lrange [regexp -all -inline {\S+} $header] 0 2] ne {tool net total_wl}} {
    error "unexpected header in routed_length.txt: $header"
  }
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || [lindex $fields 0] ne "drt:"} {
      error "unparsed line in routed_length.txt: $line"
    }
    dict set lengths [lindex $fields 1] [lindex $fields 2]
  }
  close $handle
}

set scene [sta::cmd_scene]
set table [open $work/${mode}_caps.txt w]
foreach net $signal_nets {
  set db_net [sta::sta_to_db_net $net]
  set name [$db_net getName]
  set length_um [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : -1}]
  set capacitance_ff [expr {[$net wire_capacitance $scene max] * 1e15}]
  puts $table [format "%s %s %.6f %.3f" $name [$db_net getSigType] $capacitance_ff $length_um]
}
close $table
puts "NETS [llength $signal_nets]"
