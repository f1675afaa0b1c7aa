# ------------------------------------------------------------------
# eco.tcl  Routed ECO on sign-off parasitics
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JSI_SCRIPTS)/eco_nets.tcl
load_design $::env(JSI_ECO_INPUT) 5_route.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(JSI_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc jsi_eco_slacks {label} {
  utl::info FLW 991 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Pin and net of every connected pin of a cell
proc jsi_eco_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# Size, pin shapes and blockages of a master on routing and cut layers.
# Implant layers are left out, since they are all that tells the VT
# flavours of one cell apart.
proc jsi_eco_footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} { continue }
    lappend shapes [list OBS [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc jsi_eco_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc jsi_eco_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

# Wire ends that the router must not read as pin connections. In the
# first iteration of an incremental run every worker builds every routed
# net in its window and takes a pin for each truncated wire end on it.
# The router splits its own wires at window edges, and where such a split
# falls on a pin that has no access point inside the next window, that
# window stops with DRT-1231. The windows of the three INCR iterations
# (0 to 2) are 7 GCells square, offset from the origin by 0, -2 and -5
# GCells (the strategy table in src/drt/src/dr/FlexDR.cpp), so their
# edges lie on GCell lines 7k, 7k+5 and 7k+2. In pass10 the router stopped
# in iteration 2 on the SI pin of u_compactor.c2_error_code[3]: the M2 wire
# of its net was split on the pin at x = 120.840 um, GCell line 212 = 7*30+2,
# an edge of iteration 2 only.
proc jsi_eco_split_ends {net xedges yedges} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last  ""
  set ends  {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 0} {
      set layer [[$decoder getLayer] getName]
      set last  ""
    } elseif {$opcode == 4 || $opcode == 5} {
      if {$opcode == 5} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext ""
      }
      if {$last ne ""} {
        lassign $last last_x last_y last_ext
        set direction [expr {$last_x == $x ? "V" : "H"}]
        lappend ends [list $layer $last_x $last_y $last_ext $direction] \
          [list $layer $x $y $ext $direction]
      }
      set last [list $x $y $ext]
    }
  }
  set meeting [dict create]
  foreach end $ends {
    lassign $end layer x y ext direction
    dict incr meeting "$layer $x $y $direction"
  }
  set found {}
  foreach end $ends {
    lassign $end layer x y ext direction
    if {$ext ne "0" || [dict get $meeting "$layer $x $y $direction"] < 2} { continue }
    if {![dict exists $xedges $x] && ![dict exists $yedges $y]} { continue }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend found [list $layer $x $y]
        break
      }
    }
  }
  return [lsort -unique $found]
}

# Encodes a net's wire again with the given truncated ends extended by
# the default half width. The other segment at the same point continues
# the wire in line, so the metal is the same. The decoder gives no patch
# rectangles to Tcl, so they are taken in order from the net's routing in
# a DEF of the block. Wires with junctions or rules are left alone.
proc jsi_eco_extend_ends {net ends def_text} {
  set start [string first "\n    - [$net getName] " $def_text]
  set stop  [string first ";\n" $def_text $start]
  set rects [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
    [string range $def_text $start $stop]]
  set wire    [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer   ""
  set opcodes {}
  set patch   0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        set layer [$decoder getLayer]
        lappend opcodes [list newPath $layer [$decoder getWireType]]
      }
      4 { lappend opcodes [list addPoint {*}[$decoder getPoint]] }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext == 0 && [list [$layer getName] $x $y] in $ends} {
          lappend opcodes [list addPoint $x $y]
        } else {
          lappend opcodes [list addPoint $x $y $ext]
        }
      }
      6 { lappend opcodes [list addVia [$decoder getVia]] }
      7 { lappend opcodes [list addTechVia [$decoder getTechVia]] }
      8 {
        if {$start < 0 || 5 * $patch + 4 >= [llength $rects]} { return 0 }
        lappend opcodes [list addRect {*}[lrange $rects [expr {5 * $patch + 1}] [expr {5 * $patch + 4}]]]
        incr patch
      }
      9 { lappend opcodes [list addITerm [$decoder getITerm]] }
      10 { lappend opcodes [list addBTerm [$decoder getBTerm]] }
      default { return 0 }
    }
  }
  if {5 * $patch != [llength $rects]} { return 0 }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $opcodes {
    $encoder {*}$item
  }
  $encoder end
  return 1
}

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

