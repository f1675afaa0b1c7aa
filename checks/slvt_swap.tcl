# ------------------------------------------------------------------
# slvt_swap.tcl  SLVT-heavy copy of a database, a bad input
# ------------------------------------------------------------------

read_db $::env(JSI_CHECK_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# Every second R or L cell takes its SL twin, which gives about half
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  incr index
  if {$index % 2} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no SL master $twin_name"
  }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} {
  error "no cell swapped"
}
puts "swapped $swapped cells to SL"

write_db $::env(JSI_CHECK_OUTPUT)
