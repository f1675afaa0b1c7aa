# ------------------------------------------------------------------
# hold_gap.tcl  Endpoint hold slack at FF on one database
# ------------------------------------------------------------------

proc fail {message} {
  puts stderr "hold_gap: $message"
  exit 1
}

foreach name {JSI_CHECK_INPUT JSI_CHECK_SDC JSI_CHECK_PARASITICS JSI_GAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {JSI_CHECK_INPUT JSI_CHECK_SDC} {
  if {![file readable $::env($name)]} { fail "cannot read $name ($::env($name))" }
}

# The estimates take the flow's layer RC, a routed block its SPEF
set parasitics $::env(JSI_CHECK_PARASITICS)
if {$parasitics in {placement global_routing}} {
  if {![info exists ::env(JSI_CHECK_LAYER_RC)] || ![file readable $::env(JSI_CHECK_LAYER_RC)]} {
    fail "cannot read JSI_CHECK_LAYER_RC"
  }
} elseif {![file readable $parasitics]} {
  fail "cannot read $parasitics"
}

# ------------------------------------------------------------------
# FF corner with the flow's constraints, test pins free
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                SEQ_%s_FF_nldm_220123.lib} {
    lappend lib_files $lib_dir/asap7sc7p5t_[format $name $flavour]
  }
}
lappend lib_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
foreach lib_file $lib_files {
  if {![file readable $lib_file]} { fail "cannot read $lib_file" }
  read_liberty $lib_file
}

read_db $::env(JSI_CHECK_INPUT)
set ::clock_tree_built 1
set ::env(JSI_FLOW_TEST_PINS_FREE) 1
read_sdc $::env(JSI_CHECK_SDC)
set_propagated_clock [all_clocks]
if {$parasitics in {placement global_routing}} {
  source $::env(JSI_CHECK_LAYER_RC)
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# ------------------------------------------------------------------
# Endpoints under 60 ps
# ------------------------------------------------------------------

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 60]
if {![llength $paths]} { fail "no hold path under 60 ps" }
set handle [open $::env(JSI_GAP_OUT) w]
foreach path $paths {
  puts $handle "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $handle
puts "hold_gap: [llength $paths] endpoints written to $::env(JSI_GAP_OUT)"
