# ------------------------------------------------------------------
# eco.tcl  Routed ECO on sign-off parasitics
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(JSI_ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(JSI_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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
# Sign-off parasitics
# ------------------------------------------------------------------

set spef_dir $::env(JSI_ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 990 "no sign-off parasitics $spef_dir/$file"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}

proc jsi_eco_slacks {label} {
  utl::info FLW 991 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
jsi_eco_slacks "before ECO"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Nets that repair changes are estimated from their new global routes,
# and every other net keeps its sign-off parasitics. repair_timing selects
# this source itself on a routed block, repair_design does not, and it
# would otherwise judge new nets without any wire.
est::set_parasitics_src global_routing

log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin $::env(JSI_SETUP_MARGIN_ECO) \
  -sequence "unbuffer,sizeup,swap,buffer" -verbose
log_cmd repair_timing -hold -hold_margin $::env(JSI_HOLD_MARGIN_ECO) -verbose
jsi_eco_slacks "after repair, sign-off parasitics and global routes of changed nets"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Only new and resized cells move
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
log_cmd detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

# A net loses its wires when a cell on it is new, resized or moved, when
# one of its pins changed net, or when repair removed a cell on it
set touched [dict create]
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] $nets]} {
    continue
  }
  foreach net_name $nets {
    if {$net_name ne ""} { dict set touched $net_name 1 }
  }
}
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} { continue }
  incr removed
  foreach net_name [lindex $record 2] {
    if {$net_name ne ""} { dict set touched $net_name 1 }
  }
}

# Nets named on the command line also lose their wires, for a marker of
# the sign-off DRC deck that the router does not see
if {[info exists ::env(JSI_ECO_REROUTE_NETS)]} {
  foreach net_name $::env(JSI_ECO_REROUTE_NETS) {
    if {[$block findNet $net_name] eq "NULL"} {
      utl::error FLW 989 "no net $net_name to route again"
    }
    dict set touched $net_name 1
  }
}

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 992 "$added cells added, $resized resized, $removed removed, $rerouted nets routed again"

log_cmd global_route -end_incremental

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231), even
# on a net that was not touched. That net then loses its wires too, and
# routing starts again, at most three times. The pin is named only in the
# log, so the log of each attempt is kept in a string.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} { break }
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 993 "ECO routing stopped: $message"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { utl::error FLW 994 "ECO routing stopped at unknown pin $pin_name" }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  utl::warn FLW 995 "no access point on $pin_name, net [$net getName] routed again"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 997 "ECO routing left $violations violations, see 5_route_eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 998 "ECO routing left unrouted nets"
}
utl::info FLW 999 "ECO routing clean after $attempt attempt(s)"

# ------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Changed nets still carry their global-route estimates here, since no
# extraction runs in this stage
jsi_eco_slacks "after ECO, sign-off parasitics and global routes of changed nets"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