# A fresh session holds no global routes until they are read from the
# database's guides, and the router reads them only while its route table
# is empty. Read them here, before anything routes incrementally: once the
# first repaired net is rerouted the guides are never read, and every
# other net is left without a route (RSZ-0075, then RSZ-0074).
if {![grt::have_routes]} {
  utl::error FLW 996 "no global routes in the guides of $::env(JSI_ECO_INPUT)"
}

# ------------------------------------------------------------------
# Detailed wires
# ------------------------------------------------------------------

# The global router destroys the wire of every net that it updates
# incrementally (GlobalRouter::updateDirtyNets), and repair makes a net
# dirty with each move it tries, kept or undone, VT swaps included. The
# wires are therefore detached from their nets here and attached again
# once it is known which nets kept their pins.
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  set wire [$net getWire]
  $wire detach
  dict set wires [$net getName] $wire
}

# The incremental global route starts here, before repair. The router
# takes up a net made before the start only as it stood at the start, and
# routes it again only if a pin then moves to another GCell, so a hold
# buffer that legalization kept in its GCell had no route (115 of 514
# nets on pass13), and its driver net kept guides that missed the buffer
# (36 nets). Moves that repair undoes leave the pins where they were and
# cost no route.
global_route -start_incremental

# ------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------

set spef_dir $::env(JSI_ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 990 "no sign-off parasitics $spef_dir/$file"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}

# The constraints count each port budget from the register nearest the
# mean clock arrival (at_mean_arrival), which they find on the parasitics
# loaded when they are read. Read once more on the sign-off parasitics,
# the budgets are those of sign-off: on pass4, read before them, the stage
# saw setup +6.2 ps and hold -0.1 ps where sign-off read -1.9 and +4.4 ps
# on port paths.
read_sdc $::env(JSI_SDC_FILE)

jsi_eco_slacks "before ECO"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] \
    [$inst getLocation] [$inst getOrient] [jsi_eco_pins $inst]]
}

# Nets that repair changes are estimated from their placement (Steiner
# trees with each corner's fitted layer RC). With its wires detached the
# block looks unrouted to repair, so the source is set here. Estimates
# from global routes were used before, but then each cell that repair
# inserts reroutes its neighbours globally, and their nets, whose pins did
# not change, are estimated again too: on pass3 hold repair read the open
# hold hop as met after inserting buffers on other paths only.
est::set_parasitics_src placement

# Hold is judged at the fast corner, where the short nets of hold buffers
# (M2 and M3, few neighbours) extract well under the placement model,
# which is fitted on nets over 20 um. The fast corner takes a lower
# capacitance per micron for the whole ECO, to avoid an optimistic hold.
set_wire_rc -signal -corner fast {*}$::env(JSI_ECO_HOLD_WIRE_RC)

# ------------------------------------------------------------------
# Port register skew
# ------------------------------------------------------------------

# The tree stage clocks registers of slow input port paths one buffer
# later (buffers with the property jsi_port_skew,
# flow/scripts/port_skew.tcl), judged on the placement estimate. In the
# routed trial pass6 two such groups in the east tape output columns came
# out 43 and 52 ps after the clk register mean at
# sign-off, against the port register skew limit of 5% of the period
# (45.5 ps). On the sign-off parasitics, a group whose latest register
# lies more than JSI_ECO_PORT_LATE ps after the mean goes back onto its
# leaf net here, ahead of repair, which then sees its port paths.
proc jsi_eco_register_mean {} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { utl::error FLW 1324 "no clk register arrivals on the sign-off parasitics" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set port_mean [jsi_eco_register_mean]
set port_groups {}
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst jsi_port_skew] ne "NULL"} { lappend port_groups $inst }
}
set port_undone 0
set port_registers 0
set port_worst -1e9
foreach buffer $port_groups {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set iterms {}
  set latest -1e9
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lappend iterms $iterm
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival > $latest} { set latest $arrival }
  }
  if {$latest - $port_mean > $port_worst} { set port_worst [expr {$latest - $port_mean}] }
  if {$latest - $port_mean <= $::env(JSI_ECO_PORT_LATE)} continue
  utl::info FLW 1325 [format "%s: %d registers %.1f ps after the clk register mean, back onto %s" \
    [$buffer getName] [llength $iterms] [expr {$latest - $port_mean}] [$input getName]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr port_undone
  incr port_registers [llength $iterms]
}
utl::info FLW 1326 [format "port skew groups: %d, latest %.1f ps after the clk register mean of %.1f ps; %d groups of %d registers over %s ps undone" \
  [llength $port_groups] $port_worst $port_mean $port_undone $port_registers $::env(JSI_ECO_PORT_LATE)]
