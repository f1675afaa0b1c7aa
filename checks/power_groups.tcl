# ------------------------------------------------------------------
# power_groups.tcl  Workload power split by group of cells
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "power_groups: $message"
  exit 1
}

foreach name {JSI_POWER_ODB JSI_POWER_SPEF JSI_POWER_PORTS JSI_POWER_ACTIVITY JSI_POWER_MACRO_LIBS JSI_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(JSI_POWER_ODB) $::env(JSI_POWER_SPEF) $::env(JSI_POWER_PORTS) \
                   $::env(JSI_POWER_ACTIVITY) {*}$::env(JSI_POWER_MACRO_LIBS)] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# ------------------------------------------------------------------
# Inputs of the sign-off power run
# ------------------------------------------------------------------

# The typical corner, with the macro views that the sign-off run wrote
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend lib_files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_${release}.lib*]
  }
}
if {[llength $lib_files] != 15} {
  fail "expected 15 TT Liberty files under $lib_dir, found [llength $lib_files]"
}
foreach lib_file [concat $lib_files $::env(JSI_POWER_MACRO_LIBS)] {
  read_liberty $lib_file
}

read_db $::env(JSI_POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(JSI_POWER_SPEF)] 1]
read_spef $::env(JSI_POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(JSI_POWER_PORTS)

# The activity file keeps its table in the sign-off command's namespace
namespace eval ::so {}
source $::env(JSI_POWER_ACTIVITY)

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} { return spares }
  if {[[$inst getMaster] isBlock]} { return macros }
  if {[regexp {^hold[0-9]+$} $name]} { return hold_buffers }
  if {[string match clkbuf_macro_* $name]} { return macro_clock_buffers }
  if {[string match clkbal_* $name]} {
    if {[odb::dbIntProperty_find $inst jsi_port_skew] ne "NULL"} { return port_skew_buffers }
    return balancing_buffers
  }
  if {[string match clkload* $name]} { return tree_dummy_loads }
  if {[string match delaybuf_* $name]} { return tree_delay_buffers }
  if {[string match clkbuf_* $name]} {
    if {[string match *pclk* $name]} { return pclk_tree_buffers }
    return tree_buffers
  }
  if {[string match ICG* $master]} { return clock_gates }
  if {[string match *_tree $name] && [string match BUF* $master]} { return gate_place_buffers }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { return registers }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical_cells }
  return combinational
}

set groups {tree_buffers tree_delay_buffers tree_dummy_loads pclk_tree_buffers gate_place_buffers
            clock_gates balancing_buffers port_skew_buffers macro_clock_buffers registers
            combinational hold_buffers spares macros physical_cells}
foreach group $groups {
  set count($group) 0
  foreach kind {internal switching leakage total} { set power($group,$kind) 0.0 }
}

set instances 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL"} { fail "no database instance for [get_full_name $inst]" }
  set group [group_of $db_inst]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  incr count($group)
  foreach kind {internal switching leakage total} {
    set power($group,$kind) [expr {$power($group,$kind) + [set $kind]}]
  }
  incr instances
}
if {!$instances} { fail "no instance found" }
foreach group {tree_buffers registers combinational hold_buffers macros} {
  if {!$count($group)} { fail "no cell in group $group" }
}

# ------------------------------------------------------------------
# Table in mW
# ------------------------------------------------------------------

set output [open $::env(JSI_POWER_OUT) w]
proc line {text} {
  global output
  puts $output $text
  puts $text
}

line [format "%-22s  %9s  %10s  %10s  %10s  %10s  %7s" Group Cells Internal Switching Leakage Total Share]
set sum 0.0
foreach group $groups { set sum [expr {$sum + $power($group,total)}] }
foreach kind {internal switching leakage total} { set column($kind) 0.0 }
foreach group $groups {
  foreach kind {internal switching leakage total} {
    set column($kind) [expr {$column($kind) + $power($group,$kind)}]
  }
  line [format "%-22s  %9d  %10.3f  %10.3f  %10.3f  %10.3f  %6.1f%%" $group $count($group) \
    [expr {$power($group,internal) * 1e3}] [expr {$power($group,switching) * 1e3}] \
    [expr {$power($group,leakage) * 1e3}] [expr {$power($group,total) * 1e3}] \
    [expr {100.0 * $power($group,total) / $sum}]]
}
line [format "%-22s  %9d  %10.3f  %10.3f  %10.3f  %10.3f" total $instances \
  [expr {$column(internal) * 1e3}] [expr {$column(switching) * 1e3}] \
  [expr {$column(leakage) * 1e3}] [expr {$column(total) * 1e3}]]
close $output
puts "power_groups: $instances instances written to $::env(JSI_POWER_OUT)"
