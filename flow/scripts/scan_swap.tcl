# ------------------------------------------------------------------
# scan_swap.tcl  Plain flops swapped for their scan twins
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "port scan_en has no net"
}

# Until the chains are stitched, each SI is tied to the flop's own QN.
# That needs no tie cell and no wire beyond the cell, and a shift then
# only inverts every flop, which keeps shift-mode hold paths real.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    if {[string match DFF* [$master getName]]} { dict incr kept [$master getName] }
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "no scan twin for [$master getName]"
  }

  # The twin has two more pins, so swapMaster refuses it. A new instance
  # takes over the nets and then the old one's name.
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 933 "$swapped flops swapped for scan flops"
dict for {name count} $kept {
  utl::info FLW 934 "$count $name left unscanned"
}