if {$port_undone} { jsi_eco_slacks "port skew groups undone" }


# Repair also estimates again every net on a cell that it resizes or
# swaps, although its pins did not change. With global-route estimates
# that gave 349 unchanged nets of pass3 a new estimate (median 1.14 times
# the extracted wire capacitance), among them the data net of the open
# hold hop (5.20 fF extracted, 10.95 fF estimated), whose hold slack then
# read +6.7 ps against -20.2 ps at sign-off (runs/eco.rst). After each
# repair every net whose pins did not change since the ECO began gets its
# sign-off parasitics back, the block is judged on those, and a further
# round repairs what is still open.
proc jsi_eco_changed_nets {before} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [jsi_eco_pins $inst]
    if {![dict exists $before $name]} {
      foreach net [dict values $pins] { dict set changed $net 1 }
      continue
    }
    lassign [dict get $before $name] old_master location orient old_pins
    if {$old_master ne [[$inst getMaster] getName]
        && [jsi_eco_footprint [[ord::get_db] findMaster $old_master]]
           ne [jsi_eco_footprint [$inst getMaster]]} {
      foreach net [concat [dict values $old_pins] [dict values $pins]] { dict set changed $net 1 }
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      if {$old_net ne $new_net} {
        if {$old_net ne ""} { dict set changed $old_net 1 }
        if {$new_net ne ""} { dict set changed $new_net 1 }
      }
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [dict values [lindex $record 3]] { dict set changed $net 1 }
    }
  }
  return [dict keys $changed]
}

proc jsi_eco_restore_parasitics {before spef_dir} {
  set changed [jsi_eco_changed_nets $before]
  set list_file $::env(OBJECTS_DIR)/eco_changed_nets.txt
  set handle [open $list_file w]
  puts $handle [join $changed \n]
  close $handle
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set subset $::env(OBJECTS_DIR)/eco_unchanged_$file
    if {[catch {exec python3 $::env(JSI_SCRIPTS)/spef_subset.py $spef_dir/$file $list_file $subset} message]} {
      utl::error FLW 1320 "sign-off parasitics of the unchanged nets not written: $message"
    }
    utl::info FLW 1321 "$corner: $message"
    log_cmd read_spef -corner $corner $subset
  }
  # read_spef drops the parasitics of every net that its file leaves out,
  # so the changed nets are estimated again
  set estimated 0
  foreach net_name $changed {
    set net [sta::find_net $net_name]
    if {$net eq "NULL" || $net eq ""} { continue }
    est::estimate_parasitic_net $net
    incr estimated
  }
  utl::info FLW 1322 "$estimated changed nets estimated from their placement"
  return [llength $changed]
}

# ------------------------------------------------------------------
# Port capture registers one step later
# ------------------------------------------------------------------

# An input port budget counts from the register mean, and the capture
# clock takes the early derate while the budget's reference takes the
# late one, so a port path pays about a tenth of the insertion delay that
# sizing cannot win back. In pass14 the paths from m_axis_tready into the
# tape packer rows crossed about 160 um and read -32.2 ps on the sign-off
# parasitics, and setup repair gained 2.7 ps on them. The tree stage's
# step (flow/scripts/port_skew.tcl) therefore runs here twice on the
# sign-off parasitics: each register whose port path is under the ECO's
# setup margin, whose launched paths keep the step and the room, and which
# stays within JSI_ECO_PORT_LATE ps of the mean takes one more balancing
# buffer ahead of its clock pin. Hold repair below covers the capture
# paths that the later clock shortens.
# The estimator takes single nets only once a repair command has set it
# up: est::estimate_parasitic_net stopped with signal 11 in
# computeAverageCutResistance when called first. repair_design runs here
# once ahead of the rounds for that reason.
log_cmd repair_design -verbose
set ::jsi_balance_prefix clkbal_eco_
set ::jsi_balance_net_prefix clkbalnet_eco_
proc jsi_balance_refresh {} {}
source $::env(JSI_SCRIPTS)/clock_balance.tcl

