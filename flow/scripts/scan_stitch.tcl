# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched in placement order
# ------------------------------------------------------------------

set block [ord::get_db_block]

set core_chains 15
set apb_chain   15
set column_width [ord::microns_to_dbu 3.0]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates
# to the clock port. Before the tree is built this is at most one gate.
proc jsi_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# Reset synchronizer flops stay out of the chains, so that shifting never
# moves a reset.
set flops [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  if {[string match u_core_reset.* $name] || [string match u_apb_reset.* $name]} { continue }
  set root [jsi_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 950 "scan flop $name is clocked from '$root', not clk or pclk"
  }
  dict lappend flops $root $inst
  if {[string match *_sync.first_stage* $name]} { lappend first_stages $name }
}
if {![llength [dict get $flops clk]] || ![llength [dict get $flops pclk]]} {
  utl::error FLW 951 "no scan flops in one of the clock domains"
}

# ------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------

proc jsi_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops west to east in narrow columns, up one column and down the
# next, so that each hop is short. Chains run from the scan inputs at the
# west end of the south edge to the outputs at the east end.
proc jsi_column_order {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [jsi_centre $inst] x y
    set column [expr {$x / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

# The core flops are cut into bands of equal count from south to north,
# one band a chain.
set core_flops {}
foreach inst [dict get $flops clk] {
  lappend core_flops [list [lindex [jsi_centre $inst] 1] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set low [expr {$chain * $total / $core_chains}]
  set high [expr {($chain + 1) * $total / $core_chains - 1}]
  set band {}
  foreach item [lrange $core_flops $low $high] { lappend band [lindex $item 1] }
  lappend chains [jsi_column_order $band $column_width]
}
lappend chains [jsi_column_order [dict get $flops pclk] $column_width]

# ------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------

# Each first stage is followed in its chain by its own second stage, so
# that it drives no other flop, and no chain ends on a first stage.
foreach first $first_stages {
  set second [string map {first_stage sync_out} $first]
  set home -1
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set position [lsearch -exact [lmap inst $members {$inst getName}] $second]
    if {$position >= 0} {
      lset chains $chain [lreplace $members $position $position]
    }
    if {[lsearch -exact [lmap inst [lindex $chains $chain] {$inst getName}] $first] >= 0} {
      set home $chain
    }
  }
  if {$home < 0} { utl::error FLW 952 "synchronizer stage $first is in no chain" }
  set second_inst [$block findInst $second]
  if {$second_inst eq "NULL"} { utl::error FLW 953 "no second stage $second" }
  set members [lindex $chains $home]
  set position [lsearch -exact [lmap inst $members {$inst getName}] $first]
  lset chains $home [linsert $members [expr {$position + 1}] $second_inst]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc jsi_scan_output_net {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_loop"]
    $pin connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} { utl::error FLW 954 "scan_in\[$chain\] has no net" }
  set position 0
  foreach inst $members {
    set serial_input [$inst findITerm SI]
    $serial_input disconnect
    $serial_input connect $previous
    set previous [jsi_scan_output_net $inst]
    puts $report "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # The RTL ties each scan output low. The tie goes, and the port takes
  # the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$tied getITerms]] != 1} {
      utl::error FLW 955 "scan_out\[$chain\] is not driven by a lone tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous

  utl::info FLW 956 "chain $chain: [llength $members] flops on $clock"
}
close $report
