# ------------------------------------------------------------------
# gate_checks.tcl  Checks that stop the flow before routing
# ------------------------------------------------------------------

# Every name in the SDC must match an object. The file is read again
# here because the copies that ORFS writes keep only what matched.
proc jsi_check_sdc {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(JSI_SDC_FILE)} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 910 "reading $::env(JSI_SDC_FILE) failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $text]
  if {[llength $warnings]} {
    utl::error FLW 911 "the SDC names objects that do not exist:\n[join $warnings \n]"
  }
  utl::info FLW 912 "SDC read again without warnings"
}

proc jsi_check_unconstrained {} {
  if {![check_setup -verbose -unconstrained_endpoints]} {
    utl::error FLW 913 "unconstrained endpoints, listed above"
  }
  utl::info FLW 914 "no unconstrained endpoint"
}

# A macro is legal when it is fixed inside the core, on the placement
# and manufacturing grids, clear of the keep-out and of other macros.
proc jsi_check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [jsi_keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2

  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {$x1 % $grid || $y1 % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {($x1 - [$core xMin]) % $site_width || ($y1 - [$core yMin]) % $row_height} {
      lappend errors "$name is off the placement grid"
    }
    if {$x2 > $keepout_x1 && $x1 < $keepout_x2 && $y2 > $keepout_y1 && $y1 < $keepout_y2} {
      lappend errors "$name overlaps the keep-out"
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox1 oy1 ox2 oy2
      if {$x2 > $ox1 && $x1 < $ox2 && $y2 > $oy1 && $y1 < $oy2} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x1 $y1 $x2 $y2]
  }
  if {![llength $boxes]} {
    lappend errors "no macro found"
  }
  if {[llength $errors]} {
    utl::error FLW 915 "illegal macros:\n[join $errors \n]"
  }
  utl::info FLW 916 "[expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin is on its net, and each supply net passes the
# connectivity check of the grid.
proc jsi_check_supply {} {
  set block [ord::get_db_block]
  set errors {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
    if {[llength $errors] > 20} break
  }
  if {[llength $errors]} {
    utl::error FLW 917 "supply pins off their nets:\n[join $errors \n]"
  }

  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    check_power_grid -net [$net getName]
    incr supplies
  }
  if {$supplies < 2} {
    utl::error FLW 918 "$supplies supply nets found, two expected"
  }
  utl::info FLW 919 "$supplies supply nets connected"
}

# The keep-out at the north-east corner of the die, in DBU.
proc jsi_keepout_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [ord::microns_to_dbu $::env(JSI_KEEPOUT)]
  return [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
}

# ------------------------------------------------------------------
# Supply via arrays narrower than their cuts
# ------------------------------------------------------------------

# pdngen names each via array it generates viaA_B_W_H_..., where W and H
# (nm) are the overlap of the two straps that it joins, and fills the
# overlap with cuts of the kit's size. Where the overlap is narrower than a
# cut, the cuts stand outside a strap: in pass3 four V7 arrays of the tape
# buffer's grid over an 8 nm overlap of an M8 strap gave V7.AUX.1
# (runs/drc.rst, section 5). Returns the sboxes of such arrays.
proc jsi_narrow_supply_vias {} {
  set block [ord::get_db_block]
  set narrow {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        if {![regexp {^via\d+_\d+_(\d+)_(\d+)_} [$via getName] -> width height]} continue
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
          if {[$box getDX] > $width || [$box getDY] > $height} {
            lappend narrow $sbox
            break
          }
        }
      }
    }
  }
  return $narrow
}