proc jsi_skew_refresh {} {
  foreach net_name [jsi_eco_changed_nets $::jsi_eco_before] {
    set net [sta::find_net $net_name]
    if {$net ne "NULL" && $net ne ""} { est::estimate_parasitic_net $net }
  }
}
set ::jsi_eco_before $before

set ::env(JSI_PORT_SKEW_SLACK) $::env(JSI_SETUP_MARGIN_ECO)
set ::env(JSI_PORT_SKEW_LATE) $::env(JSI_ECO_PORT_LATE)
set register_mean $port_mean
set ::jsi_skew_gates 1
for {set pass 1} {$pass <= 2} {incr pass} {
  source $::env(JSI_SCRIPTS)/port_skew.tcl
  # The new clock buffers reach the timing graph only with the constraints
  # read again: before that the worst slack read -4730.8 ps on pass14,
  # with no path under -1000 ps to report
  read_sdc $::env(JSI_SDC_FILE)
  jsi_eco_slacks "port capture registers, pass $pass"
}

set rounds $::env(JSI_ECO_ROUNDS)
# Hold repair runs on restored parasitics of its own, since setup repair
# swaps cells beside hold paths and so estimates their nets again.
# Rounds end early once a round gains nothing on setup WNS, TNS or hold
# WNS: in pass5, rounds 2 and 3 repeated round 2's figures.
set last_figures {}
for {set round 1} {$round <= $rounds} {incr round} {
  log_cmd repair_design -verbose
  # No buffer is removed: with the incremental global route open, merging
  # two nets stopped pass14's ECO with GRT-0013 (a net not present in
  # FastRouteCore structures). Swaps are not in the sequence, but repair
  # still swaps pins in a later phase (RSZ-0043): in eco-p14b, on 21 cells.
  # Their nets are routed again like every other changed net.
  log_cmd repair_timing -setup -setup_margin $::env(JSI_SETUP_MARGIN_ECO) \
    -sequence "sizeup,buffer" -verbose
  jsi_eco_slacks "round $round, setup repair, as repair saw it"
  jsi_eco_restore_parasitics $before $spef_dir
  log_cmd repair_timing -hold -hold_margin $::env(JSI_HOLD_MARGIN_ECO) -verbose
  jsi_eco_slacks "round $round, hold repair, as repair saw it"
  set changed_nets [jsi_eco_restore_parasitics $before $spef_dir]
  jsi_eco_slacks "round $round, sign-off parasitics on every net but the $changed_nets changed ones"
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} { break }
  set figures [list [format %.1f [sta::worst_slack -max]] [format %.1f [sta::total_negative_slack -max]] \
    [format %.1f [sta::worst_slack -min]]]
  if {$figures eq $last_figures} {
    utl::info FLW 1323 "round $round gained nothing on round [expr {$round - 1}], repair ends"
    break
  }
  set last_figures $figures
}

# ------------------------------------------------------------------
# Change classes
# ------------------------------------------------------------------

# A VT swap keeps footprint and pin shapes, so its wires stay. A pin that
# changed net costs the wires of its old and new net only, not those of
# every other pin on the cell (clock and scan enable among them).
set added    {}
set resized  {}
set swapped  {}
set removed  {}
set repinned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] old_master location orient old_pins
  set master [$inst getMaster]
  if {$old_master ne [$master getName]} {
    if {[jsi_eco_footprint [$db findMaster $old_master]] eq [jsi_eco_footprint $master]} {
      lappend swapped $name
    } else {
      lappend resized $name
    }
  }
  set pins [jsi_eco_pins $inst]
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$old_net ne $new_net} {
      lappend repinned [list $name $pin $old_net $new_net]
    }
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
utl::info FLW 972 [format "%d cells added, %d removed, %d resized to another footprint,\
  %d VT swaps on their own footprint, %d pins moved to another net" \
  [llength $added] [llength $removed] [llength $resized] [llength $swapped] [llength $repinned]]

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

