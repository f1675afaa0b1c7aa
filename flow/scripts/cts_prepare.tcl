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
# Clock gates and tree arguments
# ------------------------------------------------------------------

if {[info exists ::env(JSI_GATE_GROUP_SIZE)] && $::env(JSI_GATE_GROUP_SIZE) > 0} {
  source $::env(JSI_SCRIPTS)/clock_gate_group.tcl

  # The port's driver sees one strong buffer beside the pin, the start of
  # the trunk, rather than the wire to the tree's root
  set block [ord::get_db_block]
  if {[info exists ::env(JSI_CLOCK_ROOT_CELL)] && $::env(JSI_CLOCK_ROOT_CELL) ne ""} {
    set port_net [[$block findBTerm clk] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(JSI_CLOCK_ROOT_CELL)] clkroot]
    set trunk [odb::dbNet_create $block clk_trunk]
    $trunk setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $trunk
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $trunk
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    $root setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
    $root setPlacementStatus PLACED
    detailed_placement
    utl::info FLW 1136 "clock root $::env(JSI_CLOCK_ROOT_CELL) placed at the clk pin"
  }

  # Only the root nets get a tree, since every gate copy drives its group
  # directly. CTS_ARGS replaces the stock arguments, so they are repeated.
  set root_nets {}
  foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    if {$port eq "clk" && [$block findNet clk_trunk] ne "NULL"} { set net [$block findNet clk_trunk] }
    lappend root_nets [$net getName]
  }
  set cts_args [list -sink_clustering_enable -repair_clock_nets -clk_nets $root_nets \
    -buf_list $::env(CTS_BUF_LIST)]
  foreach {variable flag} {
    JSI_CTS_CLUSTER_SIZE     -sink_clustering_size
    JSI_CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
    JSI_CTS_BUF_DISTANCE     -distance_between_buffers
    JSI_CTS_ROOT_BUF         -root_buf
    JSI_CTS_TREE_BUF         -tree_buf
    JSI_CTS_SINK_BUF         -sink_clustering_buffer
    JSI_CTS_MACRO_SIZE       -macro_clustering_size
    JSI_CTS_MACRO_DIAMETER   -macro_clustering_max_diameter
  } {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend cts_args $flag $::env($variable)
    }
  }
  set ::env(CTS_ARGS) $cts_args
  utl::info FLW 1133 "tree arguments: $cts_args"
}
