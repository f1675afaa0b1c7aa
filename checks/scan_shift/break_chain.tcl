# ------------------------------------------------------------------
# break_chain.tcl  Netlist copy with one scan input broken
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "break_chain: $message"
  exit 1
}

if {[llength $argv] != 5} {
  fail "usage: break_chain.tcl NETLIST CHAINS OUTPUT cut|skip CHAIN"
}
lassign $argv netlist chains output mode broken_chain
if {$mode ni {cut skip}} { fail "mode must be cut or skip, not $mode" }
foreach path [list $netlist $chains] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# ------------------------------------------------------------------
# Flop in the middle of the chain
# ------------------------------------------------------------------

set channel [open $chains r]
set members {}
foreach row [lrange [split [string trimright [read $channel] "\n"] "\n"] 1 end] {
  lassign [split $row "\t"] chain position instance
  if {$chain eq $broken_chain} { lappend members [string map {\\ {}} $instance] }
}
close $channel
if {[llength $members] < 3} { fail "chain $broken_chain has [llength $members] flops in $chains" }

set position [expr {[llength $members] / 2}]
set target [lindex $members $position]
set previous [lindex $members [expr {$position - 1}]]

# ------------------------------------------------------------------
# Statements of the two flops
# ------------------------------------------------------------------

set channel [open $netlist r]
set lines [split [read $channel] "\n"]
close $channel

proc instance_name {line} {
  if {[regexp {^\s*[A-Za-z0-9_]+\s+\\(\S+)\s} $line -> name]} { return $name }
  if {[regexp {^\s*[A-Za-z0-9_]+\s+([A-Za-z0-9_$]+)\s*\(} $line -> name]} { return $name }
  return ""
}

# Returns the line index holding .SI( within the statement that starts at
# line start.
proc serial_input_line {lines start} {
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string first ".SI(" $line] >= 0} { return $index }
    if {[string first ");" $line] >= 0} { break }
  }
  return -1
}

set target_line -1
set previous_line -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set name [instance_name [lindex $lines $index]]
  if {$name eq $target} { set target_line [serial_input_line $lines $index] }
  if {$name eq $previous} { set previous_line [serial_input_line $lines $index] }
}
if {$target_line < 0} { fail "no SI connection of $target in $netlist" }
if {$previous_line < 0} { fail "no SI connection of $previous in $netlist" }

# ------------------------------------------------------------------
# Edit and write
# ------------------------------------------------------------------

set pattern {\.SI\(([^()]*)\)}
if {![regexp $pattern [lindex $lines $previous_line] -> previous_net]} {
  fail "cannot read the SI connection of $previous"
}
set replacement [expr {$mode eq "cut" ? "1'b0" : $previous_net}]
set old [lindex $lines $target_line]
set new [regsub $pattern $old ".SI($replacement)"]
if {$new eq $old} { fail "the SI connection of $target is unchanged" }
lset lines $target_line $new

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
close $channel

puts "break_chain: chain $broken_chain position $position ($target)"
puts "break_chain: [string trim $old]  ->  [string trim $new]"