set movable [dict create]
foreach name [concat $added $resized] {
  dict set movable $name 1
}

set locked   {}
set unlocked 0
set placed   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set placed $name [list [$inst getLocation] [$inst getOrient]]
  if {[dict exists $movable $name]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED COVER}} {
    incr unlocked
  }
}
if {$unlocked > 0} {
  utl::error FLW 970 "$unlocked unchanged cells are not locked before legalization"
}

log_cmd detailed_placement

set shifted   0
set moved     0
set max_shift 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $placed $name] location orient
  if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} { continue }
  if {![dict exists $movable $name]} {
    incr shifted
    continue
  }
  incr moved
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set max_shift [expr {max($max_shift, hypot($new_x - $x, $new_y - $y) / [$block getDbUnitsPerMicron])}]
}
if {$shifted > 0} {
  utl::error FLW 971 "legalization moved $shifted locked cells"
}
utl::info FLW 973 [format "legalization moved %d of %d new and resized cells, at most %.2f um" \
  $moved [dict size $movable] $max_shift]

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

set reroute [dict create]
foreach class {added resized moved removed pins named} {
  dict set reroute $class {}
}
foreach name $added {
  dict lappend reroute added {*}[dict values [jsi_eco_pins [$block findInst $name]]]
}
foreach name $resized {
  dict lappend reroute resized {*}[dict values [jsi_eco_pins [$block findInst $name]]]
}
dict for {name record} $before {
  lassign $record old_master location orient old_pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend reroute removed {*}[dict values $old_pins]
  } elseif {![dict exists $movable $name]
            && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
    dict lappend reroute moved {*}[dict values [jsi_eco_pins $inst]]
  }
}
dict set reroute pins [jsi_eco_reroute_pins $repinned]

# Nets named on the command line also lose their wires, for a marker of
# the sign-off DRC deck that the router does not see
if {[info exists ::env(JSI_ECO_REROUTE_NETS)]} {
  foreach net_name $::env(JSI_ECO_REROUTE_NETS) {
    if {[$block findNet $net_name] eq "NULL"} {
      utl::error FLW 989 "no net $net_name to route again"
    }
    dict lappend reroute named $net_name
  }
}

log_cmd global_route -end_incremental

set unwired [dict create]
set counts  {}
dict for {class names} $reroute {
  set count 0
  foreach net_name [lsort -unique $names] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    incr count
    dict set unwired $net_name 1
  }
  lappend counts "$count $class"
}

set kept 0
dict for {net_name wire} $wires {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [dict exists $unwired $net_name]} {
    odb::dbWire_destroy $wire
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  incr kept
}
utl::info FLW 974 "$kept nets keep their wires, [dict size $unwired] are routed again,\
  by cause: [join $counts {, }]"

# Every net whose pins changed since the ECO began must have lost its
# wires, or the router leaves the old wire on it and the moved pin open
set kept_changed [jsi_eco_kept_changed [jsi_eco_changed_nets $before] $unwired]
if {[llength $kept_changed]} {
  utl::error FLW 1336 "[llength $kept_changed] changed nets keep their wires:\
    [join [lrange $kept_changed 0 9] {, }]"
}
utl::info FLW 1337 "every changed net is routed again"

