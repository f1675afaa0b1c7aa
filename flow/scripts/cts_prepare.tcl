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

