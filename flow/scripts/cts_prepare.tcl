# ------------------------------------------------------------------
# cts_prepare.tcl  Scan chains and macro clock pins before the tree
# ------------------------------------------------------------------

source $::env(JSI_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder puts the SRAMs on a tree of their own and balances it
# coarsely against the registers, which costs thousands of hold buffers.
# Their clock pins come off the net here and join the register tree
# after it is built.
set ::jsi_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      utl::error FLW 960 "[$inst getName]/$pin is not on net clk"
    }
    lappend ::jsi_macro_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
if {[llength $::jsi_macro_clock_pins] != 20} {
  utl::error FLW 961 "expected 20 macro clock pins, found [llength $::jsi_macro_clock_pins]"
}
utl::info FLW 962 "[llength $::jsi_macro_clock_pins] macro clock pins taken off the tree"


# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The tree builder gives each gate a subtree of its own below a tree for
# the gates, and balances the two with delay buffers and dummy loads. In
# pass12 a tape packer register sat 14 stages below the port. With
# JSI_GATE_SCHEME = flat the gated registers join the clk net before the
# tree is built, so that one tree reaches every register, and each gate is
# copied after the leaves later (flow/scripts/clock_gate_clone.tcl).
set ::jsi_flat_gates [dict create]
if {$::env(JSI_GATE_SCHEME) eq "flat"} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ne "clk"} {
      utl::error FLW 968 "[$inst getName] is not clocked by clk"
    }
    set registers {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$sink getMaster] getName]]} {
        utl::error FLW 969 "[$inst getName] drives [$sink getName], which is not a register"
      }
      lappend registers [$sink getName]
      $iterm disconnect
      $iterm connect $clock_net
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm GCLK] disconnect
    odb::dbNet_destroy $gated
    dict set ::jsi_flat_gates [$inst getName] $registers
  }
  utl::info FLW 970 "[dict size $::jsi_flat_gates] clock gates taken off the tree, their registers on clk"
} elseif {$::env(JSI_GATE_SCHEME) ne "subtree"} {
  utl::error FLW 971 "JSI_GATE_SCHEME is flat or subtree, not $::env(JSI_GATE_SCHEME)"
}