# Guides of the nets to route. With the incremental global route started
# before repair every changed net has them. A net that still has none
# would be left unrouted by the router, with 0 violations and a failing
# design_is_routed, so it gets guides here: M1 over each pin's GCell, and
# M2 and M3 over the GCells of the pins' bounding box.
proc jsi_eco_snap {coordinates value up} {
  set snapped [lindex $coordinates [expr {$up ? "end" : 0}]]
  foreach line $coordinates {
    if {!$up && $line <= $value} { set snapped $line }
    if {$up && $line >= $value} { set snapped $line; break }
  }
  return $snapped
}
proc jsi_eco_guide {net layer via x0 y0 x1 y1} {
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $via $rect 0
}
set grid_x [lsort -integer [[$block getGCellGrid] getGridX]]
set grid_y [lsort -integer [[$block getGCellGrid] getGridY]]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set tech [ord::get_db_tech]
set guided 0
foreach net_name [dict keys $unwired] {
  set net [$block findNet $net_name]
  if {[llength [$net getGuides]] > 0} { continue }
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {[llength $boxes] < 2} { continue }
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach box $boxes {
    set bx0 [jsi_eco_snap $grid_x [$box xMin] 0]
    set by0 [jsi_eco_snap $grid_y [$box yMin] 0]
    set bx1 [jsi_eco_snap $grid_x [$box xMax] 1]
    set by1 [jsi_eco_snap $grid_y [$box yMax] 1]
    jsi_eco_guide $net [$tech findLayer M1] [$tech findLayer M2] $bx0 $by0 $bx1 $by1
    lappend x0 $bx0; lappend y0 $by0; lappend x1 $bx1; lappend y1 $by1
  }
  set box [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
    [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
  jsi_eco_guide $net [$tech findLayer M2] [$tech findLayer M3] {*}$box
  jsi_eco_guide $net [$tech findLayer M3] [$tech findLayer M3] {*}$box
  utl::warn FLW 1334 "$net_name had no global route; guides on M1 to M3 over\
    [format "(%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap v $box {expr {$v / double([$block getDbUnitsPerMicron])}}]]"
  incr guided
}
utl::info FLW 1335 "$guided of [dict size $unwired] nets to route had no guides and got them"

# Wire splits on pins at window edges
set gcells [$block getGCellGrid]
set xedges [dict create]
set yedges [dict create]
foreach {axis coordinates} [list xedges [$gcells getGridX] yedges [$gcells getGridY]] {
  for {set i 1} {$i < [llength $coordinates]} {incr i} {
    if {$i % 7 in {0 2 5}} { dict set $axis [lindex $coordinates $i] 1 }
  }
}
set split [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  set ends [jsi_eco_split_ends $net $xedges $yedges]
  if {$ends ne ""} { dict set split [$net getName] $ends }
}
if {[dict size $split] > 0} {
  set def_file $::env(RESULTS_DIR)/5_4_eco_split.def
  write_def $def_file
  set def_handle [open $def_file]
  set def_text [read $def_handle]
  close $def_handle
  file delete $def_file
  dict for {net_name ends} $split {
    set net [$block findNet $net_name]
    if {[jsi_eco_extend_ends $net $ends $def_text]} {
      utl::info FLW 979 "wire of $net_name split on a pin at a window edge, ends at $ends extended"
      continue
    }
    # A wire that cannot be encoded again (junctions, rules) loses its
    # wires and is routed from its guides, if it is small enough
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set guides [llength [$net getGuides]]
    if {$pins > $::env(JSI_ECO_REROUTE_PINS) || $guides == 0} {
      utl::warn FLW 1328 "wire of $net_name split on a pin at a window edge at $ends,\
        not extended, and kept ($pins pins, $guides guides)"
      continue
    }
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 1327 "wire of $net_name split on a pin at a window edge at $ends,\
      not extended: $pins pins, routed again from its guides"
  }
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Frees a pin that the router found without an access point. The new or
# resized cell nearest to the pin's cell, within a halo of 1 um, moves to
# the nearest free site outside the halo while every other cell stays
# locked. Only a net of at most JSI_ECO_REROUTE_PINS pins may lose its
# wires instead: in pass5 the router stopped on the enable pin of a gate
# copy, a net of 5 pins with no new or resized cell near it, and the ECO
# then wrote no database.
proc jsi_eco_free_pin {pin_name movable} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set halo   [expr {1.0 * $dbu}]
  set split  [string last / $pin_name]
  set cell   [string range $pin_name 0 [expr {$split - 1}]]
  set inst   [$block findInst $cell]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $cell]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL"
                   : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 994 "ECO routing stopped at unknown pin $pin_name"
  }
  set net   [$iterm getNet]
  set pins  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]

  set nearest  ""
  set distance $halo
  foreach name [dict keys $movable] {
    set candidate [$block findInst $name]
    if {$candidate eq "NULL"} { continue }
    set gap [jsi_eco_gap [jsi_eco_box $candidate] [jsi_eco_box $inst]]
    if {$gap <= $distance} {
      set nearest  $candidate
      set distance $gap
    }
  }

  if {$nearest eq ""} {
    if {$pins > $::env(JSI_ECO_REROUTE_PINS)} {
      utl::error FLW 976 "no access point on $pin_name (net [$net getName], $pins pins),\
        and no new or resized cell within 1 um of [$inst getName]"
    }
    # The net's pins did not change, so its guides stand, and the router
    # routes a net without wires from them. No incremental global route
    # runs here: in pass10 one did after the first attempt, and the second
    # attempt began with 26,081 violations, the count of a block routed
    # from nothing (the flow's own iteration 0 read 25,439).
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 1329 "no access point on $pin_name, and net [$net getName] has no guides to route from"
    }
    utl::warn FLW 977 "no access point on $pin_name, net [$net getName] ($pins pins) routed again from its guides"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    return
  }

  # Free sites within 20 um, in rows around the cell, a halo or more from
  # the pin's cell. The nearest is taken, and legalization with every
  # other cell locked checks it.
  set width  [[$nearest getMaster] getWidth]
  lassign [$nearest getLocation] x y
  lassign [jsi_eco_box $nearest] x0 y0 x1 y1
  set reach  [expr {20 * $dbu}]
  set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  set rows {}
  foreach row [$block getRows] {
    if {[jsi_eco_gap [jsi_eco_box $row] $window] == 0} { lappend rows $row }
  }
  set taken [dict create]
  set shapes {}
  foreach other [$block getInsts] {
    if {$other ne $nearest} { lappend shapes [jsi_eco_box $other] }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape $shapes {
    if {[jsi_eco_gap $shape $window] > 0} { continue }
    lassign $shape sx0 sy0 sx1 sy1
    foreach row $rows {
      lassign [jsi_eco_box $row] rx0 ry0 rx1 ry1
      if {$sy0 < $ry1 && $sy1 > $ry0} { dict lappend taken $row [list $sx0 $sx1] }
    }
  }
  set target ""
  set cost   ""
  foreach row $rows {
    lassign [jsi_eco_box $row] rx0 ry0 rx1 ry1
    set site  [[$row getSite] getWidth]
    set start [lindex [$row getOrigin] 0]
    set edge  [expr {max($rx0, [lindex $window 0])}]
    set used  [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
    foreach interval [concat [lsort -integer -index 0 $used] [list [list [expr {min($rx1, [lindex $window 2])}] $rx1]]] {
      lassign $interval lo hi
      set low_site  [expr {$start + int(ceil(double($edge - $start) / $site)) * $site}]
      set high_site [expr {$start + int(floor(double($lo - $width - $start) / $site)) * $site}]
      set near_site [expr {$start + int(round(double($x - $start) / $site)) * $site}]
      foreach place [list $low_site $high_site [expr {min(max($near_site, $low_site), $high_site)}]] {
        if {$low_site > $high_site} { break }
        set box [list $place $ry0 [expr {$place + $width}] $ry1]
        if {[jsi_eco_gap $box [jsi_eco_box $inst]] <= $halo} { continue }
        set shift [expr {abs($place - $x) + abs($ry0 - $y)}]
        if {$cost eq "" || $shift < $cost} {
          set target [list $place $ry0 [$row getOrient]]
          set cost   $shift
        }
      }
      set edge [expr {max($edge, $hi)}]
    }
  }
  if {$target eq ""} {
    utl::error FLW 978 "no free site within 20 um for [$nearest getName], which blocks $pin_name"
  }

  # The incremental global route below may destroy the wires of nets that
  # it reroutes, so every wire is detached around it, as in the repair
  # above, and only the moved cell's nets lose theirs.
  set held [dict create]
  foreach other_net [$block getNets] {
    if {[$other_net isSpecial] || [$other_net getWire] eq "NULL"} { continue }
    set other_wire [$other_net getWire]
    $other_wire detach
    dict set held [$other_net getName] $other_wire
  }
  global_route -start_incremental
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $nearest && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  $nearest setOrient [lindex $target 2]
  $nearest setLocation [lindex $target 0] [lindex $target 1]
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  set cut [dict create]
  foreach nearest_iterm [$nearest getITerms] {
    set nearest_net [$nearest_iterm getNet]
    if {$nearest_net eq "NULL" || [$nearest_net isSpecial]} { continue }
    dict set cut [$nearest_net getName] 1
  }
  global_route -end_incremental
  dict for {held_name held_wire} $held {
    set held_net [$block findNet $held_name]
    if {$held_net eq "NULL" || [dict exists $cut $held_name]} {
      odb::dbWire_destroy $held_wire
      continue
    }
    if {[$held_net getWire] ne "NULL"} { odb::dbWire_destroy [$held_net getWire] }
    $held_wire attach $held_net
  }
  lassign [$nearest getLocation] new_x new_y
  utl::warn FLW 975 [format "no access point on %s (net %s, %d pins), %s moved from (%.3f, %.3f)\
    to (%.3f, %.3f), %.2f um from %s" $pin_name [$net getName] $pins [$nearest getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] \
    [expr {[jsi_eco_gap [jsi_eco_box $nearest] [jsi_eco_box $inst]] / $dbu}] [$inst getName]]
}

# Global routes for nets that have none. Every wire is detached around
# the incremental global route, as in the repair above, and each net is
# marked changed by taking one pin off and on again.
proc jsi_eco_guides {nets} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    set wire [$net getWire]
    $wire detach
    dict set held [$net getName] $wire
  }
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { continue }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  dict for {name wire} $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      odb::dbWire_destroy $wire
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
  }
  foreach net $nets {
    utl::info FLW 1333 "[$net getName]: [llength [$net getGuides]] guides after an incremental global route"
  }
}

