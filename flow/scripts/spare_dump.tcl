# ------------------------------------------------------------------
# spare_dump.tcl  Spare cells and outlines of a database as a table
# ------------------------------------------------------------------

read_db $::env(JSI_ODB)
set block [ord::get_db_block]
set handle [open $::env(JSI_OUT) w]
proc jsi_row {handle kind name box {extra ""}} {
  puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $kind $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $extra]
}

jsi_row $handle die die [$block getDieArea]
jsi_row $handle core core [$block getCoreArea]
foreach blockage [$block getBlockages] { jsi_row $handle blockage keep-out [$blockage getBBox] }

set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    jsi_row $handle macro [$inst getName] [$inst getBBox]
  } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    # A spare whose inputs left its ties has been used by a change
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" \
            && ![string match spare_*_hi [$net getName]] && ![string match spare_*_lo [$net getName]]} {
        set used 1
      }
    }
    jsi_row $handle spare [$inst getName] [$inst getBBox] "$cluster $used"
    incr spares
  }
}
close $handle
if {$spares == 0} { utl::error FLW 1330 "no spare cell in $::env(JSI_ODB)" }
utl::info FLW 1331 "$spares spare cells written to $::env(JSI_OUT)"
