# ------------------------------------------------------------------
# hold_causes.tcl  Hold buffers counted by the cause of their path
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "hold_causes: $message"
  exit 1
}

foreach name {JSI_CHECK_INPUT JSI_CHECK_SDC JSI_CHECK_SPEF JSI_CAUSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {JSI_CHECK_INPUT JSI_CHECK_SDC JSI_CHECK_SPEF} {
  if {![file readable $::env($name)]} { fail "cannot read $name ($::env($name))" }
}

# ------------------------------------------------------------------
# FF corner with the flow's constraints, test pins free
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                SEQ_%s_FF_nldm_220123.lib} {
    lappend lib_files $lib_dir/asap7sc7p5t_[format $name $flavour]
  }
}
lappend lib_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
foreach lib_file $lib_files {
  if {![file readable $lib_file]} { fail "cannot read $lib_file" }
  read_liberty $lib_file
}

read_db $::env(JSI_CHECK_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(JSI_FLOW_TEST_PINS_FREE) 1
read_sdc $::env(JSI_CHECK_SDC)
read_spef $::env(JSI_CHECK_SPEF)
suppress_message STA 1010

set uncertainty 8.0

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_buffers [$inst getName] }
}
if {![llength $hold_buffers]} { fail "no hold buffer (hold<n>) in $::env(JSI_CHECK_INPUT)" }

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Delay of every run of hold buffers on a path, from the input of the
# first to the pin after the last, as the early arrivals give it. The
# change of load on the driver that a bypass would bring is not modelled.
proc early_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  if {![llength $values]} { fail "no early arrival at [get_full_name $pin]" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc hold_runs {pins} {
  set removed 0.0
  set count 0
  set start ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set on_hold [regexp {^hold[0-9]+/} $name]
    if {$on_hold && $start eq ""} { set start $pin }
    if {$on_hold && [string match */A $name]} { incr count }
    if {!$on_hold && $start ne ""} {
      set removed [expr {$removed + [early_arrival $pin] - [early_arrival $start]}]
      set start ""
    }
  }
  if {$start ne ""} { fail "path ends on a hold buffer pin" }
  return [list $removed $count]
}

proc clock_pin {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getName] in {CLK rclk clk}} break
  }
  if {$found eq ""} { fail "[$inst getName] launches a path but has no clock pin" }
  return $found
}