# Iteration 17 and every eighth after it rip up every net in each
# worker, so a run that reaches them routes the whole block again. The
# ECO must be clean within the marker-driven iterations before them.
# The V1 keep-out of the flow's detailed routing (route_rules.tcl) holds
# here too. It is laid again before each attempt, since a retry may move
# a cell, and removed before the database is written.
for {set attempt 1} {1} {incr attempt} {
  source $::env(JSI_SCRIPTS)/route_rules_clear.tcl
  source $::env(JSI_SCRIPTS)/route_rules.tcl
  utl::teeStringBegin
  set failed [catch {
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
      -droute_end_iter 16 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
      utl::error FLW 997 "ECO routing left $violations violations, see 5_route_eco_drc.rpt"
    }
    # In the release run of commit 53fbeb7 the routing ended with 0
    # violations and design_is_routed still failed, which named no net.
    # The nets are now listed with their guides, the database is kept
    # for reading, and nets without guides get them before another attempt.
    utl::teeStringBegin
    set routed [design_is_routed -verbose]
    set routed_log [utl::teeStringEnd]
    if {$routed} { break }
    set unrouted [regexp -all -inline -line {Net (.+) is not routed\.} $routed_log]
    set names {}
    foreach {match name} $unrouted { lappend names $name }
    if {![llength $names]} {
      utl::error FLW 1330 "design_is_routed failed and named no net"
    }
    if {$attempt == 1} {
      write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
    }
    set no_guides {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} {
        utl::error FLW 1331 "unrouted net $name not found"
      }
      set guides [llength [$net getGuides]]
      set wire   [expr {[$net getWire] eq "NULL" ? "no wire" : "an empty wire"}]
      set class  [expr {[dict exists $unwired [$net getName]] ? "routed again by the ECO"
                        : [dict exists $split [$net getName]] ? "split end extended" : "kept its wires"}]
      utl::warn FLW 1332 "unrouted after attempt $attempt: [$net getName],\
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] pins, $guides guides, $wire, $class"
      if {$guides == 0} { lappend no_guides $net }
    }
    # A net with guides that the router left without wires would be left
    # so again, so only missing guides earn another attempt
    if {$attempt >= 4 || ![llength $no_guides]} {
      utl::error FLW 998 "ECO routing left [llength $names] unrouted nets after $attempt attempt(s),\
        [llength $no_guides] of them without guides"
    }
    jsi_eco_guides $no_guides
    continue
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 993 "ECO routing stopped: $message"
  }
  jsi_eco_free_pin $pin_name $movable
}

utl::info FLW 999 "ECO routing clean after $attempt attempt(s)"
source $::env(JSI_SCRIPTS)/route_rules_clear.tcl

# ------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Changed nets carry placement estimates here, since no extraction runs
# in this stage; every other net has its sign-off parasitics again
jsi_eco_restore_parasitics $before $spef_dir
jsi_eco_slacks "after ECO, sign-off parasitics and placement estimates of changed nets"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
