# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched in placement order
# ------------------------------------------------------------------

set block [ord::get_db_block]

set core_chains 15
set column_width [ord::microns_to_dbu 3.0]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

# Walks back from a pin's net through buffers, inverters and clock gates
# to the input port that drives it
proc jsi_source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# Every SDFH flop is a chain member, the port and logic reset flops of
# both domains included. The two flops of each reset synchronizer have
# an asynchronous clear and are no scan flops, so they never appear here.
proc jsi_scan_flops {} {
  set flops [dict create clk {} pclk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set root [jsi_source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
      utl::error FLW 950 "scan flop [$inst getName] is clocked from '$root', not clk or pclk"
    }
    dict lappend flops $root $inst
  }
  if {![llength [dict get $flops clk]] || ![llength [dict get $flops pclk]]} {
    utl::error FLW 951 "no scan flops in one of the clock domains"
  }
  return $flops
}

proc jsi_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------

# Moves each second stage right behind its own first stage, so that a
# first stage drives no other flop. A cut that would end a chain on a
# first stage is moved one flop on, which keeps the pair together.
proc jsi_pair_stages {order} {
  set names [lmap inst $order {$inst getName}]
  foreach first [lsearch -all -inline -glob $names *_sync.first_stage*] {
    set second [string map {first_stage sync_out} $first]
    set position [lsearch -exact $names $second]
    if {$position < 0} { utl::error FLW 953 "no second stage $second among the scan flops" }
    set second_inst [lindex $order $position]
    set order [lreplace $order $position $position]
    set names [lreplace $names $position $position]
    set position [expr {[lsearch -exact $names $first] + 1}]
    set order [linsert $order $position $second_inst]
    set names [linsert $names $position $second]
  }
  return $order
}

proc jsi_cut {order count} {
  set total [llength $order]
  set chains {}
  set low 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set high [expr {($chain + 1) * $total / $count - 1}]
    if {$high < $total - 1 && [string match *_sync.first_stage* [[lindex $order $high] getName]]} {
      incr high
    }
    lappend chains [lrange $order $low $high]
    set low [expr {$high + 1}]
  }
  return $chains
}

# ------------------------------------------------------------------
# Scan output buffers
# ------------------------------------------------------------------

# Each scan_out port gets a buffer of its own beside the pin. The RTL
# ties the port low, and that tie goes. A port that already carries a
# flop output directly is taken off that net, which stays.
proc jsi_scan_out_buffer {chain} {
  set block [ord::get_db_block]
  set name "scan_out_buffer_$chain"
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} { return $buffer }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    set ties {}
    foreach iterm [$old getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    }
    $port disconnect
    if {[llength $ties]} {
      if {[llength $ties] != 1 || [llength [$old getITerms]] != 1} {
        utl::error FLW 955 "scan_out\[$chain\] is tied low together with other loads"
      }
      odb::dbInst_destroy [lindex $ties 0]
      odb::dbNet_destroy $old
    }
  }

  set buffer [jsi_port_buffer $name $port]
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $net
  $port connect $net
  return $buffer
}

# Each scan_in port drives a buffer of its own beside the pin, whose
# output feeds the first flop of the chain. Repair adds no input buffer
# on these ports, because they have no load when it runs.
proc jsi_scan_in_net {chain} {
  set block [ord::get_db_block]
  set name "scan_in_buffer_$chain"
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} { return [[$buffer findITerm Y] getNet] }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} { utl::error FLW 954 "scan_in\[$chain\] has no net" }
  set buffer [jsi_port_buffer $name $port]
  set net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc jsi_port_buffer {name port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------------
# Stitching and chain check
# ------------------------------------------------------------------

proc jsi_scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_loop"]
    $pin connect $net
  }
  return $net
}

proc jsi_chain_clock {chain} {
  return [expr {$chain == 15 ? "pclk" : "clk"}]
}

proc jsi_connect_chains {chains} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [jsi_scan_in_net $chain]
    foreach inst [lindex $chains $chain] {
      set serial_input [$inst findITerm SI]
      $serial_input disconnect
      $serial_input connect $previous
      set previous [jsi_scan_output_net $inst]
    }
    set input [[jsi_scan_out_buffer $chain] findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
  }
}

