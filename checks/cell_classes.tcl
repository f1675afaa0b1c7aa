# ------------------------------------------------------------------
# cell_classes.tcl  Placed cells of a database by class
# ------------------------------------------------------------------
#
# Classes, in the order they are tried:
#   spares          every instance named spare_*, the cluster ties and
#                   registers among them, used or not
#   macro           masters that are blocks
#   tap, fill       TAPCELL, FILLER and DECAP masters (not standard cells
#                   of the function)
#   tie             TIEHI and TIELO outside the spare clusters
#   clock_gate      ICG masters
#   register        sequential masters other than clock gates
#   clock_tree      buffers and inverters reached from a clock port
#                   through buffers, inverters and clock gates (the tree,
#                   its balancing and split cells and any dummy loads)
#   hold_buffer     cells that hold repair named hold<n>
#   buffer_inverter every other buffer and inverter
#   logic           the rest
# Placed standard cells are every class but macro, tap and fill.
#
#   JSI_CHECK_INPUT  database to read
#   JSI_CLOCK_PORTS  clock ports (default: clk pclk)
# The script stops on a missing database, a missing clock port or an
# empty class of registers or logic.

proc fail {message} {
  puts stderr "cell_classes: $message"
  exit 1
}

if {![info exists ::env(JSI_CHECK_INPUT)] || ![file readable $::env(JSI_CHECK_INPUT)]} {
  fail "cannot read the database (JSI_CHECK_INPUT)"
}
read_db $::env(JSI_CHECK_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(JSI_CHECK_INPUT)" }

set ports {clk pclk}
if {[info exists ::env(JSI_CLOCK_PORTS)]} { set ports $::env(JSI_CLOCK_PORTS) }

proc is_buffer_or_inverter {master_name} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name
}

# ------------------------------------------------------------------
# Clock tree: forward from each clock port
# ------------------------------------------------------------------

set tree [dict create]
set queue {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no clock port $port" }
  lappend queue [$bterm getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set through 0
    if {[is_buffer_or_inverter $master_name] && ![regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set tree [$inst getName] 1
      set through 1
    } elseif {[string match ICG* $master_name] && [$iterm getMTerm] ne "NULL"
              && [[$iterm getMTerm] getName] eq "CLK"} {
      set through 1
    }
    if {$through} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

set counts [dict create]
foreach class {logic buffer_inverter register clock_tree clock_gate hold_buffer tie spares macro tap fill} {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set class spares
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
  } elseif {[regexp {^TIE(HI|LO)} $master_name]} {
    set class tie
  } elseif {[string match ICG* $master_name]} {
    set class clock_gate
  } elseif {[$master isSequential]} {
    set class register
  } elseif {[dict exists $tree $name]} {
    set class clock_tree
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold_buffer
  } elseif {[is_buffer_or_inverter $master_name]} {
    set class buffer_inverter
  } else {
    set class logic
  }
  dict incr counts $class
}

if {[dict get $counts register] == 0} { fail "no register in the block" }
if {[dict get $counts logic] == 0} { fail "no logic cell in the block" }

set placed 0
dict for {class count} $counts {
  puts [format "CLASS %-16s %6d" $class $count]
  if {$class ni {macro tap fill}} { incr placed $count }
}
puts [format "PLACED_STANDARD_CELLS %d" $placed]
