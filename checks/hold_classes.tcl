# ------------------------------------------------------------------
# hold_classes.tcl  Hold buffers counted by the pin they protect
# ------------------------------------------------------------------

set design $::env(JSI_CHECK_INPUT)
if {![file readable $design]} {
  error "cannot read $design"
}
read_db $design
suppress_message STA 1010

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $design"
}

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

# repair_timing names every hold buffer hold<n>, and the flow gives it a
# buffer or the kit's delay cell (HB), so both must hold
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      error "[$inst getName] is a $master, not a buffer"
    }
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  error "no hold buffer (hold<n>) in $design"
}

# ------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------

proc pin_class {master pin} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    return [expr {$pin eq "SI" ? "scan" : "functional"}]
  }
  if {[regexp {^ICG} $name]} {
    return functional
  }
  return ""
}

# ------------------------------------------------------------------
# Fan-out cones
# ------------------------------------------------------------------

# Each buffer's cone runs through buffers and logic to the first flop,
# clock gate, macro or output port. A cone with a single class decides
# the buffer, and a cone with several is left to timing below.
set class_of [dict create]
set pins_of [dict create]
set mixed {}

foreach buffer $hold_buffers {
  set classes [dict create]
  set seen [dict create]
  set stack [list $buffer]
  while {[llength $stack] > 0} {
    set inst [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set pin [[$load getMTerm] getName]
        set class [pin_class [$load_inst getMaster] $pin]
        if {$class ne ""} {
          dict lappend classes $class "[$load_inst getName]/$pin"
        } elseif {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend stack $load_inst
        }
      }
      foreach port [$net getBTerms] {
        dict lappend classes port [$port getName]
      }
    }
  }
  set buffer_name [$buffer getName]
  if {[dict size $classes] == 1} {
    set class [lindex [dict keys $classes] 0]
    dict set class_of $buffer_name $class
    foreach pin [dict get $classes $class] {
      dict set pins_of $class $pin 1
    }
  } elseif {[dict size $classes] == 0} {
    error "$buffer_name reaches no flop, clock gate, macro or port"
  } else {
    lappend mixed $buffer
  }
}

# ------------------------------------------------------------------
# Timing for mixed cones
# ------------------------------------------------------------------

# A buffer whose cone reaches pins of several classes is given the class
# of the endpoint of its worst hold path. Timing is at FF with the flow's
# constraints, test pins free, as repair_timing saw them.
set by_timing [dict create]
if {[llength $mixed] > 0} {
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
    read_liberty $lib_file
  }

  set ::clock_tree_built 1
  set ::env(JSI_FLOW_TEST_PINS_FREE) 1
  read_sdc $::env(JSI_CHECK_SDC)

  # Routed databases take their extraction, placed ones the flow's
  # layer RC
  if {[info exists ::env(JSI_CHECK_SPEF)] && $::env(JSI_CHECK_SPEF) ne ""} {
    read_spef $::env(JSI_CHECK_SPEF)
  } else {
    source $::env(JSI_CHECK_LAYER_RC)
    estimate_parasitics -placement
  }

  foreach buffer $mixed {
    set buffer_name [$buffer getName]
    set paths [find_timing_paths -through [get_pins $buffer_name/Y] -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      error "$buffer_name lies on no timed hold path"
    }
    set endpoint [[lindex $paths 0] pin]
    set endpoint_name [get_full_name $endpoint]
    if {[$endpoint is_top_level_port]} {
      set class port
    } else {
      set inst [sta::sta_to_db_inst [$endpoint instance]]
      set class [pin_class [$inst getMaster] [$endpoint port_name]]
    }
    if {$class eq ""} {
      error "$buffer_name ends at $endpoint_name, which has no class"
    }
    dict set class_of $buffer_name $class
    dict set pins_of $class $endpoint_name 1
    dict incr by_timing $class
  }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

proc group {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} grouped
  return $grouped
}

proc row {args} {
  puts [format "%-12s  %12s  %9s  %13s" {*}$args]
}

set buffers_in [dict create]
dict for {name class} $class_of {
  dict incr buffers_in $class
}

row ============ ============ ========= =============
row Class "Hold buffers" "By timing" "Endpoint pins"
row ============ ============ ========= =============
set total_pins 0
foreach class {scan macro functional port} {
  set count [expr {[dict exists $buffers_in $class] ? [dict get $buffers_in $class] : 0}]
  set timed [expr {[dict exists $by_timing $class] ? [dict get $by_timing $class] : 0}]
  set pins [expr {[dict exists $pins_of $class] ? [dict size [dict get $pins_of $class]] : 0}]
  incr total_pins $pins
  row $class [group $count] [group $timed] [group $pins]
}
row Total [group [dict size $class_of]] [group [llength $mixed]] [group $total_pins]
row ============ ============ ========= =============

if {[dict size $class_of] != [llength $hold_buffers]} {
  error "[llength $hold_buffers] hold buffers found but [dict size $class_of] classed"
}
puts "DONE [llength $hold_buffers]"