# One record per path: endpoint, start, class, timed terms in ps, and
# the launch and capture clock pins for the terms without derates
proc path_record {path_end} {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set end_pin [lindex $pins end]
  set end_name [get_full_name $end_pin]
  set start_path [$path start_path]
  set start_pin [$start_path pin]
  set start_name [get_full_name $start_pin]

  set end_port [lindex [split $end_name /] end]
  if {[$end_pin is_top_level_port]} {
    set class port_end
  } elseif {[[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
    set class macro
  } elseif {$end_port eq "SI"} {
    set class scan
  } else {
    set class functional
  }

  set capture_clock [ps [$path_end target_clk_delay]]
  set required [ps [$path_end data_required_time]]
  set margin [ps [$path_end margin]]
  global uncertainty
  set crpr [expr {$capture_clock + $uncertainty + $margin - $required}]

  # The path starts at the register's output, so its clock pin is found
  # on the clock net, and its early clock arrival is read with the runs
  if {[$start_pin is_top_level_port]} {
    set launch_pin ""
    set launch_clock [ps [$start_path arrival]]
    set class port_start
  } else {
    set launch_pin [clock_pin [sta::sta_to_db_inst [$start_pin instance]]]
    set launch_clock ""
  }
  if {$class eq "port_end"} {
    set capture_pin ""
  } else {
    set capture_pin [[$path_end target_clk_path] pin]
  }

  return [dict create end $end_name start $start_name class $class pins $pins \
    launch_pin $launch_pin capture_pin $capture_pin \
    launch_timed $launch_clock capture_timed $capture_clock crpr $crpr margin $margin \
    slack [ps [$path_end slack]]]
}

# Arrival queries can update the timing graph under path ends, so the
# hold buffer runs are read only once a search is done with
proc with_hold_runs {record} {
  lassign [hold_runs [dict get $record pins]] removed hold_count
  dict set record removed $removed
  dict set record hold_count $hold_count
  dict unset record pins
  if {[dict get $record launch_pin] ne ""} {
    set launch [get_property [dict get $record launch_pin] arrival_min_rise]
    if {![string is double -strict $launch] || abs($launch) > 1e6} {
      fail "no early clock arrival at [get_full_name [dict get $record launch_pin]]"
    }
    dict set record launch_timed $launch
  }
  return $record
}

# ------------------------------------------------------------------
# Worst hold path through each buffer
# ------------------------------------------------------------------

set records [dict create]
set untimed {}
foreach buffer $hold_buffers {
  set paths [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    lappend untimed $buffer
    continue
  }
  set record [path_record [lindex $paths 0]]
  dict set records $buffer [with_hold_runs $record]
}
if {![dict size $records]} { fail "no hold buffer lies on a timed hold path" }

# Worst functional hold paths of the block, buffers or not
set worst {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
  set record [path_record $path_end]
  if {[dict get $record class] ne "functional"} continue
  if {[regexp {/(SE|SI)$} [dict get $record end]]} continue
  lappend worst $record
  if {[llength $worst] == 10} break
}
if {[llength $worst] < 10} { fail "fewer than ten functional hold paths found" }
set worst [lmap record $worst {with_hold_runs $record}]

# ------------------------------------------------------------------
# Clock arrivals without derates, and the common point
# ------------------------------------------------------------------

# Midway between early and late, as in the clock table
unset_timing_derate
array set nominal_of {}
proc nominal {pin} {
  global nominal_of
  set name [get_full_name $pin]
  if {[info exists nominal_of($name)]} { return $nominal_of($name) }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at $name"
  }
  set nominal_of($name) [expr {($early + $late) / 2.0}]
  return $nominal_of($name)
}

# Clock cells from the port down to a clock pin, by database walk
array set chain_of {}
proc clock_chain {net} {
  global chain_of
  set name [$net getName]
  if {[info exists chain_of($name)]} { return $chain_of($name) }
  if {[llength [$net getBTerms]]} {
    set chain_of($name) {}
    return {}
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { fail "clock net $name has no driver" }
  set inst [$driver getInst]
  set input "NULL"
  foreach pin {A CLK} {
    if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin] }
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { fail "[$inst getName] has no clock input" }
  set chain_of($name) [concat [clock_chain [$input getNet]] \
    [list [list [$inst getName] "[$inst getName]/[[$driver getMTerm] getName]"]]]
  return $chain_of($name)
}

proc pin_chain {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no clock net at [get_full_name $pin]" }
  return [clock_chain [$iterm getNet]]
}

# Gated registers sit behind a gate copy, and the gate named in it
proc gate_of {chain} {
  foreach stage $chain {
    if {[regexp {^(.*)\.u_icg_leaf} [lindex $stage 0] -> gate]} { return $gate }
  }
  return free
}

proc with_clock_terms {record} {
  global uncertainty
  dict set record hold [expr {[dict get $record margin] + $uncertainty}]
  dict set record bypass_slack [expr {[dict get $record slack] - [dict get $record removed]}]

  # Port paths have a budget in place of a launch or capture register
  if {[dict get $record class] in {port_start port_end}} {
    foreach {key value} [list launch [dict get $record launch_timed] capture [dict get $record capture_timed] \
                              launch_gate port capture_gate port common port depth 0 common_arrival 0.0 \
                              pessimism 0.0] {
      dict set record $key $value
    }
    dict set record skew [expr {[dict get $record capture_timed] - [dict get $record launch_timed]}]
    return $record
  }

  set capture_pin [dict get $record capture_pin]
  set capture_chain [pin_chain $capture_pin]
  set capture [nominal $capture_pin]
  dict set record capture_gate [gate_of $capture_chain]
  set launch_pin [dict get $record launch_pin]
  if {$launch_pin eq ""} {
    fail "[dict get $record start] has no launch clock pin"
  } else {
    set launch_chain [pin_chain $launch_pin]
    set launch [nominal $launch_pin]
    dict set record launch $launch
    dict set record launch_gate [gate_of $launch_chain]
    set depth 0
    while {$depth < [llength $launch_chain] && $depth < [llength $capture_chain]
           && [lindex $launch_chain $depth 0] eq [lindex $capture_chain $depth 0]} {
      incr depth
    }
    dict set record depth $depth
    if {$depth == 0} {
      dict set record common clk
      dict set record common_arrival 0.0
    } else {
      dict set record common [lindex $launch_chain [expr {$depth - 1}] 0]
      dict set record common_arrival [nominal [get_pins [lindex $launch_chain [expr {$depth - 1}] 1]]]
    }
  }
  dict set record capture $capture

  # Terms of the requirement, counted from the launch clock as timed
  set skew [expr {$capture - [dict get $record launch]}]
  set timed_skew [expr {[dict get $record capture_timed] - [dict get $record launch_timed] - [dict get $record crpr]}]
  dict set record skew $skew
  dict set record pessimism [expr {$timed_skew - $skew}]
  return $record
}

# Cause of one path. The nominal skew and the pessimism on the part of
# the tree that launch and capture do not share are compared, and at a
# macro pin also its hold time with the uncertainty.
proc cause_of {record} {
  dict with record {
    if {$class in {port_start port_end}} { return port_path }
    if {$class eq "macro" && $hold >= $skew && $hold >= $pessimism} { return macro_input_hold }
    if {$skew > 0 && $skew >= $pessimism} {
      if {$class eq "scan"} { return scan_order }
      return capture_later
    }
    return unshared_depth
  }
}

set causes {unshared_depth capture_later scan_order macro_input_hold port_path}
foreach cause $causes {
  set buffers($cause) 0
  set needed($cause) 0
  set ends($cause) [dict create]
  foreach term {skew pessimism hold bypass_slack} { set values($cause,$term) {} }
  foreach class {scan macro functional port_start port_end} { set by_class($cause,$class) 0 }
  set crossing($cause) 0
}
dict for {buffer record} $records {
  set record [with_clock_terms $record]
  set cause [cause_of $record]
  dict set records $buffer $record
  incr buffers($cause)
  incr by_class($cause,[dict get $record class])
  dict set ends($cause) [dict get $record end] 1
  if {[dict get $record bypass_slack] < 0} { incr needed($cause) }
  if {[dict get $record launch_gate] ne [dict get $record capture_gate]} { incr crossing($cause) }
  foreach term {skew pessimism hold bypass_slack} { lappend values($cause,$term) [dict get $record $term] }
}

proc median {values} {
  if {![llength $values]} { return "" }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

set output [open $::env(JSI_CAUSES_OUT) w]
proc line {text} {
  global output
  puts $output $text
  puts $text
}

line "Hold buffers by cause, worst hold path through each at FF (ps, medians)"
line [format "%-18s  %7s  %9s  %6s  %6s  %6s  %6s  %6s  %6s  %8s  %8s  %8s  %8s" \
  Cause Buffers Endpoints Scan Macro Func Port Cross Needed Skew Pessim. Hold Bypassed]
set total 0
foreach cause $causes {
  incr total $buffers($cause)
  line [format "%-18s  %7d  %9d  %6d  %6d  %6d  %6d  %6d  %6d  %8s  %8s  %8s  %8s" $cause $buffers($cause) \
    [dict size $ends($cause)] $by_class($cause,scan) $by_class($cause,macro) $by_class($cause,functional) \
    [expr {$by_class($cause,port_start) + $by_class($cause,port_end)}] $crossing($cause) $needed($cause) \
    [median $values($cause,skew)] [median $values($cause,pessimism)] [median $values($cause,hold)] \
    [median $values($cause,bypass_slack)]]
}
line [format "%-18s  %7d" "no timed path" [llength $untimed]]
line [format "%-18s  %7d" total [expr {$total + [llength $untimed]}]]
if {$total + [llength $untimed] != [llength $hold_buffers]} { fail "buffers counted do not add up" }

line ""
line "Worst functional hold paths at FF (ps; clocks without derates, common point from the port)"
set rank 0
foreach record $worst {
  set record [with_clock_terms $record]
  incr rank
  dict with record {
    line [format "%2d  slack %6.1f  bypassed %6.1f  hold buffers %d  cause %s" $rank $slack $bypass_slack \
      $hold_count [cause_of $record]]
    line [format "    from %s (%s)" $start $launch_gate]
    line [format "    to   %s (%s)" $end $capture_gate]
    line [format "    launch %.1f  capture %.1f  skew %.1f  pessimism %.1f  hold+unc %.1f  common %s (stage %d, %.1f)" \
      $launch $capture $skew $pessimism $hold $common $depth $common_arrival]
  }
}

# Every buffer with its terms, for a closer look
if {[info exists ::env(JSI_CAUSES_ROWS)] && $::env(JSI_CAUSES_ROWS) ne ""} {
  set rows [open $::env(JSI_CAUSES_ROWS) w]
  puts $rows [join {buffer cause class end start launch_gate capture_gate launch capture skew pessimism hold slack bypass_slack hold_count depth common} \t]
  dict for {buffer record} $records {
    dict with record {
      puts $rows [join [list $buffer [cause_of $record] $class $end $start $launch_gate $capture_gate \
        [format %.1f $launch] [format %.1f $capture] [format %.1f $skew] [format %.1f $pessimism] \
        [format %.1f $hold] [format %.1f $slack] [format %.1f $bypass_slack] $hold_count $depth $common] \t]
    }
  }
  close $rows
}
close $output
puts "hold_causes: [llength $hold_buffers] hold buffers written to $::env(JSI_CAUSES_OUT)"
