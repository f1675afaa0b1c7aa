# ------------------------------------------------------------------
# clock_tree_dump.tcl  Clock tree edges and arrivals as a table
# ------------------------------------------------------------------
#
# Sourced by clock_table.tcl when JSI_TREE_OUT is set, so that the
# arrivals are those of the clock table at the same corner.

# Clock port at the root of a net, through buffers and clock gates
proc jsi_root {net} {
  global jsi_roots
  set name [$net getName]
  if {[info exists jsi_roots($name)]} { return $jsi_roots($name) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [jsi_root [$input getNet]] }
    }
  }
  set jsi_roots($name) $root
  return $root
}

proc jsi_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Every clock net gives one edge from its driver to each load. A load
# that is a register's or a macro's clock pin is also a sink row, with
# its arrival.
set handle [open $::env(JSI_TREE_OUT) w]
puts $handle "kind\tclock\tx1\ty1\tx2\ty2\tarrival"
set edges 0
set sinks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set bterms [$net getBTerms]
  if {$driver ne "NULL"} {
    lassign [jsi_centre $driver] x1 y1
  } elseif {[llength $bterms]} {
    set box [[lindex $bterms 0] getBBox]
    set x1 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y1 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    continue
  }
  set clock [jsi_root $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [jsi_centre $iterm] x2 y2
    puts $handle [format "edge\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t" $clock $x1 $y1 $x2 $y2]
    incr edges
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(BUF|INV|HB|ICG)} [$master getName]])} {
      set value [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      puts $handle [format "sink\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.2f" $clock $x2 $y2 $x2 $y2 $value]
      incr sinks
    }
  }
}
close $handle
puts "clock_tree_dump: $edges edges and $sinks sinks in $::env(JSI_TREE_OUT)"
if {!$sinks} { fail "no clock sinks found for $::env(JSI_TREE_OUT)" }