# Stops the run on any chain that does not match the netlist: a scan flop
# in no chain or in two, a broken or crossed link, a chain on the wrong
# clock or a synchronizer first stage not followed by its own second stage.
proc jsi_check_chains {chains} {
  set block [ord::get_db_block]
  if {[llength $chains] != 16} { utl::error FLW 1200 "[llength $chains] chains, not 16" }

  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
  }

  set chained 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set members [lindex $chains $chain]
    set clock [jsi_chain_clock $chain]
    if {![llength $members]} { utl::error FLW 1201 "chain $chain is empty" }
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
      utl::error FLW 1214 "chain $chain does not start through scan_in_buffer_$chain on scan_in\[$chain\]"
    }
    set previous [[$buffer findITerm Y] getNet]
    set last ""
    foreach inst $members {
      set name [$inst getName]
      if {![dict exists $scan_flops $name]} { utl::error FLW 1202 "chain $chain holds $name, which is no scan flop" }
      if {[dict get $scan_flops $name]} { utl::error FLW 1203 "$name is in two chains or twice in one" }
      dict set scan_flops $name 1
      if {[[$inst findITerm SI] getNet] ne $previous} {
        utl::error FLW 1204 "chain $chain: SI of $name is not on the output of [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
      }
      if {[jsi_source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { utl::error FLW 1205 "SE of $name is not on scan_en" }
      set root [jsi_source_port [[$inst findITerm CLK] getNet]]
      if {$root ne $clock} { utl::error FLW 1206 "chain $chain on $clock holds $name clocked from '$root'" }
      if {[string match *_sync.first_stage* $last] && $name ne [string map {first_stage sync_out} $last]} {
        utl::error FLW 1207 "chain $chain: $last is followed by $name, not its own second stage"
      }
      set previous [[$inst findITerm QN] getNet]
      set last $name
      incr chained
    }
    if {[string match *_sync.first_stage* $last]} { utl::error FLW 1208 "chain $chain ends on synchronizer first stage $last" }

    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $previous
        || [[$buffer findITerm Y] getNet] ne [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
      utl::error FLW 1209 "chain $chain does not end through scan_out_buffer_$chain on scan_out\[$chain\]"
    }
  }

  set outside {}
  dict for {name used} $scan_flops {
    if {!$used} { lappend outside $name }
  }
  if {[llength $outside] || $chained != [dict size $scan_flops]} {
    utl::error FLW 1210 "$chained flops chained of [dict size $scan_flops] scan flops, outside: [lrange $outside 0 5]"
  }
  return $chained
}

proc jsi_write_chains {chains path} {
  set report [open $path w]
  puts $report "chain\tposition\tinstance\tclock"
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
      puts $report "$chain\t$position\t[$inst getName]\t[jsi_chain_clock $chain]"
      incr position
    }
  }
  close $report
}

# ------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------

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
set flops [jsi_scan_flops]
set core_flops {}
foreach inst [dict get $flops clk] {
  lappend core_flops [list [lindex [jsi_centre $inst] 1] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set low [expr {$chain * $total / $core_chains}]
  set high [expr {($chain + 1) * $total / $core_chains - 1}]
  set band {}
  foreach item [lrange $core_flops $low $high] { lappend band [lindex $item 1] }
  lappend order {*}[jsi_column_order $band $column_width]
}
set chains [jsi_cut [jsi_pair_stages $order] $core_chains]
lappend chains [jsi_pair_stages [jsi_column_order [dict get $flops pclk] $column_width]]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# CI stitches a copy right after global placement, where no cell is
# legal yet, so it leaves the buffers as they are too
jsi_connect_chains $chains
if {![info exists ::jsi_stitch_legalize] || $::jsi_stitch_legalize} {
  detailed_placement
}
set chained [jsi_check_chains $chains]
jsi_write_chains $chains $::env(RESULTS_DIR)/scan_chains.tsv

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  utl::info FLW 956 "chain $chain: [llength [lindex $chains $chain]] flops on [jsi_chain_clock $chain]"
}
utl::info FLW 957 "$chained scan flops in 16 chains, none outside"
